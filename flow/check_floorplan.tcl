source flow/setup.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/4_place.odb"}]
set failures 0

proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc finish {} {
    global failures
    if {$failures} {
        puts "CHECK FAIL"
        exit 1
    }
    puts "CHECK PASS"
    exit 0
}

if {![file exists $database]} {
    verdict database 0 "$database does not exist"
    finish
}
read_kit
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { return [format %.3f [expr {$value / double($::dbu)}]] }

set die [$block getDieArea]
set core [$block getCoreArea]
set srams [sram_instances]
verdict srams [expr {[llength $srams] == 10}] "[llength $srams] SRAMs"
if {[llength $srams] != 10} finish

# rows of macros
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set south {}
set north {}
foreach inst $srams {
    set box [$inst getBBox]
    if {([$box yMin] + [$box yMax]) / 2 < $middle_y} { lappend south $inst } else { lappend north $inst }
}
verdict macro_rows [expr {[llength $south] == 5 && [llength $north] == 5}] \
    "[llength $south] SRAMs in the south row and [llength $north] in the north row"
set south_bottom [tcl::mathfunc::min {*}[lmap inst $south {[$inst getBBox] yMin}]]
set south_top [tcl::mathfunc::max {*}[lmap inst $south {[$inst getBBox] yMax}]]
set north_bottom [tcl::mathfunc::min {*}[lmap inst $north {[$inst getBBox] yMin}]]
set north_top [tcl::mathfunc::max {*}[lmap inst $north {[$inst getBBox] yMax}]]

# outline
set ratio [expr {double([$core dx]) / [$core dy]}]
verdict aspect_ratio [expr {abs($ratio - $aspect_ratio) <= 0.01 * $aspect_ratio}] \
    "core [um [$core dx]] x [um [$core dy]] um, ratio [format %.3f $ratio] against $aspect_ratio"

# utilization outside macros and halos
set halo [expr {round($macro_halo * $dbu)}]
set kept_out 0.0
foreach inst $srams {
    set box [$inst getBBox]
    set kept_out [expr {$kept_out + double([$box getDX] + 2 * $halo) * ([$box getDY] + 2 * $halo)}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set free_area [expr {double([$core dx]) * [$core dy] - $kept_out}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set start ""
if {[file exists $report_dir/floorplan.txt]} {
    set channel [open $report_dir/floorplan.txt]
    regexp {utilization_pct (\S+)} [read $channel] -> start
    close $channel
}
verdict utilization [expr {$utilization <= $max_utilization}] \
    "[format %.1f $utilization]% of the area outside macros and halos (at most $max_utilization%, [expr {$start eq "" ? "start not reported" : "$start% at the floorplan"}])"

# corridors
set limit [expr {$macro_pitch_y / 2.0}]
set south_corridor [expr {($south_bottom - [$core yMin]) / double($dbu)}]
set north_corridor [expr {([$core yMax] - $north_top) / double($dbu)}]
foreach {name width} [list south $south_corridor north $north_corridor] {
    verdict corridor_$name [expr {abs($width - $corridor) <= $limit}] \
        "[format %.2f $width] um between the macro row and the core edge ($corridor +- $limit)"
}

# keep-outs
set keep_outs [list \
    [list [$core xMin] [$core yMin] [$core xMax] $south_bottom south_corridor] \
    [list [$core xMin] $north_top [$core xMax] [$core yMax] north_corridor]]
foreach inst $srams {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] "halo of [$inst getName]"]
}
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach area $keep_outs {
        lassign $area x0 y0 x1 y1 label
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend intruders "[$inst getName] in $label"
        }
    }
}
verdict keep_outs [expr {![llength $intruders]}] \
    "[llength $intruders] cells in corridors or halos [lrange $intruders 0 4]"

# macro legality
set grid [expr {round([$tech getManufacturingGrid])}]
set met3_grid [[[ord::get_db_block] findTrackGrid [$tech findLayer met3]] getGridPatternY 0]
set met3_origin [lindex $met3_grid 0]
set met3_step [lindex $met3_grid 2]
set met3_pitch [expr {$met3_step / double($dbu)}]
set met4_grid [[[ord::get_db_block] findTrackGrid [$tech findLayer met4]] getGridPatternX 0]
set met4_origin [lindex $met4_grid 0]
set met4_step [lindex $met4_grid 2]
set problems {}
foreach inst $srams {
    set box [$inst getBBox]
    set name [$inst getName]
    # a met4 track 0.12 um inside the east edge, where a via to its pins keeps
    # the met3 spacing to the macro's met3 obstruction
    set inset [expr {(([$box xMax] - $met4_origin) % $met4_step) / double($dbu)}]
    if {abs($inset - $east_track_inset) > 0.001} {
        lappend problems "$name has its last met4 track [format %.3f $inset] um inside its east edge, not $east_track_inset"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend problems "$name off the manufacturing grid" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "$name is [$inst getPlacementStatus]" }
    # the row is raised from that offset by less than a met3 pitch, until
    # its met4 edge pins are centred on met3 tracks
    set above [expr {fmod([$box yMax] / double($dbu), $macro_pitch_y)}]
    if {$above < $macro_top_offset - 0.005 || $above > $macro_top_offset + $met3_pitch + 0.005} {
        lappend problems "$name top edge [um [$box yMax]] is [format %.3f $above] um above a multiple of $macro_pitch_y um, not $macro_top_offset to [expr {$macro_top_offset + $met3_pitch}]"
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "met4"} continue
                set pin_box [$iterm getBBox]
                set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
                if {($centre - $met3_origin) % $met3_step} {
                    lappend problems "$name/[[$iterm getMTerm] getName] centre [um $centre] off the met3 tracks"
                }
            }
        }
    }
    foreach other $srams {
        if {[string compare [$other getName] $name] <= 0} continue
        set o [$other getBBox]
        if {[$box xMin] < [$o xMax] && [$box xMax] > [$o xMin] && [$box yMin] < [$o yMax] && [$box yMax] > [$o yMin]} {
            lappend problems "$name overlaps [$other getName]"
        }
    }
}
verdict macro_placement [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "inside the core, on grid, fixed, no overlap"}]

# macro orientation
set problems {}
foreach inst $srams {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ni {R90 R270 MXR90 MYR90}} { lappend problems "$name is [$inst getOrient], not turned" }
    set facing [expr {[lsearch -exact $south $inst] >= 0 ? [$box yMax] : [$box yMin]}]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^(clk0|csb0|web0|addr0\[[2-8]\])$} $pin]} continue
        set pin_box [$iterm getBBox]
        if {[$pin_box yMin] != $facing && [$pin_box yMax] != $facing} {
            lappend problems "$name/$pin does not face the central channel"
        }
    }
}
verdict macro_orientation [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "every SRAM turned, port-0 controls on the channel edge"}]

# pin sides
set channel_low [expr {$south_top + $halo}]
set channel_high [expr {$north_bottom - $halo}]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set south_reach [expr {round($south_pin_reach * $dbu)}]
set sides {
    s_axis_* west
    m_axis_* east
    reg_* north
    cfg_* north
    pix_* south
    scan_* south
    test_mode south
}
set problems {}
set checked 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side ""
    foreach {pattern edge} $sides {
        if {[string match $pattern $name]} { set side $edge; break }
    }
    if {$side eq ""} {
        lappend problems "$name has no assigned edge"
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend problems "$name is not placed"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $side {
        west { set ok [expr {[$box xMin] == [$die xMin] && $y > $channel_low && $y < $channel_high}] }
        east { set ok [expr {[$box xMax] == [$die xMax] && $y > $channel_low && $y < $channel_high}] }
        north { set ok [expr {[$box yMax] == [$die yMax]}] }
        south { set ok [expr {[$box yMin] == [$die yMin] && abs($x - $die_middle) <= $south_reach}] }
    }
    if {!$ok} { lappend problems "$name at ([um $x], [um $y]) is not on its $side place" }
    if {$layer ni $signal_layers} { lappend problems "$name is on $layer" }
    incr checked
}
verdict pin_sides [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "$checked ports on their edges"}]

# scan
proc source_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {__(buf|clkbuf)_} [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set plain {}
set flops 0
set gates_untested {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {![$master isSequential] || [$master isBlock]} continue
    if {[string match *dlclkp* $cell]} {
        set enable [$inst findITerm SCE]
        if {$enable eq "NULL" || [source_port [$enable getNet]] ne "scan_en"} { lappend gates_untested [$inst getName] }
        continue
    }
    incr flops
    if {![regexp {__s(e)?df} $cell]} { lappend plain "[$inst getName] ($cell)" }
}
verdict scan_flops [expr {$flops > 0 && ![llength $plain]}] "[expr {$flops - [llength $plain]}] of $flops flops are scan flops [lrange $plain 0 4]"
verdict clock_gate_test [expr {![llength $gates_untested]}] "[llength $gates_untested] clock gates whose test enable is not scan_en [lrange $gates_untested 0 4]"

# routing layers
set problems {}
set top_signal [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                # the via stacks from met1 to met4 leave small fill patches on met2 and met3
                if {[$shape isVia] || [$shape getWireShapeType] eq "DRCFILL"} continue
                set layer [[$shape getTechLayer] getName]
                if {$layer ni $supply_layers} { lappend problems "[$net getName] strap on $layer" }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getRoutingLevel] > $top_signal} { lappend problems "[$net getName] on [[$shape getTechLayer] getName]" }
    }
}
verdict routing_layers [expr {![llength $problems] && [lindex $signal_layers end] eq "met4"}] \
    [expr {[llength $problems] ? [join [lrange [lsort -unique $problems] 0 4] "; "] : "signals on [join $signal_layers ,], supply on [join $supply_layers ,]"}]

# supplies
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VPWR VGND}} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
verdict supplies [expr {![llength $open]}] "[llength $open] supply pins off VPWR and VGND [lrange $open 0 4]"

finish
