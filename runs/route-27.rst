route-27: route-26's layout rebuilt from the committed files
=============================================================

Command: ``make route``, then ``make electrical``, then ``make views``, in
a clone of main (``build/flow``, THREADS=4, ROUTE_THREADS=8,
POST_ROUTE_THREADS=14) in an empty build folder, from synthesis; the route
stage on a0df741, the post-route, clock trim and slew stages on 99a1be6,
and the final stage, GDS and views on 606295b. The commits differ only in
the slew stage's marker retries (flow/electrical.tcl, 99a1be6) and in
docs, so every stage up to the clock trim stage runs the same commands as
route-26. route-26's build folder, with its final database, was lost
before its views were made, and no stage of it could be taken over. The
slew stage was started twice: the first start, at 20:43 UTC on
2026-12-27, was stopped by the end of a session; the second ran from
21:50 UTC.

Started 14:47 UTC on 2026-12-27. Each stage's figures below were read from
its report and log.

======================  =====================================================
stage                   result
======================  =====================================================
synthesis               26,707 cells, 807 buffers, 4,249 flops, 82 clock
                        gates, 10 SRAMs (as route-25); 22 seconds
floorplan and grid      core 2,519.88 x 1,574.88 um, 25.4% before
                        placement
placement               28,734 placed cells, 29.3% (30.8% with taps); setup
                        WNS -0.061 ns at 10.56 ns (TNS -0.061 ns) and
                        +1.006 ns at 11.627 ns; 38 minutes (14:48 to 15:26)
scan                    8 chains: seven of 559 or 560 pix_clk flops, one of
                        335 cfg_clk flops; 3 minutes
clock tree              41,009 instances; setup WNS -0.146 ns, hold WNS
                        +0.045 ns (placement parasitics); ``scan_en`` tree
                        of 199, 34 and 6 buffers over 4,772 loads; 2
                        minutes
global route            45,410 instances, 570 SRAM input buffers, 144 clock
                        guide runs lifted (7,145 um); setup WNS -0.144 ns
                        at 10.56 ns and +0.923 ns at 11.627 ns, hold
                        -0.006 ns; pix_clk latest arrival 3.766 ns, spread
                        0.731 ns (estimates); 6 minutes
detailed route          14 passes in 52 minutes, 108 router markers and 243
                        antenna nets left
antenna stage           one round, 482 diodes; 65 router markers and 10
                        antenna nets left; 25 minutes
post-route stage        setup WNS -0.633 ns at 10.56 ns before its repairs
                        and -0.331 ns after its five passes, hold +0.024 ns
                        before and +0.050 ns after; shift mode +7.902 ns;
                        136 cells added, 218 resized, 139 moved, 761 nets
                        rerouted; 0 antenna violations after two antenna
                        rounds; 21 router markers left; 3 h 42 min (16:58
                        to 20:40 UTC) on 14 threads
clock trim stage        latest pix_clk sink 3.669 ns before and 3.585 ns
                        after at ss; 10 clock delay buffers removed, 3
                        branches reparented; setup WNS -0.244 ns at
                        10.56 ns; hold +0.160 / +0.105 / +0.053 ns at ss /
                        tt / ff; 12 nets rerouted, 0 router markers; 3
                        minutes
slew stage              round 1 took 185 nets with 1,094 pins within 5% of
                        0.75 ns at ss on the stage's input extraction, the
                        worst at 1.20 ns; setup WNS -0.244 ns at 10.56 ns
                        and hold +0.160 / +0.105 / +0.054 ns at ss / tt /
                        ff before and after its repairs; 68 drivers
                        resized and 78 buffers added (203 cells added, 38
                        moved in all), 184 nets lifted to met3 and met4,
                        368 nets rerouted; one retry of the 7 nets that
                        the router's 6 markers named, two retries of the
                        same nets skipped (``marker_retries 1 skipped
                        2``); two antenna rounds, on 18 and on 5
                        violations, and 0 antenna violations left; 6
                        router markers left; 3 h 05 min (21:50 to 00:55
                        UTC)
final stage             31,309 routed cells, cell area 305,274 um2 without
                        fill, taps and diodes, 33.9% utilization
GDS and views           2 minutes (00:55 to 00:57 UTC)
======================  =====================================================

Every figure above up to the clock trim stage is route-26's, to the
digit, and so are the router's marker counts pass by pass:

- detailed route: 36,408, 22,160, 20,918, 7,221, 2,603, 1,347, 972, 663,
  558, 511, 246, 138, 111, 108;
- antenna stage: 7,480, 1,617, 1,238, 481, 300, 185, 163, 155, 152, 146,
  124, 85, 65, 65;
- post-route stage (log, 14 threads): the one hold repair table
  of its first repair pass, WNS +0.038 ns before and +0.050 ns after (the
  worst endpoint before, ``sram_c_rdata1[0]$_DFF_P_/SCD``, a scan input
  pin), and setup WNS -0.393 ns at 10.56 ns after its first pass (log); its
  reroute of the changed nets, 31 passes in 103 minutes: 24,641, 11,135,
  9,661, 6,213, 4,286, 3,191, 2,601, 2,146, 1,764, 1,376, 707, 521, 478,
  300, 243, 224, 222, 725, 114, 98, 94, 94, 32, 32, 32, 32, 32, 14, 14, 12,
  12; the passes of its first antenna round's reroute: 3,833,
  1,425, 1,166, 719, 645, 554, 468, 440, 414, 344, 293, 229, 186, 185, 184,
  184, 178, 727, 206, 98, 77, 55, 40, 40, 40, 40, 39, 38, 38, 21 (and
  21 after its last pass); its second antenna round's reroute: 495, 128,
  82, 46, 46, and then 21 in each of the last 18 passes, where route-26's
  record gives 26 such passes, with the same stage report.

So the flow repeats route-26 from the committed files, from synthesis on,
at these thread counts. route-26's placement, scan and clock-tree
databases came from place-7's probe A, which ran the same commands.

The router's elapsed time per pass (log), on eight threads:

- detailed route: 6:00, 5:33, 4:34, 6:18, 3:18, 2:24, 2:07, 1:34, 2:26,
  4:06, 2:54, 3:22, 4:07, 3:16;
- antenna stage: 1:25, 0:51, 0:40, 1:52, 1:26, 1:34, 1:22, 1:35, 1:49,
  2:24, 1:26, 2:16, 1:41, 4:09.

A pass with under a hundred markers still takes one and a half to four
minutes, so the passes of a reroute that keep the same markers at its end
are not cheap.

The slew stage of 99a1be6 stops retrying the nets that the router's
markers name once a retry of them leaves as many markers as it found, and
does not retry that set of nets again in the stage (route-26's record:
six retries of the same 7 nets, each ending with 6 markers or more). Its
repairs, its report's net list and its first reroute equal route-26's;
the stage took 3 h 05 min against route-26's 5 h 40 min and left 6 router
markers against 9. The router's marker counts (log):

- the reroute of its 185 nets, 31 passes: 11,429, 2,865, 2,439, 1,553,
  1,057, 844, 707, 698, 690, 544, 436, 222, 161, 151, 141, 128, 124, 287,
  85, 57, 57, 21, 13, 12, 12, 12, 12, 6, 6, 6, 6 (route-26's, pass for
  pass);
- its one retry of the 7 nets, with their wires removed, 30 passes: 315,
  114, 101, 98, 96, 96, 27, 27, 22, 22, 22, 14 (7 times), 13, 13, 12 (5
  times), 9, 9, 6, 6 (route-26's first retry, pass for pass);
- its first antenna round's reroute, on 18 violations: 1,423, 127, 97, 15,
  15, and then 6 in each of the last 17 passes; the retry of the same 7
  nets skipped;
- its second antenna round's reroute, on 5 violations: 377, 12, 16, and
  then 6 in each of the last 17 passes; the retry skipped; 0 antenna
  violations after it.

The 6 router markers left do not show in sign-off: its routing check
finds no short or open and its DRC deck no violation (signoff-19).

Own checks on the final database (``make scan-check``, ``make
clock-check``, ``make own-checks OWN_NETLIST=build/flow/6_final.v``):

- scan shift: pass, 8 chains, one of 560, six of 559 and one of 335 flops
  (cfg_clk), 4,249 flops, 592 cycles;
- four-state reset simulation: pass on the RTL and on the final netlist;
- latency, on signoff-19's bench logs: pass, 5,758 cycles at most (the
  workload);
- utilization of the placed database: 29.3% outside the macros and their
  halos;
- clock insertion delay and skew of ``pix_clk`` from the pin, over 3,934
  sinks (20 SRAM clock pins), on the views' SPEF:

  ==============  ======================  ===========  ===========================
  corner          insertion delay ns      skew ns      verdict
  ==============  ======================  ===========  ===========================
  ss_100C_1v60    3.404                   0.739        fail: skew over 0.6 ns
  tt_025C_1v80    1.859                   0.379        pass
  ff_n40C_1v95    1.195                   0.236        pass
  ==============  ======================  ===========  ===========================

  At ss the latest sink is ``sram_a_wdata0[0]$_DFF_P_`` (3.797 ns from the
  ideal edge, the pin at 0.393 ns) and the earliest
  ``u_video_in.period_count[2]$_DFFE_PN1P_`` (3.057 ns). The clock trim
  stage lowers the latest sink to a target and does not look at the
  earliest; the global-route stage's estimate already gave a spread of
  0.731 ns. route-23's check gave 0.508 ns at ss.

A timing session on the final database with the shift view
(``build/flow/handoff/nolana_vnf_shift.sdc``) and the views' SPEF, one
corner a session, read the paths from ``scan_en`` (``report_checks -from
[get_ports scan_en]``, script not kept): setup slack +20.71 ns (cfg_clk)
and +21.11 ns (pix_clk) at ss, the worst endpoints clock-gate test enables;
hold slack +2.14 ns (pix_clk) and +2.92 ns (cfg_clk) at ss, +0.77 ns and
+1.12 ns at ff, the worst endpoints scan-enable pins of flops. So the shift
view times the ``scan_en`` tree in both directions, and it meets both at
both corners.

The layout picture of the final database is ``runs/route-27.png`` (``make
picture PICTURE_STAGE=6_final PICTURE_IMAGE=runs/route-27.png``).

The sign-off runs on this layout are signoff-18 and signoff-19, and the ECO
rounds on it eco-7.
