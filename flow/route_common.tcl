# Procedures shared by the route, post-route and electrical stages.

# markers in a router report; a report that is missing after a route that
# returned counts as none, since the router writes none when it is clean
proc router_violation_count {report} {
    if {![file exists $report]} { return 0 }
    set channel [open $report]
    set count [regexp -all -line {^violation type} [read $channel]]
    close $channel
    return $count
}

# detailed route on a routed database. Where the router finds a pin without
# an access point (DRT-1231), the wires of that pin's net are removed as
# well and the route runs again.
proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
proc route_changed {drc_report {end_iteration 13}} {
    set block [ord::get_db_block]
    for {set attempt 0} {$attempt < 4} {incr attempt} {
        file delete $drc_report
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $end_iteration} message]
        set output [utl::teeStringEnd]
        if {!$failed} return
        if {![regexp {Pin (\S+) does not have access point} $output -> pin_name]} { error $message }
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error $message }
        puts "rerouting [[$iterm getNet] getName] after DRT-1231 on $pin_name"
        destroy_wires [list [$iterm getNet]]
    }
    error "detailed route still stops with DRT-1231 after $attempt attempts"
}

# places and masters of every instance
proc snapshot {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $places
}
# cells other than diodes within one site of a tie cell in its row
proc tie_neighbours {} {
    set block [ord::get_db_block]
    set site [[lindex [$block getRows] 0] getSite]
    set reach [$site getWidth]
    set rows [dict create]
    set ties {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [string match *fill* $master] || [string match *tapvpwrvgnd* $master]} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $master [$inst getName]]
        if {$master eq $::tie_master} { lappend ties $inst }
    }
    set found {}
    foreach tie $ties {
        set box [$tie getBBox]
        foreach cell [dict get $rows [$box yMin]] {
            lassign $cell x0 x1 master name
            if {$name eq [$tie getName] || $master eq $::diode_master} continue
            if {$x1 > [$box xMin] - $reach && $x0 < [$box xMax] + $reach} { lappend found "$name beside [$tie getName]" }
        }
    }
    if {[llength $found]} { error "cells within one site of a tie cell: [join $found {, }]" }
    puts "tie_cells [llength $ties], no neighbour within one site but diodes"
}

# legalization with the unchanged cells held in place
# returns the nets of every added, resized or moved cell and every new net
proc legalize_changes {before_places before_nets} {
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before_places $name] && [dict get $before_places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set_padding
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    # the route stage's diodes stand where its antenna repair put them,
    # beside cells and without the padding of one site, so the placement
    # check runs without padding. The tie cells' padding keeps their
    # nitride poly cut layer apart from that of their neighbours (the
    # kit's npc.2); a diode has none of that layer, so only a neighbour
    # other than a diode within one site of a tie cell stops the stage.
    set_placement_padding -global -left 0 -right 0
    set_placement_padding -masters $::tie_master -left 0 -right 0
    check_placement -verbose
    tie_neighbours

    set changed_nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before_places $name] && [dict get $before_places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set changed_nets [$net getName] $net }
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $before_nets [$net getName]] && ![$net isSpecial]} { dict set changed_nets [$net getName] $net }
    }
    return [dict values $changed_nets]
}

# diodes beside the gates of the nets over the ratio, then the router
# connects them, at most two rounds; the reports are
# STAGE_drc.rpt and STAGE_antennas_N.txt. Returns the rounds run.
proc repair_routed_antennas {stage iterations} {
    global report_dir diode_master
    set rounds 0
    while {[ant::antenna_violation_count] > 0 && $rounds < 2} {
        incr rounds
        repair_antennas $diode_master -iterations 1 -ratio_margin 10 -diode_only
        route_changed $report_dir/${stage}_drc.rpt $iterations
        check_antennas -report_file $report_dir/${stage}_antennas_$rounds.txt
    }
    return $rounds
}

# cells added, resized and moved since the snapshot before
proc change_counts {before_places} {
    set added 0
    set resized 0
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before_places $name]} {
            incr added
            continue
        }
        lassign [dict get $before_places $name] location master
        if {$master ne [[$inst getMaster] getName]} { incr resized }
        if {$location ne [$inst getLocation]} { incr moved }
    }
    return [list $added $resized $moved]
}
