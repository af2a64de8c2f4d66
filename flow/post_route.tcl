source flow/setup.tcl

# Timing ECO on the routed database
#
# The parasitics come from extraction of the routed wires at every corner.
# Hold is repaired with a margin over all corners, setup at the slow corner
# against the internal target, in the functional constraints and then in
# shift, whose chain links only that mode times. New and resized cells are
# legalized with every other cell held in place. The router then routes the
# whole design again along the global routes, which the incremental global
# route has brought up to date for the changed nets, and the SRAM pins get
# their patches (flow/pin_patch.tcl).

read_stage $flow_dir/5_4_route.odb
set ::clock_tree_built 1
read_constraints $pix_clk_target
puts "threads $threads"
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] -clock met3-[lindex $signal_layers end]
foreach corner $corners {
    read_spef -corner $corner $flow_dir/eco/$corner.spef
}

set block [ord::get_db_block]
proc worst {corner side} {
    set scene [sta::find_scene $corner]
    return [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
}
proc slack_line {label} {
    global slow_corner corners
    set hold [tcl::mathfunc::min {*}[lmap corner $corners {worst $corner min}]]
    return "$label setup_wns_ns [format %.3f [worst $slow_corner max]] hold_wns_ns [format %.3f $hold]"
}

# where each cell stands, and as what, before the changes
set before_places [dict create]
foreach inst [$block getInsts] { dict set before_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]] }

set report [open $report_dir/eco.txt w]
puts $report [slack_line before_func]
read_sdc $sdc_shift
puts $report [slack_line before_shift]
read_constraints $pix_clk_target

# repairs
# electrical repair first: the global route is done again from scratch at
# the end of its stage, after that stage's repair, and in signoff-1 (run
# route-4, which had no repair here) 1,675 pins at ss were over the slew
# limit, worst 2.75 ns, and 3 over the capacitance limit. Both modes hold
# test_mode constant, and the repair leaves a constant net alone, so it runs
# with their case analysis taken off: in signoff-2 (run route-5, repaired
# with it on) 444 of the 952 pins over the limit at ss were the clock-gate
# copies' test enable pins, and 322 the antenna diodes on the same nets.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_constraints $pix_clk_target
repair_timing -hold -hold_margin $hold_margin
# setup by resizing and pin swaps only: on the routed database of run
# route-3 the buffer removal move crashed the resizer (segmentation fault in
# its slew estimate), and the buffering move stopped with RSZ-0074, since a
# routed net has no global route to build its tree from
repair_timing -setup -repair_tns 100 -skip_buffer_removal -skip_buffering -skip_gate_cloning
read_sdc $sdc_shift
repair_timing -hold -hold_margin $hold_margin
read_constraints $pix_clk_target

# legalization with the unchanged cells held in place
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_places $name] && [dict get $before_places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# slack after the repairs, on the extracted parasitics; the nets that the
# repairs made have none
puts $report [slack_line after_func]
read_sdc $sdc_shift
puts $report [slack_line after_shift]
read_constraints $pix_clk_target

# detailed route of the whole design
# An incremental detailed route of the changed nets stopped in run route-3
# with DRT-1231, a pin without an access point, on an SRAM pin of a net that
# had kept its wires, and routed again it left over 10,000 violations. So
# every signal wire is removed, the global routes are kept, and the router
# routes as in the route stage, with as many passes.
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1 -droute_end_iter 7
check_antennas -report_file $report_dir/eco_antennas.txt

# patches at the SRAM pins
source flow/pin_patch.tcl
set patches [patch_sram_pins]

# counts
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_places $name]} {
        incr added
        continue
    }
    lassign [dict get $before_places $name] location master
    if {$master ne [[$inst getMaster] getName]} { incr resized }
    if {$location ne [$inst getLocation]} { incr moved }
}
set violations 0
if {[file exists $report_dir/eco_drc.rpt]} {
    set channel [open $report_dir/eco_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
}
puts $report "cells_added $added"
puts $report "cells_resized $resized"
puts $report "cells_moved $moved"
puts $report "nets_rerouted $rerouted"
puts $report "router_violations $violations"
puts $report "sram_pin_patches $patches"
puts $report "antenna_violations [ant::antenna_violation_count]"
close $report

write_db $flow_dir/5_5_eco.odb
