route-20: the slew stage after the post-route stage, second version (probe, not kept)
=====================================================================================

Command: ``make final FLOW_DIR=build/flow23 -o
build/flow23/5_5_post_route.odb`` (THREADS=4, ROUTE_THREADS=8) on a copy of
route-17's folder, with an uncommitted stage (``5_6_electrical``) between
the post-route stage and the final stage, as in route-18. A second copy
(build/flow24) ran the same stage with a wider margin beside it.

Changes against route-18's second version:

- nets within 10% of the 0.75 ns limit are taken, against 5%;
- a short net's driver goes one size up, not two, since two sizes had
  moved the miss to the net in front of it (for example ``_31676_``, whose
  input net reached 0.87 ns behind an xor2_1);
- the check runs again after the changes, for at most three rounds, on the
  nets that keep their extracted wires;
- a long net's loads are grouped by place, at most 400 um across, and each
  group farther than 300 um from the driver gets its own buf_8 on the net's
  guides, outside the SRAMs' halo (route-18 gave one repeater all the
  loads, which left the test-enable net at 0.98 ns);
- a short net whose driver has no stronger size is left alone while it is
  under the limit.

Stage report (``build/flow23/reports/electrical.txt``):

================================  ===================  ===================
figure                            route-18 version 2   route-20
================================  ===================  ===================
nets taken                        76 (650 pins)        163 (1,318 pins)
drivers resized                   13                   50
repeaters added                   63                   114 on 106 nets
nets rerouted                     177                  400
router markers, first pass        12,175               22,288
router markers after 30 passes    0                    7
antenna rounds                    1                    2, 0 nets left
================================  ===================  ===================

The reroute took about 2 h 20 min, and the two antenna rounds about 55 min
more. On the stage's database extracted at ss (the clock trim stage's
input extraction), a one-corner session read 81 slew pins over the limit
at ss (route-18: 40; route-17: 279), the worst 1.21 ns at the input of a
new repeater (``slew_net10221_repeater_0``), and setup at ss of -0.256 ns
at 11.627 ns, on the path into ``sram_c_addr1[6]``.

The wider margin (15%, build/flow24: 279 nets, 110 resized, 167 repeaters)
had 38,913 markers after the first router pass and 587 after the
sixteenth; it was stopped there, since neither version could be carried
into a sign-off in this run's time.

Decision: not kept. The stage leaves router markers, more slew misses than
route-18's version and a setup miss at the base's period. The worst pin is a
new repeater's input, so the wire from a driver to its repeater can miss
on its own; its route was not traced further. The slew misses stay under
their pending row.
