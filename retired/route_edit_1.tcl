# Route edit 1, retired: _014129_ at the VDD via stack
#
# Not read by the build or by CI. This edit was drawn for run 18's repaired
# route and was part of the route_check stage (flow/route_edit.tcl, with
# its window check in flow/route_check.tcl) from commit 8586516, where it
# ran as drawn, to commit f3a056b. The routes of runs 19 and 20 do not hold
# the miss that it was drawn for, and the layouts since are routed without
# it. To apply it, check out commit 8586516 and build the route_check stage
# there; this copy holds the edit and its window check as they stood in
# the stage, to be sourced after flow/route_fix.tcl in a session that has
# read the repaired route into $block.
#
# _014129_ at the VDD via stack (run 16 and run 17's sign-off routing
# miss, an M4 end-of-line keepout and spacing violation at 153.904,
# 159.591 um). The net runs east on the M4 track at y = 159.612 um and
# steps under a VDD via stack (VIA45 pad at x 153.792 to 153.912 um,
# 7 nm below the track) by a jog on M3 and M2: down at x = 153.729 um,
# up again at x = 153.981 um. The VIA34 back up at 153.981 um puts its
# M4 line end at 153.961 um, 32 nm east and 24 nm south of the line end
# of u_gmp_mapper.scrambled[492] on the track above, which breaks the
# M4 corner spacing (40 nm). The router met that with two M4 patches
# that carry the line end west to 153.903 um, and so into the VDD pad's
# end-of-line keepout (24 nm): no line end between the two meets both
# rules. The edit moves the jog's east leg one M3 track east (x =
# 154.017 um: the M2 jog, the M3 leg, both vias and the M4 start) and
# drops the two patches. The router's checker, run on a window of
# 8 x 5 um round the marker, finds both markers before the edit and none
# after it (run 18's trial on run 17's repaired database).

# The operands of each RECT of a wire, in order
# The decoder hands a RECT's offsets back only through reference arguments,
# which the Tcl binding does not return, so they are read from the encoding.
proc wire_rects {wire} {
    set rects {}
    set count [$wire length]
    for {set i 0} {$i < $count} {incr i} {
        if {([$wire getOpcode $i] & 0x1f) == 14} {
            set rect {}
            for {set k 1} {$k <= 4} {incr k} {
                lappend rect [$wire getData [expr {$i + $k - 1}]]
            }
            lappend rects $rect
            incr i 3
        }
    }
    return $rects
}

# The wire of a net as a list of paths, each a list of operations
proc wire_paths {wire} {
    set rects [wire_rects $wire]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    set path {}
    set k 0
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op == $odb::dbWireDecoder_PATH} {
            set item [list PATH [$decoder getLayer] [$decoder getWireType]]
        } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
            set item [list JUNCTION [$decoder getJunctionValue] [$decoder getWireType]]
        } elseif {$op == $odb::dbWireDecoder_POINT} {
            set item [list POINT [$decoder getPoint] [$decoder getJunctionId]]
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            set item [list POINT_EXT [$decoder getPoint_ext] [$decoder getJunctionId]]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            set item [list TECH_VIA [$decoder getTechVia] [$decoder getJunctionId]]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            set item [list VIA [$decoder getVia] [$decoder getJunctionId]]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            set item [list RECT [lindex $rects $k]]
            incr k
        } else {
            error "wire_paths: operation $op of [[$wire getNet] getName] is not handled"
        }
        if {[lindex $item 0] in {PATH JUNCTION}} {
            if {[llength $path] > 0} {
                lappend paths $path
            }
            set path [list $item]
        } else {
            lappend path $item
        }
    }
    if {[llength $path] > 0} {
        lappend paths $path
    }
    if {$k != [llength $rects]} {
        error "wire_paths: [[$wire getNet] getName] decodes $k RECTs of [llength $rects]"
    }
    return $paths
}

# Encode the paths as the net's wire, in place of the old one
proc wire_write {wire paths} {
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set junctions [dict create]
    foreach path $paths {
        foreach item $path {
            lassign $item kind a b
            switch $kind {
                PATH { $encoder newPath $a $b }
                JUNCTION {
                    if {![dict exists $junctions $a]} {
                        error "wire_write: junction $a is not in the wire"
                    }
                    $encoder newPath [dict get $junctions $a] $b
                }
                POINT { dict set junctions $b [$encoder addPoint {*}$a] }
                POINT_EXT { dict set junctions $b [$encoder addPoint {*}$a] }
                TECH_VIA { dict set junctions $b [$encoder addTechVia $a] }
                VIA { dict set junctions $b [$encoder addVia $a] }
                RECT { $encoder addRect {*}$a }
            }
        }
    }
    $encoder end
}

# Move every point of a net at x = from_x, between y_low and y_high, to
# x = to_x, and drop the router's patches (a path of one point and its
# RECTs) that stood at a moved point; the counts must match the route read
# when the edit was drawn
proc route_edit_move {block net_name from_x to_x y_low y_high moved_expected patches_expected} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "route_edit: no routed net $net_name"
    }
    set wire [$net getWire]
    set paths [wire_paths $wire]
    set old_points {}
    set kept {}
    set moved 0
    set patches 0
    foreach path $paths {
        set kinds [lmap item $path {lindex $item 0}]
        if {[lindex $kinds 0] eq "PATH" && [lindex $kinds 1] eq "POINT"
                && [lsort -unique [lrange $kinds 2 end]] eq "RECT"} {
            lassign [lindex $path 1 1] x y
            if {$x == $from_x && $y >= $y_low && $y <= $y_high} {
                incr patches
                continue
            }
        }
        set new_path {}
        foreach item $path {
            if {[lindex $item 0] in {POINT POINT_EXT}} {
                set point [lindex $item 1]
                lassign $point x y
                if {$x == $from_x && $y >= $y_low && $y <= $y_high} {
                    lset item 1 0 $to_x
                    incr moved
                }
            }
            lappend new_path $item
        }
        lappend kept $new_path
    }
    if {$moved != $moved_expected || $patches != $patches_expected} {
        error "route_edit: $net_name has $moved points and $patches patches at x = $from_x, y = $y_low to $y_high, where the edit was drawn for $moved_expected and $patches_expected; the route has changed"
    }
    wire_write $wire $kept
    puts "route_edit: $net_name: $moved points moved from x = $from_x to $to_x, $patches patches dropped"
}

# The router's checker in a window: the markers that name a net
proc window_markers {block window net_name report} {
    drt::check_drc -box $window -output_file $report -marker_name route_edit
    set found {}
    foreach marker [route_markers_read $report] {
        lassign $marker type sources
        if {[lsearch -exact [regexp -all -inline {\S+} $sources] "net:$net_name"] >= 0} {
            lappend found $marker
        }
    }
    set category [$block findMarkerCategory route_edit]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
    return $found
}

# Edit 1: _014129_ at the VDD via stack
# The window is in database units (8 x 5 um round the marker). The checker
# reads the route once per session, so the check after the edit is the
# route check stage's, on the written database.
set_thread_count $route_check_threads
set edit1_window {150000 157000 158000 162000}
set before [window_markers $block $edit1_window _014129_ $reports/route_edit_1_before.rpt]
set against_vdd [lsearch -all -inline -regexp $before {net:VDD}]
if {[llength $against_vdd] == 0} {
    puts "route_edit: edit 1 not applied: the checker finds no marker of _014129_ against VDD in its window ([llength $before] markers of the net there), so this route does not hold the miss that the edit was drawn for"
} else {
    puts "route_edit: before edit 1, [llength $before] markers of _014129_ in its window, [llength $against_vdd] against VDD"
    route_edit_move $block _014129_ 153981 154017 159600 159770 6 2
}


# The window check that the route check stage made after the edit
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

