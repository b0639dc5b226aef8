# Route check: the router's checker on the repaired route, and a reroute of
# the signal nets that it finds against a supply net (flow/route_fix.tcl)

source flow/settings.tcl
source flow/route_settings.tcl
source flow/route_fix.tcl
set out $::env(OUT_DIR)
set reports $::env(REPORT_DIR)
set source_db $out/5_3_route_repair.odb
set target_db $out/5_4_route_check.odb

read_db $source_db
set block [ord::get_db_block]
set_thread_count $route_threads
set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]
set report [open $reports/route_check.rpt w]

# Check the repaired route
set markers [route_check $block $reports/route_check_1.rpt route_check_1]
set nets [supply_marker_nets $block $markers]
puts $report "route_check: the router's checker finds [llength $markers] markers on [file tail $source_db], [llength $nets] signal nets against a supply net: [lmap net $nets {$net getName}]"
if {[llength $nets] == 0} {
    close $report
    file copy -force $source_db $target_db
    puts "route_check: nothing to reroute; [file tail $source_db] kept"
    exit
}

# Reroute those nets among the kept wires
# The route can stop on pins of untouched nets without access points
# (DRT-1231; detailed_route_retry in flow/route_fix.tcl): on run 16's
# repaired database the reroute of one net stopped three times and routed
# at the fourth attempt, in 50 minutes beside another route. A reroute that
# still fails leaves the repaired route as it was: the stage then copies
# its input, says so in its report, and sign-off judges that route.
foreach net $nets {
    odb::dbWire_destroy [$net getWire]
}
set keepouts [v1_keepouts_add $block]
if {[catch {detailed_route_retry $block $reports/route_check_reroute.log \
        [list detailed_route -output_drc $reports/route_check_reroute.rpt -verbose 1]} attempts]} {
    puts $report "route_check: the reroute failed ($attempts); [file tail $source_db] is kept unchanged"
    close $report
    puts "route_check: the reroute failed ($attempts); keeping [file tail $source_db]"
    file copy -force $source_db $target_db
    exit
}
puts $report "route_check: rerouted at attempt $attempts"
v1_keepouts_remove $keepouts

# Check the rerouted database
set markers [route_check $block $reports/route_check_2.rpt route_check_2]
set left [supply_marker_nets $block $markers]
puts $report "route_check: after the reroute the checker finds [llength $markers] markers, [llength $left] signal nets against a supply net: [lmap net $left {$net getName}]"
close $report
check_antennas -report_file $reports/route_check_antenna.rpt
write_db $target_db
