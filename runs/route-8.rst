route-8: detailed route with the SRAM edge strip closed
=======================================================

Command: ``make route FLOW_DIR=build/flow9`` at commit d638d3b (8 threads),
on route-7's global-route database: the stages up to global route did not
run again, and their stamps were written for the scripts of that commit,
which differ from route-7's only in comments and in the route stage. The
route stage now closes the strip between each SRAM's long edges and its
met4 obstruction to the router, except 0.5 um either side of each edge pin
(``flow/sram_edges.tcl``, 105 obstruction rectangles on the SRAM master),
and stops after 14 passes.

Router violations by pass, against route-7 on the same global route:

=====  ========  ========  ==================================================
pass   route-7   route-8   route-8 by layer (met1, met2, met3, met4)
=====  ========  ========  ==================================================
0      32,222    32,101    18,803, 4,874, 7,565, 742
3      7,797     7,914     5,511, 1,364, 981, 42
5      2,703     2,934     1,699, 441, 760, 30
7      2,122     1,729     704, 245, 749, 29
9      1,542     1,431     525, 135, 743, 28
10     -         1,182     343, 69, 742, 28
11     -         1,002     153, 77, 743, 29
12     -         949       105, 65, 751, 28
=====  ========  ========  ==================================================

The met4 markers at the SRAM edges, about 620 in route-7 from its seventh
pass on, are down to 28. met1 and met2 fall pass by pass as in route-7. The
met3 spacing markers stayed near 650 from the fifth pass on, and the
eleventh and twelfth passes took 22 and 31 minutes, as route-7's had with
its met4 markers. route-7 was stopped in its twelfth pass and has no figure after
pass 11 beyond those in its record. The router writes its markers only at the end of the stage, so
route-8's own have not been read yet.

The first-pass report of the trial with the strip closed to 0.45 um of
each pin (route-7's table) shows where they come from: 718 of its 2,138
met3 spacing markers lie 0.43 to 0.62 um inside the SRAMs' east edges,
between a via's met3 pad and the macro's met3 obstruction 0.62 um in,
against 107 near any SRAM edge in the trial without the closure. With the
columns on the met4 pitch, the first met4 track inside each east edge lies
0.24 um in, and a via there leaves 0.19 um to the obstruction, under the
0.3 um spacing. On the west edges the half track lies on the edge itself,
and the via there keeps its distance.

The stage did not end: the session that ran it stopped during the
fourteenth pass, and the stage writes its database only at its end, so
route-8 left a log and no database. Its last count is 949 after pass 12
(met3: 635 spacing and 116 shorts). It had no post-route stage, GDS or
sign-off run. route-9 replaces it.

A first-pass trial on route-7's global route with the columns moved so
that the first met4 track or half track inside both long edges lies
0.12 um in (column origins 0.34 um past the 0.46 um grid; the macro's width
is 0.24 um over a whole number of half tracks), and the strip closed to
0.5 um of each pin, gave 31,462 violations: 1,438 met3 spacing, of which 25
within 2 um of an SRAM edge, 17 met4 spacing near the edges and no
insufficient overlap (4 threads, pass 0 only, SRAMs moved in a scratch session). A via
0.12 um inside leaves 0.31 um of met3 to the macro's obstruction, and its
met4 pad overlaps the pin by 0.285 um. That column rule is not in the flow
yet. A full run from the floorplan with it (``make global-route`` with a
scratch copy of the floorplan script, ``FLOW_DIR=build/flow10``) placed and
built its clock tree (setup +0.061 ns, hold +0.048 ns at 10.56 ns after the
tree), but its first global route overflowed by 588 edges, 370 on met1,
in horizontal routing cells over SRAM P2 (x 1,000 to 1,500 um, y 400 to
600 um): nets between the vertical channels on either side of P2 crossing
the macro. Its demand was 317,768 against route-7's 277,359 on the
placement that routed; the one earlier placement with moved columns had
314,358 and overflowed beside the P0 to P2 channel mouth. The placement
that routed is the exception, so the global route needs margin before the
column rule can go in.
