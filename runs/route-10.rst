route-10: edge strips in the LEF, scan_en tree, stopped at global route
=======================================================================

Command: ``make final FLOW_DIR=build/flow12`` (THREADS=4, ROUTE_THREADS=8)
at commit 6243aef, from synthesis. The flow comments changed in fe8b8f3
only in words. The run stopped in the global-route stage.

Changes against route-9:

- the run-time SRAM LEF carries the met4 edge-strip obstructions from the
  floorplan on (27caa46), where route-9's route stage added them to the
  master in the database;
- the clock-tree stage rebuilds the scan_en distribution as a buffered tree
  (774d0a8);
- the shift constraints bound scan_en by one shift period at both clocks
  (ae3ca9b); this reaches no stage's repair in functional mode.

Placement and clock tree
------------------------

=====================  ==============  ==============
figure                 route-9         route-10
=====================  ==============  ==============
placed cells           29,315          29,315
cell area              254,517 um2     254,487 um2
setup WNS at 10.56 ns  +0.231          +0.125
setup WNS at 11.627    +1.298          +1.192
instances after CTS    41,334          41,560
setup WNS after CTS    +0.046          +0.013
hold WNS after CTS     +0.050          +0.057
=====================  ==============  ==============

The placement differs from route-9's although the netlist and the floorplan
script are the same: the routability-driven global placer reads the macro's
met4 obstructions, which now include the edge strips.

The clock-tree stage's report gives the scan_en tree: 4,731 loads, the 88
buffers of the earlier repairs removed, and 198, 33 and 6 buffers on three
levels, the input buffer driving 6.

Global route
------------

The first global route of the stage ended with overflow after its 50 extra
rounds, and the stage stopped (GRT-0116):

======  ========  ========  ====================
layer   resource  demand    overflow (max H/V)
======  ========  ========  ====================
met1    248,759   78,995    0
met2    264,383   108,700   1 (0 / 1)
met3    224,160   67,295    157 (2 / 0)
met4    152,395   28,043    6 (1 / 1)
======  ========  ========  ====================

A scratch session (``build/flow12`` clock-tree database, the same layer
adjustments, ``-allow_congestion``) gave 97 edges of overflow, 94 of them
met3, and its congestion report lists the congested GCells at x 1,048.8 to
1,055.7 um, y 717.6 to 752.1 um: the central channel in front of the mouth
of the P0 to P2 channel, where route-9's detailed router left 132 of its
140 markers. The cells of the block engine there fill 82% of the 25 um bin
at x 1,050 um, y 750 um after the clock tree (against 40 to 70% around it).

Decision: a soft blockage in front of that mouth, the channel's width across
and 50 um high, and 100 rounds for the global router's overflow removal
(0d178ba), run as route-11.
