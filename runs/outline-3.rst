outline-3: the 44% outline with paired macro columns
=====================================================

Command: ``make global-route FLOORPLAN_SCRIPT=flow/floorplan_paired.tcl
CORE_UTILIZATION=44 FLOW_DIR=build/outline3 THREADS=4`` on commit 873aaee
with the floorplan script uncommitted, beside outline-2 on the same machine.
Synthesis did not run again: the folder started from route-5's netlist and
its digest. The layout picture of the placed database is ``outline-3.png``
(``make picture``).

Outline
~~~~~~~

The core is 2,394.8 x 1,496.0 um inside a die of 2,404.9 x 1,506.9 um
(3,623,900 um2), from 226,966 um2 of cells at 44.2% of the area outside the
macros and their halos. The SRAMs stay in two rows of five, turned, in the
same columns as in the main floorplan, but the second and fourth columns
are mirrored.

What the floorplan changes
~~~~~~~~~~~~~~~~~~~~~~~~~~

A turned SRAM has its din0, dout0 and wmask0 pins (about 72) on one long
edge and its dout1 pins (about 35) on the other, and in the main floorplan
every vertical channel carries one edge of each kind. Here the columns are
mirrored in turn, so that each vertical channel carries edges of one kind:

===========  =====================================  =========
channel      edges                                  width
===========  =====================================  =========
west end     dout1 of A and C                       30.0 um
1            din0/dout0 of A, C and of B, P0        77.0 um
2            dout1 of B, P0 and of P1, P2           45.0 um
3            din0/dout0 of P1, P2 and of P3, P4     77.0 um
4            dout1 of P3, P4 and of P5, P6          45.0 um
east end     din0/dout0 of P5 and P6                38.0 um
===========  =====================================  =========

The dout1 channels need the two halos, a column of capture flops beside
each (a scan flop, sdfxtp_1, is 9.7 um wide) and a few microns more. The
data channels take the rest of the width, and hold the write and read
logic of four macros.
Each macro's orientation is chosen from its pin positions, so that din0
lies on the intended side and the port-0 controls face the central
channel: R90 and MYR90 in the even columns, MXR90 and R270 in the odd
ones. The corridors, the central channel of 110.4 um and the short soft
blockages at the central end of each vertical channel are those of
outline-2, and no other blockage limits the placer.

Rows and cells by region after placement (taps included):

==================================  ==========  ===========  =======
region                              rows (um2)  cells (um2)  density
==================================  ==========  ===========  =======
central channel                     213,004     127,780      60.0%
data channels                       154,512     81,769       52.9%
dout1 channels                      67,208      30,210       44.9%
end strips                          64,694      32,494       50.2%
all rows                            499,419     272,252      54.5%
==================================  ==========  ===========  =======

Results
~~~~~~~

Placement: 30,289 placed cells, 264,729 um2, 51.6% of the area outside
macros and halos, setup WNS +0.126 ns at 10.56 ns and +1.193 ns at
11.627 ns. The clock tree stage ran: 37,893 instances, setup -0.163 ns
(TNS -0.621 ns) at 10.56 ns, hold +0.049 ns. The global-route stage stopped
at its first route with GRT-0116, so it wrote no timing report. A scratch
global route of the same clock-tree database, with the stage's layer
adjustments and congestion allowed, gave setup WNS at 10.56 ns on
global-route parasitics of -3.098 ns (TNS -344.4 ns). Its congestion
report is the same file as the stage's. The worst path runs from
``lane_row[4]`` to the enable of a clock-gate copy (``sdlclkp_4``), through
four nets of 0.18 to 0.20 pF, and the gate is clocked 1.19 ns before the
register that launches the path.

The stage's final congestion report::

    met1   166223   114291   68.76%   6 / 1 / 17271
    met2   177890   140121   78.77%   1 / 3 / 4930
    met3   148661    71874   48.35%   5 / 1 / 3168
    met4   101830    44413   43.61%   1 / 2 / 753
    Total  594604   370699   62.34%   13 / 7 / 26122

The congestion report gives each GCell's horizontal or vertical total over
its layers, not a figure for each layer. Of its 15,244 entries, 9,368
horizontal and 4,906 vertical ones lie over an SRAM, with 16,725 of the
18,194 overflowed tracks. The horizontal overflow over the macros is spread
evenly over their height, 550 to 1,400 tracks in each 100 um band,
and 3,775 nets take part in it. The hottest GCells with at least ten
tracks are in the central channel between P1 and P2 (21 horizontal tracks
used of 15).

================================  ============  ============  ============  ================
figure                            outline-3     outline-2     outline-1     route-5, route-6
================================  ============  ============  ============  ================
core (um)                         2,394.8 x     2,394.8 x     2,395.2 x     2,519.9 x
                                  1,496.0       1,496.0       1,496.0       1,574.9
central channel                   110.4 um      110.4 um      96.6 um       179.4 um
vertical channels                 77.0 / 45.0   63.0 um       60 um         75 um
placed cells                      30,289        30,407        31,040        29,290
utilization after repair          51.6%         51.7%         52.2%         28.2%
WNS at 10.56 ns, placement        +0.126 ns     -0.377 ns     -0.809 ns     +0.105 ns
WNS at 10.56 ns, global route     -3.098 ns     -2.829 ns     not given     -1.009 ns
global route overflow             26,122        34,758        43,523        0
met1 / met2 overflow              17,271 /      23,277 /      27,268 /      0 / 0
                                  4,930         8,151         12,185
met3 / met4 overflow              3,168 / 753   2,518 / 812   3,280 / 790   0 / 0
================================  ============  ============  ============  ================

outline-1 routed its scan database before the clock tree, outline-2 and
outline-3 the clock-tree database of the stage. The route-5 and route-6
placement figures are those of route-5's placement, which route-6 kept.

The comments of the floorplan script were reworded after the run, so the
folder's floorplan digest no longer matches the script. A floorplan run of
the final script in a scratch folder wrote the same floorplan report.
Detailed routing was not run.

Run time, side by side with outline-2 at four threads each: 31.9 minutes
for the whole command, of which placement took 15 minutes and the
global-route stage 13 minutes up to its stop.

Conclusion
~~~~~~~~~~

The 44% outline does not route with this floorplan either: 26,122
overflowed tracks, 40% fewer than outline-1 and 25% fewer than outline-2,
with met2 overflow less than half of outline-1's. Pairing the edges gives
the logic of four macros one wide channel and keeps the dout1 channels
light, and fewer nets join two vertical strips of one row (705 against
823 in outline-2).
The cause that limits it is the one seen in outline-2. The SRAM blocks
met1 and met2 over its whole area and most of met3, the nets between the
vertical channels and the rest of the design have no way across a macro
row but the central channel and the 10 um corridors, and the global router
lays those it cannot take round over the macros.

Timing is not within reach at this stage. The placement meets 10.56 ns
with 0.126 ns to spare, and the clock-tree database misses it by 0.163 ns,
but on global-route parasitics the miss is 3.098 ns, against 1.009 ns in
route-5. Those parasitics are of a route that still overflows, so a legal
route would be longer.
