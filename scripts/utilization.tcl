set database [expr {[info exists ::env(UTILIZATION_DB)] ? $::env(UTILIZATION_DB) : "build/flow/4_place.odb"}]
set target_utilization 44.0
set aspect_ratio 1.6
set max_utilization 70.0

proc fail {message} {
    puts "UTILIZATION FAIL: $message"
    exit 1
}

# the halo is the flow's own setting, read without running the setup
set channel [open flow/setup.tcl]
set found [regexp -line {^\s*set\s+macro_halo\s+([0-9.]+)\s*$} [read $channel] -> macro_halo]
close $channel
if {!$found} { fail "flow/setup.tcl sets no macro_halo" }

if {![file isfile $database]} { fail "$database does not exist" }
if {[catch {read_db $database} message]} { fail "$database is unreadable: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$database holds no block" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$core dx] <= 0 || [$core dy] <= 0} { fail "$database has no core area" }

# cells and macros
set cell_area 0.0
set cell_count 0
set tap_area 0.0
set tap_count 0
set unplaced 0
set macro_boxes {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list \
            [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
            [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set tap_area [expr {$tap_area + $area}]
        incr tap_count
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { incr unplaced }
}
if {![llength $macro_boxes]} { fail "$database holds no macro" }
if {$cell_count == 0} { fail "$database holds no standard cell" }

# union of the macro and halo boxes, so that touching halos count once
set xs {}
set ys {}
foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set kept_out 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set y0 [lindex $ys $j]
        set y1 [lindex $ys [expr {$j + 1}]]
        foreach box $macro_boxes {
            lassign $box bx0 by0 bx1 by1
            if {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1} {
                set kept_out [expr {$kept_out + double($x1 - $x0) * ($y1 - $y0) / ($dbu * $dbu)}]
                break
            }
        }
    }
}

# figures
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set free_area [expr {$core_width * $core_height - $kept_out}]
if {$free_area <= 0} { fail "macros and halos cover the whole core" }
set utilization [expr {100.0 * $cell_area / $free_area}]
set margin_x [expr {([$die dx] - [$core dx]) / double($dbu)}]
set margin_y [expr {([$die dy] - [$core dy]) / double($dbu)}]

# outline at the target, with today's macro area and core margins
set target_core [expr {$cell_area * 100.0 / $target_utilization + $kept_out}]
set target_height [expr {sqrt($target_core / $aspect_ratio)}]
set target_width [expr {$aspect_ratio * $target_height}]

puts "UTILIZATION database $database"
puts [format "UTILIZATION cells %.0f um2 in %d instances (%d unplaced), taps %.0f um2 in %d instances not counted" \
    $cell_area $cell_count $unplaced $tap_area $tap_count]
puts [format "UTILIZATION core %.2f x %.2f um, die %.2f x %.2f um, %d macros with %.1f um halos keep out %.0f um2" \
    $core_width $core_height [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
    [llength $macro_boxes] $macro_halo $kept_out]
puts [format "UTILIZATION %.1f%% of the %.0f um2 outside macros and halos (fails above %.0f%%)" \
    $utilization $free_area $max_utilization]
puts [format "UTILIZATION %.0f%% at %.1f:1 would take a core of %.0f x %.0f um, a die of %.0f x %.0f um" \
    $target_utilization $aspect_ratio $target_width $target_height \
    [expr {$target_width + $margin_x}] [expr {$target_height + $margin_y}]]
if {$utilization > $max_utilization} {
    fail [format "%.1f%% is above %.0f%%" $utilization $max_utilization]
}
puts "UTILIZATION PASS"
exit 0
