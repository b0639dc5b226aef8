# ECO: flag correction on the receive read path

source flow/settings.tcl
source flow/route_settings.tcl
source flow/route_fix.tcl
set out $::env(OUT_DIR)
set reports $::env(REPORT_DIR)
set base_db $::env(BASE_DB)
file mkdir $out $reports

read_db $base_db
source flow/kit_corners.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
if {[info exists ::env(ECO_THREADS)]} {
    set route_threads $::env(ECO_THREADS)
}
set_thread_count $route_threads

# Wire models and routing layers
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Take out the fill, so that the new cells find free sites, and start the
# incremental global route before any edit
remove_fillers
global_route -start_incremental -congestion_iterations $route_congestion_iterations -allow_congestion

# Index the flops of the two units by register name
# Synthesis names each flop after its register with a suffix for its kind
# ($_SDFF_PN0_ and the like), and the database escapes the brackets.
set registers [dict create]
foreach inst [$block getInsts] {
    if {![string match {SDFH*} [[$inst getMaster] getName]]} {
        continue
    }
    if {[regexp {^((u_rx_delineator|u_rx_counters)\..+)\$_[A-Z]+_[A-Z0-9]+_$} [$inst getName] -> register]} {
        dict set registers [string map {\\ {}} $register] $inst
    }
}
puts "eco: [dict size $registers] flops indexed in the receive delineator and counter bank"

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "eco: no flop for register $name"
    }
    return [dict get $::registers $name]
}

# Flop outputs that the change reads, inverted on QN
# Synthesis merges the check stage's channel registers (body, parity and
# slip event channels) into unit_channel, which the slot 3 events share.
set delineator u_rx_delineator
set state_taps [dict create \
    n_rst $delineator.rst_n_q \
    n_crst u_rx_counters.rst_n_q \
    n_v $delineator.check_valid \
    n_cb58 "$delineator.check_bits\[58\]" \
    n_cb59 "$delineator.check_bits\[59\]" \
    n_cb60 "$delineator.check_bits\[60\]"]
for {set bit 0} {$bit < 3} {incr bit} {
    dict set state_taps n_op$bit "$delineator.check_op\[$bit\]"
    dict set state_taps n_ch$bit "$delineator.unit_channel\[$bit\]"
}
for {set bit 0} {$bit < 4} {incr bit} {
    foreach position {573 534 515} {
        set index [expr {$position + $bit}]
        dict set state_taps n_cb$index "$delineator.check_bits\[$index\]"
    }
}
set channels 5
for {set channel 0} {$channel < $channels} {incr channel} {
    dict set state_taps n_hot$channel "$delineator.check_hot\[$channel\]"
    foreach {label register} {f1 flag1 f2 flag2 p parity fo first_ok lk locked} {
        dict set state_taps n_${label}_$channel "$delineator.g_chan\[$channel\].$register"
    }
}

# Descrambled body bits, taken from the D pins of the output register
set body_bits {0 1 2 3 4 5 6 7}
for {set byte 1} {$byte < 8} {incr byte} {
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend body_bits [expr {64 * $byte + $bit}]
    }
}
set signals [dict create]
set anchors [dict create]
foreach bit $body_bits {
    set flop [register "$delineator.body_data\[$bit\]"]
    dict set signals w$bit [[$flop findITerm D] getNet]
    dict set anchors w$bit $flop
}

# Registers whose next state changes
set changed_registers {}
for {set channel 0} {$channel < $channels} {incr channel} {
    foreach {label register} {f1 flag1 f2 flag2 p parity fo first_ok} {
        lappend changed_registers ${label}_$channel "$delineator.g_chan\[$channel\].$register"
    }
    lappend changed_registers hit_$channel "u_rx_counters.event_hit\[[expr {4 * $channel + 3}]\]"
}
lappend changed_registers uf $delineator.unit_fail bf $delineator.body_flag bk "$delineator.body_kind\[0\]" \
    amount "u_rx_counters.event_amount\[30\]"

# The new cells, with their pins on labelled nets
# A label n_* is an inverted flop output, w* a body bit, d_* an old next
# state and D_* a new one. Other labels name the change's own nets.
set eco_cells {}
proc cell {name master args} {
    lappend ::eco_cells [list $name ${master}_ASAP7_75t_L $args]
}

# Decode the check stage's operation: first body (5, 6), with header (4, 5)
cell op2 INVx1 A n_op2 Y op2
cell op_odd XOR2x1 A n_op1 B n_op0 Y op_odd
cell first_body AND2x2 A op2 B op_odd Y fb
cell with_header AND2x2 A op2 B n_op1 Y wh
cell no_header NAND2x1 A op2 B n_op1 Y n_wh

# Check the parity of the header in the check stage
cell parity_a XOR2x1 A n_cb58 B n_cb59 Y cp01
cell parity_b XOR2x1 A cp01 B n_cb60 Y n_cp

# Select the checked channel's state, inverted
foreach label {f1 f2 p fo lk} {
    cell state_${label}_a OA22x2 A1 n_${label}_0 A2 n_hot0 B1 n_${label}_1 B2 n_hot1 Y s${label}_a
    cell state_${label}_b OA22x2 A1 n_${label}_2 A2 n_hot2 B1 n_${label}_3 B2 n_hot3 Y s${label}_b
    cell state_$label OA211x2 A1 n_${label}_4 A2 n_hot4 B s${label}_a C s${label}_b Y n_s$label
}

# Take the header from the check stage or from the channel state
cell parity_ok AO22x1 A1 wh A2 n_cp B1 n_wh B2 n_sp Y n_po
cell header_flag1 AO22x1 A1 wh A2 n_cb58 B1 n_wh B2 n_sf1 Y n_hf1
cell header_flag2 AO22x1 A1 wh A2 n_cb59 B1 n_wh B2 n_sf2 Y n_hf2
cell header_flag1_inv INVx1 A n_hf1 Y hf1
cell header_flag2_inv INVx1 A n_hf2 Y hf2

# Judge the first type codes of body 1 and body 2
cell first_coded OR4x1 A w0 B w1 C w2 D w3 Y b1
cell first_coded_inv INVx1 A b1 Y n_b1
for {set bit 0} {$bit < 4} {incr bit} {
    cell next_code_${bit}_a XOR2x1 A n_cb[expr {573 + $bit}] B n_cb[expr {534 + $bit}] Y next_${bit}_a
    cell next_code_$bit XNOR2x1 A next_${bit}_a B n_cb[expr {515 + $bit}] Y next_$bit
}
cell next_coded OR4x1 A next_0 B next_1 C next_2 D next_3 Y b2
cell next_coded_inv INVx1 A b2 Y n_b2
cell reading_body1 OR2x2 A hf1 B b1 Y hb1
cell reading_body2 OR2x2 A hf2 B b2 Y hb2

# Correct flag 1 or flag 2 when exactly that reading holds
cell correct_enable_n NAND2x1 A fb B n_po Y correct_n
cell correct_enable NOR2x1 A n_slk B correct_n Y correct
cell correct_flag1 AND4x1 A correct B n_hf1 C n_b1 D hb2 Y corr1
cell correct_flag2 AND4x1 A correct B n_hf2 C n_b2 D hb1 Y corr2
cell check_correct OR2x2 A corr1 B corr2 Y cc
cell check_correct_inv NOR2x1 A corr1 B corr2 Y n_cc
cell reset_inv INVx1 A n_rst Y rst
cell new_flag1 OA21x2 A1 hf1 A2 corr1 B rst Y f1_new
cell new_flag2 OA21x2 A1 hf2 A2 corr2 B rst Y f2_new
cell first_ok_set AND2x2 A rst B corr1 Y c1r

# Write the corrected header and body 1 result into the channel
for {set channel 0} {$channel < $channels} {incr channel} {
    cell write_$channel NOR3x1 A n_v B n_hot$channel C n_cc Y cw_$channel
    cell write_${channel}_inv OR3x1 A n_v B n_hot$channel C n_cc Y n_cw_$channel
    cell flag1_$channel AO22x1 A1 cw_$channel A2 f1_new B1 n_cw_$channel B2 d_f1_$channel Y D_f1_$channel
    cell flag2_$channel AO22x1 A1 cw_$channel A2 f2_new B1 n_cw_$channel B2 d_f2_$channel Y D_f2_$channel
    cell parity_$channel AO21x1 A1 cw_$channel A2 rst B d_p_$channel Y D_p_$channel
    cell first_ok_$channel AO21x1 A1 cw_$channel A2 c1r B d_fo_$channel Y D_fo_$channel
}

# Check that body 1's control list is well formed
# Only the error kind of a flag 2 correction needs it, where body 1 is
# control and its first code is defined, so byte 0 always passes.
for {set byte 0} {$byte < 7} {incr byte} {
    for {set bit 4} {$bit < 7} {incr bit} {
        set index [expr {64 * $byte + $bit}]
        cell position_${index}_inv INVx1 A w$index Y nw$index
    }
}
for {set byte 1} {$byte < 8} {incr byte} {
    set base [expr {64 * $byte}]
    set before [expr {$base - 60}]
    cell coded_$byte OR4x1 A w$base B w[expr {$base + 1}] C w[expr {$base + 2}] D w[expr {$base + 3}] Y coded_$byte
    cell rising_${byte}_0 AND2x2 A w[expr {$base + 4}] B nw$before Y gt_${byte}_0
    cell rising_${byte}_1 MAJx2 A w[expr {$base + 5}] B nw[expr {$before + 1}] C gt_${byte}_0 Y gt_${byte}_1
    cell rising_$byte MAJx2 A w[expr {$base + 6}] B nw[expr {$before + 2}] C gt_${byte}_1 Y rising_$byte
    cell byte_ok_$byte NAND2x1 A coded_$byte B rising_$byte Y n_ok_$byte
}
cell listed_7 OR2x2 A n_ok_7 B w[expr {64 * 7 + 7}] Y n_tail_7
for {set byte 6} {$byte > 0} {incr byte -1} {
    cell listed_$byte AO21x1 A1 w[expr {64 * $byte + 7}] A2 n_tail_[expr {$byte + 1}] B n_ok_$byte Y n_tail_$byte
}
cell well_formed AND2x2 A w7 B n_tail_1 Y n_wf

# Keep the unit's judgement and the output kind in step with the correction
cell correct_flag1_inv INVx1 A corr1 Y n_corr1
cell unit_fail OA31x2 A1 n_sp A2 n_sfo A3 n_corr1 B1 d_uf Y D_uf
cell body_flag AO22x1 A1 cc A2 f1_new B1 n_cc B2 d_bf Y D_bf
cell kind_error AND4x1 A rst B corr2 C n_hf1 D n_wf Y kind_error
cell body_kind AO22x1 A1 cc A2 kind_error B1 n_cc B2 d_bk Y D_bk

# Raise the correction event
cell corrected_valid NOR3x1 A n_rst B n_v C n_cc Y D_ecv

# Count the correction in slot 3 of the channel
cell hit_valid NOR2x1 A n_crst B n_ecv Y hit_valid
for {set bit 0} {$bit < 3} {incr bit} {
    cell channel_${bit}_inv INVx1 A n_ch$bit Y ch$bit
}
for {set channel 0} {$channel < $channels} {incr channel} {
    set pins {}
    foreach bit {0 1 2} pin {D C B} {
        lappend pins $pin [expr {($channel >> $bit) & 1 ? "ch$bit" : "n_ch$bit"}]
    }
    cell hit_$channel AND4x1 A hit_valid {*}$pins Y D_hit_$channel
}
cell amount TIEHIx1 H D_amount
puts "eco: [llength $eco_cells] cells and one flop in the change"

# Find every flop output, and the buffered copies of it, that the change reads
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc buffered_copies {net} {
    set copies [list $net]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        foreach iterm [[lindex $copies $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match {BUF*} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend copies $output
                }
            }
        }
    }
    return $copies
}

set copies [dict create]
dict for {label name} $state_taps {
    set flop [register $name]
    dict set copies $label [buffered_copies [[$flop findITerm QN] getNet]]
    dict set anchors $label $flop
}

# Note the old D nets and move each changed register's D pin to a new net
# Every net whose pins change is noted, so that only those are rerouted.
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}
set new_nets [dict create]
proc eco_net {label} {
    if {![dict exists $::new_nets $label]} {
        dict set ::new_nets $label [odb::dbNet_create $::block eco_net_$label]
    }
    return [dict get $::new_nets $label]
}
set old_drivers {}
foreach {label name} $changed_registers {
    set flop [register $name]
    set pin [$flop findITerm D]
    set old [$pin getNet]
    touch $old
    dict set signals d_$label $old
    dict set anchors d_$label $flop
    dict set anchors D_$label $flop
    lappend old_drivers $old
    $pin disconnect
    $pin connect [eco_net D_$label]
}

# Add the event flop on the clock leaf and scan chain of the parity event flop
# That flop is clocked every cycle, as the new one must be. The new flop
# goes into the chain just ahead of it, so the hop into it stays on one leaf.
set donor [register $delineator.evt_parity_valid]
set leaf [[$donor findITerm CLK] getNet]
set scan_enable [[$donor findITerm SE] getNet]
set scan_previous [[$donor findITerm SI] getNet]
set leaf_driver [net_driver $leaf]
if {$leaf_driver ne "" && [string match {ICG*} [[[$leaf_driver getInst] getMaster] getName]]} {
    error "eco: the leaf [$leaf getName] of [$donor getName] is gated"
}
set event_flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] "$delineator.evt_corrected_valid\$_SDFF_PN0_"]
[$event_flop findITerm CLK] connect $leaf
[$event_flop findITerm SE] connect $scan_enable
[$event_flop findITerm SI] connect $scan_previous
[$event_flop findITerm D] connect [eco_net D_ecv]
[$event_flop findITerm QN] connect [eco_net n_ecv]
[$donor findITerm SI] disconnect
[$donor findITerm SI] connect [eco_net n_ecv]
foreach net [list $leaf $scan_enable $scan_previous] {
    touch $net
}
puts "eco: [$event_flop getName] on leaf [$leaf getName], in the chain ahead of [$donor getName]"
set added [list $event_flop]

# Create the cells
foreach entry $eco_cells {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] eco_$name]
    if {$inst eq "NULL"} {
        error "eco: cannot create eco_$name of $master"
    }
    lappend added $inst
}

# Place each cell at the mean of what it connects to
# Existing flops are fixed points, the flop behind a new D pin counts four
# times so that its mux sits beside it, and a weak pull to the ECO room
# keeps cells with few fixed points there. The room is the low-density
# strip that the floorplan keeps along the west edge of the rx counter
# bank's region. Placement releases the room's blockage, so the room is
# found from that region.
set room_width 12.0
set region [$block findRegion south_counters]
if {$region eq "NULL"} {
    error "eco: no region south_counters beside the ECO room"
}
set region_box [lindex [$region getBoundaries] 0]
set room_x1 [$region_box xMin]
set room_x0 [expr {$room_x1 - round($room_width * $dbu)}]
set room_y0 [$region_box yMin]
set room_y1 [$region_box yMax]
set room_x [expr {($room_x0 + $room_x1) / 2}]
set room_y [expr {($room_y0 + $room_y1) / 2}]
puts [format "eco: ECO room x %.2f to %.2f, y %.2f to %.2f" [expr {$room_x0 / double($dbu)}] \
    [expr {$room_x1 / double($dbu)}] [expr {$room_y0 / double($dbu)}] [expr {$room_y1 / double($dbu)}]]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set members [dict create]
foreach entry $eco_cells {
    lassign $entry name master pins
    foreach {pin label} $pins {
        if {![dict exists $anchors $label]} {
            dict lappend members $label $name
        }
    }
}
dict lappend members n_ecv event_flop
dict lappend members D_ecv event_flop
set positions [dict create event_flop [list $room_x $room_y]]
foreach entry $eco_cells {
    dict set positions [lindex $entry 0] [list $room_x $room_y]
}
set links [dict create event_flop {}]
foreach entry $eco_cells {
    lassign $entry name master pins
    set fixed [list [list $room_x $room_y 0.5]]
    set others {}
    foreach {pin label} $pins {
        if {[dict exists $anchors $label]} {
            set weight [expr {[string match {D_*} $label] || [string match {d_*} $label] ? 4.0 : 1.0}]
            lappend fixed [concat [center [dict get $anchors $label]] $weight]
        } else {
            foreach other [dict get $members $label] {
                if {$other ne $name} {
                    lappend others $other
                }
            }
        }
    }
    dict set links $name [list $fixed $others]
}
dict set links event_flop [list [list [concat [center $donor] 4.0]] \
    [lsearch -all -inline -not -exact [concat [dict get $members n_ecv] [dict get $members D_ecv]] event_flop]]
for {set pass 0} {$pass < 100} {incr pass} {
    set next [dict create]
    dict for {name link} $links {
        lassign $link fixed others
        set sum_x 0.0
        set sum_y 0.0
        set sum_weight 0.0
        foreach point $fixed {
            lassign $point x y weight
            set sum_x [expr {$sum_x + $weight * $x}]
            set sum_y [expr {$sum_y + $weight * $y}]
            set sum_weight [expr {$sum_weight + $weight}]
        }
        foreach other $others {
            lassign [dict get $positions $other] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            set sum_weight [expr {$sum_weight + 1.0}]
        }
        dict set next $name [list [expr {$sum_x / $sum_weight}] [expr {$sum_y / $sum_weight}]]
    }
    set positions $next
}
foreach inst $added {
    set name [string map {eco_ {}} [$inst getName]]
    if {$inst eq $event_flop} {
        set name event_flop
    }
    lassign [dict get $positions $name] x y
    $inst setOrient R0
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# Connect the cells, each input of a flop output to its nearest copy
foreach entry $eco_cells {
    lassign $entry name master pins
    set inst [$block findInst eco_$name]
    lassign [center $inst] x y
    foreach {pin label} $pins {
        set iterm [$inst findITerm $pin]
        if {[dict exists $copies $label]} {
            set best ""
            set best_distance -1
            foreach net [dict get $copies $label] {
                lassign [center [[net_driver $net] getInst]] net_x net_y
                set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
            set net $best
        } elseif {[dict exists $signals $label]} {
            set net [dict get $signals $label]
        } else {
            set net [eco_net $label]
        }
        $iterm connect $net
        touch $net
    }
}

# Remove the cells that drove only the old slot 3 inputs
set removed 0
set candidates $old_drivers
while {[llength $candidates] > 0} {
    set net [lindex $candidates 0]
    set candidates [lrange $candidates 1 end]
    if {[$net isSpecial] || [llength [$net getBTerms]] > 0} {
        continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || $driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
        continue
    }
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL"} {
            lappend candidates $input
            touch $input
        }
    }
    dict unset touched [$net getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
}
puts "eco: removed $removed cells left without loads"
global_connect

# Note every other cell's place, then legalize the new cells alone
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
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
set moved 0
foreach inst $locked {
    if {[dict get $places [$inst getName]] ne [$inst getLocation]} {
        incr moved
    }
}

# Write the change: cells, places and connections
set table [open $reports/eco_cells.rpt w]
set in_room 0
foreach inst $added {
    lassign [center $inst] x y
    if {$x >= $room_x0 && $x <= $room_x1 && $y >= $room_y0 && $y <= $room_y1} {
        incr in_room
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
        }
    }
    puts $table [format "%-48s %-22s %8.2f %8.2f  %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [join $pins " "]]
}
close $table
puts "eco: [llength $added] cells added ([expr {[llength $added] - $in_room}] beside their connections, $in_room in the ECO room), $moved moved, $removed removed"

# Global route of the changed nets
# Each changed net loses its wires, which still reach the old pins, before
# the router reads the design again.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets changed"
global_route -end_incremental -congestion_iterations $route_congestion_iterations -allow_congestion \
    -congestion_report_file $reports/eco_congestion.rpt

# Detailed route of every signal net from the global routes
# Routed among the kept wires of the unchanged nets, the changed nets' first
# pass met 1,181 violations on run 13 (shorts and end-of-line spacing on M2
# to M6 along their guides), and four passes brought them only to 1,219,
# because the router does not move the kept wires. The post-route repair
# met the same with 1,373 changed nets. Routed from scratch, every signal
# net gets a track from its guide again (run 13: no violation after nine
# passes). Cells, places, the clock tree's cells and the power grid stay as
# they are; only signal wires are redrawn.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: wires of $rerouted signal nets dropped; routing every signal net"
# The router can stop on a pin of an untouched net beside a new cell that
# has no access point left (DRT-1231, in run 13's first ECO); that net's
# wires are dropped as well and the route is run again.
set keepouts [v1_keepouts_add $block]
detailed_route_retry $block $reports/eco_detail_route.log \
    [list detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1]
v1_keepouts_remove $keepouts
# The router's checker over the die, reported only: a reroute among kept
# wires can stop on pins without access points (see flow/route_fix.tcl),
# and the ECO writes its final database in this session
set markers [route_check $block $reports/eco_route_check.rpt eco_check]
set supply_nets [supply_marker_nets $block $markers]
puts "eco: the router's checker finds [llength $markers] markers, [llength $supply_nets] signal nets against a supply net"
check_antennas -report_file $reports/eco_antenna.rpt

# Fill every row gap
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the database, DEF and netlist before extraction, which drops the router's patches
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells $fill_cells $out/6_final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $out/6_final_pg.v
write_sdc $out/6_final.sdc

# Extract parasitics with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/6_final.spef

# Report timing at both corners with the extracted parasitics
read_spef $out/6_final.spef
set timing_report [open $reports/final_timing.rpt w]
puts $timing_report "ECO database from [file tail $base_db]: [llength $added] cells added, $moved moved, $removed removed, [dict size $touched] nets changed, every signal net routed again"
close $timing_report
report_tns >> $reports/final_timing.rpt
report_wns >> $reports/final_timing.rpt
report_worst_slack -max -digits 1 >> $reports/final_timing.rpt
report_worst_slack -min -digits 1 >> $reports/final_timing.rpt
report_checks -path_delay max -through [get_nets eco_*] -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $reports/final_timing.rpt
report_checks -path_delay min -through [get_nets eco_*] -group_path_count 5 -digits 1 >> $reports/final_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $reports/final_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/final_timing.rpt
report_design_area >> $reports/final_timing.rpt
puts [exec head -7 $reports/final_timing.rpt]
