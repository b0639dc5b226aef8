# Route check: the router's checker on the edited route, reported
#
# Run 16's repaired route held one M4 end-of-line violation against a VDD
# via stack that the router had not counted, and run 17's holds it again
# (_014129_ at 153.904, 159.591 um). The route edit stage
# (flow/route_edit.tcl) moves that net's wires there; this stage reads the
# edited route afresh (the checker reads a route once a session), checks
# the edit's window for any marker of the net, which stops the stage, and
# then runs the router's checker over the die and names each signal net
# that a marker finds against a supply net (flow/route_fix.tcl), so that a
# miss is seen before sign-off. It reroutes nothing: run 17's first pass of
# this stage rerouted _014129_ among the kept wires, and the router stopped
# three times on pins of untouched nets without access points (DRT-1231),
# had those nets (two scan-enable nets and a data net) rerouted too, and
# ended after its 64 passes with 41 violations, 14 of them shorts, mostly
# where the 58-pin scan-enable net net3996 crossed the kept wires. (The
# header of flow/route_fix.tcl, which the post-route repair also reads,
# still says that this stage reroutes those nets: that describes the
# first pass.)

source flow/settings.tcl
source flow/route_settings.tcl
source flow/route_fix.tcl
set out $::env(OUT_DIR)
set reports $::env(REPORT_DIR)
set source_db $out/5_4_route_edit.odb
set target_db $out/5_4_route_check.odb

read_db $source_db
set block [ord::get_db_block]

# The window of the route edit on _014129_ (database units, as there)
set_thread_count $route_check_threads
drt::check_drc -box {150000 157000 158000 162000} -output_file $reports/route_edit_1_after.rpt -marker_name route_edit
set edit_markers {}
foreach marker [route_markers_read $reports/route_edit_1_after.rpt] {
    if {[lsearch -exact [regexp -all -inline {\S+} [lindex $marker 1]] net:_014129_] >= 0} {
        lappend edit_markers $marker
    }
}
set category [$block findMarkerCategory route_edit]
if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
}
if {[llength $edit_markers] > 0} {
    error "route_check: [llength $edit_markers] markers of _014129_ in the window of its route edit: $edit_markers"
}
puts "route_check: no marker of _014129_ in the window of its route edit"

set markers [route_check $block $reports/route_check_1.rpt route_check_1]
set nets [supply_marker_nets $block $markers]
set report [open $reports/route_check.rpt w]
puts $report "route_check: the router's checker finds [llength $markers] markers on [file tail $source_db], [llength $nets] signal nets against a supply net: [lmap net $nets {$net getName}]; the route is passed on unchanged"
close $report
puts [exec cat $reports/route_check.rpt]
# Written anew, not copied: a copy keeps the source's date, and make would
# then take the finished database as newer than this one
write_db $target_db
