outline-2: the 44% outline with every channel open to placement
===============================================================

Command: ``make global-route FLOORPLAN_SCRIPT=flow/floorplan_open.tcl
CORE_UTILIZATION=44 FLOW_DIR=build/outline2 THREADS=4`` on commit 873aaee
with the floorplan script uncommitted, beside outline-3 on the same machine.
Synthesis did not run again: the folder started from route-5's netlist and
its digest. The layout picture of the placed database is ``outline-2.png``
(``make picture``).

Outline
~~~~~~~

The core is 2,394.8 x 1,496.0 um inside a die of 2,404.9 x 1,506.9 um
(3,623,900 um2), from 226,966 um2 of cells at 44.2% of the area outside the
macros and their halos. The macros keep the arrangement of the main
floorplan: two rows of five, turned, in the same order and orientations.

What the floorplan changes
~~~~~~~~~~~~~~~~~~~~~~~~~~

In outline-1 the soft blockages over the north vertical channels and over
both ends of every channel left the global placer the central channel and
the middle of the south channels. The central channel's rows hold less
than the placed cell area, and global route overflowed mostly on met1 and
met2, the layers of cell and pin density. This floorplan gives the cells
all the free rows:

- The corridors are cut to their minimum (9.2 um south, 10.2 um north),
  so the central channel grows from 96.6 to 110.4 um.
- The end strips are 30 um, one column of read capture flops beside the
  halo, and the four vertical channels share the rest equally, 63.0 um.
- No blockage covers the north vertical channels. The only soft blockages
  are 20 um long, at the central end of each vertical channel.

Rows and cells by region after placement (taps included):

==================================  ==========  ===========  =======
region                              rows (um2)  cells (um2)  density
==================================  ==========  ===========  =======
central channel                     213,004     135,634      63.7%
vertical channels, north row        116,200     60,158       51.8%
vertical channels, south row        116,200     54,434       46.8%
end strips                          54,016      23,536       43.6%
all rows                            499,419     273,764      54.8%
==================================  ==========  ===========  =======

Results
~~~~~~~

Placement: 30,407 placed cells, 265,600 um2, 51.7% of the area outside
macros and halos, setup WNS -0.377 ns (TNS -1.022 ns) at 10.56 ns and
+0.690 ns at 11.627 ns. The clock tree stage ran: 38,675 instances, setup
-0.064 ns at 10.56 ns, hold +0.046 ns. The global-route stage stopped at
its first route with GRT-0116, so it wrote no timing report. A scratch
global route of the same clock-tree database, with the stage's layer
adjustments and congestion allowed, gave setup WNS at 10.56 ns on
global-route parasitics of -2.829 ns (TNS -323.2 ns). Its congestion
report is the same file as the stage's. The worst path runs in the block
engine's multiplier, from ``held_a[5]`` to ``partial[23]``, with the
launching register clocked 0.545 ns after the capturing one and a
``nand2_1`` driving 0.078 pF at a slew of 1.24 ns.

The stage's final congestion report::

    met1   165089   123218   74.64%   6 / 1 / 23277
    met2   178103   144570   81.17%   1 / 4 / 8151
    met3   148668    73167   49.22%   7 / 1 / 2518
    met4   102025    42590   41.74%   1 / 4 / 812
    Total  593885   383545   64.58%   15 / 10 / 34758

The congestion report gives each GCell's horizontal or vertical total over
its layers, not a figure for each layer. Of its 17,771 entries, 9,515
horizontal and 7,178 vertical ones lie over an SRAM, with 19,014 of the
20,699 overflowed tracks. The hottest GCells with at least ten tracks are
in the vertical channel between P1 and P3 just above the central channel
(17 vertical tracks used of 12) and in the central channel between P1 and
P2 (28 horizontal tracks of 21).

================================  ============  ============  ================
figure                            outline-2     outline-1     route-5, route-6
================================  ============  ============  ================
core (um)                         2,394.8 x     2,395.2 x     2,519.9 x
                                  1,496.0       1,496.0       1,574.9
central channel                   110.4 um      96.6 um       179.4 um
vertical channels                 63.0 um       60 um         75 um
placed cells                      30,407        31,040        29,290
utilization after repair          51.7%         52.2%         28.2%
WNS at 10.56 ns, placement        -0.377 ns     -0.809 ns     +0.105 ns
WNS at 10.56 ns, global route     -2.829 ns     not given     -1.009 ns
global route overflow             34,758        43,523        0
met1 / met2 overflow              23,277 /      27,268 /      0 / 0
                                  8,151         12,185
met3 / met4 overflow              2,518 / 812   3,280 / 790   0 / 0
================================  ============  ============  ================

outline-1 routed its scan database before the clock tree, outline-2 the
clock-tree database of the stage. The route-5 and route-6 placement figures
are those of route-5's placement, which route-6 kept.

A comment of the floorplan script was added after the run, so the
folder's floorplan digest no longer matches the script. A floorplan run of
the final script in a scratch folder wrote the same floorplan report.
Detailed routing was not run.

Run time, side by side with outline-3 at four threads each: 34.6 minutes
for the whole command, of which placement took 16 minutes and the
global-route stage 15 minutes up to its stop.

Conclusion
~~~~~~~~~~

The 44% outline does not route with this floorplan: 34,758 overflowed
tracks, 20% fewer than outline-1. The cells now fill 39% to 64% of the
rows in every part of the core, so the overflow no longer comes from one
crowded channel. It comes from the wires between channels. The SRAM blocks met1 and met2
over its whole area and most of met3, so a GCell over a macro has almost
no horizontal capacity, and a net between the logic of two vertical
channels of one row must go round through the central channel. In this
placement 823 nets join two vertical strips of one row and 77 join strips
of both rows (226 and 23 in route-5's placement), and the global router
laid the ones it could not take round over the macros. The limit is the
horizontal capacity of the central channel and corridors against the nets
that leave the vertical channels.

Timing is not within reach at this stage either. The placement misses
10.56 ns by 0.377 ns, but on global-route parasitics the miss is 2.829 ns,
against 1.009 ns in route-5, which the ECO later closed. Those parasitics
are of a route that still overflows, so a legal route would be longer.
