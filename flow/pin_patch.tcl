# patches at the SRAM signal pins, on a routed database
# After the turn by 90 degrees each met4 signal pin of an SRAM is a bar
# 1.06 um long and 0.38 um wide across the macro's long edge. The router
# reaches most of them from a via or a vertical met4 wire on the half track
# at the macro's edge, so that wire and pin overlap by under the minimum
# width, and some by a wrong-way met4 jog beside the bar that leaves a notch
# narrower than the minimum spacing. A via further inside the pin would come
# within the met3 spacing of the macro's met3 obstruction.
#
# Two kinds of rectangle are added to the net's wire, as the router adds its
# own patches:
# - where a wire segment on the pin's layer meets a corner of the bar,
#   partly beside it in both directions: a wire across the bar is drawn on
#   across the bar's whole width; a wire along the bar gets a rectangle over
#   the bar's end, a minimum width long, from the bar's far side to the
#   wire's; either way wire and bar then join across full widths;
# - where a wire segment of the net runs beside the bar, closer than the
#   minimum spacing and over at least a minimum width of the bar's length,
#   the gap between the two over that length.
# The new metal lies inside the bar, or between the bar and a wire of the
# same net, or on the wire's track within the band of the bar's width, or
# over the bar's end within the wire's overhang, so it comes no nearer to
# other shapes than wire and bar already are.

# the layer of the turned bars; the met3 pins on the short edges get none
set pin_patch_layer met4

# the non-via shapes of a net's wire on one layer, as {x0 y0 x1 y1}
proc wire_rects {net layer} {
    set rects {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $rects }
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia] || [$shape getTechLayer] ne $layer} continue
            lappend rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $rects
}

# the patch for wire rectangle w on pin bar b, or {} where none is needed.
# Axis a runs along the bar, axis c across it; both rectangles as {x0 y0 x1 y1}.
proc pin_patch {w b width spacing} {
    lassign $b bx0 by0 bx1 by1
    lassign $w wx0 wy0 wx1 wy1
    set along_x [expr {($bx1 - $bx0) >= ($by1 - $by0)}]
    if {$along_x} {
        lassign [list $bx0 $bx1 $by0 $by1 $wx0 $wx1 $wy0 $wy1] ba0 ba1 bc0 bc1 wa0 wa1 wc0 wc1
    } else {
        lassign [list $by0 $by1 $bx0 $bx1 $wy0 $wy1 $wx0 $wx1] ba0 ba1 bc0 bc1 wa0 wa1 wc0 wc1
    }
    # a wire beside the bar, across a gap narrower than the spacing
    set oa0 [expr {max($wa0, $ba0)}]
    set oa1 [expr {min($wa1, $ba1)}]
    if {$oa1 - $oa0 >= $width && (($wc1 < $bc0 && $bc0 - $wc1 < $spacing) || ($wc0 > $bc1 && $wc0 - $bc1 < $spacing))} {
        if {$wc1 < $bc0} {
            lassign [list $wc1 $bc0] gc0 gc1
        } else {
            lassign [list $bc1 $wc0] gc0 gc1
        }
        if {$along_x} { return [list $oa0 $gc0 $oa1 $gc1] }
        return [list $gc0 $oa0 $gc1 $oa1]
    }
    # otherwise the wire must touch or overlap the bar
    if {$wx1 < $bx0 || $wx0 > $bx1 || $wy1 < $by0 || $wy0 > $by1} { return {} }
    # A wire that meets the bar end-on, within the bar's width, or across
    # it, within the bar's length, joins it across its own full width. Only
    # a wire that meets one of its corners, partly beside the bar in both
    # directions, can leave a narrow contact.
    if {($wc0 >= $bc0 && $wc1 <= $bc1) || ($wa0 >= $ba0 && $wa1 <= $ba1)} { return {} }
    # at a corner the contact is narrow where it is shorter than the minimum
    # width along the bar
    if {min($wa1, $ba1) - max($wa0, $ba0) >= $width} { return {} }
    set pc0 [expr {min($wc0, $bc0)}]
    set pc1 [expr {max($wc1, $bc1)}]
    if {$wc1 - $wc0 > $wa1 - $wa0} {
        # across the bar: the wire drawn on across the bar's whole width
        lassign [list $wa0 $wa1] pa0 pa1
    } elseif {$wa0 < $ba0} {
        # along the bar, from beyond its near end: the bar's first minimum
        # width, or up to the wire's end, drawn out to the wire's far side
        lassign [list $ba0 [expr {max($wa1, $ba0 + $width)}]] pa0 pa1
    } else {
        # along the bar, from beyond its far end
        lassign [list [expr {min($wa0, $ba1 - $width)}] $ba1] pa0 pa1
    }
    if {$along_x} {
        return [list $pa0 $pc0 $pa1 $pc1]
    }
    return [list $pc0 $pa0 $pc1 $pa1]
}

# adds the patches to every SRAM signal pin's net; returns their number
proc patch_sram_pins {} {
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            set layers {}
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne "NULL"} { lappend layers [$box getTechLayer] }
                }
            }
            set layers [lsort -unique $layers]
            if {[llength $layers] != 1} {
                error "pin [$inst getName]/[[$iterm getMTerm] getName] has shapes on [llength $layers] layers"
            }
            set layer [lindex $layers 0]
            if {[$layer getName] ne $::pin_patch_layer} continue
            set box [$iterm getBBox]
            set bar [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set patches {}
            foreach rect [wire_rects $net $layer] {
                set patch [pin_patch $rect $bar [$layer getWidth] [$layer getSpacing]]
                if {[llength $patch]} { lappend patches $patch }
            }
            if {![llength $patches]} continue
            set encoder [odb::dbWireEncoder]
            $encoder append [$net getWire]
            foreach patch $patches {
                lassign $patch x0 y0 x1 y1
                $encoder newPath $layer ROUTED
                $encoder addPoint $x0 $y0
                $encoder addRect 0 0 [expr {$x1 - $x0}] [expr {$y1 - $y0}]
                incr count
            }
            $encoder end
        }
    }
    return $count
}
