# Router driver: the placed netlist without scan_out, for the equivalence check
source flow/setup.tcl

set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$port getName]]} {
        odb::dbBTerm_destroy $port
    }
}
write_verilog $::env(EQUIV_NETLIST)
