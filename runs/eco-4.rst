eco-4: the ECO revision on route-19
===================================

Command: ``make eco FLOW_DIR=build/flow26 ECO_DIR=build/eco18 -o
build/flow26/5_5_post_route.odb`` (THREADS=4, ROUTE_THREADS=8) with the ECO
scripts of 6b437fe, unchanged, on route-19's final database. Then ``make
eco-views``, ``eco-frozen``, ``eco-frozen-bad``, ``eco-clock-check`` and
``eco-handoff`` on the same folders.

Route-19 already nearly meets the revision's period: the clock trim
stage's earlier capture and launch clocks left setup at ss at -0.014 ns at
11.111 ns (route-17: -0.169 ns). tt and ff meet it by over 4 ns in the
base's own sign-off at 11.627 ns (signoff-9).

Round reports (``build/eco18/reports/round1.txt`` and ``round2.txt``),
extracted parasitics at 11.111 ns, ss:

========================  ==========================  ===========================
figure                    round 1 input (route-19)    round 2 input (round 1)
========================  ==========================  ===========================
func setup WNS / TNS      -0.014 / -0.028 ns          +0.131 / 0 ns
shift setup WNS           +8.041 ns                   +8.041 ns
hold WNS ss / tt / ff     +0.375 / +0.124 / +0.047    +0.375 / +0.136 / +0.059
========================  ==========================  ===========================

Round 1's repair passes read -0.047, -0.034 and +0.082 ns on the
extraction with the changed nets on the placement estimate. It changed 21
instances (7 added, 9 resized, 5 moved, none removed) and rerouted 32
nets with 0 router markers; one rerouted net was over the antenna ratio
until the third check, and none after it. Round 2 found its input met and
copied it. The sign-off's count (``eco_cells_changed``) is 19; the
difference to the rounds' 21 was not traced, as in eco-3.

Own checks on the final ECO database:

- frozen check (``make eco-frozen``): pass; 0 of 4,747 sequential cells
  moved, 0 of 10 SRAMs, 0 differences in 61,928 supply shapes, 0 in 1,166
  clock-tree nets with 5,464 loads, 0 tree cells resized. On a copy with
  one flop moved 0.46 um (``make eco-frozen-bad``) it fails, as it must.
- pin order: the ECO views' pin order equals the committed one.
- clock insertion delay and skew from the pix_clk pin (``make
  eco-clock-check``): ss 3.444 / 0.506 ns, tt 1.887 / 0.263, ff 1.215 /
  0.168; all pass. The ECO changed no clock cell, so the figures are the
  base's.

The sign-off run on this revision is signoff-10.
