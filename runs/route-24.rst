route-24: the ECO rounds at the base's period on route-23 (probe, not kept)
============================================================================

Command: ``make eco FLOW_DIR=build/flow30 ECO_DIR=build/eco21p
ECO_PERIOD=11.627 -o build/flow30/6_final.odb`` (THREADS=4,
ROUTE_THREADS=8) at commit c61a577, then the own slew probe (test inputs'
case analysis lifted) on each round's database with its extraction. The
question was whether the two ECO rounds, which left no slew miss in eco-6
at 11.111 ns, would clear the base's 11 pins as a last stage of the base
flow.

Round 1 read setup +0.604 ns at ss at 11.627 ns. Its electrical repair with
the 5% margin found 12 nets and resized 9 cells, the setup and hold repairs
found nothing, and it moved 4 cells, rerouted 21 nets and moved 63 guide
runs (1,639 um) to met3 and met4. Its reroute started from 340 router
markers and ended with one, a met1 short between net10369 and net10653 at
(989.2, 602.2) um, in the central channel spot of route-21's and eco-6's
markers. Round 2 changed no cell and rerouted those two nets: 0 markers,
0 nets over the antenna ratio.

The probe read 6 pins over 0.75 ns at ss on 2 nets after round 1 and
after round 2, and none at tt after round 1:

==================================  ======================================
net                                 after the rounds
==================================  ======================================
``_08075_``                         0.81 ns; its driver o21ai_0 became
                                    o21ai_1, 39 um of half-perimeter
``sram_c_addr0[7]``                 0.75 ns; its driver is a scan flop,
                                    whose size the rounds keep
==================================  ======================================

In eco-6 the same net ``_08075_`` passed after its round 2 rerouted it,
since a router marker named it; here it kept its route. Both nets lie in
or next to the spot near (1,000, 615) um where the markers gather, so a
short net there can take a long detour.

Decision: not kept. The rounds as they stand do not clear the base's slew;
the two nets need a buffer beside the flop and a reroute of the short net,
or the cause of the congested spot removed. No sign-off was run.
