Nolana-VNF design review
========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who reported only faults that they could show
with a failing case. The table keeps each finding, the fix now in the
specification, and the test or run that covers it. A row whose cover has not
run yet says so.

The pyramid storage (3,114 of 3,584 words), its four-line latency, the SRAM
read timing, the per-domain scan chains and the port budgets were recomputed
in the review and found sound.

A second reading of the plan against the requirements, without simulation,
added DR13 to DR15. All three held for the plan as written and were settled
in the interface specification before the register side was built.

DR21 and DR22 are faults of the RTL's stream-error handling that a bench
case showed after the layout; each case fails on the RTL before its fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - DR1
     - A row of five turned SRAMs covers 2,083 um of the 2,520 um south edge,
       so the clock and test pins at its middle sit over an SRAM, about
       240 um from the nearest channel mouth, with no track to reach it.
     - high
     - Each macro row stands 15 um inside its core edge, and that corridor is
       kept free of cells for edge pins and outer macro pins.
     - Floorplan check in CI (corridor and pin sides). Clock insertion delay
       from the pin by the own clock check after the tree, with placement
       parasitics: 3.14 ns at ss (route-2). On the final database, with the
       junction buffers at the channel mouth: 4.485 ns at ss, over the limit
       (route-4); with them beside it: 3.448 ns at ss, skew 0.550 ns
       (route-5), and 3.433 ns, 0.573 ns (route-6). With the wire from the pin
       to the root buffer counted, route-6 has 3.436 ns at ss (clock-1). The
       sign-off's port skew passes, 0.433 ns (signoff-3).
   * - DR2
     - Turned with a short edge against the core edge, the port-1 pins
       (addr1[6:2], csb1) of the pyramid SRAMs cannot be reached.
     - high
     - The same corridor.
     - Global route without overflow: route-2 to route-5. The sign-off's
       routing check on the final database: the port-1 pins are reached, and
       it fails on met1 shorts in the central channel and met4 spacing at
       the SRAMs' long edges (signoff-1 to signoff-3).
   * - DR3
     - The SRAM's met4 supply bars run east to west after the turn, parallel
       to met5, so a regular met5 grid connects none of them.
     - medium
     - A macro grid lays met5 straps on the bars at both ends of every macro.
     - Supply check of the placed database in CI. The sign-off's grid and
       IR-drop checks pass on the final database, 0.058% static drop
       (signoff-2, signoff-3).
   * - DR4
     - The 64-frame mode at 90 MHz gives 1,406-cycle lines or 981 line
       periods of 1,433 cycles, and function is frozen before that ECO.
     - high
     - Minimum blanking of 64 cycles between lines and 20 line periods
       between frames, with block work sized to it.
     - Testbench runs at the 1,406-cycle line and at 20 lines of vertical
       blanking, compared with the model.
   * - DR5
     - With mirrored borders the work of the last block rows is released at
       once after the last line and would run into the next frame.
     - high
     - At most 4,000 cycles of block work per block row, so the tail of four
       block rows ends within the minimum blanking, with its map writes after
       the last flush line.
     - The minimum-blanking runs, in which every later frame matches the
       model only if the map was complete at its start.
   * - DR6
     - The accumulators hold only the current block row, so a block's sums
       are overwritten while later block rows still need them.
     - high
     - Each finished block is written as one word into a history ring of five
       block rows, which is all that the block units read.
     - Full-frame runs with a scene whose luminance differs in every block
       row, compared with the model.
   * - DR7
     - A stage that reaches 95% of the 86 MHz period leaves 64 ps at 90 MHz
       before the clock tree and routed parasitics.
     - medium
     - RTL and placement are targeted at 10.56 ns, 95% of 11.111 ns.
     - Placed timing at the slow corner reported against 10.56 ns: +0.105 ns
       (route-2); after routing, on extracted parasitics, -0.623 ns, and
       +0.003 ns after the ECO's repairs, before it routed the whole design
       again (route-4); -1.009 ns after global route and +0.014 ns after the
       ECO's repairs (route-5, route-6). At the base period the final
       database has +1.017 ns at ss (signoff-3).
   * - DR8
     - With toggle handshakes, a reset of one domain can hide an update or
       fake one, depending on the toggle's parity.
     - high
     - Four-phase handshakes that restart cleanly from each reset, and a
       reload request from the pixel side after its reset.
     - Testbench runs with each reset alone in mid-traffic after an odd and an
       even number of writes, then frames checked against the model.
   * - DR9
     - Staging registers locked until a start of frame stall the register
       port when no video runs, and a set can land over several frames.
     - high
     - Every transfer ends in two cycles, and a commit register moves the
       whole set at once.
     - Testbench run of register access with no video and a commit while
       another is pending.
   * - DR10
     - A small frame writes only part of the map, and a following larger
       frame would read rows that were never written.
     - high
     - The map-valid flag is set only by a complete frame of the programmed
       size with no error, and clears at a start of frame that changes the
       size.
     - Testbench run with a frame-size change and an early start of frame.
       Gate-level simulation from random SRAM contents: not run yet.
   * - DR11
     - The last map row would be rewritten while the output side still reads
       it for the flush lines.
     - medium
     - The tail's map writes start after the last flush line.
     - The smallest frame at minimum blanking, compared with the model.
   * - DR12
     - A pixel reset cleared the airlight, so the first map was built with
       A = 0 and the next frame became pure NIR.
     - medium
     - The airlight resets to its register default, the first measured
       statistic loads the smoother directly, and the first two frames after
       a pixel reset use the default weight.
     - Testbench run that compares frames 1 to 3 after a pixel reset with the
       model.
   * - DR13
     - A commit held behind a pending transfer copied the staging registers
       only when the transfer ended, so a set that software had started to
       write after the commit (a new width without its height) could reach
       the pixel side, and the held set was lost.
     - high
     - The held commit captures the staging registers at the commit write
       into a second copy, and a later commit replaces that copy whole.
     - Registers run: a set held behind a pending one, then a width written
       without commit, and frames checked against the model with each
       committed set. Passes (run bench-2).
   * - DR14
     - Error events crossing as toggles gave a false error after a reset of
       either domain that left the two toggle copies unequal, and two events
       within one register clock cycle cancelled.
     - high
     - Each error is a pending level in the pixel domain, carried by the
       continuous readback handshake and cleared when acknowledged, and
       neither reset creates an event.
     - Errors run: each reset alone after an odd and an even number of
       errors with ERRORS read clear afterwards, and two errors in
       consecutive cycles. Passes (run bench-2).
   * - DR15
     - An asynchronous reset of the transfer copy changed it while the pixel
       side could still capture it, so a start of frame in that window took
       defaults or a mix of old and default fields.
     - high
     - The transfer and readback copies have no reset, change only while
       their request is low and the far acknowledge has fallen, and a set is
       taken whole or not at all.
     - cfg_reset run: cfg_rst_n asserted in the cycle of the start-of-frame
       beat, three cycles before and one after, each frame checked against
       the model with the whole old or the whole new set. Passes
       (run bench-2).
   * - DR16
     - Both constraint files held ``scan_en`` by case analysis, so its
       buffer tree to the 4,229 scan flops and the clock-gate test enables
       had no setup or hold check in any mode, and a ``scan_en`` that
       settles late after the last shift edge would have gone unseen.
     - high
     - The shift constraints hold only ``test_mode`` constant and give
       ``scan_en`` an input delay of 12 ns (30% of the 40 ns shift period)
       against both clocks, so the tree is timed in both directions at
       25 MHz. The flow's shift-mode steps (the placement check, the hold
       repairs of the clock-tree, post-route, clock trim and slew stages
       and of the ECO rounds, and the shift slack lines of the post-route
       stage and the ECO rounds) and the shift SDC view remove the functional case value on ``scan_en``
       before they read the shift constraints, since ``read_sdc`` adds to
       what is loaded, and ``make views`` fails a shift view that holds a
       case value on ``scan_en``. Both
       launches are bounded by one shift period from the port, ahead of
       the 11.1 ns crossing bound between the clocks, which had held them
       too. The clock-tree stage builds the ``scan_en`` distribution as a
       buffered tree of three levels in place of the repairs' buffer
       chains.
     - signoff-4 on route-9 found 4,732 shift-mode setup misses, -17.062 ns
       at ss, all from ``scan_en``: the crossing bound held it, and the
       repairs had left chains of up to 18 buffers. With the port bound, a
       scratch timing session on route-9's final database and ss SPEF gave
       +7.425 ns of shift-mode setup slack at ss, the worst path a real
       crossing. The tree, on route-9's clock-tree database with placement
       parasitics, gave +8.06 ns. signoff-5, on route-14's final database
       with both, gives shift-mode setup slack of +7.988, +9.464 and
       +10.052 ns at ss, tt and ff. The sign-off reads each mode in a
       session of its own. On route-25's clock-tree database the timer
       finds, with the case value removed, the same paths as with the
       shift file alone, setup +21.48 ns and hold +0.78 ns at the worst
       corner with placement parasitics, and none from ``scan_en`` with
       it kept (shift-1). The view check fails on a view written with the
       case value (shift-1). On route-27, the first layout whose flow
       times ``scan_en``, the post-route stage's shift-mode hold repair
       read +0.038 ns before it, at a scan input pin, and +0.050 ns after,
       with shift-mode setup at +7.902 ns on the extraction. signoff-19
       gives shift-mode setup slack of +7.937, +9.386 and +9.993 ns and
       hold slack of +0.334, +0.124 and +0.056 ns at ss, tt and ff, and
       the paths from ``scan_en`` meet setup by +20.71 ns at ss and hold
       by +0.77 ns at ff on the final database with the shift view
       (route-27).
   * - DR17
     - The own clock check took insertion delay from the root buffer's
       input, which left out the wire from the ``pix_clk`` pin to the root.
     - medium
     - The specification (Clocking) counts insertion delay from the
       arrival at the ``pix_clk`` pin after the modeled outside driver, and
       the check measures it so.
     - Own clock check, run clock-1 on route-6: ss 3.436, tt 1.904,
       ff 1.226 ns. On route-27's final database: ss 3.404 ns, tt
       1.859 ns, ff 1.195 ns, within the 3.5 ns limit at every corner;
       the skew at ss, 0.739 ns against 0.6 ns, is open: 12 sinks on two
       leaf buffers and one clock gate lie more than 0.6 ns before the
       latest, and the clock trim stage lowers only the latest sink
       (route-27).
   * - DR18
     - The pending row ``cells_limit`` treated the locked ceiling of 72,000
       cells as a miss, while it is twice the estimate and the design is
       smaller.
     - low
     - The specification's planned size is the measured 29,290 placed
       instances at ``PYRAMID_LEVELS`` = 3 (route-5), and the row is gone.
     - The sign-off's size check passes (signoff-3).
   * - DR19
     - CI ran no coverage check, which the requirements ask for from RTL
       freeze on.
     - medium
     - ``.ci/run`` runs ``make coverage`` after the mutants, with the flow
       through placement beside the function checks.
     - CI on a clean clone of commit e5a8cbc: the coverage check passed
       (4 of 4 items), and the whole run took 1,010 s.
   * - DR20
     - Flow scripts kept run history in their comments.
     - low
     - The history is in runs/, and the scripts give only the reason for a
       step that is not routine.
     - A search of flow/, eco/ and scripts/ for run names finds none.
   * - DR21
     - A TVALID gap that makes a frame's last line overrun its period
       moved every later line-period boundary by the overrun, because the
       wait of the flush lines for the open line held back the count of
       the blanking rule's 21 line periods. A start of frame exactly 21
       periods after the start of that line was dropped as a blanking
       error.
     - high
     - ``vnf_video_in`` counts the blanking rule's periods from the start
       of the last line without waiting, and the flush lines keep a count
       of their own, which waits for the open line; a start of frame also
       waits until every flush line has started.
     - errors run: gaps of 73, 100 and 300 cycles in the last line, the
       next frame at exactly 21 periods, taken at ``DEFAULT_WEIGHT``
       with ``ERRORS`` 0x10. Fails without the fix, passes with it
       (bench-4).
   * - DR22
     - A TUSER two beats after the start-of-frame beat makes
       ``frame_start`` and ``frame_abort`` arrive in the same cycle, and
       the block engine's frame-to-frame block took the start alone, so
       the map-valid flag stayed set and the next frame used the old map.
     - high
     - The abort comes after the start in that block, as in the
       job-control block; the dark channel and pyramid units apply the two
       events in separate blocks.
     - errors run: a one-line frame with a second TUSER on beat 1, 2 or 3
       after three hazy frames, ``STATUS`` map-valid 0 within 1 us and the
       next frame at weight 0. Beat 2 fails without the fix, all pass with
       it (bench-4).
