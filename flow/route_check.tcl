# Route check: the router's checker on the repaired route, reported
#
# Run 16's repaired route held one M4 end-of-line violation against a VDD
# via stack that the router had not counted, and run 17's holds it again
# (_014129_ at 153.904, 159.591 um). This stage runs the router's checker
# over the die and names each signal net that a marker finds against a
# supply net (flow/route_fix.tcl), so that the miss is seen before
# sign-off. It reroutes nothing: run 17's first pass of this stage
# rerouted _014129_ among the kept wires, and the router stopped three
# times on pins of untouched nets without access points (DRT-1231), had
# those nets (two scan-enable nets and a data net) rerouted too, and ended
# after its 64 passes with 41 violations, 14 of them shorts, mostly where
# the 58-pin scan-enable net net3996 crossed the kept wires. The repaired
# route is passed on unchanged. (The header of flow/route_fix.tcl, which
# the post-route repair also reads, still says that this stage reroutes
# those nets: that describes the first pass.)

source flow/settings.tcl
source flow/route_settings.tcl
source flow/route_fix.tcl
set out $::env(OUT_DIR)
set reports $::env(REPORT_DIR)
set source_db $out/5_3_route_repair.odb
set target_db $out/5_4_route_check.odb

read_db $source_db
set block [ord::get_db_block]
set markers [route_check $block $reports/route_check_1.rpt route_check_1]
set nets [supply_marker_nets $block $markers]
set report [open $reports/route_check.rpt w]
puts $report "route_check: the router's checker finds [llength $markers] markers on [file tail $source_db], [llength $nets] signal nets against a supply net: [lmap net $nets {$net getName}]; the route is passed on unchanged"
close $report
puts [exec cat $reports/route_check.rpt]
# Written anew, not copied: a copy keeps the source's date, and make would
# then take the finished database as newer than this one
write_db $target_db
