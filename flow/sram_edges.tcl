# met4 obstruction over the SRAM edge strip between the edge pins
# The macro's own met4 obstruction starts 0.62 um inside its long edges, so
# a met4 track in that strip looks free to the router, but a wire there
# breaks the spacing to the obstruction. The strip is closed on the master
# from the edge to 0.62 um in, except 0.5 um either side of each met4 pin's
# centre, which keeps the pin's own via pad at the minimum spacing from it.
proc close_sram_edges {} {
    set master [[lindex [sram_instances] 0] getMaster]
    set layer [[ord::get_db_tech] findLayer met4]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set depth [expr {round(0.62 * $dbu)}]
    set clear [expr {round(0.5 * $dbu)}]
    set height [$master getHeight]
    set width [$master getWidth]
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq $layer && [$box yMin] == 0 && [$box yMax] == $depth} { return 0 }
    }
    set count 0
    foreach {y0 y1} [list 0 $depth [expr {$height - $depth}] $height] {
        set gaps {}
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne $layer || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
                    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
                    lappend gaps [list [expr {$centre - $clear}] [expr {$centre + $clear}]]
                }
            }
        }
        set x 0
        foreach gap [lsort -integer -index 0 $gaps] {
            lassign $gap gap0 gap1
            if {$gap0 > $x} {
                odb::dbBox_create $master $layer $x $y0 $gap0 $y1
                incr count
            }
            if {$gap1 > $x} { set x $gap1 }
        }
        if {$x < $width} {
            odb::dbBox_create $master $layer $x $y0 $width $y1
            incr count
        }
    }
    return $count
}
