source flow/setup.tcl
source flow/pin_patch.tcl
source flow/clock_guides.tcl
source eco/eco.tcl

# eco/round2.tcl runs this round again on the first round's database
if {![info exists eco_round]} { set eco_round 1 }
eco_begin $eco_round

# repairs on the extracted parasitics, read again before each judgement
# (flow/repair_extracted.tcl). The electrical repair runs with the test
# inputs' case analysis off, as in the base, since it leaves a constant net
# alone and the functional mode holds the clock-gate copies' test enable
# constant. Setup is repaired by resizing and pin swaps only: on a routed
# database the buffer removal move crashed the resizer and the buffering
# move stopped with RSZ-0074. The margin covers the longer wires that a
# rerouted net takes in a routed design. Flops and clock gates keep their
# masters through the setup repair (eco_sequential_cells), since their
# places are frozen. A later round whose input already meets setup and hold
# in both modes at every corner repairs nothing and copies its input.
#
# The repairs hold the constraints' slew limit exactly, and a net that they
# leave just under it can cross it once it is rerouted, so a first
# electrical repair on the extraction takes every net within
# eco_slew_margin percent of the limit at any corner.
set eco_slew_margin 5
if {$eco_round == 1 || ![eco_met]} {
    source flow/repair_extracted.tcl
    read_extraction $eco_spef_dir
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin $eco_slew_margin
    read_constraints $eco_period
    foreach line [repair_on_extraction $eco_spef_dir $eco_period 0.1 5 [eco_sequential_cells]] { puts $eco_report $line }
}

eco_finish
