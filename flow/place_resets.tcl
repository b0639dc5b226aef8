# Copies of the retimed reset registers, one for each group of their loads

# Each unit retimes its synchronized reset in one register (rst_n_q), which
# the unit's synchronous resets and clock-gate enables read. In run 14 the
# receive delineator's copy reached 655 loads over the south strip through
# a chain of 134 buffers and inverters, about 900 ps from its output to the
# farthest enables of its copied clock gates, and 190 of the 211 endpoints
# that missed setup at sign-off lay behind it (worst -131.2 ps at SS).
#
# Sourced by the placement script after global placement, before the scan
# chains are stitched, so that every copy joins a chain. A register with
# more than reset_copy_threshold loads gets one driver for each group of at
# most reset_copy_group loads, split by place: the register itself keeps
# the first group and copies drive the others, each placed at the centre of
# its group. A load that read the register through an odd number of
# inverters gets one inverter in its group. The buffers and inverters that
# synthesis put between the register and its loads are removed. A copy has
# the register's D, CLK and SE nets; equivalence and RTL comparison handle
# cloned registers ('signoff help logic').

set reset_copy_threshold 128
set reset_copy_group 48

set dbu [$block getDefUnits]

# Leaves of the register's output: every input pin reached from QN through
# buffers and inverters, with the number of inverters on the way (mod 2).
# SI pins are left where they are: the chains are stitched afterwards.
proc reset_leaves {flop} {
    set leaves {}
    set tree {}
    set queue [list [list [[$flop findITerm QN] getNet] 0]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net parity
        set queue [lrange $queue 1 end]
        if {[llength [$net getBTerms]] > 0} {
            return [list {} {} [$net getName]]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
                continue
            }
            if {[regexp {^(BUF|INV)x} $master -> kind]} {
                set output [[$inst findITerm Y] getNet]
                lappend tree $inst
                if {$output ne "NULL"} {
                    lappend queue [list $output [expr {$kind eq "INV" ? 1 - $parity : $parity}]]
                }
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                error "place: [$inst getName]/[[$iterm getMTerm] getName] has no place"
            }
            lappend leaves [list $iterm $parity $x $y]
        }
    }
    return [list $leaves $tree ""]
}

# Split leaves by place, halving along the longer side, until each group
# has at most size members
proc reset_split {members size} {
    if {[llength $members] <= $size} {
        return [list $members]
    }
    set xs [lmap member $members {lindex $member 2}]
    set ys [lmap member $members {lindex $member 3}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 2 : 3}]
    set sorted [lsort -integer -index $axis $members]
    set cut [expr {[llength $sorted] / 2}]
    return [concat [reset_split [lrange $sorted 0 [expr {$cut - 1}]] $size] \
                [reset_split [lrange $sorted $cut end] $size]]
}

proc reset_place {inst members} {
    set count [llength $members]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 3}]] / $count}]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

set reset_registers {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [regexp {^[A-Za-z0-9_]+\.rst_n_q(\$|$)} [$inst getName]]} {
        lappend reset_registers $inst
    }
}
if {[llength $reset_registers] == 0} {
    error "place: no retimed reset register found"
}
set inverter_master [$db findMaster INVx2_ASAP7_75t_SL]
set reset_copies 0
foreach flop $reset_registers {
    lassign [reset_leaves $flop] leaves tree port_net
    set name [$flop getName]
    if {$port_net ne ""} {
        puts "place: $name reaches a port through $port_net and keeps its buffers"
        continue
    }
    puts [format "place: %s has %d loads behind %d buffers and inverters" $name [llength $leaves] [llength $tree]]
    if {[llength $leaves] <= $reset_copy_threshold} {
        continue
    }
    # Take the loads off the tree, and the tree out
    foreach leaf $leaves {
        [lindex $leaf 0] disconnect
    }
    set outputs {}
    foreach inst [lsort -unique $tree] {
        lappend outputs [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
    }
    foreach output [lsort -unique $outputs] {
        if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
    set unit [lindex [split $name .] 0]
    set groups [reset_split $leaves $reset_copy_group]
    set index 0
    foreach group $groups {
        if {$index == 0} {
            set driver $flop
            set output [[$flop findITerm QN] getNet]
            reset_place $flop $group
        } else {
            set driver [odb::dbInst_create $block [$flop getMaster] $unit.rst_n_q_copy$index]
            set output [odb::dbNet_create $block $unit.rst_n_q_copy${index}_qn]
            foreach pin {D CLK SE} {
                [$driver findITerm $pin] connect [[$flop findITerm $pin] getNet]
            }
            [$driver findITerm QN] connect $output
            [$driver findITerm SI] connect $output
            reset_place $driver $group
            incr reset_copies
        }
        set inverted ""
        foreach leaf $group {
            lassign $leaf iterm parity
            if {$parity == 0} {
                $iterm connect $output
                continue
            }
            if {$inverted eq ""} {
                set inverter [odb::dbInst_create $block $inverter_master $unit.rst_n_q_inv$index]
                set inverted [odb::dbNet_create $block $unit.rst_n_q_group$index]
                [$inverter findITerm A] connect $output
                [$inverter findITerm Y] connect $inverted
                reset_place $inverter $group
            }
            $iterm connect $inverted
        }
        incr index
    }
    puts [format "place: %s split into %d groups of at most %d loads" $name [llength $groups] $reset_copy_group]
}
puts "place: $reset_copies reset register copies added"
global_connect
