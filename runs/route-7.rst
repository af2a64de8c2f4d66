route-7: SRAM pins on the met3 tracks, padding and a detailed route to convergence
==================================================================================

Commands: ``make global-route`` from the frozen netlist on the flow changes
of this run (uncommitted at the time, committed in a1eb8f2 with the padding
of the trial that was routed), then three global-route trials on the same
netlist in folders of their own, and ``make route`` on the trial that routed
best. The ten-pass route of the same global route that a1eb8f2 describes
ran afterwards, with the same counts pass for pass.

What changed
~~~~~~~~~~~~

- Floorplan: each SRAM row is raised until every met4 pin centre on the
  macro's long edges lies on a met3 track (north row +0.15 um, south row
  +0.41 um), and each column starts on a multiple of the met4 pitch.
- Placement: one free site beside every cell, against the met1 shorts that
  the router left among packed small cells in the central channel (route-6:
  649 met1 shorts, most in four spots of 20 x 20 um with over 100 markers
  each).
- Global route: the electrical repair runs with the test inputs' case
  analysis lifted, again after the antenna diodes, and once more after the
  final full route.
- Detailed route: no limit on the passes.
- Shift constraints: ``scan_en`` is timed as an input (review finding DR16).

Global route
~~~~~~~~~~~~

With a free site on both sides of every cell the first global route
overflowed by 214 edges, 187 on met3, in one column of routing cells east
of the south channel mouth between P0 and P2. Padding raised the demand on
met2 by 13% and on met4 by 19% over route-6. Three trials from the same
netlist and floorplan:

==========================  ========  ============  =================  ====  =============
trial                       overflow  WNS 10.56 ns  WNS 11.627 ns      hold  latest clock
==========================  ========  ============  =================  ====  =============
one site each side          214       -             -                  -     -
no padding (xA)             0         -0.413        +0.654             -0.020  3.599 ns
one site, right side (xB)   0         -0.319        +0.748             +0.024  3.588 ns
one site each side, met1    0         -0.782        +0.285             +0.007  3.957 ns
reserve 0.2 in place of
0.3 (xC)
==========================  ========  ============  =================  ====  =============

The figures are those at the end of the global-route stage, on global-route
parasitics at ss (latest clock arrival from the ideal edge). The
one-site-right trial had the best slack and the earliest clock and was
routed. route-6's global route had -1.009 ns at 10.56 ns and 3.686 ns.

Detailed route
~~~~~~~~~~~~~~

``make route`` on the one-site-right trial, with no limit on the passes:

=====  ==========  ===================================================
pass   violations  of which met4 (spacing, insufficient overlap, short)
=====  ==========  ===================================================
0      32,222      509, 277, 324
7      2,122       294, 271, 52
9      1,542       301, 269, 51
11     992         399, 269, 98
=====  ==========  ===================================================

met1 to met3 fell from 1,170 markers after eight passes in route-6 to 226
after twelve here, so the padding serves its purpose. The met4 markers at
the SRAM edges did not fall, and passes 10 and 11 took 19 and 26 minutes,
so the run was stopped in pass 12, without a database. The stage now stops
after a fixed number of passes.

Cause of the met4 markers
~~~~~~~~~~~~~~~~~~~~~~~~~

In route-6's routed DEF each SRAM edge pin is reached by a met3 wire to a
via on the macro's edge, at the half track there, and a met4 piece from the
via into the pin::

    NEW met3 ( 69230 360740 ) ( 73600 * )
    NEW met4 ( 73600 360740 ) ( * 361690 0 )
    NEW met3 ( 73600 360740 ) M3M4_PR

The via's met4 pad overlaps the pin by 0.165 um, under the 0.3 um minimum
width (the router's insufficient-overlap marker). A via further inside would
come within the met3 spacing of the macro's met3 obstruction, which starts
0.62 um inside the edge, so the router cannot place one there. Every column
stood on the 0.46 um site grid, so a half track always fell on the edge.

Three trials of the first routing pass on this run's global-route database,
with the SRAMs moved in a scratch session (4 threads, pass 0 only):

===============================================  ======  =====  =====  ===========
trial                                            met4    met4   met4   met3
                                                 spacing  NS    short  spacing
===============================================  ======  =====  =====  ===========
as routed (columns on the met4 pitch)            509     277    324    1,487
columns 0.11 um east, first half track 0.35 um   946     0      328    1,510
inside both edges
strip closed to 0.45 um of each pin centre,      559     4      310    2,138
columns as routed
columns 0.11 um east and strip closed to 0.45 um 6       0      312    2,691
strip closed to 0.5 um of each pin centre,       8       4      310    2,138
columns as routed (route-8's first pass)
===============================================  ======  =====  =====  ===========

With the columns moved, the access point lies 0.35 um inside the pin and
the insufficient overlaps vanish, but other nets then run along the met4
track in the 0.62 um strip between the macro's edge and its met4
obstruction, 0.12 um from it. That strip is the cause in both placements:
closed to the router except 0.45 um either side of each pin centre it
leaves 6 spacing markers with the moved columns, and 559 with the columns as
routed, where the via pads at the edge stand 0.285 um from the closure.
Closed except 0.5 um either side (flow/sram_edges.tcl), it leaves 8 with
the columns as routed, which route-8 keeps. The met4 shorts and the met3
spacing of the first pass are ordinary congestion that later passes clear.

With the columns 0.11 um east, a full flow from the floorplan overflowed
global route by 280 edges beside the P0 to P2 channel mouth, and a global
route with 20% met1 reserve passed its first route but its antenna repair
did not end in 16 minutes; neither was taken further.
