set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_buffer [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set leaf_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set near_reach 600.0
set gate_move_sinks 8

proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

proc clock_cell {name master x y input output} {
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [dbu [expr {$x - [um [$master getWidth]] / 2.0}]] [dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    return $inst
}

proc clock_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

# macro rows and channels
set south_top 0
set north_bottom [$core yMax]
set columns {}
foreach sram [sram_instances] {
    set box [$sram getBBox]
    if {([$box yMin] + [$box yMax]) / 2 < ([$core yMin] + [$core yMax]) / 2} {
        set south_top [expr {max($south_top, [$box yMax])}]
        lappend columns [list [$box xMin] [$box xMax]]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
}
set columns [lsort -integer -index 0 $columns]
set south_bottom [tcl::mathfunc::min {*}[lmap sram [sram_instances] {[$sram getBBox] yMin}]]
set trunk_y [um [expr {($south_top + $north_bottom) / 2}]]

# vertical strips: the west end, the channels between columns and the east end
set strips [list [expr {([$core xMin] + [lindex $columns 0 0]) / 2}]]
for {set column 1} {$column < [llength $columns]} {incr column} {
    lappend strips [expr {([lindex $columns [expr {$column - 1}] 1] + [lindex $columns $column 0]) / 2}]
}
lappend strips [expr {([lindex $columns end 1] + [$core xMax]) / 2}]

# root path
# the pin lies under the middle south SRAM, so the clock runs along the
# corridor to the mouth of the nearest channel and up that channel to the trunk
set clock_port [$block findBTerm pix_clk]
set port_net [$clock_port getNet]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set mouth_x [lindex $strips 1]
foreach x [lrange $strips 1 end-1] {
    if {abs($x - $pin_x) < abs($mouth_x - $pin_x)} { set mouth_x $x }
}
set sinks [$port_net getITerms]
foreach iterm $sinks { $iterm disconnect }
set root_net [clock_net clock_root]
set mouth_y [um [expr {$south_bottom + round($macro_halo * $dbu)}]]
clock_cell clock_root_buffer $clock_buffer [um $mouth_x] $mouth_y $port_net $root_net

# trunk
# buffers at the channel junction drive three stretches of the trunk, a wire
# along the middle of the central channel: west of the junction, the two
# nearest strips, and the rest of the east. Each stretch carries a tap at
# every vertical strip it reaches. The wire adds only tens of picoseconds from
# end to end, so the taps of a stretch see nearly the same arrival.
set stretches [dict create]
set index 0
foreach x $strips {
    if {$x < $mouth_x} {
        set stretch west
    } elseif {$x - $mouth_x < [dbu $near_reach]} {
        set stretch near
    } else {
        set stretch east
    }
    dict lappend stretches $stretch $index
    incr index
}
set trunk_nets {}
set tap_trunk {}
dict for {stretch members} $stretches {
    set net [clock_net clock_trunk_$stretch]
    clock_cell clock_trunk_buffer_$stretch $clock_buffer [um $mouth_x] $trunk_y $root_net $net
    lappend trunk_nets $net
    foreach member $members { dict set tap_trunk $member $net }
}
set tap_nets {}
set index 0
foreach x $strips {
    set net [clock_net clock_tap_$index]
    clock_cell clock_tap_buffer_$index $clock_buffer [um $x] $trunk_y [dict get $tap_trunk $index] $net
    lappend tap_nets $net
    incr index
}

# sinks to taps
# each register, clock gate and SRAM clock pin joins the tap of the strip
# that its x position falls in, the strips being cut halfway across each
# macro column
proc nearest_tap {x} {
    set best 0
    set index 0
    foreach strip $::strips {
        if {abs($strip - $x) < abs([lindex $::strips $best] - $x)} { set best $index }
        incr index
    }
    return $best
}
foreach iterm $sinks {
    set box [$iterm getBBox]
    $iterm connect [lindex $tap_nets [nearest_tap [expr {([$box xMin] + [$box xMax]) / 2}]]]
}

# clock gates
# every gate takes the strongest size of its cell and moves to the middle of
# the registers it clocks, where the builder puts its first buffer. A gate
# that clocks other gates hangs on the trunk itself, because two gate stages
# and their trees below one tap make the deepest branch of the tree.
set strong_gate [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
foreach inst [$block getInsts] {
    if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
    $inst swapMaster $strong_gate
    set gated_gates 0
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set sink [$iterm getInst]
        if {[string match *dlclkp* [[$sink getMaster] getName]]} { incr gated_gates }
        set box [$sink getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    set clock_pin [$inst findITerm CLK]
    if {$gated_gates && [[$clock_pin getNet] getName] in [lmap net $tap_nets {$net getName}]} {
        set box [$inst getBBox]
        $clock_pin disconnect
        $clock_pin connect [dict get $tap_trunk [nearest_tap [expr {([$box xMin] + [$box xMax]) / 2}]]]
    }
    if {$count >= $gate_move_sinks} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
}

# leaf trees
# the builder finds every gated net below the taps and balances the gated
# branches against the free ones, SRAM clock pins included. The root path and
# the trunk are already buffered, so it leaves them as they are. The wires
# keep the default rule, because with wider rules the global router spent its
# passes disabling them one net at a time in the crowded vertical channels.
foreach net [concat [list $root_net] $trunk_nets] {
    cts::set_skip_clock_nets $net
}
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list $leaf_buffers -sink_clustering_enable \
    -apply_ndr none
