source flow/setup.tcl

# one corner a session, as sign-off times them
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/6_final.odb"}]
set corner $::env(CHECK_CORNER)
set max_latency [expr {[info exists ::env(MAX_LATENCY)] ? $::env(MAX_LATENCY) : 3.5}]
set max_skew [expr {[info exists ::env(MAX_SKEW)] ? $::env(MAX_SKEW) : 0.6}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]

proc fail {message} {
    global corner
    puts "FAIL clock $corner: $message"
    puts "CHECK FAIL"
    exit 1
}

if {[lsearch -exact $corners $corner] < 0} { fail "unknown corner $corner" }
if {![file exists $database]} { fail "$database does not exist" }
set_thread_count $threads
define_corners $corner
read_liberty -corner $corner $cell_lib($corner)
read_liberty -corner $corner $sram_lib
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $database
source $rc_file
set ::clock_tree_built 1
read_constraints $pix_clk_base
if {$spef ne ""} {
    if {![file exists $spef]} { fail "$spef does not exist" }
    read_spef $spef
    set parasitics $spef
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# sinks: the clock pins of every flop and SRAM that pix_clk reaches
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        foreach name {clk0 clk1} { lappend candidates [get_pins [$inst getName]/$name] }
    } elseif {[$master isSequential] && ![string match *dlclkp* [$master getName]]} {
        lappend candidates [get_pins [$inst getName]/CLK]
    }
}
set sinks {}
set macro_pins 0
set unclocked {}
foreach pin $candidates {
    set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
    if {![llength $clocks]} {
        lappend unclocked [get_full_name $pin]
    } elseif {"pix_clk" in $clocks} {
        lappend sinks $pin
        if {[string match */clk? [get_full_name $pin]]} { incr macro_pins }
    }
}
if {[llength $unclocked]} {
    fail "[llength $unclocked] clock pins without a clock: [lrange $unclocked 0 4]"
}
if {$macro_pins != 20 || [llength $sinks] < 1000} {
    fail "found [llength $sinks] pix_clk sinks with $macro_pins SRAM clock pins"
}

# pin arrival
# insertion delay counts from the pix_clk pin, after the outside driver that
# the constraints model. The timer adds that driver's delay to the wire arcs
# of the pin's net, so the pin's arrival is the root input's arrival less the
# Elmore delay of the wire between them.
sta::worst_slack_cmd max
set port_loads [[[[ord::get_db_block] findBTerm pix_clk] getNet] getITerms]
if {[llength $port_loads] != 1} { fail "the pix_clk pin drives [llength $port_loads] cell pins, not one" }
set root_pin [get_pins "[[[lindex $port_loads 0] getInst] getName]/[[[lindex $port_loads 0] getMTerm] getName]"]
set root_path [sta::vertex_worst_arrival_path_rf [lindex [$root_pin vertices] 0] rise max]
if {$root_path eq "NULL"} { fail "no arrival at [get_full_name $root_pin]" }
set root_arrival [expr {[$root_path arrival] * 1e9}]
set wire_delay [expr {[sta::find_elmore [sta::get_port_pin [get_ports pix_clk]] $root_pin rise max] * 1e9}]
if {$wire_delay <= 0} { fail "no parasitics on the wire from the pix_clk pin to [get_full_name $root_pin]" }
set pin_arrival [expr {$root_arrival - $wire_delay}]

# rising arrival at each sink, late bound with the constraints' derates
set latest ""
set earliest ""
set listing [expr {[info exists ::env(CHECK_LISTING)] ? [open $::env(CHECK_LISTING) w] : ""}]
foreach pin $sinks {
    set name [get_full_name $pin]
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        lappend unclocked $name
        continue
    }
    set arrival [expr {[$path arrival] * 1e9}]
    if {$listing ne ""} { puts $listing "$name [format %.3f $arrival]" }
    if {$latest eq "" || $arrival > [lindex $latest 0]} { set latest [list $arrival $name] }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} { set earliest [list $arrival $name] }
}
if {$listing ne ""} { close $listing }
if {[llength $unclocked]} {
    fail "[llength $unclocked] sinks without a pix_clk arrival: [lrange $unclocked 0 4]"
}

set insertion_delay [expr {[lindex $latest 0] - $pin_arrival}]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts "clock $corner: [llength $sinks] sinks ($macro_pins SRAM pins), parasitics from $parasitics"
puts "clock $corner: pix_clk pin [format %.3f $pin_arrival] ns, [get_full_name $root_pin] [format %.3f $root_arrival] ns, wire [format %.3f $wire_delay] ns"
puts "clock $corner: latest [format %.3f [lindex $latest 0]] ns at [lindex $latest 1]"
puts "clock $corner: earliest [format %.3f [lindex $earliest 0]] ns at [lindex $earliest 1]"
set failures 0
foreach {figure value limit sink} [list insertion_delay $insertion_delay $max_latency [lindex $latest 1] \
                                        skew $skew $max_skew "[lindex $latest 1] to [lindex $earliest 1]"] {
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts "$verdict clock $corner: ${figure}_ns [format %.3f $value] (at most $limit) at $sink"
}
if {$failures} {
    puts "CHECK FAIL"
    exit 1
}
puts "CHECK PASS"
