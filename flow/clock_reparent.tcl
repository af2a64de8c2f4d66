# Late pix_clk branches without delay buffers, moved to an earlier trunk.
#
# A branch that has no delay buffer in front of it can be late only because
# its trunk buffer is late, which happens where the tree stage gave a branch
# to a far trunk whose routed wire came out long. Such a branch is moved to
# the nearest other trunk buffer within reach whose output is earlier by at
# least the branch's excess over latest_target, or failing that to the one
# that gains most. The gain is taken as the difference of the two trunk
# outputs' arrivals at the slow corner, so the wire to the new trunk and the
# extra load on it are left to the caller's timing after the reroute.
# Returns the number of branches moved and the nets whose pins changed.

# clock_pin_arrival and clock_branch_sinks
source flow/clock_rebalance.tcl

proc reparent_late_branches {corner latest_target reach_um} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    sta::worst_slack_cmd max

    # trunk buffer outputs
    set trunks [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^clock_pix_trunk_\w+_buffer_[0-9]+$} [$inst getName]]} continue
        set arrival [clock_pin_arrival [$inst getName]/X $corner]
        dict set trunks [$inst getName] [list $inst $arrival]
    }
    if {![dict size $trunks]} { error "no pix_clk trunk buffers found" }

    set changed {}
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^clock_pix_branch_buffer_[0-9]+$} $name]} continue
        set input [$inst findITerm A]
        set driver ""
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![dict exists $trunks [$driver getName]]} continue
        set times [lmap sink [clock_branch_sinks [[$inst findITerm X] getNet]] {clock_pin_arrival $sink $corner}]
        if {![llength $times]} { error "branch $name clocks nothing" }
        set latest [tcl::mathfunc::max {*}$times]
        set excess [expr {$latest - $latest_target}]
        if {$excess <= 0} continue

        set parent_arrival [lindex [dict get $trunks [$driver getName]] 1]
        lassign [$inst getLocation] x y
        set best ""
        dict for {trunk entry} $trunks {
            lassign $entry trunk_inst arrival
            if {$trunk eq [$driver getName]} continue
            set gain [expr {$parent_arrival - $arrival}]
            if {$gain <= 0} continue
            lassign [$trunk_inst getLocation] tx ty
            set distance [expr {(abs($tx - $x) + abs($ty - $y)) / double($dbu)}]
            if {$distance > $reach_um} continue
            set enough [expr {$gain >= $excess}]
            # prefer a trunk that gains enough, then the nearest of those;
            # else the one that gains most
            if {$best eq "" || $enough > $best_enough
                || ($enough && $best_enough && $distance < $best_distance)
                || (!$enough && !$best_enough && $gain > $best_gain)} {
                set best $trunk_inst
                set best_enough $enough
                set best_distance $distance
                set best_gain $gain
            }
        }
        if {$best eq ""} {
            puts "clock reparent: $name, [format %.3f $excess] ns late, has no earlier trunk within $reach_um um"
            continue
        }
        set old_net [$input getNet]
        set new_net [[$best findITerm X] getNet]
        $input disconnect
        $input connect $new_net
        puts "clock reparent: $name from [$driver getName] to [$best getName] ([format %.0f $best_distance] um), [format %.3f $excess] ns late, [format %.3f $best_gain] ns earlier trunk"
        lappend changed [$old_net getName] [$new_net getName]
        incr moved
    }
    return [list $moved [lsort -unique $changed]]
}
