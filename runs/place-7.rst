place-7: why route-25's placement overflowed the central channel
==================================================================

Scratch probes on route-25's power-grid database (``3_pdn.odb`` of
711d9b7), THREADS=4. Each probe ran a copy of flow/place.tcl with one
change to its ``global_placement`` command, then flow/scan.tcl and
flow/cts.tcl unchanged, then the global-route stage's first route alone (the
first-route probe of grt-2), each in a folder of its own.

Cause
-----

The logs of route-25 and of grt-2's comparison run of 4063506 show that
neither global placement finished. Both ran two timing-driven reweightings,
and the placer kept the buffers of each reweighting's repair (the default).
The second reweighting came at 19% density overflow:

- route-25 (iteration 1,318): its repair removed 6,214 buffers and inserted
  3,520. From iteration 1,320 the HPWL grew from 1.42 to 4.93 million um in
  80 iterations, and the placer reported divergence (GPL-0323). It fell back
  to the snapshot of iteration 1,320, at 19.6% overflow, and stopped there.
- 4063506 (iteration 1,135): the same divergence. It fell back to
  iteration 1,137, at 19.5% overflow.

The target is 10% overflow. The detailed placer then legalized the clumps
that were left, with a maximum displacement of 244 um in both runs. On
711d9b7 those clumps filled the central channel's horizontal tracks (grt-2).

Probes
------

======  ==========================  ==========  ==========  ===========  ======  ==========  =============
probe   ``global_placement``        ends at     legalized   placement    first   first       pix_clk latest
        change                      (overflow)  HPWL (um)   WNS 10.56 /  route   route WNS   / spread,
                                                            11.627 ns    rounds  10.56 /     hold (ff)
                                                                                 11.627 ns
======  ==========================  ==========  ==========  ===========  ======  ==========  =============
route-  none (kept buffers, two     1,320       1,502,940   +0.124 /     106     -2.707 /    5.285 / 2.040,
25      reweightings)               (0.196,                 +1.191                -1.640      -0.685
                                    fallback)
A       ``-keep_resize_below_       1,183       1,507,683   -0.061 /     17      -1.410 /    3.739 / 0.663,
        overflow 0``                (0.0999)                +1.006                -0.343      -0.004
B       A and ``-routability_use_   crash       -           -            -       -           -
        grt``                       (SIGFPE)
C       no ``-timing_driven``       1,095       1,510,053   -1.669 /     74+,    -           -
                                    (0.1)                   -0.602       224
                                                                         edges
                                                                         over
D       one reweighting, at 64%     1,362       1,536,906   +0.087 /     21      -2.029 /    4.424 / 1.140,
        overflow (``-timing_        (0.1)                   +1.154                -0.962      -0.248
        driven_net_reweight_
        overflow {64}``)
======  ==========================  ==========  ==========  ===========  ======  ==========  =============

(ns; first-route figures on global-route estimates, arrivals at ss from the
clock's ideal edge. C's first route was still over after 74 rounds when the
other results were in, and its figures were not read further.)

- A finishes at the target overflow. Its first route needs 17 rounds and
  wires 2,637,442 um (route-25: 2,924,751 um; 4063506: 2,603,301 um). Its
  clock arrivals lie within 0.08 ns of 4063506's first route (3.909 and
  0.583 ns in grt-2).
- D also finishes, but its one reweighting kept 2,800 more cells (31,565
  placed cells against 28,734). Its first route spreads the clock by 1.14 ns.
- C loses 1.8 ns of setup at placement.
- A's placement took 43 minutes, against 11 for D and 15 for route-25. The
  repairs that the placer undoes, and repair_design on the unbuffered
  netlist after it, take the extra time.

Decision
--------

flow/place.tcl takes A (335d197). route-26 took A's placement, scan and
clock-tree databases. These were made by the committed script's commands
from the same input at the same thread count, and the folder's stage
stamps were written for them.
