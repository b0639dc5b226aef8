# Route edit: a scripted change to the repaired route, ahead of the route check
#
# The edit names the shapes that it changes and checks that they are where
# the repaired route put them, and stops the stage where they are not.
#
# It draws the core_clk pin at the M7 minimum width (M7.W.3, found by a
# second draw of the DRC windows in run 17: an M7 shape may not be an even
# multiple of the 32 nm minimum wide). The floorplan places the pin 64 nm
# wide; the edit draws it at the M7 minimum, as every other pin of the
# block, round the same centre, which the route's VIA67 and its 32 nm M7
# pad keep inside the pin. The floorplan still draws 64 nm: moving the
# width there reruns every stage, and is left to the next run that starts
# there.

source flow/settings.tcl
source flow/route_settings.tcl
set out $::env(OUT_DIR)
set reports $::env(REPORT_DIR)
set source_db $out/5_3_route_repair.odb
set target_db $out/5_4_route_edit.odb

read_db $source_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The core_clk pin at the M7 minimum width
set m7 [$tech findLayer M7]
set bterm [$block findBTerm core_clk]
set bpins [$bterm getBPins]
if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    error "route_edit: core_clk has [llength $bpins] pins; the edit was drawn for one box"
}
set bpin [lindex $bpins 0]
set box [lindex [$bpin getBoxes] 0]
set width [expr {[$box xMax] - [$box xMin]}]
if {[$box getTechLayer] ne $m7 || $width != 2 * [$m7 getWidth]} {
    error "route_edit: the core_clk pin is $width wide on [[$box getTechLayer] getName]; the edit was drawn for twice the M7 minimum"
}
set centre [expr {([$box xMin] + [$box xMax]) / 2}]
set half [expr {[$m7 getWidth] / 2}]
set y_low [$box yMin]
set y_high [$box yMax]
set status [$bpin getPlacementStatus]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $m7 [expr {$centre - $half}] $y_low [expr {$centre + $half}] $y_high
$bpin setPlacementStatus $status
puts "route_edit: core_clk pin on M7 from $width to [$m7 getWidth] wide at x = $centre, y = $y_low to $y_high"

write_db $target_db
