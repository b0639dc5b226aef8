# Route check: the router's checker on the edited route, reported
#
# This stage reads the edited route afresh (the checker reads a route once
# a session), runs the router's checker over the die and names each signal
# net that a marker finds against a supply net (flow/route_fix.tcl), so
# that a miss is seen before sign-off. It reroutes nothing: in run 17 a
# reroute of one net here, among the kept wires, stopped three times on
# pins of untouched nets without access points (DRT-1231) and ended after
# the router's 64 passes with 41 violations, 14 of them shorts.

source flow/settings.tcl
source flow/route_settings.tcl
source flow/route_fix.tcl
set out $::env(OUT_DIR)
set reports $::env(REPORT_DIR)
set source_db $out/5_4_route_edit.odb
set target_db $out/5_4_route_check.odb

read_db $source_db
set block [ord::get_db_block]

set_thread_count $route_check_threads
set markers [route_check $block $reports/route_check_1.rpt route_check_1]
set nets [supply_marker_nets $block $markers]
set report [open $reports/route_check.rpt w]
puts $report "route_check: the router's checker finds [llength $markers] markers on [file tail $source_db], [llength $nets] signal nets against a supply net: [lmap net $nets {$net getName}]; the route is passed on unchanged"
close $report
puts [exec cat $reports/route_check.rpt]
# Written anew, not copied: a copy keeps the source's date, and make would
# then take the finished database as newer than this one
write_db $target_db
