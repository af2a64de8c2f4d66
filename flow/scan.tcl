source flow/setup.tcl

read_stage $flow_dir/4_place.odb
read_constraints $pix_clk_target
puts "threads $threads"

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_clocks {pix_clk pix_clk pix_clk pix_clk pix_clk pix_clk pix_clk cfg_clk}

# clock domain of each scan flop
# the clock pin is traced back through clock gates and buffers to its port
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match *dlclkp* $cell]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?buf_} $cell]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# positions along a Hilbert curve over the die
proc hilbert_index {size x y} {
    set index 0
    for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$size - 1 - $x}]
                set y [expr {$size - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

set die [$block getDieArea]
set curve_size 2048
set curve_step [expr {double(max([$die dx], [$die dy])) / $curve_size}]
set flops {pix_clk {} cfg_clk {}}
set second_stage [dict create]
foreach inst [$block getInsts] {
    if {![regexp {__s(e)?df} [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $flops $port]} { error "scan flop [$inst getName] is clocked from '$port'" }
    # a first synchronizer stage is followed on the chain by its second stage,
    # so no chain ends on it and its output feeds no other flop
    # a repair buffer between the stages is looked through
    if {[string match *sync_stage1* [$inst getName]]} {
        set partners {}
        set nets [list [[$inst findITerm Q] getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach sink [$net getITerms] {
                set cell [[$sink getInst] getMaster]
                if {[[$sink getMTerm] getName] eq "D" && [$cell isSequential]} {
                    lappend partners [$sink getInst]
                } elseif {[[$sink getMTerm] getName] eq "A" && [regexp {__buf_} [$cell getName]]} {
                    lappend nets [[[$sink getInst] findITerm X] getNet]
                }
            }
        }
        if {[llength $partners] != 1} { error "[$inst getName] feeds [llength $partners] flops, expected its second stage" }
        dict set second_stage [$inst getName] [lindex $partners 0]
    }
    set box [$inst getBBox]
    set x [expr {int(([$box xMin] + [$box xMax]) / 2.0 / $curve_step)}]
    set y [expr {int(([$box yMin] + [$box yMax]) / 2.0 / $curve_step)}]
    dict lappend flops $port [list [hilbert_index $curve_size $x $y] $inst]
}

# chain order
# pairs of synchronizer stages count as one unit of two flops
proc ordered_units {entries} {
    global second_stage
    set seconds {}
    dict for {first second} $second_stage { lappend seconds [$second getName] }
    set units {}
    foreach entry [lsort -integer -index 0 $entries] {
        set inst [lindex $entry 1]
        set name [$inst getName]
        if {$name in $seconds} continue
        if {[dict exists $second_stage $name]} {
            lappend units [list $inst [dict get $second_stage $name]]
        } else {
            lappend units [list $inst]
        }
    }
    return $units
}

proc split_units {units count} {
    set total 0
    foreach unit $units { incr total [llength $unit] }
    set chains {}
    set chain {}
    set done 0
    set index 0
    foreach unit $units {
        lappend chain {*}$unit
        incr done [llength $unit]
        if {$done >= ($index + 1) * $total / double($count) && $index < $count - 1} {
            lappend chains $chain
            set chain {}
            incr index
        }
    }
    lappend chains $chain
    return $chains
}

set chains [split_units [ordered_units [dict get $flops pix_clk]] 7]
lappend chains [lindex [split_units [ordered_units [dict get $flops cfg_clk]] 1] 0]
if {[llength $chains] != 8} { error "built [llength $chains] chains, expected 8" }

# stitching
# every scan data pin leaves scan_en, where the floorplan stage parked it
set scan_enable [$block findNet scan_en]
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    return [$bterm getNet]
}

set listing [open $report_dir/scan_chains.txt w]
for {set index 0} {$index < 8} {incr index} {
    set chain [lindex $chains $index]
    set clock [lindex $chain_clocks $index]
    puts $listing "chain $index $clock [llength $chain]"
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $previous
        set previous [[$inst findITerm Q] getNet]
        puts $listing "  [$inst getName]"
    }

    # scan_out leaves the synthesized netlist on a tie cell, which gives way to
    # an output buffer fed by the last flop
    set out_net [port_net "scan_out\[$index\]"]
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        if {[[$tie getMaster] getName] ne $tie_master} { error "scan_out\[$index\] is driven by [$tie getName], not a tie cell" }
        odb::dbInst_destroy $tie
    }
    set out_buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_4] scan_out_${index}_output_buffer]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm X] connect $out_net
    set pin_box [[lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0] getBBox]
    $out_buffer setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMin] + round($corridor * $dbu) + [[$out_buffer getMaster] getHeight]}]
    $out_buffer setPlacementStatus PLACED
    insert_buffer -net "scan_in\[$index\]" -buffer_cell sky130_fd_sc_hd__buf_4 -buffer_name scan_in_${index}_input_buffer
}
close $listing

set stitched 0
foreach chain $chains { incr stitched [llength $chain] }
set total [expr {[llength [dict get $flops pix_clk]] + [llength [dict get $flops cfg_clk]]}]
if {$stitched != $total} { error "stitched $stitched of $total scan flops" }

# buffers of scan_en that fed only scan data pins drive nothing now
set removed 0
while 1 {
    set dead {}
    foreach inst [$block getInsts] {
        if {![regexp {__(clk)?buf_} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            lappend dead $inst
        }
    }
    if {![llength $dead]} break
    foreach inst $dead {
        set net [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
    }
}
puts "removed $removed buffers without loads"

# repair and legalize
# the functional mode holds scan_en and test_mode constant, so the repair would leave
# their nets, one pin for every flop, unbuffered. They are repaired free.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
read_constraints $pix_clk_target
set_padding
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

set channel [open $report_dir/scan.txt w]
for {set index 0} {$index < 8} {incr index} {
    puts $channel "chain_$index [lindex $chain_clocks $index] [llength [lindex $chains $index]]"
}
puts $channel "unloaded_buffers_removed $removed"
puts $channel "instances [llength [$block getInsts]]"
close $channel

write_db $flow_dir/5_1_scan.odb
