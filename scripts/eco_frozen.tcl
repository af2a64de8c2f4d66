set base_path $::env(FROZEN_BASE)
set round_path $::env(FROZEN_DB)
set failures 0

proc verdict {part problems summary} {
    global failures
    if {[llength $problems]} {
        incr failures
        puts "FAIL $part: [llength $problems] $summary"
        foreach problem [lrange $problems 0 9] { puts "  $problem" }
        if {[llength $problems] > 10} { puts "  and [expr {[llength $problems] - 10}] more" }
    } else {
        puts "PASS $part: 0 $summary"
    }
}

foreach path [list $base_path $round_path] {
    if {![file exists $path]} {
        puts "FAIL input: $path does not exist"
        puts "FROZEN FAIL"
        exit 1
    }
}
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $base_path
set round_db [odb::dbDatabase_create]
odb::read_db $round_db $round_path
set base [$base_db getChip]
set round [$round_db getChip]
set base [$base getBlock]
set round [$round getBlock]
puts "base $base_path, [llength [$base getInsts]] instances"
puts "round $round_path, [llength [$round getInsts]] instances"

# flops and clock gates
set flops 0
set problems {}
foreach inst [$base getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    incr flops
    set name [$inst getName]
    set other [$round findInst $name]
    if {$other eq "NULL"} {
        lappend problems "$name removed"
    } elseif {[$other getLocation] ne [$inst getLocation] || [$other getOrient] ne [$inst getOrient]} {
        lappend problems "$name moved from [$inst getLocation] [$inst getOrient] to [$other getLocation] [$other getOrient]"
    }
}
set round_flops 0
foreach inst [$round getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential]} { incr round_flops }
}
if {$round_flops != $flops} { lappend problems "$round_flops sequential cells against $flops in the base" }
verdict flops $problems "of $flops sequential cells moved, removed or added"

# macros
set macros 0
set problems {}
foreach inst [$base getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set other [$round findInst [$inst getName]]
    if {$other eq "NULL"} {
        lappend problems "[$inst getName] removed"
    } elseif {[$other getLocation] ne [$inst getLocation] || [$other getOrient] ne [$inst getOrient]
              || [$other getPlacementStatus] ne [$inst getPlacementStatus]} {
        lappend problems "[$inst getName] moved or unfixed"
    }
}
if {$macros != 10} { lappend problems "the base has $macros SRAMs, not 10" }
verdict macros $problems "of $macros SRAMs moved"

# supply grid: every special wire and via of the supply nets
proc grid_shapes {block} {
    set shapes {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    set layer [[$box getTechLayer] getName]
                } elseif {[$box getTechVia] ne "NULL"} {
                    set layer [[$box getTechVia] getName]
                } else {
                    set layer [[$box getBlockVia] getName]
                }
                lappend shapes [list [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}
set base_grid [grid_shapes $base]
set round_grid [grid_shapes $round]
set problems {}
if {![llength $base_grid]} { lappend problems "the base has no supply shapes" }
if {$base_grid ne $round_grid} {
    set counts [dict create]
    foreach shape $base_grid { dict incr counts $shape 1 }
    foreach shape $round_grid { dict incr counts $shape -1 }
    dict for {shape count} $counts {
        if {$count > 0} { lappend problems "missing [join $shape]" }
        if {$count < 0} { lappend problems "added [join $shape]" }
    }
}
verdict grid $problems "differences in [llength $base_grid] supply shapes"

# clock tree: every net from a clock port through buffers, inverters and
# clock gates, with its driver and loads. Tree cells may be resized within
# their function, so a master is compared without its drive strength.
proc tree_cell {master} {
    return [regexp {__(clkbuf|clkinv|clkinvlp|buf|inv|bufinv|dlclkp|sdlclkp|clkdlybuf4s\d+|dlygate4sd\d)_\d+$} [$master getName]]
}
proc function_of {master} {
    regsub {_\d+$} [$master getName] {} name
    return $name
}
proc clock_tree {block} {
    set tree [dict create]
    set queue {}
    foreach port {pix_clk cfg_clk} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} { error "no port $port" }
        lappend queue [list [$bterm getNet] $port]
    }
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net driver
        if {[dict exists $tree [$net getName]]} continue
        set loads {}
        set next {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
            if {![$master isBlock] && [tree_cell $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [list [$output getNet] "[$inst getName]/[[$output getMTerm] getName] [function_of $master]"]
                    }
                }
            }
        }
        dict set tree [$net getName] [list $driver [lsort $loads]]
        lappend queue {*}$next
    }
    return $tree
}
set base_tree [clock_tree $base]
set round_tree [clock_tree $round]
set problems {}
set sinks 0
dict for {net connection} $base_tree {
    incr sinks [llength [lindex $connection 1]]
    if {![dict exists $round_tree $net]} {
        lappend problems "net $net is no longer in the tree"
    } elseif {[dict get $round_tree $net] ne $connection} {
        lappend problems "net $net has another driver or other loads"
    }
}
dict for {net connection} $round_tree {
    if {![dict exists $base_tree $net]} { lappend problems "net $net is new in the tree" }
}
set resized 0
dict for {net connection} $base_tree {
    set driver [lindex [lindex $connection 0] 0]
    if {[string first / $driver] < 0} continue
    set name [string range $driver 0 [expr {[string last / $driver] - 1}]]
    set other [$round findInst $name]
    if {$other ne "NULL" && [[[$base findInst $name] getMaster] getName] ne [[$other getMaster] getName]} { incr resized }
}
verdict clock_tree $problems "differences in [dict size $base_tree] tree nets with $sinks loads; $resized tree cells resized"

if {$failures} {
    puts "FROZEN FAIL"
    exit 1
}
puts "FROZEN PASS"
