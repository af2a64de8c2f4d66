route-26: the RTL of 711d9b7 with the placement of 335d197
===========================================================

Command: ``make views && make eco-views`` in ``build/flow`` (THREADS=4,
ROUTE_THREADS=8), flow of 335d197; from the post-route stage on, the same
command with the flow of 6a1dd30, which runs the stages after the detailed
route on 14 threads (POST_ROUTE_THREADS) and changes nothing else. The folder held route-25's synthesis,
floorplan and power grid, whose inputs had not changed. Its placement,
scan and clock-tree databases are those of place-7's probe A: the probe
ran the commands of the committed flow/place.tcl, flow/scan.tcl and
flow/cts.tcl on the same power-grid database at the same thread count, and
the folder's stage stamps were written for them, so make started at the
global-route stage. CI's placement of 335d197 (a clean clone, THREADS=4)
gave the same report to the digit: 28,734 cells, WNS -0.061 ns at
10.56 ns.

======================  =====================================================
stage                   result
======================  =====================================================
synthesis               26,707 cells, 4,249 flops, 82 clock gates, 10 SRAMs
                        (route-25)
placement               28,734 placed cells, 29.3% (30.8% with taps); setup
                        WNS -0.061 ns at 10.56 ns (TNS -0.061 ns) and
                        +1.006 ns at 11.627 ns; 43 minutes
scan                    8 chains: seven of 559 or 560 pix_clk flops, one of
                        335 cfg_clk flops
clock tree              41,009 instances; setup WNS -0.146 ns, hold WNS
                        +0.045 ns (placement parasitics)
global route            first route without overflow after 17 rounds
                        (2,637,442 um); 152 buffers and 3,615 diodes from
                        the repairs; second, full route without overflow
                        (2,697,127 um); 45,410 instances; setup WNS
                        -0.144 ns at 10.56 ns and +0.923 ns at 11.627 ns,
                        hold -0.006 ns at ff; pix_clk latest arrival
                        3.766 ns, spread 0.731 ns (estimates); 5 minutes
detailed route          14 passes in 51 minutes, 108 router markers (80
                        shorts, 28 spacing) and 243 antenna nets left
antenna stage           one round, 482 diodes; 65 router markers and 10
                        antenna nets left; 24 minutes
post-route stage        on the extraction: setup WNS -0.633 ns at 10.56 ns
                        before its repairs and -0.331 ns after its five
                        passes, hold +0.024 ns before and +0.050 ns after
                        (worst corner); shift mode +7.902 ns; 136 cells
                        added, 218 resized, 139 moved, 761 nets rerouted;
                        antenna nets 10 before, 42 after the reroute, 0
                        after two antenna rounds (98 and 11 diodes); 21
                        router markers left; 4 h 42 min on 14 threads
clock trim stage        latest pix_clk sink 3.669 ns before and 3.585 ns
                        after at ss (target 3.739 ns): 10 clock delay
                        buffers removed, 3 branches reparented; setup WNS
                        -0.244 ns at 10.56 ns; hold +0.160 / +0.105 /
                        +0.053 ns at ss / tt / ff; 12 nets rerouted, 0
                        router markers after 2 passes; 3 minutes
slew stage              5 h 40 min (13:18 to 18:57 UTC): round 1
                        took 185 nets with 1,094 pins within 5% of
                        0.75 ns at ss on the stage's input extraction
                        (route-23: 76 nets, 650 pins), the worst at
                        1.20 ns; setup WNS -0.244 ns at 10.56 ns and hold
                        +0.160 / +0.105 / +0.054 ns at ss / tt / ff before
                        its repairs; 68 drivers resized and 78 buffers
                        added (203 cells added, 38 moved in all), 184 nets
                        lifted to met3 and met4, 368 nets rerouted; two
                        antenna rounds, on 21 and on 6 violations, and 0
                        antenna violations left; 9 router markers left
final stage             31,309 routed cells, cell area 305,274 um2 without
                        fill, taps and diodes, 33.9% utilization
======================  =====================================================

Router markers by pass (the router's own counts):

- detailed route (51 minutes): 36,408, 22,160, 20,918, 7,221, 2,603,
  1,347, 972, 663, 558, 511, 246, 138, 111, 108;
- antenna stage (24 minutes): 7,480, 1,617, 1,238, 481, 300, 185, 163,
  155, 152, 146, 124, 85, 65, 65;
- post-route reroute (30 passes): 24,641, 11,135, 9,661, 6,213, 4,286,
  3,191, 2,601, 2,146, 1,764, 1,376, 707, 521, 478, 300, 243, 224, 222,
  725, 114, 98, 94, 94, 32, 32, 32, 32, 32, 14, 14, 12, 12;
- the post-route stage's first antenna round (98 diodes), whose reroute
  starts again from the router's first pass: 3,833, 1,425, 1,166, 719,
  645, 554, 468, 440, 414, 344, 293, 229, 186, 185, 184, 184, 178, 727,
  206, 98, 77, 55, 40, 40, 40, 40, 39, 38, 38, 21, 21;
- its second antenna round (11 diodes): 495, 128, 82, 46, 46, and then 21
  in each of the last 26 passes;
- the clock trim stage: 20, 0;
- the slew stage's reroute of its 185 nets (1 h 42 min): 11,429, 2,865,
  2,439, 1,553, 1,057, 844, 707, 698, 690, 544, 436, 222, 161, 151, 141,
  128, 124, 287, 85, 57, 57, 21, 13, 12, 12, 12, 12, 6, 6, 6, 6;
- its two reroutes of the 7 nets that the 6 markers named, with their
  wires removed: 315, 114, 101, 98, 96, 96, 27, 27, 22, 22, 22, 14, 14,
  14, 14, 14, 14, 14, 13, 13, 12, 12, 12, 12, 12, 12, 9, 9, 6, 6; and 296,
  84, 51, 48, 48, 31, 31, 18, 18, 13, 13, 10 (14 times), 9, 6, 6, 6;
- its first antenna round's reroute: 1,363, 140, 98, 15, 15, and then 6 in
  each of the last 18 passes; the first reroute of the 7 nets after it:
  308, 98, 31, 30, 30, 30, 30, 17, 17, 14, 14, 14, 12, 12, 11 (8 times),
  9, 9, 6, 6; the second: 305, 106, 71, 71, 53, 53, 40, 40, 36, 36, 36,
  21, 21, 16, 16, 16, 13, 13, 10, 10, 10, 9 (6 times), 8, 8, 6, 6;
- its second antenna round, on 6 violations: 373, 13, 17, and then 6 in
  each of the last 18 passes; the two reroutes of the 7 nets after it:
  290, 116, 52, 52, 17, 17, 16, 16, 14, 14, 14, 11, 11, 10, 10, 10, 8, 8,
  8, and then 6 in each of the last 9 passes; and 293, 121, 44, 44, 15 (6
  times), 10 (10 times), 9 (4 times), ending at 9.

The post-route stage was started twice. The first start, on eight threads
(ROUTE_THREADS), was stopped by the end of a session in its first antenna
round; the second, on 14 threads (POST_ROUTE_THREADS, 6a1dd30), repeated
its marker counts pass for pass. The long passes at the end of each
reroute spend their time in a few routing windows at the marker spots, so
the six extra threads shortened only the early passes: the reroute's first
pass took 3 min 16 s against 5 min 15 s, its twelfth 7 min 7 s against
7 min 43 s.

Before its reroute the post-route stage's repairs on the extraction gave
setup WNS -0.393, -0.396, -0.236, -0.342 and -0.331 ns at 10.56 ns after
passes 1 to 5 (log), and 3 hold buffers.

The markers after the detailed route and the antenna stage gather in two
spots (route_first_drc.rpt and route_drc.rpt):

================================================  ===========  ===========
spot                                              after route  after
                                                               antennas
================================================  ===========  ===========
north-east corner of SRAM P4, where the channel   52           35
between SRAMs P4 and P6 opens into the central
channel, x 1,950 to 2,000 um, y 700 to 750 um
(shorts among nets that include
``sram_p3_addr0[1]``)
below the south-east corner of SRAM A, at the     32           28
mouth of the channel between SRAMs A and B,
x 450 to 550 um, y 850 to 900 um (shorts among
nets that include ``sram_a_wdata0[3]``)
channel between SRAMs P0 and P2, (1,025, 646) um  20           0
elsewhere                                         4            2
================================================  ===========  ===========

The layout picture (``runs/route-26.png``, ``make picture`` commands on
``5_4_route.odb``) shows the units in the central channel and the south
vertical channels, and the north channels free of logic except for the
read capture flops, as in route-23.

The 21 markers that the post-route stage left (post_route_drc.rpt) lie
at the south-west corner of SRAM A, x 53 to 77 um, y 866 to 896 um: 18
shorts and 3 spacing markers among nets that include
``sram_a_wdata0[3]``, ``sram_a_wdata0[24]`` and ``sram_a_rdata1[2]``. The
second antenna round's reroute kept them through its last 26 passes. The
clock trim stage's reroute cleared them in two passes.

Each reroute of the 7 nets ended with 6 markers, as the reroute before
it had, and took between about 25 and 55 minutes by the times at which
the log was read. The slew stage was started twice. The first start, on
the same 14 threads, was stopped by the end of a session in its first
reroute of the 7 nets; its main reroute had the same first and last
counts as this one, and that reroute the same counts at its start and
after 11 passes.

The run's build folder was lost while its views were being made, so
route-26 has no views, ECO rounds or sign-off runs, and none of its
databases is left. route-27 rebuilds the layout from the committed files.
