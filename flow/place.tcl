source flow/setup.tcl

read_stage $flow_dir/3_pdn.odb
read_constraints $pix_clk_target

set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] -clock met3-[lindex $signal_layers end]

set_padding

# global placement
# routability-driven placement spreads the cells where the routing estimate
# overflows, which at the target density is the central channel below
# SRAMs B and P0, where the register logic meets the block units.
# The timing-driven net weights come from a repair that is undone at once
# (-keep_resize_below_overflow 0). When the placer kept that repair's
# buffers, its second reweighting, at 19% density overflow, removed about
# 6,000 buffers and inserted 3,500. The placer then diverged, fell back to a
# snapshot at 19.6% overflow and stopped there, and the detailed placer
# legalized the clumps that were left. Their wires overflowed the central
# channel in global route. repair_design below buffers the placed netlist.
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0
estimate_parasitics -placement

# read capture
# the macro drives dout late in the cycle, so each capture flop is moved
# beside the data pin that feeds it, just outside the halo, and the detailed
# placer then legalizes it there.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set capture_report [open $report_dir/capture.txt w]
foreach sram [sram_instances] {
    set macro_box [$sram getBBox]
    set moved 0
    foreach iterm [$sram getITerms] {
        if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set pin_box [$iterm getBBox]
        foreach sink [[$iterm getNet] getITerms] {
            set flop [$sink getInst]
            if {[[$sink getMTerm] getName] ne "D" || ![[$flop getMaster] isSequential]} continue
            set width [[$flop getMaster] getWidth]
            set y [expr {([$pin_box yMin] + [$pin_box yMax] - [[$flop getMaster] getHeight]) / 2}]
            if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
                set x [expr {[$macro_box xMin] - round($macro_halo * $dbu) - $width}]
            } else {
                set x [expr {[$macro_box xMax] + round($macro_halo * $dbu)}]
            }
            $flop setLocation $x $y
            incr moved
        }
    }
    puts $capture_report "[$sram getName] $moved"
}
close $capture_report

# synchronizer pairs
# the second stage of every synchronizer is moved beside its first stage, so
# the pair settles over the shortest wire
set pairs 0
set unpaired {}
foreach inst [$block getInsts] {
    if {![string match *sync_stage1* [$inst getName]]} continue
    set box [$inst getBBox]
    set found 0
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} continue
    foreach sink [$net getITerms] {
        set partner [$sink getInst]
        if {[[$sink getMTerm] getName] ne "D" || ![[$partner getMaster] isSequential]} continue
        $partner setLocation [$box xMax] [$box yMin]
        incr found
    }
    if {$found} { incr pairs } else { lappend unpaired [$inst getName] }
}
set channel [open $report_dir/capture.txt a]
puts $channel "synchronizer_pairs $pairs"
puts $channel "first_stages_without_second [llength $unpaired] $unpaired"
close $channel

# ports and electrical repair
# buffer_ports leaves out inputs under case analysis, so the test inputs get
# their buffers one by one.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
foreach port {scan_en test_mode} {
    insert_buffer -net $port -buffer_cell sky130_fd_sc_hd__buf_4 -buffer_name ${port}_input_buffer
}
repair_design

# setup repair against the internal 90 MHz target, so that the tree, routing
# and the later ECO start with margin at 86 MHz
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.2 -repair_tns 100
repair_tie_fanout -separation 5 $tie_master/HI
repair_tie_fanout -separation 5 $tie_master/LO

# detailed placement
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# reports
set cells 0
set cell_area 0.0
set taps 0
set tap_area 0.0
set kept_out 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        set halo [expr {$macro_halo * $dbu}]
        set kept_out [expr {$kept_out + ([$box getDX] + 2 * $halo) * ([$box getDY] + 2 * $halo) / double($dbu * $dbu)}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
        set tap_area [expr {$tap_area + $area}]
    } elseif {![string match "CORE_SPACER" [$master getType]] && ![string match "*decap*" [$master getName]]} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set free_area [expr {$core_area - $kept_out}]

set channel [open $report_dir/place.txt w]
puts $channel "placed_cells $cells"
puts $channel "srams [llength [sram_instances]]"
puts $channel "taps $taps"
puts $channel "cell_area_um2 [format %.0f $cell_area]"
puts $channel "free_area_um2 [format %.0f $free_area]"
puts $channel "utilization_pct [format %.1f [expr {100.0 * $cell_area / $free_area}]]"
puts $channel "utilization_with_taps_pct [format %.1f [expr {100.0 * ($cell_area + $tap_area) / $free_area}]]"
foreach period [list $pix_clk_target $pix_clk_base] {
    read_constraints $period
    set scene [sta::find_scene $slow_corner]
    set wns [sta::worst_slack_scene $scene max]
    set tns [sta::total_negative_slack_scene_cmd $scene max]
    puts $channel "setup_wns_ns_at_$period [format %.3f [sta::time_sta_ui $wns]]"
    puts $channel "setup_tns_ns_at_$period [format %.3f [sta::time_sta_ui $tns]]"
}
close $channel

read_constraints $pix_clk_target
report_checks -path_delay max -scenes $slow_corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $report_dir/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt

# constraints of both modes
# every endpoint must be constrained and every register clocked. The shift
# constraints are read last, over the functional ones, only for this check.
proc check_mode {mode} {
    global report_dir
    sta::redirect_file_begin $report_dir/check_setup_$mode.txt
    check_setup -verbose
    sta::redirect_file_end
    set channel [open $report_dir/check_setup_$mode.txt]
    set found [string trim [read $channel]]
    close $channel
    if {$found ne ""} { error "check_setup in $mode mode: see $report_dir/check_setup_$mode.txt" }
}
check_mode func
read_shift_constraints
check_mode shift

write_db $flow_dir/4_place.odb
