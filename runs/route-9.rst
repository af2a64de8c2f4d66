route-9: the met4 tracks moved to the SRAMs' east edges
=======================================================

Command: ``make route post-route FLOW_DIR=build/flow11`` (THREADS=4,
ROUTE_THREADS=8) at commit fd2374d, from the floorplan on: the synthesis
netlist is route-7's, copied, since no input of synthesis changed but a
value in the shared setup file.

Change against route-8: the floorplan lays the met4 tracks with an offset of
0.58 um, so that one track lies 0.12 um inside the east edge of every SRAM
column, where a via to the edge pins keeps the met3 spacing to the macro's
met3 obstruction. Columns, rows and macros stay where they were.

Placement and global route
--------------------------

The place stage's report equals route-7's line for line (29,315 cells,
254,517 um2, setup +0.231 ns at 10.56 ns): the tracks do not reach the
placer. The global route differs, since its met4 capacity follows the
tracks:

=====================  ==============  ==============
figure                 route-7         route-9
=====================  ==============  ==============
overflow               0               0
demand (all layers)    277,359         286,502
instances              46,216          46,112
setup WNS at 10.56 ns  -0.319          -0.898
setup WNS at 11.627    +0.748          +0.169
setup TNS at 10.56 ns  -1.482          -6.565
hold WNS (ff)          +0.024          +0.021
=====================  ==============  ==============

The worst path at 10.56 ns runs from frame_abort through the 16-bit frame
counter's carry chain to frame_count[14], 0.9 ns over.

Detailed route
--------------

Router violations by pass (met1, met2, met3, met4), 55 minutes in all:

=====  ========  ===============================  ========
pass   route-9   by layer                         route-8
=====  ========  ===============================  ========
0      33,079    19,635, 5,526, 7,486, 312        32,101
3      7,876     6,125, 1,296, 430, 12            7,914
5      2,567     2,028, 496, 34, 6                2,934
7      1,111     857, 227, 23, 0                  1,729
9      589       455, 115, 19, 0                  1,431
11     202       154, 34, 13, 0                   1,002
12     156       121, 27, 8, 0                    949
13     140       105, 27, 8, 0                    -
=====  ========  ===============================  ========

The met3 markers, 743 in route-8's eleventh pass, are 8. They are shorts
with the met3 obstruction at SRAM east edges, where the router chose the
half track 0.58 um inside instead of the track 0.12 um inside (the
first-pass trial x9, below, had 61 vias there and 298 on the track).
132 of the 140 markers lie in the central channel, 97 of them in one
100 by 30 um area at x 1,000 to 1,100 um, y 720 to 750 um, above the mouth
of the P0 to P2 channel: 46 name a scan-enable distribution net with 55
pins and 43 a two-pin net of the block engine's product register. The cells
there cover 56% of a 20 by 40 um box, taps included.

After the route, with the parasitics extracted at each corner, setup at
ss was -0.081 ns at 11.627 ns, hold +0.180 / +0.078 / +0.047 ns at
ss / tt / ff, and 818 pins missed the 0.75 ns slew limit at ss, on 122
nets (read in a scratch session from the stage's database and SPEF).

First-pass trial x9
-------------------

Before the run, route-7's global-route database was routed for one pass
with the met4 tracks replaced in a scratch session (``build/x9``, 8
threads). Of the vias from met3 to the SRAM edge pins, 298 at east edges
stood on the track 0.12 um inside and 61 on the half track 0.58 um inside;
all 277 at west edges stood 0.12 um inside, on the half track. It left 122
met3 shorts at east edges after that pass, which the later passes of
route-9 brought to 8.

Post-route stage
----------------

Command: ``make post-route FLOW_DIR=build/flow11`` (8 threads), then
``make views handoff FLOW_DIR=build/flow11``.

=========================  ==========================================
figure                     value
=========================  ==========================================
setup WNS at 10.56 ns      -1.148 before the repairs, +0.007 after
hold WNS, all corners      +0.047 before, +0.050 after
cells added                1,752 (1,739 of them antenna diodes)
cells resized / moved      105 / 133
nets rerouted              794
antenna violations         298 before the diodes, 106 after the route
router violations          207 (met1 155, met2 44, met3 8)
=========================  ==========================================

The 1,739 diodes and their legalization reach enough nets that the
router's first pass left 14,896 markers; after 14 passes (14,896, 5,766,
5,058, 3,281, 2,513, 2,124, 1,836, 1,665, 1,469, 1,059, 527, 394, 251, 207)
it ended above the route stage's 140. 145 of the 207 lie in the same hot
spot above the P0 to P2 channel mouth (x 1,000 to 1,100 um, y 700 to
800 um) and 52 at the west end of the central channel (x 0 to 100 um,
y 800 to 900 um). The final database has 31,029 cells (fill and taps
aside), 290,540 um2, 32.3% of the area outside the macros and halos.

What this leaves open, by cause:

- The central-channel hot spot is cell density at the channel mouth: the
  route stage could not clear it in 14 passes, and the post-route stage's
  diodes reopened it. Not yet tried: a partial placement blockage or a
  lower local density there, which changes the placement.
- Antennas: the post-route stage places diodes only once
  (``-iterations 1``) and the route after them is not checked again with
  a second repair.
