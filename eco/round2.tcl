# second round: the first round's repairs on the first round's routed
# database, extracted again
set eco_round 2

# router markers of the first round's last route
# the newest of its router reports, which must hold as many markers as the
# first round's report gives
proc eco_marker_nets {} {
    set reports [glob -nocomplain $::report_dir/round1*_drc.rpt]
    if {![llength $reports]} { return {} }
    set newest [lindex [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} $reports] end]
    set channel [open $::report_dir/round1.txt]
    set summary [read $channel]
    close $channel
    if {![regexp -line {^router_violations (\d+)$} $summary -> count]} { error "no router_violations line in round1.txt" }
    set channel [open $newest]
    set text [read $channel]
    close $channel
    if {[regexp -all -line {^violation type} $text] != $count} { error "$newest does not hold the first round's $count markers" }
    set block [ord::get_db_block]
    set nets {}
    foreach token [lsort -unique [regexp -all -inline {net:\S+} $text]] {
        set net [$block findNet [string range $token 4 end]]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend nets [$net getName] }
    }
    return $nets
}

source flow/setup.tcl
source flow/pin_patch.tcl
source flow/clock_guides.tcl
source eco/eco.tcl
eco_begin $eco_round
set marker_nets [eco_marker_nets]

# repairs as in the first round where the input misses setup or hold; the
# first round's markers are rerouted with the changed nets
if {![eco_met]} {
    set channel [open $eco_access_file a]
    foreach name $marker_nets { puts $channel $name }
    close $channel
    source flow/repair_extracted.tcl
    foreach line [repair_on_extraction $eco_spef_dir $eco_period 0.1 5 [eco_sequential_cells]] { puts $eco_report $line }
    eco_finish
} elseif {![llength $marker_nets]} {
    eco_finish
} else {
    # a met input with markers: only the nets that they name are rerouted
    puts $eco_report "marker_nets [llength $marker_nets] [join $marker_nets { }]"
    set rerouted [eco_destroy_wires $eco_before_pins $eco_before_pins $marker_nets]
    global_route -end_incremental -congestion_report_file $report_dir/${eco_label}_congestion.rpt
    eco_lift $rerouted
    eco_route $eco_label
    set over [eco_antenna_nets ${eco_label}_1]
    set ours [lmap net $over {expr {$net in $rerouted ? $net : [continue]}}]
    puts $eco_report "antenna_check_1 nets_over [llength $over] rerouted_over [llength $ours]"
    if {[llength $ours]} { error "the rerouted marker nets break the antenna rule: [join $ours {, }]" }
    set patches [eco_patch_sram_pins $rerouted]

    filler_placement $fill_masters
    global_connect
    check_placement -verbose

    set changes [eco_changes $eco_before [eco_places]]
    foreach kind {added resized moved removed} {
        puts $eco_report "cells_$kind [llength [dict get $changes $kind]]"
    }
    puts $eco_report "nets_rerouted [llength $rerouted]"
    puts $eco_report "guide_runs_lifted $::eco_runs_lifted um $::eco_um_lifted"
    puts $eco_report "router_violations [eco_router_violations $eco_label]"
    puts $eco_report "antenna_violations [ant::antenna_violation_count]"
    puts $eco_report "sram_pin_patches $patches"
    close $eco_report
    eco_write
}
