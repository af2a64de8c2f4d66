signoff-18, signoff-19 and signoff-21: sign-off of the base on route-27
=======================================================================

Commands, in the clone of main that ran route-27 (commit 606295b), after
``make handoff`` had copied route-27's pin order and timing models into
handoff/:

- signoff-18: ``signoff run signoff/nolana_vnf.toml --record -j 4 --out
  build/signoff18``, before ``make cases``. The test cases are written by
  ``make cases`` and the clone had none, so the run failed the design check
  (``build/cases`` missing) and every check that runs the bench: bench,
  coverage, mutants, gate-level simulation, power and IR. Its other
  checks gave the figures of signoff-19. The rows that it wrote to
  runs/signoff.csv were written again by signoff-19.
- signoff-19: the same command with ``--out build/signoff19``, after
  ``make cases``. It renewed the base's rows of runs/signoff.csv. 37
  minutes on 4 cores, beside the ECO rounds.
- signoff-21: ``signoff run signoff/nolana_vnf.toml -j 6 --out
  build/signoff21``, with the electrical pending row that gives route-27's
  slew misses (commit b647b20, uncommitted in the clone when the run
  started).

Verdicts:

- signoff-18: SIGNOFF FAIL, 19 checks passed; failed: design, bench,
  coverage, mutants, gatesim, power, ir, clocks, goals (the goals check
  found no bench figures); open: electrical.
- signoff-19: SIGNOFF FAIL, 26 checks passed; failed: clocks; open:
  electrical and goals.
- signoff-21: SIGNOFF FAIL, 27 checks passed; failed: clocks; open:
  electrical, under the renewed row, and goals. Its record check passes on
  the 17 figures that signoff-19 wrote, and every other check gives
  signoff-19's verdict and figures. 34 minutes on 6 cores.

Failed and open checks of signoff-19:

- clocks: the clock slew at tt is 151.33 ps against 150 ps, in both modes,
  at 8 of 4,249 clock pins: the flops behind clock gate ``_44420__copy_5``
  (an ``sdlclkp_4``): ``nir_min[5]``, ``shadow_set[37]``, ``[39]``,
  ``[40]`` and ``[42]``, ``omega[2]``, ``omega[3]`` and
  ``shadow_height[7]``. The gate's clock
  input, on ``clock_pix_branch_47`` from ``clock_pix_branch_buffer_47`` (a
  ``clkbuf_16``), has 147.5 ps at tt (a timing session on the final
  database with the views' tt SPEF). The other 14 items pass, the
  ``pix_clk`` port skew at 0.186 ns at the worst corner against 0.5 ns.
- electrical: 65 slew pins over 0.75 ns at ss in both modes, none at tt or
  ff, no capacitance or fanout miss. By net (the pins of the timer's
  report, read against the final database): 23 on ``clock_pix_root``, the
  inputs of the junction buffers at 0.76 ns, since the root's
  ``clkbuf_16`` drives 24 of them over 0.47 pF; 23 on ``net14954``, whose
  ``buf_16`` drives 936 um and the diodes that the slew stage's antenna
  rounds added; 4 each on ``sram_a_wdata0[3]`` (the worst, 1.113 ns at the
  input of SRAM A's ``din0[3]`` buffer), ``u_param_sync.readback_copy[31]``
  and ``u_pyramid.difference[4][4]``; 2 each on ``net14512``, ``net14514``
  and ``_09905_``; 1 on ``net14466``. The slew stage had left
  ``clock_pix_root`` as a clock net and had taken ``net14954`` and
  ``_09905_``.
- goals: die area 4,012,100 um2 against 3,630,000 (pending row).

Setup and hold WNS at 11.627 ns (ns); TNS is 0 everywhere:

=====  =================  =================  =================
mode   ss                 tt                 ff
=====  =================  =================  =================
func   +0.894 / +0.180    +4.444 / +0.116    +4.650 / +0.056
shift  +7.937 / +0.334    +9.386 / +0.124    +9.993 / +0.056
=====  =================  =================  =================

Other figures: routing 0 violations; DRC 0; LVS clean; antennas 0 nets;
equivalence and the RTL check pass; gate-level simulation 18 of 18; bench
13 of 13 items (the runs took 42 s); mutants 96.7% and 95% (survivors as
listed in the README); power 131.3 mW at tt on the workload, 13.4 mW of it
in the clock and 107.7 mW in the SRAMs; IR drop 1.17 mV (0.065%) at the
worst rail.

Renewed rows of runs/signoff.csv (before: signoff-14):

===============  ============  ============
figure           signoff-14    signoff-19
===============  ============  ============
cell_area_um2    309,589       316,112
excepted_endp.   16,902        16,968
hold_slack_ns    0.056772      0.055547
power_mw         130.969       131.321
setup_slack_ns   0.60006       0.894227
synth_cells      26,594        26,697
timed_endp.      25,900        26,028
wire_length_um   2.0879e+06    2.14771e+06
===============  ============  ============

The own checks on the same database are in route-27's record: the clock
check fails the skew at ss (0.739 ns), and scan shift, four-state reset,
latency and utilization pass.
