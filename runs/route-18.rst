route-18: a stage after the post-route repair for clock insertion and slew (probes, not kept)
==========================================================================================

Command: ``make final FLOW_DIR=build/flow22 -o
build/flow22/5_5_post_route.odb`` (THREADS=4, ROUTE_THREADS=8) on a copy of
route-17's folder, with an uncommitted stage between the post-route stage
and the final stage: it extracted ``5_5_post_route.odb`` at every corner,
changed the database, rerouted the nets that it changed (30 router passes
at most, as the post-route stage) and wrote ``5_6_electrical.odb``, which
the final stage then read. The stage ran twice, each time from route-17's
post-route database. Neither version is committed; route-17 stays the base.

Slew figures below are from a session that reads a final database with
the SPEF of its views at ss and runs ``report_check_types -max_slew
-violators`` with the test inputs' case analysis lifted. On route-17 it
lists the same 279 pins as signoff-7.

Version 1: one root buffer for each family of junction buffers, and long runs lifted
------------------------------------------------------------------------------------

Cause looked at: on route-17 at ss the root buffer drives 0.443 pF over 20
junction buffers with 0.86 ns of delay and 0.678 ns of output slew, and
the junction buffers after it take 0.85 ns each (own probe on route-17's
final database with its views' SPEF). The slew misses lie on long nets that
the router laid on met1 and met2.

Change: the root's 20 loads were given to three clkbuf_16 root buffers,
one for each family (west 7, near 7, east 6), standing side by side at the
old root on the pix_clk pin's net; hold was repaired after the split; the
162 nets within 10% of the 0.75 ns slew limit (1,295 pins) were rerouted
with their met1 and met2 runs of more than one routing cell lifted to met3
and met4, as the clock's are (1,193 runs, 70,396 um).

Before the route, the placement estimate read the junction outputs 0.17 to
0.18 ns earlier at ss. After the route the own clock check (views' SPEF)
read:

=============  =================  ==========  ==============================
corner         insertion delay    skew        route-17
=============  =================  ==========  ==============================
ss_100C_1v60   3.713 ns (FAIL)    0.911 ns    3.599 / 0.577 ns
tt_025C_1v80   2.016 ns           0.465 ns    1.988 / 0.315 ns
ff_n40C_1v95   1.286 ns           0.289 ns    1.277 / 0.192 ns
=============  =================  ==========  ==============================

Each new root net was routed as long as the single root net had been: the
west root's net 0.403 pF of wire, the near root's 0.388 pF and the east
root's 0.240 pF, against 0.25 pF of estimate, since each net runs on its own
from the south edge up to the central channel with detours. The pin's net
grew from 0.069 to 0.087 pF, and its slew at the roots from 0.558 to
0.669 ns. Slew at ss: 301 pins over the limit, against 279; 177 of
route-17's pins were cleared, and 199 new ones appeared on nets with weak
drivers (buf_2, nand2_1), where the lifted route carried more capacitance
(net10052: 0.094 to 0.102 pF). The long nets with strong drivers fell (net12022:
0.350 to 0.245 pF) but kept over half their length on met1 and met2.

Decision: not kept. The upper tree's delay lies in the wire from the south
edge to the central channel, which every root net must cross; more root
nets cost more of it. Lifting guides does not help a net whose slew comes
from its driver.

Version 2: stronger drivers and repeaters
-----------------------------------------

Change: no clock change. The 76 nets within 5% of the limit (650 pins) got,
when shorter than 300 um of half-perimeter and with a stronger size of the
same function in the library, a driver two sizes up; otherwise a buf_8
repeater on the net's route guide nearest to half-way between the driver
and its loads, driving all the loads. Hold was repaired after the changes.

The stage resized 13 drivers and added 63 repeaters (107 cells added with
the diodes of its antenna round, 13 resized, 12 moved); the placer moved
one of the new cells 261.9 um to a legal site. The reroute of the 177
changed nets took 30 router passes of about 5 minutes, from 12,175 markers
after the first to 0; one antenna round (20 nets over after the reroute)
left 0 nets over and 0 markers.

On ``5_6_electrical.odb`` extracted at ss (flow/extract.tcl), the same
slew session found 40 pins over the limit, against route-17's 279; the
worst, 0.98 ns, are on the test-enable tree's inputs
(``test_enable_scan_en_2_*``) and their diodes. Setup at ss at 11.627 ns in
the func mode read +0.14 ns, against +0.35 ns on route-17 in the same
session, and hold at ss +0.31 ns. Other corners, the clock check, the final
stage and a sign-off were not run.

Decision: not kept in this revision, for want of time to rebuild both
revisions on it and sign them off; it is the lead for the slew misses. The
40 pins left are near-miss nets that the 5% margin did not reach or that
the new repeaters drive, and the setup cost of 0.2 ns was not traced to its
path.
