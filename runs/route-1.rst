route-1: scan, clock tree and global route, stopped on overflow
===============================================================

Command: ``make global-route THREADS=8`` from synthesis, on commit da88ff0
with uncommitted RTL edits that later became commit cbe7765, and the stage
scripts that were committed afterwards as 029af5a.

=====================  ========  =====================================================
stage                  time      figures
=====================  ========  =====================================================
synthesis              < 1 min   24,482 cells, 4,204 flops, 135 clock gates
placement              15 min    27,081 placed cells, 27.1%, WNS +0.241 ns at 10.56 ns
scan                   3.4 min   chains 0 to 6: 552 or 553 flops, chain 7: 335
clock tree, repair     1.2 min   setup WNS -0.693 ns, TNS -2.015 ns at 10.56 ns (ss),
                                 worst hold +0.041 ns (ff)
global route           6 min     stopped, GRT-0116, overflow 3,772
=====================  ========  =====================================================

The run went no further, so there is no detailed route, GDS, extraction or
sign-off run yet.

Global route
~~~~~~~~~~~~

::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Report.
    overflow 3772: met1 2289, met2 350, met3 722, met4 411

Almost all of the overflow lies on nets routed across SRAMs B and P1 (and
A), where the capacity is zero. The placer fills the two north vertical
channels (A to B and B to P1) over their full height with register and
block-unit logic (the red and orange cells of the picture in place-3), so
their vertical tracks run out and the connections to the central channel and
to the north pins cut over the macros. Layer adjustments of 0.3, 0.1, 0.1 and
0 gave about 4,000, 0.45, 0.35, 0.1 and 0.1 more. Density-limited blockages
over the vertical channels during global placement brought it to 1,915 at
60% and 1,582 at 35%, with the rest over B and A. The next run keeps the
register logic in the channel under the register pins at a lower density
and widens the north channels.

Clock tree
~~~~~~~~~~

Insertion delay and skew by ``flow/check_clock.tcl``, on parasitics
estimated from placement, over every pix_clk sink with the SRAM clock pins:

======  =============  ===========  ================  ======  =======
corner  earliest sink  latest sink  insertion delay   skew    verdict
======  =============  ===========  ================  ======  =======
ss      4.24 ns        5.41 ns      5.41 ns           1.17    fail
tt      2.42 ns        3.10 ns      3.10 ns           0.68    fail
ff      1.66 ns        2.14 ns      2.14 ns           0.47    pass
======  =============  ===========  ================  ======  =======

The deepest branch passes two clock gates, the block engine's gate in the
RTL and an inferred gate below it, and the tree builder pads every other
branch to that depth. At ss each stage costs 0.2 to 0.35 ns: port and root
0.84, trunk 1.05, tap tree 0.69, first gate 0.57, tree 1.12, second gate
0.82 and leaf tree 0.75, 5.84 ns on one development database. Synthesis
should infer no gate below a clock that the RTL already gates, which removes
one gate and one tree level.

The setup misses after the tree are the ``pix_rst_n`` paths: the bound of
5 ns counts from the port's input delay, which after the tree is the mean
clock arrival of about 4.5 ns. An asynchronous reset input needs an input
delay on the clock alone, without the reference pin.

Scan
~~~~

``tests/scan/scan_shift.py`` passed on the netlist after the tree (``SCAN
PASS 8 chains, 4204 flops, 585 cycles``) and failed on a copy with two nets
swapped (``SCAN FAIL 42 errors``).
