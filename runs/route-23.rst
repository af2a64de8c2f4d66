route-23: the slew stage in one round
=====================================

Command: ``make views FLOW_DIR=build/flow29 -o
build/flow29/5_6_clock_trim.odb`` (THREADS=4, ROUTE_THREADS=8) on a copy of
route-19's folder, with the scripts of 571dc81. Make ran the slew stage,
the final stage, the GDS and the views. The stage took 1 h 57 min.

Its script is route-22's second version of the stage, set to one round:

- it buffers a driver whose inputs are slower than half the limit instead
  of resizing it;
- it moves the taken nets' guide runs to met3 and met4 again after each
  antenna repair;
- it reroutes the signal nets that the router's markers name, with their
  wires removed, at most twice after each route.

Since the stage repeats exactly at the same thread count, and route-22's
round 1 ran the same code on the same input, a second folder
(``build/flow30``) took route-22's round-1 database, added the SRAM pin
patches (none were needed) and ran the final stage and the views from it
while this run went on. The ECO revision and the sign-off runs started from
that folder. When this run ended, its ``5_7_electrical.odb``,
``6_final.odb``, ``6_final.def`` and ``6_final.v`` were byte for byte those
of ``build/flow30``, and so were the timing models, the LEF, the netlist
and the pin order of the views. The GDS files differ only in the date
fields of their library and structure records, and the SPEF files only in
their date line.

Stage report (``build/flow29/reports/electrical.txt``, less its 76
``slew_net`` lines; figures at the flow's 10.56 ns on the stage's input
extraction):

::

    round 1 slew_over_ns 0.7125 pins 650 nets 76
    round 1 before_func setup_wns_ns -0.565 hold_wns_ns_ss_100C_1v60 0.371 hold_wns_ns_ff_n40C_1v95 0.047 hold_wns_ns_tt_025C_1v80 0.124
    round 1 drivers_resized 29 buffers_added 33
    round 1 repaired_func setup_wns_ns -0.565 hold_wns_ns_ss_100C_1v60 0.371 hold_wns_ns_ff_n40C_1v95 0.059 hold_wns_ns_tt_025C_1v80 0.136
    round 1 router_violations 1 antenna_violations 0
    cells_added 152
    cells_resized 29
    cells_moved 21
    nets_lifted 76
    nets_rerouted 150
    guide_runs_lifted 899 um 59495
    router_violations 1
    antenna_violations_rerouted 11
    antenna_rounds 2
    antenna_violations 0

The main reroute and each of the two antenna reroutes ended with one
router marker, and each time the two reroutes of the nets that it named
ended with one marker as well: six reroutes that changed nothing, about a
fifth of the stage's routing by the router's own elapsed times. The sign-off's routing, DRC and
LVS checks find no violation (signoff-15).

Result (signoff-15 against signoff-12):

==================================  =====================  =====================
figure                              route-21 (signoff-12)  route-23 (signoff-15)
==================================  =====================  =====================
slew pins over 0.75 ns at ss        127 on 14 nets         11 on 4 nets
worst slew at ss                    1.017 ns               0.860 ns
setup WNS at ss, 11.627 ns          +0.603 ns              +0.600 ns
hold WNS at ff                      +0.059 ns              +0.057 ns
cell area                           309,464 um2            309,589 um2
clock insertion delay at ss (own)   3.404 ns               3.426 ns
routing, DRC, LVS, antennas         clean                  clean
==================================  =====================  =====================

The four nets left over were not among the 76 that the stage took; they
went over after its reroute:

==================================  ===============================  =====
net                                 driver, half-perimeter           pins
==================================  ===============================  =====
``sram_c_addr0[7]``                 sdfxtp_2 (a scan flop), 329 um   4
``_11517_``                         nand2_2, 272 um                  3
``_08035_``                         nor2_1, 70 um                    2
``_08075_``                         o21ai_0, 39 um                   2
==================================  ===============================  =====

Decision: kept as the base. A second round on the stage's own extraction
takes these nets (route-22), but its reroute started from over 2,000
router markers and had not converged after an hour. The marker reroutes
that change nothing are the first time to save in a later version.
