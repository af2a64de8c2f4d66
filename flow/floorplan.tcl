source flow/setup.tcl

read_kit
read_verilog $flow_dir/1_synth.v
link_design $design
source $rc_file
set_dont_use $dont_use
read_constraints $pix_clk_target

# scan flops
# every flop becomes its scan twin before the outline is sized, so the area
# counted below is the area that is placed. The chains are stitched later.
scan_replace

# until the chains are stitched, the scan data and scan enable pins of every
# flop hang on scan_en, so no scan pin is left floating or unconstrained.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }
foreach inst [$block getInsts] {
    if {![regexp {__s(e)?df} [[$inst getMaster] getName]]} continue
    foreach pin {SCD SCE} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] eq "NULL"} { $iterm connect $scan_enable }
    }
}

# outline
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set srams [sram_instances]
if {[llength $srams] != 10} { error "found [llength $srams] SRAMs, expected 10" }
set sram_master_db [[lindex $srams 0] getMaster]
# turned by 90 degrees
set sram_width [expr {[$sram_master_db getHeight] / double($dbu)}]
set sram_height [expr {[$sram_master_db getWidth] / double($dbu)}]

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set kept_out [expr {10 * ($sram_width + 2 * $macro_halo) * ($sram_height + 2 * $macro_halo)}]
if {$core_utilization ne ""} {
    set core_height [expr {sqrt(($cell_area * 100.0 / $core_utilization + $kept_out) / $aspect_ratio)}]
    set core_width [expr {$aspect_ratio * $core_height}]
}
set site_width 0.46
set row_height 2.72
set core_width [expr {floor($core_width / $site_width) * $site_width}]
set core_height [expr {floor($core_height / $row_height) * $row_height}]
set core_x0 [expr {round($die_margin / $site_width) * $site_width}]
set core_y0 [expr {round($die_margin / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]
initialize_floorplan -site $site -die_area "0 0 $die_x1 $die_y1" -core_area "$core_x0 $core_y0 $core_x1 $core_y1"

# macro rows
# each row stands one corridor inside its core edge. The top edge of every SRAM
# lies 0.8 um above a multiple of 6.9 um, the offset at which these SRAMs routed.
set south_top [expr {round(($core_y0 + $corridor + $sram_height - $macro_top_offset) / $macro_pitch_y) * $macro_pitch_y + $macro_top_offset}]
set north_top [expr {round(($core_y1 - $corridor - $macro_top_offset) / $macro_pitch_y) * $macro_pitch_y + $macro_top_offset}]
set row_y(south) [expr {$south_top - $sram_height}]
set row_y(north) [expr {$north_top - $sram_height}]
set channel_height [expr {$row_y(north) - $south_top}]
set end_width [expr {($core_width - 5 * $sram_width - 4 * $vertical_channel) / 2.0}]
if {$channel_height < 100.0 || $end_width < $vertical_channel / 2.0} {
    error "core of $core_width x $core_height um leaves a central channel of $channel_height um and end strips of $end_width um"
}
# each column starts on a multiple of the met4 pitch
set met4_pitch [expr {[[$tech findLayer met4] getPitchX] / double($dbu)}]
for {set column 0} {$column < 5} {incr column} {
    set x [expr {$core_x0 + $end_width + $column * ($sram_width + $vertical_channel)}]
    set column_x($column) [expr {round($x / $met4_pitch) * $met4_pitch}]
}

# met4 tracks
# the turned macro's met4 edge pins reach 1.06 um into it, and its met3
# obstruction runs 0.62 to 0.76 um inside each long edge. A via from met3 to
# met4 keeps the met3 spacing to that obstruction only on a track at most
# 0.13 um inside the edge. The macro is 0.70 um more than a multiple of the
# pitch wide, so no single grid gives both edges such a track: the met4
# tracks are laid with one 0.12 um inside the east edge of every column; the
# first track inside each west edge then lies 0.58 um inside.
set met4_offset [expr {round(fmod($column_x(0) + $sram_width - $east_track_inset, $met4_pitch) * $dbu) / double($dbu)}]
foreach layer {li1 met1 met2 met3 met5} {
    make_tracks $layer
}
set met4_layer [$tech findLayer met4]
make_tracks met4 -x_offset $met4_offset -x_pitch $met4_pitch \
    -y_offset [expr {[$met4_layer getOffsetY] / double($dbu)}] -y_pitch [expr {[$met4_layer getPitchY] / double($dbu)}]

# the port-0 controls (clk0, csb0, web0, addr0) sit near one corner of the
# macro's west edge. R90 turns that edge to the south, toward the central
# channel, for the north row, and MYR90 turns it to the north for the south row.
# both keep dout0 on the east side and dout1 on the west side.
set row_orient(north) R90
set row_orient(south) MYR90

# A and C at the west end beside the input, B beside the block units, then the
# pyramid stores in pipeline order, with the B delay stores P0 to P2 at the middle
set sram_sites {
    u_sram_a.u_macro  north 0
    u_sram_c.u_macro  south 0
    u_sram_b.u_macro  north 1
    u_sram_p0.u_macro south 1
    u_sram_p1.u_macro north 2
    u_sram_p2.u_macro south 2
    u_sram_p3.u_macro north 3
    u_sram_p4.u_macro south 3
    u_sram_p5.u_macro north 4
    u_sram_p6.u_macro south 4
}
proc microns {value} { return [expr {round($value * $::dbu)}] }

# pin alignment
# the turned macro's data pins lie on its vertical edges on met4, 0.38 um tall
# and as close as 0.3 um apart, on a 0.68 um grid. A via from a met3 track off
# the pin's centre leaves a met4 notch or a spacing fault to the next pin, so
# each row is raised until every met4 pin centre lies on a met3 track.
set met3_grid [[$block findTrackGrid [$tech findLayer met3]] getGridPatternY 0]
set met3_origin [lindex $met3_grid 0]
set met3_pitch [lindex $met3_grid 2]
proc pin_offsets {inst} {
    global met3_origin met3_pitch
    set offsets {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "met4"} continue
                set box [$iterm getBBox]
                set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                lappend offsets [expr {($met3_origin - $centre) % $met3_pitch}]
            }
        }
    }
    return [lsort -unique -integer $offsets]
}
foreach {name row column} $sram_sites {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "SRAM $name is not in the netlist" }
    $inst setOrient $row_orient($row)
    $inst setLocation [microns $column_x($column)] [microns $row_y($row)]
    set offsets [pin_offsets $inst]
    if {[llength $offsets] != 1} { error "met4 pins of $name lie off one met3 track grid: $offsets" }
    set row_y($row) [expr {$row_y($row) + [lindex $offsets 0] / double($dbu)}]
    $inst setLocation [microns $column_x($column)] [microns $row_y($row)]
    if {[pin_offsets $inst] ne "0"} { error "met4 pins of $name are not on the met3 tracks" }
    $inst setPlacementStatus FIRM
}
set south_top [expr {$row_y(south) + $sram_height}]
set channel_height [expr {$row_y(north) - ($row_y(south) + $sram_height)}]
set north_top [expr {$row_y(north) + $sram_height}]

# rows, halos and taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14
foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {$y0 < $row_y(south) || $y1 > $north_top} {
        odb::dbRow_destroy $row
    }
}
tapcell -distance 14 -tapcell_master $tap_master

# corridors
# the strips between each macro row and its core edge carry the outer SRAM pins
# and the edge pins to the channel mouths, so no cell may stand in them.
set south_corridor [odb::dbBlockage_create $block [microns $core_x0] [microns $core_y0] [microns $core_x1] [microns $row_y(south)]]
set north_corridor [odb::dbBlockage_create $block [microns $core_x0] [microns $north_top] [microns $core_x1] [microns $core_y1]]

# channel mouths
# soft blockages keep both ends of every vertical channel free for the wires
# that turn into it.
for {set column 0} {$column < 4} {incr column} {
    set x0 [expr {$column_x($column) + $sram_width + $macro_halo}]
    set x1 [expr {$column_x([expr {$column + 1}]) - $macro_halo}]
    foreach {y0 y1} [list \
        $row_y(south) [expr {$row_y(south) + $mouth_length}] \
        [expr {$south_top - $mouth_length}] $south_top \
        $row_y(north) [expr {$row_y(north) + $mouth_length}] \
        [expr {$north_top - $mouth_length}] $north_top] {
        set mouth [odb::dbBlockage_create $block [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
        $mouth setSoft
    }
}

# central channel in front of the P0 to P2 channel
# the block engine's logic packs the central channel where the P0 to P2
# channel opens into it, and the wires that turn into that channel cross it
# there: the detailed router's markers and the global router's met3
# overflow gathered in front of this mouth and nowhere else. A soft blockage
# the channel's width across and mouth_front high keeps the global placer's
# cells off it.
set x0 [expr {$column_x(1) + $sram_width}]
set x1 $column_x(2)
set front [odb::dbBlockage_create $block [microns $x0] [microns $south_top] [microns $x1] [microns [expr {$south_top + $mouth_front}]]]
$front setSoft

# north channels
# the vertical channels of the north row carry the data pins of both their
# macros and, between A and B, the register port down to the central channel.
# Logic placed in them fills their vertical tracks, and its nets then cut
# across the macros, so the global placer keeps them free over their full
# height. The read capture flops are moved beside their data pins after global
# placement, and the detailed placer, which ignores soft blockages, legalizes
# them there.
for {set column 0} {$column < 4} {incr column} {
    set x0 [expr {$column_x($column) + $sram_width + $macro_halo}]
    set x1 [expr {$column_x([expr {$column + 1}]) - $macro_halo}]
    set channel_blockage [odb::dbBlockage_create $block [microns $x0] [microns $row_y(north)] [microns $x1] [microns $north_top]]
    $channel_blockage setSoft
}

# pins
# ports are placed one by one in a fixed order on every fourth track of their
# edge, horizontal pins on met3 and vertical pins on met2.
proc place_edge {names edge center} {
    global die_x1 die_y1
    set count [llength $names]
    if {$edge in {west east}} {
        set layer met3
        set pitch [expr {4 * 0.68}]
        set start [expr {0.34 + 0.68 * round(($center - ($count - 1) * $pitch / 2.0 - 0.34) / 0.68)}]
        set x [expr {$edge eq "west" ? 0.0 : $die_x1}]
        set size {1.2 0.3}
    } else {
        set layer met2
        set pitch [expr {4 * 0.46}]
        set start [expr {0.23 + 0.46 * round(($center - ($count - 1) * $pitch / 2.0 - 0.23) / 0.46)}]
        set y [expr {$edge eq "south" ? 0.0 : $die_y1}]
        set size {0.14 1.2}
    }
    set index 0
    foreach name $names {
        set position [expr {$start + $index * $pitch}]
        if {$edge in {west east}} {
            place_pin -pin_name $name -layer $layer -location "$x $position" -pin_size $size -force_to_die_boundary
        } else {
            place_pin -pin_name $name -layer $layer -location "$position $y" -pin_size $size -force_to_die_boundary
        }
        incr index
    }
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName] }
        }
        if {![llength $found]} { error "no port matches $pattern" }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

set channel_middle [expr {($south_top + $row_y(north)) / 2.0}]
set video_in [port_names {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast s_axis_tready}]
set fused_out [port_names {m_axis_tdata* m_axis_tvalid m_axis_tuser m_axis_tlast}]
set register_port [port_names {cfg_clk cfg_rst_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}]
set test_port [port_names {scan_in* pix_rst_n pix_clk test_mode scan_en scan_out*}]
place_edge $video_in west $channel_middle
place_edge $fused_out east $channel_middle
place_edge $register_port north [expr {$column_x(1) - $vertical_channel / 2.0}]
place_edge $test_port south [expr {$die_x1 / 2.0}]
set placed [expr {[llength $video_in] + [llength $fused_out] + [llength $register_port] + [llength $test_port]}]
if {$placed != [llength [$block getBTerms]]} {
    error "placed $placed of [llength [$block getBTerms]] ports"
}

# summary
set channel [open $report_dir/floorplan.txt w]
puts $channel "die_um 0 0 $die_x1 $die_y1"
puts $channel "core_um $core_x0 $core_y0 $core_x1 $core_y1"
puts $channel "core_size_um [format %.2f $core_width] [format %.2f $core_height]"
puts $channel "cell_area_um2 [format %.0f $cell_area]"
puts $channel "free_area_um2 [format %.0f [expr {$core_width * $core_height - $kept_out}]]"
puts $channel "utilization_pct [format %.1f [expr {100.0 * $cell_area / ($core_width * $core_height - $kept_out)}]]"
puts $channel "central_channel_um [format %.2f $channel_height]"
puts $channel "end_strip_um [format %.2f $end_width]"
foreach {name row column} $sram_sites {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts $channel "sram $name [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
}
close $channel

write_db $flow_dir/2_floorplan.odb
