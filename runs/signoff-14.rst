signoff-14 and signoff-15: sign-off of the base on route-23
============================================================

Commands, with ``build/flow`` linked to route-23's folder (``build/flow30``):

- signoff-14: ``signoff run signoff/nolana_vnf.toml --record``, before
  route-23's timing models were copied into handoff/. It renewed the base's
  rows of runs/signoff.csv.
- signoff-15: ``signoff run signoff/nolana_vnf.toml`` on the same database,
  after the models were copied.

Verdicts:

- signoff-14: SIGNOFF FAIL, 27 checks passed; failed: rebuilt (the three
  committed base models still held route-21's figures, 12 entries each);
  open: electrical and goals.
- signoff-15: SIGNOFF OPEN, 29 checks passed; open: electrical and goals.
  The record check passes on every figure that signoff-14 wrote.

Open checks of signoff-15:

- electrical: 11 slew pins at ss in both modes, on 4 nets, worst 0.860 ns
  at ``place10924/A`` on ``sram_c_addr0[7]``; none at tt or ff; no
  capacitance or fanout miss (pending row).
- goals: die area 4,012,100 um2 against 3,630,000 (pending row).

Setup and hold WNS at 11.627 ns (ns); TNS is 0 everywhere:

=====  =================  =================  =================
mode   ss                 tt                 ff
=====  =================  =================  =================
func   +0.600 / +0.366    +4.344 / +0.132    +4.577 / +0.057
shift  +8.035 / +0.366    +9.480 / +0.132    +10.050 / +0.057
=====  =================  =================  =================

Setup at ss is the path from ``frame_width[7]`` to
``u_pyramid.last_delay[0]``, as in signoff-12. Other figures: routing 0
violations and 0 of 32,679 nets open; DRC 0 (236 rules); LVS clean;
antennas 0 nets; equivalence 45 of 45 outputs and 4,229 of 4,229
registers; clock slew at tt 142.7 ps; pix_clk port skew 0.215 ns at ss;
power 131.0 mW at tt on the workload; IR drop VPWR 0.063%, VGND 0.066%.

Renewed rows of runs/signoff.csv (before: signoff-12):

===============  ============  ============
figure           signoff-12    signoff-14
===============  ============  ============
cell_area_um2    309,464       309,589
hold_slack_ns    0.059049      0.056772
power_mw         130.956       130.969
setup_slack_ns   0.602864      0.60006
wire_length_um   2.08892e+06   2.0879e+06
===============  ============  ============

Own checks on the same database (``FLOW_DIR=build/flow30``):

=============  =================  ==========  ==========================
corner         insertion delay    skew        route-21
=============  =================  ==========  ==========================
ss_100C_1v60   3.426 ns           0.508 ns    3.404 / 0.504 ns
tt_025C_1v80   1.876 ns           0.262 ns    1.866 / 0.262 ns
ff_n40C_1v95   1.208 ns           0.168 ns    1.203 / 0.168 ns
=============  =================  ==========  ==========================

Scan shift passes (8 chains, 4,229 flops, 589 cycles), the four-state reset
simulation passes on the RTL and the final netlist, and the latency and
utilization checks pass (28.3% starting utilization). Insertion delay at ss
keeps 0.074 ns of margin to the 3.5 ns cap; the slew stage's new buffers and
sizes sit on data nets, and what moved the clock arrivals by 22 ps was not
traced.
