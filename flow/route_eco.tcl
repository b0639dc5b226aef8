# Timing ECO on the routed database: data slew, clock slew and hold
#
# The post-route repair times the nets that it makes on placement
# estimates, and the route from scratch that follows it leaves three kinds
# of miss that only the extracted route shows (run 20's sign-off: 637 pins
# over the 320 ps slew limit at SS, 88 clock pins over 60 ps of clock slew
# at TT, hold -15.4 ps at FF on 22 endpoints):
#
# - Data slew. The worst pins are the far loads of long scan-enable nets
#   whose BUFx24 and BUFx12f drivers keep their own slew in range while
#   the wire's resistance makes the pins' slew (runs/run16.rst), and the
#   far loads of small logic drivers over 50 to 90 um. Each net with a pin
#   over the stage's limit either gets a larger driver (a driver below x6
#   with few loads), or has its loads split into clusters of a few loads
#   and a few micrometres each, every cluster away from the driver behind
#   a buffer of its own at the cluster's centre (halfway to the driver
#   where the net holds one cluster). Nets driven by a port are left, as
#   the port's budget is the chip's.
# - Clock slew. Small copied clock gates (ICGx2, ICGx3) whose 2 to 8
#   registers lie 23 to 25 um apart, leaves of 30 or more registers behind
#   one copied clock gate, and trunk leaves over 50 to 80 um read 60 to
#   140 ps at their sinks. A clock net of at most eight sinks gets a driver
#   of at least twice the drive; the others are left. A copy of the driver
#   for the farther half of the sinks (run 21's first route) split the
#   leaves that the scan chains are cut by, and its leaves came 80 ps late
#   at FF against their chain neighbours: hold -35.1 ps on 116 endpoints.
# - Hold, repaired first with the kit's delay cells to a margin at the
#   fast corner on the extracted route.
#
# The edited cells are legalized with every other cell held in place, and
# every signal net is then routed again from the global routes, as the
# ECO revision does (flow/eco.tcl): routed among the kept wires, changed
# nets met violations that the router could not clear (runs 13 and 17).
#
# ROUTE_ECO_TRIAL=1 stops after the edits and their timing on estimates,
# with nothing written but the stage's reports.

source flow/settings.tcl
source flow/route_settings.tcl
source flow/route_fix.tcl
set out $::env(OUT_DIR)
set reports $::env(REPORT_DIR)
set source_db $out/5_4_route_check.odb
set target_db $out/5_5_route_eco.odb
set trial [expr {[info exists ::env(ROUTE_ECO_TRIAL)] && $::env(ROUTE_ECO_TRIAL) eq "1"}]

# Slew limit (ps) for data pins in this session: sign-off's 320 ps less a
# margin for the route that follows, whose wires differ from the ones
# extracted here
set eco_data_slew_limit 290
# Clock sink slew (ps) at the slow corner above which a clock net is
# repaired: sign-off judges 60 ps at TT, and on run 20's extracted route
# the slow corner read 5 to 25% above TT at the same sinks
set eco_clock_slew_limit 60
# Hold margin (ps) at the fast corner: the slew edits that follow the hold
# repair change clock and data drivers by a few picoseconds, and so does
# the route that follows them
set eco_hold_margin 10
# Clusters of a split net: at most this many loads, within this
# half-perimeter (um), and a cluster whose centre lies within the reach
# (um) of the driver stays on the driver's net
set eco_cluster_loads 8
set eco_cluster_span 20.0
set eco_driver_reach 10.0
set eco_split_buffer BUFx4f_ASAP7_75t_L
# A driver below this drive, with at most this many loads, is resized
# rather than split
set eco_resize_drive 6
set eco_resize_loads 10

read_db $source_db
source flow/kit_corners.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_thread_count $route_threads

# Wire models and routing layers, as in the post-route repair
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
# Clock nets that the edits change are estimated on M5, as at the clock
# tree stage: the platform's clock wire model (51 ohm/um) put the
# estimated leaves of run 20's trial 45 ps late
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Extract the routed wires and read them at both corners; nets that the
# edits make or change are estimated from placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/5_5_route_eco_before.spef
estimate_parasitics -placement
read_spef -corner slow $out/5_5_route_eco_before.spef
read_spef -corner fast $out/5_5_route_eco_before.spef
file delete $out/5_5_route_eco_before.spef

set summary [open $reports/route_eco.rpt w]
proc note {text} {
    puts $::summary $text
    puts "route_eco: $text"
}
proc timing_note {label} {
    note [format "%s: worst setup %.1f ps, worst hold %.1f ps, %d pins over the slew limit" $label \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
        [sta::max_slew_violation_count]]
}
timing_note "before, extracted (320 ps limit)"
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/route_eco_before.rpt

# Master and place of every instance, and the pins of every signal net
proc snapshot {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $places
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set places_before [snapshot $block]
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# The incremental global route starts before any edit
global_route -start_incremental -congestion_iterations $route_congestion_iterations -allow_congestion

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# A master's family and drive, from the kit's names (INVx3, BUFx12f,
# ICGx6p67DC, OA211x2 with their flavour suffix)
proc master_drive {name} {
    if {[regexp {^(.+?)x([0-9]+(?:p[0-9]+)?)(f|DC)?_(ASAP7_75t_[A-Z]+)$} $name -> family drive variant flavour]} {
        return [list $family$variant$flavour [string map {p .} $drive]]
    }
    return {}
}
# The smallest master of the same family and flavour with at least twice
# the drive (the largest when none has), not barred by the dont-use
# patterns, with the same pins; empty when none is larger
proc larger_master {master} {
    set own [master_drive [$master getName]]
    if {$own eq ""} {
        return ""
    }
    lassign $own family drive
    set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    set found {}
    foreach lib [$::db getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            set other [master_drive $name]
            if {$other eq "" || [lindex $other 0] ne $family || [lindex $other 1] <= $drive} {
                continue
            }
            if {[string match {*x1p*} $name] || [string match {*xp*} $name]} {
                continue
            }
            if {[lsort [lmap mterm [$candidate getMTerms] {$mterm getName}]] ne $pins} {
                continue
            }
            lappend found [list [lindex $other 1] $candidate]
        }
    }
    if {[llength $found] == 0} {
        return ""
    }
    set found [lsort -real -index 0 $found]
    foreach entry $found {
        if {[lindex $entry 0] >= 2 * $drive} {
            return [lindex $entry 1]
        }
    }
    return [lindex $found end 1]
}

# Split a list of {iterm x y} into clusters by halving along the longer
# side until each holds few loads within a small span
proc clusters {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($::dbu)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
    if {[llength $items] <= $::eco_cluster_loads && $width + $height <= $::eco_cluster_span} {
        return [list $items]
    }
    if {[llength $items] == 1} {
        return [list $items]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]]] [clusters [lrange $sorted $half end]]]
}

proc sta_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Hold first, on the extracted route alone: nets that the slew edits
# change are estimated until they are routed, and on estimates the hold
# repair of run 20's trial chased misses that the route did not hold
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cells
timing_note "after the hold repair, extracted and estimated"

# Data slew
# The functional case analysis holds the scan enable, whose nets carry
# most of the misses; the slews are read with the test controls free.
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_transition $eco_data_slew_limit [current_design]
report_check_types -max_slew -violators > $reports/route_eco_slew_before.rpt
set slew_nets [dict create]
set handle [open $reports/route_eco_slew_before.rpt]
while {[gets $handle line] >= 0} {
    if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)$} $line -> pin_name]} {
        set pin [sta::find_pin $pin_name]
        if {$pin eq "NULL" || $pin eq ""} {
            error "route_eco: no pin $pin_name in the slew report"
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
            dict set slew_nets [$net getName] $net
        }
    } elseif {[regexp {VIOLATED} $line]} {
        error "route_eco: slew report line not understood: $line"
    }
}
close $handle
note "[dict size $slew_nets] data nets with a pin over $eco_data_slew_limit ps"

# Clock slew
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
        continue
    }
    set worst 0.0
    foreach iterm [net_loads $net] {
        set slew [get_property [sta_pin $iterm] slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    if {$worst > $eco_clock_slew_limit} {
        lappend clock_nets [list $net $driver $worst]
    }
}
note "[llength $clock_nets] clock nets with a sink over $eco_clock_slew_limit ps at the slow corner"
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Data slew edits
set resized 0
set split_buffers 0
set edits [open $reports/route_eco_edits.rpt w]
dict for {name net} $slew_nets {
    set driver [net_driver $net]
    set loads [net_loads $net]
    set driver_master ""
    if {$driver ne ""} {
        set driver_master [[$driver getInst] getMaster]
        lassign [master_drive [$driver_master getName]] family drive
        if {[llength $loads] <= $eco_resize_loads && $drive ne "" && $drive < $eco_resize_drive} {
            set larger [larger_master $driver_master]
            if {$larger ne ""} {
                [$driver getInst] swapMaster $larger
                puts $edits "resize $name: [[$driver getInst] getName] [$driver_master getName] to [$larger getName], [llength $loads] loads"
                incr resized
                continue
            }
        }
        lassign [center [$driver getInst]] driver_x driver_y
    } else {
        # A port drives the net: its budget belongs to the chip, and a
        # buffer here would change the port's timing, so the net is left
        puts $edits "left $name: driven by a port, [llength $loads] loads"
        continue
    }
    set items [lmap iterm $loads {concat [list $iterm] [center [$iterm getInst]]}]
    set groups [clusters $items]
    # The cluster nearest the driver stays on its net when it is within reach
    set nearest -1
    set nearest_distance -1
    set index 0
    set centres {}
    foreach group $groups {
        set cx [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
        set cy [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
        lappend centres [list $cx $cy]
        set distance [expr {(abs($cx - $driver_x) + abs($cy - $driver_y)) / double($dbu)}]
        if {$nearest < 0 || $distance < $nearest_distance} {
            set nearest $index
            set nearest_distance $distance
        }
        incr index
    }
    if {$nearest_distance > $eco_driver_reach} {
        set nearest -1
    }
    set index 0
    foreach group $groups centre $centres {
        if {$index != $nearest} {
            set pins [lmap item $group {sta_pin [lindex $item 0]}]
            lassign $centre cx cy
            if {[llength $groups] == 1} {
                # One far cluster: the buffer halves the wire instead
                set cx [expr {($cx + $driver_x) / 2}]
                set cy [expr {($cy + $driver_y) / 2}]
            }
            insert_buffer -load_pins $pins -buffer_cell $eco_split_buffer \
                -location [list [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]] \
                -buffer_name eco_slew -net_name eco_slew_net
            incr split_buffers
        }
        incr index
    }
    puts $edits "split $name: [llength $loads] loads in [llength $groups] clusters, [expr {[llength $groups] - ($nearest >= 0)}] buffered"
}
note "data slew: $resized drivers resized, $split_buffers buffers on split nets"

# Clock slew edits
set clock_resized 0
foreach entry $clock_nets {
    lassign $entry net driver worst
    set inst [$driver getInst]
    set master [$inst getMaster]
    set loads [net_loads $net]
    set larger [larger_master $master]
    if {[llength $loads] <= 8 && $larger ne ""} {
        $inst swapMaster $larger
        puts $edits [format "clock resize %s: %s %s to %s, %d sinks, %.1f ps" [$net getName] [$inst getName] \
            [$master getName] [$larger getName] [llength $loads] $worst]
        incr clock_resized
        continue
    }
    puts $edits [format "clock left %s: %s (%s), %d sinks, %.1f ps" [$net getName] \
        [$inst getName] [$master getName] [llength $loads] $worst]
}
global_connect
note "clock slew: $clock_resized drivers resized, [expr {[llength $clock_nets] - $clock_resized}] nets left"
close $edits

# Legalize the new and resized cells with every other cell held in place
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
    set_placement_padding -global -left $::place_pad_detail -right $::place_pad_detail
    legalize
    set_placement_padding -global -left 0 -right 0
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    return [llength $locked]
}

# Nets on a new, resized or moved cell, and nets whose pins changed
proc touched_nets {block places pins} {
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
        if {![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] ne [net_pins $net]} {
            dict set touched [$net getName] $net
        }
    }
    return $touched
}
proc drop_wires {nets} {
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# Extract the kept wires again: nets that the edits changed lose their
# wires first, so that they are estimated from placement while every other
# net keeps its extracted values
proc read_kept_wires {out} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $out/5_5_route_eco_kept.spef
    estimate_parasitics -placement
    read_spef -corner slow $out/5_5_route_eco_kept.spef
    read_spef -corner fast $out/5_5_route_eco_kept.spef
    file delete $out/5_5_route_eco_kept.spef
}

set held [legalize_changed $block $places_before]
set touched [touched_nets $block $places_before $pins_before]
drop_wires $touched
note "edits legalized with $held cells held in place; [dict size $touched] nets changed"
read_kept_wires $out

# The edits' timing on estimates, at sign-off's slew limit
set_max_transition 320 [current_design]
timing_note "after the edits, estimated (320 ps limit)"
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -violators > $reports/route_eco_slew_after.rpt
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/route_eco_after.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $reports/route_eco_after.rpt
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $places_before [$inst getName]]} {
        incr added
    }
}
note "$added cells added"

if {$trial} {
    note "trial: stopped before routing, nothing written"
    close $summary
    exit
}

# Global route of the changed nets, then every signal net in detail from
# the global routes (see flow/eco.tcl)
set touched [touched_nets $block $places_before $pins_before]
drop_wires $touched
global_route -end_incremental -congestion_iterations $route_congestion_iterations -allow_congestion \
    -congestion_report_file $reports/route_eco_congestion.rpt
set rerouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
note "[dict size $touched] nets changed in all; wires of $rerouted signal nets dropped, every signal net routed again"
close $summary
set keepouts [v1_keepouts_add $block]
detailed_route_retry $block $reports/route_eco_detail_route.log \
    [list detailed_route -output_drc $reports/route_eco_drc.rpt -verbose 1]
v1_keepouts_remove $keepouts

# The router's checker over the die, reported
set markers [route_check $block $reports/route_eco_check.rpt route_eco_check]
set supply_nets [supply_marker_nets $block $markers]
set summary [open $reports/route_eco.rpt a]
note "the router's checker finds [llength $markers] markers, [llength $supply_nets] signal nets against a supply net"
close $summary
check_antennas -report_file $reports/route_eco_antenna.rpt
write_db $target_db
