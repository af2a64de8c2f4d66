route-11: soft blockage in front of the P0 to P2 mouth, no met2 reserve
=======================================================================

Command: ``make final FLOW_DIR=build/flow13`` (THREADS=4, ROUTE_THREADS=8),
first at commit 0d178ba from synthesis, then, after its global route
overflowed, again at commit 8466cc5, which changed only the global-route
stage, so make took the run on from its clock-tree database.

Changes against route-10: a soft blockage 76 um across and 50 um high in
the central channel in front of the P0 to P2 channel mouth (0d178ba), 100
rounds for the global router's overflow removal, and then no met2 reserve
in the global route (8466cc5).

Placement and clock tree
------------------------

=====================  ==============  ==============  ==============
figure                 route-9         route-10        route-11
=====================  ==============  ==============  ==============
placed cells           29,315          29,315          29,375
cell area              254,517 um2     254,487 um2     254,797 um2
setup WNS at 10.56 ns  +0.231          +0.125          +0.259
setup WNS at 11.627    +1.298          +1.192          +1.326
instances after CTS    41,334          41,560          41,663
setup WNS after CTS    +0.046          +0.013          +0.056
hold WNS after CTS     +0.050          +0.057          +0.048
=====================  ==============  ==============  ==============

The scan_en tree: 4,747 loads, 90 buffers of the earlier repairs removed,
198, 33 and 6 new buffers on three levels.

Global route
------------

At 0d178ba the first global route of the stage ended, after its 100
rounds, with 72 edges of overflow (met3 61, met4 11, at most one track over
on an edge); its congestion report names GCells inside the P0 to P2
channel at y 600 to 607 um. The blockage had moved the overflow from the
central channel into the vertical channel below it. Three scratch global
routes of the clock-tree database, with met2's reserve removed, with met1's
lowered from 30% to 20%, and with both, each ended with no overflow
(demand 281,014, 276,046 and 273,202). The first keeps met1's reserve for
pin access and was taken (8466cc5).

The stage then ran through:

=====================  ==============  ==============
figure                 route-9         route-11
=====================  ==============  ==============
overflow, first route  0               0
overflow, final route  0               0
demand, final route    286,502         303,878
instances              46,112          51,034
setup WNS at 10.56 ns  -0.898          -1.323
setup TNS at 10.56 ns  -6.565          -12.245
setup WNS at 11.627    +0.169          -0.256
setup TNS at 11.627    0.000           -0.530
hold WNS (ff)          +0.021          +0.015
latest pix_clk arrival 3.654 ns        3.851 ns
arrival spread         0.631 ns        0.576 ns
slew misses, ss        75              31
=====================  ==============  ==============

The global-route database holds 9,035 diodes against route-9's 4,514
(counted in a scratch session), so the diodes account for the 4,922 more
instances and more: with the 50% margin the antenna repair placed 4,623,
2,319 and 1,085 diodes in its first three rounds, against 2,778, 990 and
452 in route-9. The worst setup path is route-9's, from
frame_abort through the frame counter's carry chain to frame_count[13]. The
slew misses at ss include the inputs of the cfg_clk tree's branch buffers,
0.97 ns, which route-9's list did not have.

Detailed route
--------------

The route stage took 71 minutes (route-9: 55) and ended, after its 14
passes, with 139 router violations and 272 antenna nets (route-9: 140 and
302). Violations by pass:

=====  ========  ========
pass   route-9   route-11
=====  ========  ========
0      33,079    37,934
3      7,876     10,373
5      2,567     3,206
7      1,111     1,400
9      589       780
11     202       288
12     156       174
13     140       139
=====  ========  ========

The 139 are 75 shorts and 64 spacing markers: 65 on met1, 30 on met2, 42
on met3 and 2 on met4. They are no longer in one spot:

- 36 at x 1,050 to 1,100 um, y 700 to 750 um and 9 just above it: the
  central channel in front of the P0 to P2 mouth and its east side, beside
  the blockage;
- 35 at x 700 to 750 um, y 750 to 800 um, in the central channel above P0;
- 42 met3 and 2 met4 at SRAM east edges (x 489 um on A, 981 um on B and
  P0, 1,964 um on P3), shorts and spacing between the edge pins' nets and
  the macro's met3 or VGND, where route-9 had 8.

Decision: the blockage moved the markers rather than removing them. The
met3 markers at the SRAM east edges came back, on the edges of four macros,
with the same tracks as route-9; their cause is not yet read.

Post-route stage (stopped)
--------------------------

The stage found 272 antenna nets on the routed wires and placed 1,630
diodes (route-9: 1,739), then ran its electrical repair (51 resized, 18
buffers on 116 nets), hold repair (2 buffers) and setup repair (108
resized, 21 pin swaps). The legalization with the unchanged cells locked
moved the changed cells 10,793 um in all. The first reroute stopped on
DRT-1231 at u_video_in.line_open's RESET_B, and the stage removed that
net's wires and routed again. The reroute's passes then read:

=====  ========  ========
pass   route-9   route-11
=====  ========  ========
0      14,896    30,612
3      3,281     15,490
8      1,059     13,044
=====  ========  ========

After pass 8, 5,522 met1, 3,403 met2, 1,968 met3 and 379 met4 shorts and
1,758 spacing markers remained, falling by about 500 a pass. The stage was
stopped there, at 20:27, since it would not have converged in its 14
passes; no post-route database or final database was written.

Decision: placing the post-route diodes into a routed design and
legalizing around them breaks far more routes than it repairs, here twice
as many as in route-9, and the larger global-route margin did not reduce
the diodes that the detailed route needs (272 nets against 302). The
antenna repair has to move into the route stage, where the router can
take the diodes into its own passes, before the post-route stage can
change only what it must.
