route-19: clock trim stage on route-17's post-route database
===========================================================

Command: ``make views FLOW_DIR=build/flow26 -o
build/flow26/5_5_post_route.odb`` (THREADS=4, ROUTE_THREADS=8) at commit
39c1265, on a copy of route-17's folder. Make ran the new clock trim stage
(flow/clock_trim.tcl), the final stage, the GDS and the views. The same
stage ran first on a scratch copy (build/flow25) at the same commit's
scripts, with the input and output named for a later stage; both runs read
the same database, and the final figures below agree between them.

Cause
-----

On route-17 the own clock check read 3.599 ns of insertion delay at ss,
against 3.5. The post-route stage's rebalance had stopped at once, because
the latest branch, ``clock_pix_branch_buffer_74`` (4.010 ns at its latest
sink), has no delay buffer to remove. It hangs on
``clock_pix_trunk_east_buffer_3`` at (2466, 331) um, 450 um east of the
branch, whose input comes over the 0.421 pF net of
``clock_pix_junction_buffer_east_2``; that trunk's output arrives at 3.087
ns, against 2.771 ns at ``clock_pix_trunk_east_buffer_0``, 231 um from the
branch. Four more late branches below the same junction buffer have no delay
buffer either. Of the 44 branches whose latest sink lay past 3.82 ns at ss
(3.4 ns of insertion delay), 39 have delay buffers.

A second fault showed in the rebalance: its sink list counted the antenna
diodes on clock nets, and the earliest of them (3.28 ns) set its floor, 0.16
ns below the earliest register.

Change
------

The clock trim stage reads the post-route database with its extraction at
every corner, moves each branch without delay buffers whose latest sink
exceeds 3.4 ns of insertion delay to an earlier trunk buffer within 300 um,
then removes delay buffers from the latest branches while the spread stays
within 0.5 ns or does not grow, repairs hold in both modes and reroutes the
changed nets. The sink list leaves out diodes.

Stage log (build/flow25):

::

    clock reparent: clock_pix_branch_buffer_83 from clock_pix_trunk_east_buffer_4 to clock_pix_trunk_east_buffer_5 (61 um), 0.058 ns late, 0.246 ns earlier trunk
    clock reparent: clock_pix_branch_buffer_79 from clock_pix_trunk_east_buffer_4 to clock_pix_trunk_east_buffer_0 (109 um), 0.066 ns late, 0.299 ns earlier trunk
    clock reparent: clock_pix_branch_buffer_75, 0.044 ns late, has no earlier trunk within 300.0 um
    clock reparent: clock_pix_branch_buffer_74 from clock_pix_trunk_east_buffer_3 to clock_pix_trunk_east_buffer_0 (231 um), 0.191 ns late, 0.316 ns earlier trunk
    clock rebalance: the latest branch, clock_pix_branch_buffer_75, has no delay buffer
    clock rebalance: 22 delay buffers removed, latest sink 4.018 -> 3.862 ns, earliest 3.281 ns (estimate, ss_100C_1v60)

The estimate's earliest sink (3.281 ns) is a moved branch read without the
wire to its new trunk; on the extraction after the reroute the earliest
register is at 3.356 ns.

=================================  ==============================
figure                             clock trim stage
=================================  ==============================
branches moved                     3
delay buffers removed              22
hold buffers added                 5
cells resized / moved              0 / 0
nets rerouted                      36
router markers after the stage     0 (6 passes)
antenna nets over the ratio        0 (no antenna round)
setup WNS at ss, 10.56 ns (est.)   -0.720 before, -0.561 after
hold WNS ff (est.)                 +0.051 before, +0.016 after the
                                   changes, +0.053 after the repair
run time                           about 10 minutes
=================================  ==============================

The stage report of build/flow26 was emptied by a rerun that make started
when the folder was reached through the ``build/flow`` link, whose path
changes the stage's stamp; the rerun was stopped before it wrote a database,
and the figures above are build/flow25's. Final stage: 149,511 instances,
cell area 295,842 um2, utilization 32.9%.

Own checks on the final database
--------------------------------

Clock insertion delay and skew from the pix_clk pin, on the views' SPEF
(``make clock-check``):

=============  =================  ==========  =================
corner         insertion delay    skew        route-17
=============  =================  ==========  =================
ss_100C_1v60   3.444 ns           0.506 ns    3.599 / 0.577 ns
tt_025C_1v80   1.887 ns           0.263 ns    1.988 / 0.315 ns
ff_n40C_1v95   1.215 ns           0.168 ns    1.277 / 0.192 ns
=============  =================  ==========  =================

All three corners pass. The latest sink at ss is now
``u_pyramid.across0[10]``, 0.056 ns below the limit; the remaining late
branch without a delay buffer is ``clock_pix_branch_buffer_75``, with no
earlier trunk within 300 um.

Timing in a one-corner session on the stage's own extraction, at 11.627 ns:
setup at ss +0.502 ns in func (route-17: +0.347), hold at ff +0.047 ns. Slew
at ss is unchanged at 279 pins, since the stage touches no signal net but
the hold buffers'. Scan shift (``make scan-check``): pass, 8 chains, 4,229
flops, 589 cycles. The sign-off run on this database is signoff-9.
