eco-7: the ECO revision on route-27
===================================

Command: ``make eco`` (THREADS=4, POST_ROUTE_THREADS=14, with ``-o
build/flow/6_final.odb``) on route-27's final database, with the ECO
scripts of 606295b, in the clone that ran route-27; then ``make
eco-views``, ``eco-handoff``, ``eco-frozen``, ``eco-frozen-bad`` and
``eco-clock-check`` on the same folders. Round 1 ran from 00:57 to 01:31
UTC on 2026-12-28 and round 2 took about 2 minutes. Round 2 ran three
times in all, since a round that changes nothing copied its input with the
input's date and make then found its database older than its stamp
(mended in eco/eco.mk by 0de274c); each run wrote the same report.

Round reports (``build/eco/reports/round1.txt`` and ``round2.txt``),
extracted parasitics at 11.111 ns, ss for setup:

========================  ==========================  ===========================
figure                    round 1 input (route-27)    round 2 input (round 1)
========================  ==========================  ===========================
func setup WNS / TNS      +0.378 / 0 ns               +0.378 / 0 ns
shift setup WNS           +7.938 ns                   +7.935 ns
func hold ss / tt / ff    +0.180 / +0.101 / +0.043    +0.180 / +0.100 / +0.043
shift hold ss / tt / ff   +0.334 / +0.124 / +0.055    +0.334 / +0.124 / +0.055
========================  ==========================  ===========================

route-27 already meets the revision's period in both modes. Round 1's
electrical repair with a margin of 5% of the slew limit found 20 nets
(RSZ-0034), resized 9 cells and added 4 buffers; five of the resized cells
were flops, which the round gave their masters back, since flops are
frozen. Its setup and hold repairs found nothing to do. The round added 5
cells (4 buffers and 1 diode), resized 4 and moved 2, rerouted 22 nets
and moved 289 guide runs (7,369 um) to met3 and met4. Its reroute left 0
router markers; one net over the antenna ratio after it was rerouted, and
0 after that. Round 2's input met setup and hold in both modes with no
router marker, so it changed nothing.

Own checks on the final ECO database:

- frozen check (``make eco-frozen``): pass; 0 of 4,772 sequential cells
  moved, removed or added, 0 of 10 SRAMs moved, 0 differences in 61,928
  supply shapes, 0 in 1,102 clock-tree nets with 5,413 loads, 0 tree cells
  resized. On a copy with one flop moved (``make eco-frozen-bad``) it
  fails, as it must.
- clock insertion delay and skew from the pix_clk pin (``make
  eco-clock-check``): ss 3.401 / 0.736 ns, a skew miss, tt 1.857 / 0.377,
  ff 1.193 / 0.235; the check fails at ss, as the base's does.

The sign-off run on this revision is signoff-20.
