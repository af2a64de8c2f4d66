source flow/setup.tcl

# Slew on the extraction of the routed database.
#
# The nets that miss the slew limit at ss after the route are long nets that
# cross a macro row through a corridor or the central channel, where the
# global router lays runs of hundreds of microns on met1 and met2. Their
# resistance per micron at minimum width is nearly six times that of met3
# and met4, and the global route's estimate of these nets stays under the
# limit. A few others are short nets behind a weak gate (nor3_4 with a slow
# input, for example).
#
# In each round the stage takes every net whose extracted slew comes within
# slew_margin of the limit at some corner. Where the driver's own output
# slew is high, the driver gets a stronger size of its function, or a buffer
# beside it where the library has none or where a larger input would load a
# slow net in front of it. Every taken net is rerouted with its guide runs on
# met1 and met2 moved to met3 and met4, as the clock's are
# (flow/clock_guides.tcl), and the runs are moved again after each antenna
# repair, whose global route lays new guides. Hold is repaired in both
# modes, only the changed nets are rerouted, and the next round reads a new
# extraction.

read_stage $flow_dir/5_6_clock_trim.odb
set ::clock_tree_built 1
read_constraints $pix_clk_target
puts "threads $threads"
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] -clock met3-[lindex $signal_layers end]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source flow/route_common.tcl
source flow/clock_guides.tcl
# as the post-route stage (flow/post_route.tcl)
set electrical_iterations 30
# one round: a second round, on the first one's extraction, took its
# eleven remaining pins, but its reroute started from over 2,000 router
# markers and had not converged after an hour (route-22)
set electrical_rounds 1
# the constraints' max transition (ns), and the share of it below which a
# net is left alone, for the change that the reroute brings to nets that
# it does not take
set slew_limit 0.75
set slew_margin 0.05
set tight_limit [expr {$slew_limit * (1 - $slew_margin)}]
# a driver whose own output slew is over driver_share of the tightened
# limit gets the size that brings it to about driver_target of the limit,
# taking slew as inversely proportional to drive strength. It is resized
# only while the slew at each of its inputs is below fanin_share of the
# limit, since its larger input pins load the nets in front of it.
set driver_share 0.8
set driver_target 0.6
set fanin_share 0.5
# buffer beside a driver, by the net's half-perimeter
set long_net 300.0
set short_buffer sky130_fd_sc_hd__buf_4
set long_buffer sky130_fd_sc_hd__buf_8

set report [open $report_dir/electrical.txt w]

# parasitics of each round's input
# the first round reads the extraction of the stage's input, a later one
# extracts the previous round's database in sessions of one corner each
proc round_spef {round corner} {
    if {$round == 1} { return $::flow_dir/electrical/$corner.spef }
    return $::flow_dir/electrical/round_${round}_$corner.spef
}
proc extract_round {round} {
    global flow_dir corners
    if {$round == 1} return
    set database $flow_dir/electrical/round_$round.odb
    write_db $database
    foreach corner $corners {
        exec env EXTRACT_CORNER=$corner EXTRACT_DB=$database EXTRACT_SPEF=[round_spef $round $corner] \
            openroad -no_init -exit flow/extract.tcl > $flow_dir/logs/5_7_extract_round_${round}_$corner.log 2>@1
    }
}
proc read_round_spef {round} {
    foreach corner $::corners {
        read_spef -corner $corner [round_spef $round $corner]
    }
}

# nets with slew near or over the limit
# report_check_types lists each pin over the tightened limit once, with
# its worst corner; a line of that list which does not parse stops the run
proc near_slew_nets {limit path} {
    set block [ord::get_db_block]
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_max_transition $limit [current_design]
    report_check_types -max_slew -violators > $path
    read_constraints $::pix_clk_target
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    set nets [dict create]
    set pins 0
    foreach line $lines {
        if {![string match *VIOLATED* $line]} continue
        if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)$} [string trim $line] -> pin pin_limit slew]} {
            error "unparsed line in $path: $line"
        }
        set slash [string last / $pin]
        if {$slash < 0} {
            set bterm [$block findBTerm $pin]
            if {$bterm eq "NULL"} { error "no port $pin" }
            set net [$bterm getNet]
        } else {
            set inst_name [string range $pin 0 [expr {$slash - 1}]]
            # the report leaves out the escapes of the database's names
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
            if {$inst eq "NULL"} { error "no instance for pin $pin" }
            set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
            if {$iterm eq "NULL"} { error "no pin $pin" }
            set net [$iterm getNet]
        }
        if {$net eq "NULL" || [$net isSpecial]} { error "pin $pin on no signal net" }
        incr pins
        set name [$net getName]
        if {![dict exists $nets $name] || $slew > [dict get $nets $name]} { dict set nets $name $slew }
    }
    return [list $pins $nets]
}

proc worst {corner side} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}
proc slack_line {label} {
    global slow_corner corners
    set line "$label setup_wns_ns [format %.3f [worst $slow_corner max]]"
    foreach corner $corners {
        append line " hold_wns_ns_$corner [format %.3f [worst $corner min]]"
    }
    return $line
}

# the smallest usable size of the master's function of at least min_size,
# the largest one when none is that large, or "" when none is stronger
proc stronger_master {master min_size} {
    if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> family size]} { return "" }
    set sizes {}
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            set name [$other getName]
            if {[string first ${family}_ $name] != 0} continue
            set other_size [string range $name [string length ${family}_] end]
            if {![string is digit -strict $other_size] || $other_size <= $size} continue
            set usable 1
            foreach pattern $::dont_use {
                if {[string match $pattern $name]} { set usable 0 }
            }
            if {$usable} { lappend sizes $other_size }
        }
    }
    if {![llength $sizes]} { return "" }
    set sizes [lsort -integer -unique $sizes]
    set target [lindex $sizes end]
    foreach other_size $sizes {
        if {$other_size >= $min_size} {
            set target $other_size
            break
        }
    }
    return [[ord::get_db] findMaster ${family}_$target]
}

# the slowest input slew of an instance
proc input_slew {inst} {
    set slowest 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
        if {$slew > $slowest} { set slowest $slew }
    }
    return $slowest
}

# guide runs on met3 and met4
# lift_clock_guides moves the runs of every net that clock_net_above_leaves
# accepts; here it accepts the taken nets as well as the clock's
set lift_nets [dict create]
rename clock_net_above_leaves clock_net_only_above_leaves
proc clock_net_above_leaves {net} {
    return [expr {[clock_net_only_above_leaves $net] || [dict exists $::lift_nets [$net getName]]}]
}

# detailed route of the changed nets, then of the nets that the router's
# markers name, with their wires removed, at most twice. The retries stop
# when one leaves as many markers as it found, and a set of nets whose
# retry did so is not retried again in the stage: in route-26 the same 7
# nets were retried six times, 25 to 55 minutes each, and each retry ended
# with 6 markers or more (9 after the last).
set futile_retries [dict create]
set retries_run 0
set retries_skipped 0
proc route_clean {drc_report} {
    global futile_retries retries_run retries_skipped
    set block [ord::get_db_block]
    route_changed $drc_report $::electrical_iterations
    for {set attempt 0} {$attempt < 2 && [set before [router_violation_count $drc_report]] > 0} {incr attempt} {
        set channel [open $drc_report]
        set names [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
        close $channel
        set nets {}
        foreach name $names {
            set net [$block findNet [string range $name 4 end]]
            if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
        }
        if {![llength $nets]} break
        set key [lsort [lmap net $nets {$net getName}]]
        if {[dict exists $futile_retries $key]} {
            puts "not rerouting the [llength $nets] nets that the router's markers name: a retry of the same nets did not lower the count"
            incr retries_skipped
            break
        }
        puts "rerouting [llength $nets] nets that the router's markers name"
        incr retries_run
        destroy_wires $nets
        route_changed $drc_report $::electrical_iterations
        if {[router_violation_count $drc_report] >= $before} {
            dict set futile_retries $key 1
            break
        }
    }
}

set stage_places [snapshot]
set buffer_index 0
set runs_lifted 0
set um_lifted 0
set antenna_rounds 0
set antennas_rerouted 0
set nets_rerouted 0
for {set round 1} {$round <= $electrical_rounds} {incr round} {
    extract_round $round
    read_round_spef $round
    lassign [near_slew_nets $tight_limit $report_dir/electrical_slew_$round.txt] slew_pins slew_nets
    puts $report "round $round slew_over_ns [format %.4f $tight_limit] pins $slew_pins nets [dict size $slew_nets]"
    if {![dict size $slew_nets]} break
    puts $report "round $round [slack_line before_func]"

    set before_places [snapshot]
    set before_nets [dict create]
    foreach net [$block getNets] { dict set before_nets [$net getName] 1 }
    global_route -start_incremental

    # drivers and buffers
    set resized 0
    set buffers {}
    dict for {name slew} $slew_nets {
        set net [$block findNet $name]
        set bbox [$net getTermBBox]
        set span [expr {([$bbox dx] + [$bbox dy]) / double($dbu)}]
        set line "round $round slew_net $name worst_ns $slew span_um [format %.0f $span]"
        if {[$net getSigType] eq "CLOCK"} {
            puts $report "$line left: a clock net"
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        dict set lift_nets $name 1
        if {$driver eq ""} {
            puts $report "$line driver: a port, lifted"
            continue
        }
        set driver_inst [$driver getInst]
        set master [$driver_inst getMaster]
        set driver_slew [get_property [get_pins [$driver_inst getName]/[[$driver getMTerm] getName]] slew_max]
        append line " driver [$driver_inst getName] [$master getName] slew_ns [format %.3f $driver_slew]"
        if {$driver_slew <= $driver_share * $tight_limit} {
            puts $report "$line lifted"
            continue
        }
        regexp {_([0-9]+)$} [$master getName] -> size
        set min_size [expr {int(ceil($size * $driver_slew / ($driver_target * $slew_limit)))}]
        set stronger [stronger_master $master $min_size]
        set fanin_slew [input_slew $driver_inst]
        if {$stronger ne "" && $fanin_slew < $fanin_share * $slew_limit} {
            $driver_inst swapMaster $stronger
            incr resized
            puts $report "$line to [$stronger getName], lifted"
            continue
        }
        # a buffer beside the driver takes every load
        set buffer_master [expr {$span < $long_net ? $short_buffer : $long_buffer}]
        set box [$driver_inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        incr buffer_index
        insert_buffer -buffer_cell $buffer_master -net [get_nets $name] -location [list $x $y] \
            -buffer_name electrical_buffer_$buffer_index -net_name electrical_net_$buffer_index
        # the command appends a number to the names that it is given, and the
        # net keeps its name on the buffer's output, so the buffer is found
        # among the net's pins
        set buffer ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match electrical_buffer_$buffer_index* [$inst getName]] && [[$inst getMaster] getName] eq $buffer_master} {
                set buffer $inst
            }
        }
        if {$buffer eq ""} { error "no buffer on $name" }
        lappend buffers $buffer
        puts $report "$line input_slew_ns [format %.3f $fanin_slew] buffer [$buffer getName] $buffer_master beside it, lifted"
    }
    puts $report "round $round drivers_resized $resized buffers_added [llength $buffers]"

    # hold in both modes, with the changed nets on the placement estimate
    # under the extraction, as in the post-route stage. The estimate is
    # made after the changes, since the estimator stops on a netlist
    # changed under parasitics that it has made (EST-0104). A buffered
    # net's extraction still holds the wires to its loads, so it takes the
    # estimate as well.
    estimate_parasitics -placement
    read_round_spef $round
    foreach buffer $buffers {
        foreach iterm [$buffer getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { est::estimate_parasitic_net [get_nets [$net getName]] }
        }
    }
    puts $report "round $round [slack_line changed_func]"
    repair_timing -hold -hold_margin $hold_margin
    read_shift_constraints
    repair_timing -hold -hold_margin $hold_margin
    read_constraints $pix_clk_target
    puts $report "round $round [slack_line repaired_func]"

    set changed_nets [legalize_changes $before_places $before_nets]
    dict for {name slew} $slew_nets {
        set net [$block findNet $name]
        if {$net ni $changed_nets} { lappend changed_nets $net }
    }
    incr nets_rerouted [llength $changed_nets]

    # reroute, with the clock nets' and the taken nets' runs on met3 and met4
    destroy_wires $changed_nets
    global_route -end_incremental -congestion_report_file $report_dir/congestion_electrical.rpt
    lassign [lift_clock_guides] runs um
    incr runs_lifted $runs
    incr um_lifted $um
    route_clean $report_dir/electrical_drc.rpt

    # antennas
    # diodes beside the gates of the nets over the ratio, at most two rounds
    check_antennas -report_file $report_dir/electrical_antennas_rerouted_$round.txt
    incr antennas_rerouted [ant::antenna_violation_count]
    for {set antenna_round 1} {$antenna_round <= 2 && [ant::antenna_violation_count] > 0} {incr antenna_round} {
        incr antenna_rounds
        repair_antennas $diode_master -iterations 1 -ratio_margin 10 -diode_only
        lassign [lift_clock_guides] runs um
        incr runs_lifted $runs
        incr um_lifted $um
        route_clean $report_dir/electrical_drc.rpt
        check_antennas -report_file $report_dir/electrical_antennas_${round}_$antenna_round.txt
    }
    puts $report "round $round router_violations [router_violation_count $report_dir/electrical_drc.rpt] antenna_violations [ant::antenna_violation_count]"
    flush $report
}

source flow/pin_patch.tcl
set patches [patch_sram_pins]

lassign [change_counts $stage_places] added resized moved
puts $report "cells_added $added"
puts $report "cells_resized $resized"
puts $report "cells_moved $moved"
puts $report "nets_lifted [dict size $lift_nets]"
puts $report "nets_rerouted $nets_rerouted"
puts $report "guide_runs_lifted $runs_lifted um $um_lifted"
puts $report "router_violations [router_violation_count $report_dir/electrical_drc.rpt]"
puts $report "marker_retries $retries_run skipped $retries_skipped"
puts $report "sram_pin_patches $patches"
puts $report "antenna_violations_rerouted $antennas_rerouted"
puts $report "antenna_rounds $antenna_rounds"
puts $report "antenna_violations [ant::antenna_violation_count]"
close $report

write_db $flow_dir/5_7_electrical.odb
