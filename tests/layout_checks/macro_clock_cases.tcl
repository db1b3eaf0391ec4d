# Bad SRAM clocks for the macro clock check, made from a routed DEF: CASE_DEF in, CASE_OUT/macro_clock_CASE.def
# out. "gated" hangs the first SRAM clock buffer on the output of a capture clock gate, as the clock balance
# did in the 3 um halo trial, and "inverted" puts an inverter in front of one SRAM clock pin.

source [file join [file dirname [info script]] .. .. scripts layout_views.tcl]

set case $::env(CASE)
set block [read_layout CASE_DEF]

set buffer ""
foreach inst [$block getInsts] {
    if {[string match macro_clock_* [$inst getName]] && ($buffer eq "" || [$inst getName] < [$buffer getName])} {
        set buffer $inst
    }
}
if {$buffer eq ""} {
    error "no SRAM clock buffer (macro_clock_*) in [input_file CASE_DEF]"
}

switch $case {
    gated {
        set gate ""
        foreach inst [$block getInsts] {
            if {[string match *u_capture_gate* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
                set gate $inst
                break
            }
        }
        if {$gate eq ""} {
            error "no capture clock gate"
        }
        set input [$buffer findITerm A]
        $input disconnect
        $input connect [[$gate findITerm GCLK] getNet]
        puts "macro_clock_cases: [$buffer getName] now hangs on the output of [$gate getName]"
    }
    inverted {
        set clock_net [[$buffer findITerm X] getNet]
        set pin ""
        foreach iterm [$clock_net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set pin $iterm
                break
            }
        }
        if {$pin eq ""} {
            error "[$buffer getName] clocks no SRAM"
        }
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] macro_clock_case_inv]
        set net [odb::dbNet_create $block macro_clock_case_net]
        $net setSigType CLOCK
        [$inverter findITerm A] connect $clock_net
        [$inverter findITerm Y] connect $net
        $pin disconnect
        $pin connect $net
        $inverter setLocation [[$buffer getBBox] xMin] [[$buffer getBBox] yMin]
        $inverter setPlacementStatus PLACED
        puts "macro_clock_cases: inverter in front of [[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
    default {
        error "unknown case $case"
    }
}
write_def $::env(CASE_OUT)/macro_clock_$case.def
