# Procedures shared by the clock balance of the tree stage
# (flow/clock_balance.tcl) and the clock rebalance after the route
# (flow/clock_rebalance.tcl, flow/clock_reparent.tcl).

# the register, latch and SRAM clock pins below a clock net, through clock
# buffers and clock gates, as instance/pin names
proc clock_branch_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        # antenna diodes that the route stages add are no sinks
        if {$name eq $::diode_master} continue
        if {[string match *dlclkp* $name]} {
            lappend found {*}[clock_branch_sinks [[$inst findITerm GCLK] getNet]]
        } elseif {[string match sky130_fd_sc_hd__clkbuf* $name]} {
            lappend found {*}[clock_branch_sinks [[$inst findITerm X] getNet]]
        } else {
            lappend found [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    return $found
}
