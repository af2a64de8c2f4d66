signoff-16 and signoff-17: sign-off of the ECO revision (eco-6)
===============================================================

Commands, with ``build/flow`` linked to route-23's folder and ``build/eco``
to eco-6's, and eco-6's timing models copied into handoff/:

- signoff-16: ``signoff run signoff/nolana_vnf_eco.toml --record``. It
  renewed the ECO revision's rows of runs/signoff.csv.
- signoff-17: ``signoff run signoff/nolana_vnf_eco.toml`` on the same
  database, after the pending row of the revision's slew was removed.

Verdicts:

- signoff-16: SIGNOFF FAIL, 29 checks passed; failed: electrical, since
  nothing failed under the pending row of the revision's slew any more
  ("remove the row"); open: goals.
- signoff-17: SIGNOFF OPEN, 31 checks passed; open: goals (die area
  4,012,100 um2 against 3,630,000, as the base). The revision's own goals
  pass: period 11.111 ns, 13 instances changed (at most 1,500). The record
  check passes on every figure that signoff-16 wrote.

Slew: 0 pins over 0.75 ns at every corner in both modes, the worst 0.372 ns
at ss on ``u_sram_a.u_macro/addr1[2]`` (eco-5 in signoff-13: 81 pins at ss
and 6 at tt, worst 1.521 ns). No capacitance or fanout miss.

Setup and hold WNS at 11.111 ns (ns); TNS is 0 everywhere:

=====  =================  =================  =================
mode   ss                 tt                 ff
=====  =================  =================  =================
func   +0.139 / +0.366    +4.344 / +0.132    +4.577 / +0.057
shift  +8.035 / +0.366    +9.480 / +0.132    +10.050 / +0.057
=====  =================  =================  =================

Other figures: frozen 5 of 5 (logic, ports, pins, pin order, outline);
routing 0 violations and 0 of 32,679 nets open; DRC 0 (236 rules); LVS
clean; antennas 0 nets; equivalence with the frozen netlist 45 of 45
outputs and 4,229 of 4,229 registers; clock slew at tt 142.7 ps; pix_clk
port skew 0.205 ns at ss; power 134.2 mW at tt on the workload at 11.111
ns; IR drop VPWR 0.066%, VGND 0.069%.

Renewed rows of runs/signoff.csv (before: signoff-13):

==================  ============  ============
figure              signoff-13    signoff-16
==================  ============  ============
cell_area_um2       309,596       309,617
eco_cells_changed   24            13
hold_slack_ns       0.059911      0.056781
power_mw            134.221       134.237
setup_slack_ns      0.106499      0.139153
wire_length_um      2.09182e+06   2.08781e+06
==================  ============  ============

The sign-off's count of changed instances (13) equals the rounds' reports
(9 resized and 4 moved).
