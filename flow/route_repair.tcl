# Timing repair on the routed database

source flow/settings.tcl
source flow/route_settings.tcl
source flow/route_fix.tcl
set out $::env(OUT_DIR)
set reports $::env(REPORT_DIR)
# Setup margin of the repair (ps): the repair times the nets that it makes
# on estimated wires, and their routed wires come later
set repair_setup_margin 15
# Setup margin of the second round, on global routes: run 14's detailed
# route and extraction came out 35 ps below that round's estimate (-96.1 ps,
# then -131.2 ps)
set repair_global_setup_margin 40
# The second round repairs slew without a margin. Run 15 gave it 20%, and it
# inserted 530 wire buffers whose new nets it timed on placement estimates;
# one of them (wire10048) split the transmit staging select, and the net
# left to its BUFx2 driver, estimated at 21.7 fF, was routed over 337 um for
# 107 um of pin span and extracted at 59 fF: the worst path of that run
# (-289.1 ps).
set repair_global_slew_margin 0
# Slack (ps) below which a path's nets are routed first by the global
# router (its critical nets). In run 15 the worst paths' nets were routed
# with detours of up to three times their pin span around the macro row, on
# a route that treated every net alike; the repairs timed them on estimates
# that were 64 to 275 ps better than the routes that followed (+18.7 ps
# against -166.0 ps, +40.4 ps against -235.0 ps).
set critical_slack_margin 150

read_db $out/5_route.odb
source flow/kit_corners.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Wire models and routing layers
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Extract the routed wires and read them at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/5_route.spef
# Placement estimates first, so that the resizer estimates the nets that it
# makes or changes; the extracted values then replace them on every other net
estimate_parasitics -placement
read_spef -corner slow $out/5_route.spef
read_spef -corner fast $out/5_route.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_repair_before.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 >> $reports/route_repair_before.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/route_repair_before.rpt

# Repair only when the extracted timing misses
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set slew_misses [sta::max_slew_violation_count]
puts [format "route_repair: worst setup %.1f ps, worst hold %.1f ps, %d slew misses" [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}] $slew_misses]

# Share (percent) of the design's nets that lie on a path whose slack is
# below the margin: the global router routes these first. At least one net
# in a thousand, so that the worst paths are always among them.
proc critical_net_percentage {margin} {
    set nets [dict create]
    foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
        foreach pin [[$end path] pins] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne "" && $net ne "NULL"} {
                dict set nets [get_full_name $net] 1
            }
        }
    }
    set total [llength [get_nets *]]
    if {$total == 0} {
        error "route_repair: the design has no nets"
    }
    set percent [expr {max(0.1, 100.0 * [dict size $nets] / $total)}]
    puts [format "route_repair: %d of %d nets on paths under %g ps of slack, %.2f%% routed first" \
        [dict size $nets] $total $margin $percent]
    return [format %.2f $percent]
}

# Master and place of every instance
proc snapshot {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $places
}

# Pins of every signal net
proc connectivity {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Drop the wires of every net on an instance that is new, resized or moved
# since the snapshot, and of every net whose pins changed. A routed wire
# keeps references to the pins that it reached, so it must go before the
# next timing command reads the routing (run 12's trials stopped with
# signal 11 in getSignalWireCount and in the router's reading of the
# design when stale wires were kept).
proc drop_changed_wires {block places pins} {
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
        if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        if {![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] ne [lsort $names]} {
            dict set touched [$net getName] $net
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        dict set ::repair_rerouted $name 1
    }
}
set ::repair_rerouted [dict create]

# Legalize with every instance that is unchanged since a snapshot locked
proc legalize_changed {block places} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name]
            && [dict get $places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    legalize
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts "route_repair: [llength $locked] cells held in place during legalization"
}

if {$setup_slack < 0 || $hold_slack < 0 || $slew_misses > 0} {
    # Note each instance's master and place before the repair
    set block [ord::get_db_block]
    set before [snapshot $block]
    set wired [connectivity $block]

    # Repair slew, setup and hold; nets that the repairs make or change are
    # estimated from placement. Slew is repaired with the test controls free,
    # because the functional case analysis leaves the scan enable's nets alone.
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    # Leave out buffer removal and pin swaps: each joins or moves pins under
    # a net's routed wire, and the incremental global router then found no
    # segment at the pin (GRT-0703) in run 13's first attempt
    repair_timing -setup -skip_last_gasp -setup_margin $repair_setup_margin \
        -skip_buffer_removal -skip_pin_swap
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $repair_hold_margin
    repair_timing -hold -hold_margin $repair_hold_margin
    set_dont_use $hold_cells
    # Hold buffers load nets whose slew was already near the limit (run 12's
    # trial: 36 pins over it after one pass), so slew is repaired once more
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design
    set_case_analysis 0 [get_ports {scan_en test_mode}]

    # Legalize with every unchanged cell locked, so that only new and
    # resized cells move
    legalize_changed $block $before

    # Drop the wires of every net that the repairs changed, to count them
    drop_changed_wires $block $before $wired
    puts "route_repair: [dict size $::repair_rerouted] nets changed"

    # Route every signal net again
    # Routed incrementally, the changed nets' guides sat over the wires of
    # the others, and the detailed router's first pass counted 5.1 million
    # violations at 60% in run 13 (it was stopped). A route from scratch on
    # the repaired netlist took 33 minutes to no violation before.
    # The critical nets are found on the timing that the repairs left, before
    # the wires go.
    set critical_percent [critical_net_percentage $critical_slack_margin]
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -guide_file $out/route_repair.guide -congestion_iterations $route_congestion_iterations \
        -critical_nets_percentage $critical_percent \
        -allow_congestion -congestion_report_file $reports/route_repair_congestion.rpt -verbose
    global_connect

    # Repair again on the global routes
    # The repairs above time each net that they make on a placement
    # estimate, and run 13 lost all their gain (+15.3 ps on that estimate,
    # -410.2 ps extracted). Now routed globally, those nets are timed on
    # their global routes. As at the global-route stage, the parasitics are
    # written out and read back, because the resizer refuses to start on
    # live global-route parasitics of a design whose wires were dropped
    # (EST-0104); nets that this round changes are estimated from placement.
    file delete -force {*}[glob -nocomplain $out/route_repair_global*.spef]
    estimate_parasitics -global_routing -spef_file $out/route_repair_global.spef
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    set spef_files [lsort [glob -nocomplain $out/route_repair_global*.spef]]
    global_route -start_incremental -congestion_iterations $route_congestion_iterations -allow_congestion
    estimate_parasitics -placement
    foreach corner {slow fast} {
        set spef [lsearch -inline $spef_files *$corner*]
        if {$spef eq ""} {
            set spef [lindex $spef_files 0]
        }
        if {$spef eq ""} {
            error "route_repair: estimate_parasitics wrote no SPEF"
        }
        read_spef -corner $corner $spef
    }
    set before_global [snapshot $block]
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin $repair_global_slew_margin -cap_margin $repair_global_slew_margin
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    repair_timing -setup -skip_last_gasp -setup_margin $repair_global_setup_margin
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $repair_hold_margin
    repair_timing -hold -hold_margin $repair_hold_margin
    set_dont_use $hold_cells
    legalize_changed $block $before_global
    set critical_percent [critical_net_percentage $critical_slack_margin]
    global_route -end_incremental -congestion_iterations $route_congestion_iterations -allow_congestion \
        -critical_nets_percentage $critical_percent \
        -congestion_report_file $reports/route_repair_congestion_final.rpt
    global_connect
    estimate_parasitics -global_routing

    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_repair_after.rpt
    report_checks -path_delay max -group_path_count 5 -digits 1 >> $reports/route_repair_after.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/route_repair_after.rpt

    # Route the changed nets in detail
    set_thread_count $route_threads
    set keepouts [v1_keepouts_add $block]
    detailed_route -output_drc $reports/route_repair_drc.rpt -verbose 1
    v1_keepouts_remove $keepouts
} else {
    puts "route_repair: nothing to repair"
}
check_antennas -report_file $reports/route_repair_antenna.rpt
write_db $out/5_3_route_repair.odb
