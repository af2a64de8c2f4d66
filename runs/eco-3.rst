eco-3: the ECO revision, two rounds at 11.111 ns on route-17
=============================================================

Command: ``make eco ECO_DIR=build/eco17 FLOW_DIR=build/flow21 -o
build/flow21/6_final.odb`` (THREADS=4, ROUTE_THREADS=8), with the ECO
scripts of commit 6b437fe, on route-17's final database,
the base's best routed database; the base keeps listed misses (slew and
clock insertion delay at ss, signoff-7), and the ECO revision rests on it. Then ``make eco-views eco-handoff
eco-frozen eco-frozen-bad`` on the same folders (round 2 ran again there,
since a flow script in its digest had changed in between; it again found
its input met and copied it), and flow/check_clock.tcl at each corner on the
ECO views' SPEF, as ``make eco-clock-check`` runs it.

Changes against eco-2:

- the setup repair holds the flops and clock gates with dont_touch
  (``eco_sequential_cells``), in place of giving a resized flop its own
  master back after the repairs, which had cost eco-2 about 0.2 ns;
- ``ECO_ROUNDS`` is ``1 2``. Round 2 runs round 1's repairs on round 1's
  routed database, extracted again, and copies its input unchanged when
  that input meets setup and hold in both modes at every corner.

Round reports (``build/eco17/reports/round1.txt`` and ``round2.txt``),
extracted parasitics at 11.111 ns, ss:

========================  ==========================  ===========================
figure                    round 1 input (route-17)    round 2 input (round 1)
========================  ==========================  ===========================
func setup WNS / TNS      -0.169 / -0.289 ns          +0.150 / 0 ns
shift setup WNS           +8.041 ns                   +8.042 ns
hold WNS ss / tt / ff     +0.307 / +0.116 / +0.051    +0.307 / +0.116 / +0.050
========================  ==========================  ===========================

Round 1's repair passes read -0.137, -0.163 and -0.044 ns on the
extraction with the changed nets on the placement estimate; the third pass
changed no cell, so the passes stopped. No flop needed its master back.
Round 1 changed 20 instances (4 added, 10 resized, 6 moved, none removed)
and rerouted 32 nets, with 0 router markers; one rerouted net was over the
antenna ratio after the reroute and none after one diode round. Round 2
found its input met and changed nothing.

Own checks on the final ECO database:

- frozen check (``make eco-frozen``): pass; 0 of 4,747 sequential cells
  moved, 0 of 10 SRAMs moved, 0 differences in 61,928 supply shapes, 0 in
  1,188 clock-tree nets with 5,486 loads, 0 tree cells resized. On a copy
  with one flop moved 0.46 um (``make eco-frozen-bad``) it fails, as it
  must.
- pin order: the ECO views' pin order equals the committed one.
- clock insertion delay and skew from the pix_clk pin at 11.111 ns:

  =============  =================  ==========  ===============================
  corner         insertion delay    skew        result
  =============  =================  ==========  ===============================
  ss_100C_1v60   3.601 ns           0.589 ns    FAIL (insertion delay over 3.5)
  tt_025C_1v80   1.995 ns           0.322 ns    pass
  ff_n40C_1v95   1.281 ns           0.199 ns    pass
  =============  =================  ==========  ===============================

  The ECO changed no clock cell; the miss at ss is the base's (3.599 ns on
  route-17).
