# scan_en distribution
# The electrical repair buffers a net by its wire length and slew, and on the
# scan_en net, one pin for every scan flop and clock-gate test enable over the
# whole die, it leaves long chains of buffers in series. This builds a
# buffered tree in their place: the loads are split by recursive bisection
# of their positions into equal clusters of at most leaf_fanout pins, each
# driven by a buffer beside the load nearest the cluster's centre, and the buffers are
# clustered again in the same way, at most branch_fanout per buffer, until
# the input buffer drives at most branch_fanout of them. The stage's
# electrical repair and legalization follow.

namespace eval test_enable {
    variable leaf_fanout 24
    variable branch_fanout 6
    variable leaf_cell sky130_fd_sc_hd__buf_4
    variable branch_cell sky130_fd_sc_hd__buf_8
}

# {x y} of an instance's centre, in database units
proc test_enable::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# items are {x y payload}; returns parts clusters of nearly equal size,
# each cut across the longer side of the items' bounding box
proc test_enable::bisect {items parts} {
    if {$parts <= 1} { return [list $items] }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $items]
    set first [expr {$parts / 2}]
    set cut [expr {round(double([llength $sorted]) * $first / $parts)}]
    return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                   [bisect [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

# the item nearest the cluster's centre of gravity
proc test_enable::anchor {cluster} {
    set cx [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap item $cluster {lindex $item 0}]]] / [llength $cluster]}]
    set cy [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap item $cluster {lindex $item 1}]]] / [llength $cluster]}]
    set best ""
    foreach item $cluster {
        set distance [expr {abs([lindex $item 0] - $cx) + abs([lindex $item 1] - $cy)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set found $item
        }
    }
    return $found
}

# the timer's pin of a database pin name; the names of registers carry
# escaped brackets, which a get_pins pattern would read as a bus index
proc test_enable::sta_pin {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { error "no pin $name" }
    return $pin
}

# loads of a net and of the buffers below it; returns {loads buffers}
proc test_enable::collect {net} {
    set loads {}
    set buffers {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {__(clk)?buf_} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
                lappend buffers $inst
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL"} { lappend nets $out }
            } else {
                lappend loads $iterm
            }
        }
    }
    return [list $loads $buffers]
}

# rebuilds the tree below the input buffer of port, the port net's only
# load; returns a report line
proc test_enable::build {port} {
    variable leaf_fanout
    variable branch_fanout
    variable leaf_cell
    variable branch_cell
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "no port $port" }
    set port_loads [[$bterm getNet] getITerms]
    set driver [[lindex $port_loads 0] getInst]
    if {[llength $port_loads] != 1 || ![regexp {__(clk)?buf_} [[$driver getMaster] getName]]} {
        error "$port does not drive one input buffer"
    }
    set root [[$driver findITerm X] getNet]
    if {$root eq "NULL"} { error "the input buffer of $port drives no net" }

    # the loads move onto the root net and the old buffers go
    lassign [collect $root] loads buffers
    foreach iterm $loads {
        if {[$iterm getNet] ne $root} {
            $iterm disconnect
            $iterm connect $root
        }
    }
    foreach inst $buffers {
        set out [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        if {$out ne "NULL" && $out ne $root} { odb::dbNet_destroy $out }
    }

    set items {}
    foreach iterm $loads {
        set inst [$iterm getInst]
        lappend items [list {*}[centre $inst] [sta_pin "[$inst getName]/[[$iterm getMTerm] getName]"]]
    }
    set level 0
    set size $leaf_fanout
    set cell $leaf_cell
    set counts {}
    while {[llength $items] > $branch_fanout} {
        set next {}
        set index 0
        foreach cluster [bisect $items [expr {([llength $items] + $size - 1) / $size}]] {
            lassign [anchor $cluster] x y
            set name test_enable_${port}_${level}_$index
            insert_buffer -net [$root getName] -load_pins [lmap item $cluster {lindex $item 2}] \
                -buffer_cell $cell -buffer_name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            # the new buffer drives the cluster's loads; insert_buffer may
            # add a number to the name
            set load [sta::sta_to_db_pin [lindex $cluster 0 2]]
            set buffer ""
            foreach iterm [[[lindex $load 0] getNet] getITerms] {
                if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
            }
            if {$buffer eq "" || ![string match $name* [$buffer getName]]} { error "insert_buffer made no $name" }
            lappend next [list {*}[centre $buffer] [sta_pin [$buffer getName]/A]]
            incr index
        }
        lappend counts $index
        set items $next
        set size $branch_fanout
        set cell $branch_cell
        incr level
    }
    return "$port loads [llength $loads] old_buffers [llength $buffers] buffers_per_level $counts top_fanout [llength $items]"
}
