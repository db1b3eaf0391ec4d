# Antenna and placement checks, and the decap share, once the wiring stands

set out $::env(FLOW_OUT)
check_antennas -report_file $out/antenna.rpt
check_placement -verbose

# Decap share of the row space that the logic leaves free
set free_area [expr {$row_area - [placed_area *] + [placed_area {sg13g2_decap_* sg13g2_fill_*}]}]
puts $metrics [format "decap_share_pct %.1f" [expr {100.0 * [placed_area sg13g2_decap_*] / $free_area}]]
puts $metrics "instances [llength [$block getInsts]]"
close $metrics
