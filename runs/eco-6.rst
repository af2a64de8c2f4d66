eco-6: the ECO revision on route-23
===================================

Command: ``make eco FLOW_DIR=build/flow30 ECO_DIR=build/eco20 -o
build/flow30/6_final.odb`` (THREADS=4, ROUTE_THREADS=8) on route-23's final
database, with the ECO scripts of 571dc81. Then ``make eco-views``,
``eco-frozen``, ``eco-frozen-bad`` and ``eco-clock-check`` on the same
folders. The rounds took 36 minutes together.

Changes against eco-5's scripts (571dc81):

- every net that a round reroutes has its guide runs on met1 and met2
  moved to met3 and met4, as the base's slew stage moves those of the nets
  it takes; eco-5's worst slew was on a net that its round 2 rerouted
  without that move;
- round 1 first repairs slew on the extraction with a margin of 5% of the
  limit, since the later repairs hold the limit exactly and a net left
  just under it can cross it once rerouted.

route-23 already meets the revision's period at every corner: round 1's
input reads setup +0.088 ns at ss at 11.111 ns on its extraction, and tt
and ff meet the base's period by over 4 ns (signoff-15).

Round reports (``build/eco20/reports/round1.txt`` and ``round2.txt``),
extracted parasitics at 11.111 ns, ss:

========================  ==========================  ===========================
figure                    round 1 input (route-23)    round 2 input (round 1)
========================  ==========================  ===========================
func setup WNS / TNS      +0.088 / 0 ns               +0.139 / 0 ns
shift setup WNS           +8.035 ns                   +8.035 ns
hold WNS ss / tt / ff     +0.369 / +0.133 / +0.058    +0.369 / +0.133 / +0.058
========================  ==========================  ===========================

Round 1's electrical repair with the margin found 12 nets (RSZ-0034) and
resized 9 cells; its setup repair resized 1. One of the resized cells was
a flop, which the round gave its master back, since flops are frozen.
The round resized 9 cells and moved 4, added none, rerouted 23 nets and
moved 76 guide runs (1,871 um) to met3 and met4. Its reroute left one
router marker, a met1 short between ``_08075_`` and net12742 at (985.5,
619.6) um, in the central channel spot where route-21 and eco-5 left
theirs; 0 nets over the antenna ratio.

Round 2's input met setup and hold in both modes, so it repaired nothing
and rerouted only the two nets that the marker names, moving 1 run (20 um):
0 router markers, 0 nets over the antenna ratio, no cell changed.

The own slew probe on round 1's database, with round 2's extraction and the
test inputs' case analysis lifted, read 0 pins over 0.75 ns at ss and at
tt, and 0 at ss on the final database with its views' SPEF.

Own checks on the final ECO database:

- frozen check (``make eco-frozen``): pass; 0 of 4,747 sequential cells
  moved, 0 of 10 SRAMs, 0 differences in 61,928 supply shapes, 0 in 1,166
  clock-tree nets with 5,464 loads, 0 tree cells resized. On a copy with
  one flop moved (``make eco-frozen-bad``) it fails, as it must.
- pin order: the ECO views' pin order equals the committed one.
- clock insertion delay and skew from the pix_clk pin (``make
  eco-clock-check``): ss 3.425 / 0.508 ns, tt 1.875 / 0.262, ff 1.207 /
  0.168; all pass.

The sign-off runs on this revision are signoff-16 and signoff-17.
