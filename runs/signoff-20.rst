signoff-20: sign-off of the ECO revision on eco-7
=================================================

Command: ``signoff run signoff/nolana_vnf_eco.toml --record -j 6 --out
build/signoff20``, in the clone that ran route-27 and eco-7 (commit
606295b), after ``make eco-handoff`` had copied eco-7's timing models into
handoff/ and after signoff-19. It renewed the ECO revision's rows of
runs/signoff.csv. 33 minutes on 6 cores, beside signoff-21.

Verdict: SIGNOFF FAIL, 27 checks passed; failed: clocks and electrical;
open: goals.

- clocks: the clock slew at tt is 151.3 ps against 150 ps at the 8 flops
  of clock gate ``_44420__copy_5``, as in the base (signoff-19); the ECO
  rounds change no clock cell.
- electrical: 63 slew pins over 0.75 ns at ss in both modes, none at tt or
  ff; the worst 0.965 ns at the input of SRAM P0's ``din0[3]`` buffer. By
  net, read against the final ECO database: 23 on ``clock_pix_root`` and
  23 on ``net14954``, as in the base; 4 each on ``net16567``,
  ``u_param_sync.readback_copy[31]`` and ``u_pyramid.difference[4][4]``;
  2 each on ``net14512`` and ``net14514``; 1 on ``net14466``. The base's
  ``sram_a_wdata0[3]`` and ``_09905_`` are no longer over. The ECO
  configuration has no pending row for slew, so the check fails.
- goals: die area 4,012,100 um2 against 3,630,000 (pending row).

Setup and hold WNS at 11.111 ns (ns); TNS is 0 everywhere:

=====  =================  =================  =================
mode   ss                 tt                 ff
=====  =================  =================  =================
func   +0.378 / +0.180    +4.444 / +0.117    +4.650 / +0.056
shift  +7.935 / +0.334    +9.384 / +0.124    +9.992 / +0.056
=====  =================  =================  =================

Other figures: 10 changed instances (``eco_cells_changed``: 4 added, 4
resized, 2 moved); frozen check 5 of 5; equivalence with the synthesised
netlist, 45 of 45 outputs and 4,249 of 4,249 registers; routing 0
violations; DRC 0; LVS clean; antennas 0 nets; gate-level simulation 18
of 18; mutants 96.7% and 95%; power 134.6 mW, 14.1 mW of it in the clock;
IR drop 1.23 mV (0.068%) at the worst rail.

Renewed rows of runs/signoff.csv (before: signoff-16):

=================  ============  ============
figure             signoff-16    signoff-20
=================  ============  ============
cell_area_um2      309,617       316,217
eco_cells_changed  13            10
excepted_endp.     16,902        16,968
hold_slack_ns      0.056781      0.055547
power_mw           134.237       134.605
setup_slack_ns     0.139153      0.378229
synth_cells        26,594        26,697
timed_endp.        25,900        26,028
wire_length_um     2.08781e+06   2.14816e+06
=================  ============  ============
