source flow/setup.tcl

read_stage $flow_dir/2_floorplan.odb

# supplies
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.6 -offset 13.8
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# met5 over the macro rows
# after the turn the SRAM's met4 supply bars run east to west, parallel to
# met5, so a regular met5 grid would cross none of them. The macros of a row
# stand at one height, so each bar of the row gets one met5 strap laid exactly
# on it across the whole core, where it also meets the met4 straps of every
# channel. No other met5 strap passes over the macro rows.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set strap_width 1.6
set master [[lindex [sram_instances] 0] getMaster]
set sram_span [expr {[$master getWidth] / double($dbu)}]
set bars {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {$name ni {vccd1 vssd1}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "met4"} continue
            set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            # the bars are symmetric about the macro's middle, so the near one
            # and the pitch describe both ends in either orientation
            if {$middle < $sram_span / 2.0} {
                lappend bars [expr {$name eq "vccd1" ? "VPWR" : "VGND"}] $middle
            }
        }
    }
}
if {[llength $bars] != 4} { error "expected one vccd1 and one vssd1 met4 bar at each end of $sram_master" }
set row_bottoms {}
set row_tops {}
foreach inst [sram_instances] {
    lappend row_bottoms [expr {[[$inst getBBox] yMin] / double($dbu)}]
    lappend row_tops [expr {[[$inst getBBox] yMax] / double($dbu)}]
}
set row_bottoms [lsort -real -unique $row_bottoms]
set row_tops [lsort -real -unique $row_tops]
if {[llength $row_bottoms] != 2} { error "SRAMs stand at [llength $row_bottoms] heights, expected two rows" }
foreach bottom $row_bottoms {
    foreach end {near far} {
        set straps {}
        foreach {net middle} $bars {
            set centre [expr {$end eq "near" ? $bottom + $middle : $bottom + $sram_span - $middle}]
            lappend straps [list $centre $net]
        }
        set straps [lsort -real -index 0 $straps]
        lassign [lindex $straps 0] low_centre low_net
        lassign [lindex $straps 1] high_centre high_net
        add_pdn_stripe -grid core -layer met5 -width $strap_width -nets [list $low_net $high_net] \
            -offset [expr {$low_centre - $core_y0}] -spacing [expr {$high_centre - $low_centre - $strap_width}] \
            -pitch $sram_span -number_of_straps 1
    }
}

# met5 in the central channel
set channel_pitch 27.2
set channel_y0 [expr {[lindex $row_tops 0] + $macro_halo + $channel_pitch / 4.0}]
set channel_y1 [expr {[lindex $row_bottoms 1] - $macro_halo - $channel_pitch / 4.0}]
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $channel_pitch \
    -offset [expr {$channel_y0 - $core_y0}] \
    -number_of_straps [expr {int(($channel_y1 - $channel_y0) / $channel_pitch) + 1}]

# sram pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [$master getName] \
    -halo "$macro_halo $macro_halo $macro_halo $macro_halo" -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# every supply pin on the grid
foreach net {VPWR VGND} {
    check_power_grid -net $net
}

write_db $flow_dir/3_pdn.odb
