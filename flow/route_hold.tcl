# Hold ECO on the routed timing ECO: the last hold misses, repaired on the
# extracted route
#
# The timing ECO (flow/route_eco.tcl) repairs hold before its slew edits
# and routes every signal net again after them. On run 21's route the
# transmit staging queue's write registers (u_tx_buffer.ram_wdata) and the
# inputs of its fourth macro then came out late on hold at FF (-24.1 ps on
# 96 endpoints in the flow's extraction), from clock arrivals that the
# route from scratch changed. This stage repairs those on that route's own
# extracted wires, where the clock and every data net are as routed, and
# then routes every signal net again from the global routes, as the timing
# ECO does.

source flow/settings.tcl
source flow/route_settings.tcl
source flow/route_fix.tcl
set out $::env(OUT_DIR)
set reports $::env(REPORT_DIR)
set source_db $out/5_5_route_eco.odb
set target_db $out/5_6_route_hold.odb

# Hold margin (ps) at the fast corner: sign-off's extraction read run 20's
# worst hold path as this flow's did (-15.4 ps), and the route from
# scratch moves each path by a few picoseconds
set hold_eco_margin 8

read_db $source_db
source flow/kit_corners.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_thread_count $route_threads

# Wire models and routing layers, as in the timing ECO
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/5_6_route_hold_before.spef
estimate_parasitics -placement
read_spef -corner slow $out/5_6_route_hold_before.spef
read_spef -corner fast $out/5_6_route_hold_before.spef
file delete $out/5_6_route_hold_before.spef

set summary [open $reports/route_hold.rpt w]
proc note {text} {
    puts $::summary $text
    puts "route_hold: $text"
}
proc timing_note {label} {
    note [format "%s: worst setup %.1f ps, worst hold %.1f ps, %d pins over the slew limit" $label \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
        [sta::max_slew_violation_count]]
}
timing_note "before, extracted"
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/route_hold_before.rpt

# Master and place of every instance, and the pins of every signal net
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc pin_names {net} {
    lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set pins [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins [$net getName] [pin_names $net]
    }
}

global_route -start_incremental -congestion_iterations $route_congestion_iterations -allow_congestion
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_eco_margin
set_dont_use $hold_cells

# Legalize the new cells with every other cell held in place
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places [$inst getName]]
            && [dict get $places [$inst getName]] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
legalize
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# The nets on new or moved cells and the nets whose pins changed lose
# their wires
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name]
            && [dict get $places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched [$net getName]]
            && (![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] ne [pin_names $net])} {
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $places [$inst getName]]} {
        incr added
    }
}
note "$added cells added, [llength $locked] held in place, [dict size $touched] nets changed"

# The repair's timing, with the changed nets estimated
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/5_6_route_hold_kept.spef
estimate_parasitics -placement
read_spef -corner slow $out/5_6_route_hold_kept.spef
read_spef -corner fast $out/5_6_route_hold_kept.spef
file delete $out/5_6_route_hold_kept.spef
timing_note "after the repair, extracted and estimated"
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/route_hold_after.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 >> $reports/route_hold_after.rpt

global_route -end_incremental -congestion_iterations $route_congestion_iterations -allow_congestion \
    -congestion_report_file $reports/route_hold_congestion.rpt
close $summary

# Every signal net routed again from the global routes, as in the timing
# ECO: routed among the kept wires, the changed nets of run 21's first
# attempt met 6.8 million violations in the router's first pass at 90%
# (run 13's incremental route met 5.1 million at 60%), and it was stopped
set rerouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
set summary [open $reports/route_hold.rpt a]
note "wires of $rerouted signal nets dropped, every signal net routed again"
close $summary
set keepouts [v1_keepouts_add $block]
detailed_route_retry $block $reports/route_hold_detail_route.log \
    [list detailed_route -output_drc $reports/route_hold_drc.rpt -verbose 1]
set summary [open $reports/route_hold.rpt a]
v1_keepouts_remove $keepouts

# The router's checker over the die, reported
set markers [route_check $block $reports/route_hold_check.rpt route_hold_check]
set supply_nets [supply_marker_nets $block $markers]
note "the router's checker finds [llength $markers] markers, [llength $supply_nets] signal nets against a supply net"
close $summary
check_antennas -report_file $reports/route_hold_antenna.rpt
write_db $target_db
