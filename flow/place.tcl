# Placement

source flow/settings.tcl
set out $::env(OUT_DIR)
set reports $::env(REPORT_DIR)

read_db $out/2_2_pdn.odb
source flow/kit.tcl
read_sdc constraints/func.sdc

# Leave the test controls free, so that repair buffers scan_en and times the
# shift paths; sign-off's modes hold them by case analysis
unset_case_analysis [get_ports {scan_en test_mode}]

# Wire models and routing layers
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]

# Keep the resizer to the cells that synthesis may use
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Swap each DFFHQN for the SDFH of its drive
# SE goes to scan_en and SI to the flop's own QN, so the flop keeps its
# function while scan_en is low and needs no tie cell. The chains are
# stitched after placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$flavour] $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "place: swapped $swapped flops for scan flops"

# Give line_tx_ready its own copy of the ready register
# One register drives client_tx_ready at the west edge and line_tx_ready at
# the east edge, 106 ps over the line port's budget in run 13. A copy with
# the same input and clock drives the line port, so the placer can put it
# by the east pin; ready still rises in the same cycle at both ports.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "place: [$net getName] has no driver"
}
set port_buffer [driver_of [[$block findBTerm line_tx_ready] getNet]]
set ready_inverter [driver_of [[$port_buffer findITerm A] getNet]]
set ready_flop [driver_of [[$ready_inverter findITerm A] getNet]]
if {![string match u_tx_ingress.rst_n_q* [$ready_flop getName]]} {
    error "place: line_tx_ready comes from [$ready_flop getName], not the ready register"
}
set line_flop [odb::dbInst_create $block [$ready_flop getMaster] u_tx_ingress.line_ready_q]
set line_flop_out [odb::dbNet_create $block u_tx_ingress.line_ready_qn]
set line_inverter [odb::dbInst_create $block [$ready_inverter getMaster] u_tx_ingress.line_ready_inv]
set line_ready [odb::dbNet_create $block u_tx_ingress.line_ready]
foreach pin {D CLK} {
    [$line_flop findITerm $pin] connect [[$ready_flop findITerm $pin] getNet]
}
[$line_flop findITerm SE] connect $scan_enable
[$line_flop findITerm SI] connect $line_flop_out
[$line_flop findITerm QN] connect $line_flop_out
[$line_inverter findITerm A] connect $line_flop_out
[$line_inverter findITerm Y] connect $line_ready
[$port_buffer findITerm A] disconnect
[$port_buffer findITerm A] connect $line_ready
puts "place: line_tx_ready driven by its own copy of [$ready_flop getName]"
global_connect

# Buffer the ports
buffer_ports

# Place for wire length and routability; timing-driven passes repair the
# netlist in every iteration, which took over 20 minutes at this size
# without converging. The kit's cells have their pins on M1, so each cell
# is padded for pin access, and the placer reads the global router's layer
# derate when it judges congestion.
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -density $place_density -routability_driven \
    -pad_left $place_pad_global -pad_right $place_pad_global
write_db $out/3_1_global_place.odb

# Pull the transmit staging queue to its macros
source flow/place_staging.tcl

# One copy of each widely read retimed reset register for each group of its
# loads
source flow/place_resets.tcl

# Stitch the scan chains by location
source flow/scan.tcl

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Release the ECO room's partial blockage before legalization. It has held
# the global placer's density down there; the detailed placer would treat it
# as a full blockage and take the tap cells inside it off their rows.
set held_areas {}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] < 100.0} {
        set box [$blockage getBBox]
        lappend held_areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage getMaxDensity]]
        odb::dbBlockage_destroy $blockage
    }
}

# Legalize
set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
detailed_placement
check_placement -verbose
global_connect

# Check that every supply pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

# Report timing at SS with ideal clocks, in functional mode again
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_tns > $reports/place_timing.rpt
report_wns >> $reports/place_timing.rpt
report_worst_slack -max >> $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 >> $reports/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_timing.rpt
report_design_area >> $reports/place_timing.rpt
puts [exec head -3 $reports/place_timing.rpt]

# Estimate congestion with the global router
tee -file $reports/place_congestion.rpt -quiet {global_route -allow_congestion -congestion_iterations 5 -verbose}
puts [exec grep -A 14 "Final congestion report" $reports/place_congestion.rpt]

# Report the cell density in the ECO room
set dbu [$block getDefUnits]
set handle [open $reports/place_eco_room.rpt w]
foreach held $held_areas {
    lassign $held room_x0 room_y0 room_x1 room_y1 budget
    set used 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x0 [expr {max([$box xMin], $room_x0)}]
        set y0 [expr {max([$box yMin], $room_y0)}]
        set x1 [expr {min([$box xMax], $room_x1)}]
        set y1 [expr {min([$box yMax], $room_y1)}]
        if {$x1 > $x0 && $y1 > $y0} {
            set used [expr {$used + double($x1 - $x0) * ($y1 - $y0)}]
        }
    }
    set area [expr {double($room_x1 - $room_x0) * ($room_y1 - $room_y0)}]
    set line [format "ECO room x %.2f to %.2f, %.1f um2, budget %.0f%%, %.1f%% occupied" \
        [expr {$room_x0 / double($dbu)}] [expr {$room_x1 / double($dbu)}] [expr {$area / $dbu / $dbu}] $budget [expr {100.0 * $used / $area}]]
    puts "place: $line"
    puts $handle $line
}
close $handle

write_db $out/3_place.odb
write_def $out/3_place.def
write_verilog $out/3_place.v
