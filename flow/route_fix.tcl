# Yarra-TCM detailed-route additions: V1 keepouts and the reroute of nets
# that the router left against the power grid
#
# Sourced by the post-route repair, the route check and the ECO, whose
# detailed routes draw every signal wire of the final database. The first
# detailed route's wires give the post-route repair its extracted
# parasitics and are dropped there whenever it repairs (in every run so
# far), so that route runs without them; a run that needed no repair would
# keep them as they are.

# V1 keepouts beside off-grid cell cuts
# The kit's rule deck forbids two V1 cuts closer than 23 nm corner to corner
# (V1.S.2, with M2 end caps), but its technology LEF gives the router only
# the 18 nm cut spacing. Cells whose own V1 lies off the M1 and M2 track
# grid (the CLK pin of ICGx6p67DC is one) then get a router cut 18 to 23 nm
# from theirs: run 15 had one V1.S.2 marker in the sampled windows, and all
# three such pairs on the die (the route of run 16 had five) lay at that
# pin. Before each detailed route, every cell cut that a cut on the track
# grid could reach within 23 nm gets a V1 obstruction grown by the
# difference of the two rules, so the router keeps its 18 nm from the
# grown box and 23 nm from the cut. The obstructions are removed before the
# database is written.
set v1_corner_spacing 23
proc v1_grid_near {grid value} {
    set i [lsearch -bisect -integer $grid $value]
    set near {}
    for {set k [expr {$i - 1}]} {$k <= $i + 2} {incr k} {
        if {$k >= 0 && $k < [llength $grid]} {
            lappend near [lindex $grid $k]
        }
    }
    return $near
}
proc v1_keepouts_add {block} {
    set tech [[$block getDb] getTech]
    set v1 [$tech findLayer V1]
    set cut [$v1 getWidth]
    set corner [expr {round($::v1_corner_spacing * [$tech getDbUnitsPerMicron] / 1000.0)}]
    set grow [expr {$corner - [$v1 getSpacing]}]
    if {$cut <= 0 || $grow <= 0} {
        error "v1_keepouts: V1 width $cut and spacing [$v1 getSpacing] leave no keepout"
    }
    set xs [lsort -integer -unique [[$block findTrackGrid [$tech findLayer M1]] getGridX]]
    set ys [lsort -integer -unique [[$block findTrackGrid [$tech findLayer M2]] getGridY]]
    if {[llength $xs] == 0 || [llength $ys] == 0} {
        error "v1_keepouts: no M1 or M2 tracks"
    }
    set masters [dict create]
    set keepouts {}
    set cuts 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set name [$master getName]
        if {![dict exists $masters $name]} {
            set boxes {}
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        if {[$box getTechLayer] eq $v1} {
                            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                        }
                    }
                }
            }
            foreach box [$master getObstructions] {
                if {[$box getTechLayer] eq $v1} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            dict set masters $name [list [$master getWidth] [$master getHeight] $boxes]
        }
        lassign [dict get $masters $name] w h boxes
        if {[llength $boxes] == 0} {
            continue
        }
        lassign [$inst getLocation] lx ly
        set orient [$inst getOrient]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            switch $orient {
                R0 { set a [list $x0 $y0 $x1 $y1] }
                MX { set a [list $x0 [expr {$h - $y1}] $x1 [expr {$h - $y0}]] }
                R180 { set a [list [expr {$w - $x1}] [expr {$h - $y1}] [expr {$w - $x0}] [expr {$h - $y0}]] }
                MY { set a [list [expr {$w - $x1}] $y0 [expr {$w - $x0}] $y1] }
                default { error "v1_keepouts: orientation $orient of [$inst getName]" }
            }
            lassign $a ax0 ay0 ax1 ay1
            set ax0 [expr {$ax0 + $lx}]
            set ax1 [expr {$ax1 + $lx}]
            set ay0 [expr {$ay0 + $ly}]
            set ay1 [expr {$ay1 + $ly}]
            incr cuts
            set near 0
            foreach gx [v1_grid_near $xs [expr {($ax0 + $ax1) / 2}]] {
                set dx [expr {max($gx - $cut / 2 - $ax1, $ax0 - $gx - $cut / 2)}]
                if {$dx <= 0} {
                    continue
                }
                foreach gy [v1_grid_near $ys [expr {($ay0 + $ay1) / 2}]] {
                    set dy [expr {max($gy - $cut / 2 - $ay1, $ay0 - $gy - $cut / 2)}]
                    if {$dy > 0 && $dx * $dx + $dy * $dy < $corner * $corner} {
                        set near 1
                    }
                }
            }
            if {$near} {
                lappend keepouts [odb::dbObstruction_create $block $v1 \
                    [expr {$ax0 - $grow}] [expr {$ay0 - $grow}] [expr {$ax1 + $grow}] [expr {$ay1 + $grow}]]
            }
        }
    }
    if {$cuts == 0} {
        error "v1_keepouts: no cell has a V1 cut"
    }
    puts "v1_keepouts: [llength $keepouts] of $cuts cell V1 cuts lie within $::v1_corner_spacing nm of a cut on the track grid, kept out"
    return $keepouts
}
proc v1_keepouts_remove {keepouts} {
    foreach keepout $keepouts {
        odb::dbObstruction_destroy $keepout
    }
}

# Signal nets that the router left against the power grid
# Run 16's post-route repair ended its detailed route with no violation
# after the twentieth pass, yet the routed database held one M4 end-of-line
# keepout and spacing violation between VDD and _014129_ at (153.904,
# 159.591) um: the net jogged down to M2 round a VDD via stack, and one of
# its two M4 line ends faced the stack's M4 pad. The router's own checker,
# run on the routed database, reports it. The procedures below run the
# checker over the die and pick out the signal nets that a marker names
# beside a supply net; the route check stage (flow/route_check.tcl)
# reroutes them. On run 16's repaired database the checker over the whole
# die also reported 816 markers between signal nets or on one net, where the
# router had counted none; those lie along the checker's own work regions
# (the same few x and y values recur) and are left alone. The checker took
# 254 s and 24 GB on four threads. It runs without the V1 keepouts, which
# overlap the cells' own cuts.
set route_check_threads 4
proc route_markers_read {report} {
    if {![file exists $report]} {
        error "route_check: the checker wrote no $report"
    }
    set markers {}
    set handle [open $report]
    set type ""
    set sources ""
    set line_number 0
    while {[gets $handle line] >= 0} {
        incr line_number
        if {[regexp {^violation type: (.+)$} $line -> type]} {
            set sources ""
        } elseif {[regexp {^\s+srcs:(.*)$} $line -> sources]} {
        } elseif {[regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line -> x0 y0 x1 y1 layer]} {
            if {$type eq ""} {
                close $handle
                error "route_check: $report line $line_number: a box without a violation type"
            }
            lappend markers [list $type $sources $layer $x0 $y0 $x1 $y1]
            set type ""
        } else {
            close $handle
            error "route_check: $report line $line_number not understood: $line"
        }
    }
    close $handle
    return $markers
}
proc route_check {block report category} {
    set_thread_count $::route_check_threads
    drt::check_drc -output_file $report -marker_name $category
    set_thread_count $::route_threads
    set markers [route_markers_read $report]
    set found [$block findMarkerCategory $category]
    if {$found eq "NULL"} {
        error "route_check: the checker left no marker category $category"
    }
    set count [$found getMarkerCount]
    if {$count != [llength $markers]} {
        error "route_check: $report lists [llength $markers] markers, the checker counted $count"
    }
    # The markers stay out of the written database
    odb::dbMarkerCategory_destroy $found
    return $markers
}
proc supply_marker_nets {block markers} {
    set nets [dict create]
    foreach marker $markers {
        lassign $marker type sources layer x0 y0 x1 y1
        set supply 0
        set signal {}
        # Names keep their escapes (grp_data\[302\]), as the database holds them
        foreach source [regexp -all -inline {\S+} $sources] {
            if {![regexp {^net:(.+)$} $source -> name]} {
                continue
            }
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "supply_marker_nets: no net $name"
            }
            if {[$net getSigType] in {POWER GROUND}} {
                set supply 1
            } elseif {![$net isSpecial]} {
                lappend signal $net
            }
        }
        if {$supply} {
            foreach net $signal {
                dict set nets [$net getName] $net
                puts "route_check: $type on $layer at ($x0, $y0) um: [$net getName] against a supply net"
            }
        }
    }
    return [dict values $nets]
}
# A detailed route among kept wires can stop on a pin of an untouched net
# that has no access point (DRT-1231: in run 13's first ECO, and when one
# net of run 16's repaired database was routed again, on the pins of
# three untouched nets in turn, two SE pins and a D pin; the fourth attempt
# routed). Those pins had access points when every net was routed from
# scratch; running pin_access over every pin first, then the route with
# -no_pin_access, stopped on the same pin. That net's wires are dropped as
# well and the route runs again, up to the given number of attempts.
proc detailed_route_retry {block log route_command {attempts 5}} {
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {tee -file $log $route_command} message]} {
            return $attempt
        }
        set handle [open $log]
        set text [read $handle]
        close $handle
        if {$attempt >= $attempts || ![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
            error "detailed route failed: $message"
        }
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "no net on $pin_name after DRT-1231"
        }
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "detailed route: $pin_name had no access point; rerouting [$net getName] as well (attempt [expr {$attempt + 1}])"
    }
}
