signoff-4: full sign-off run on route-9's final database
========================================================

What ran: ``signoff run signoff/nolana_vnf.toml -j 6`` on the database, GDS
and netlists of run route-9 (commit fd2374d, ``build/flow`` pointing at its
folder), with the hand-off files of commit 8bd1dea, which ``make handoff``
rebuilt from that database. The run took 22 minutes. It was run a second
time with ``--record -j 4`` to write its figures to ``runs/signoff.csv`` in
place of signoff-3's. That run ended the same way except that record was
not applicable to it (SIGNOFF FAIL, 21 passed; failed: crossings, macros,
slack). The figures below are those of the first run.

Verdict: SIGNOFF FAIL, 21 checks passed; failed: crossings, macros, slack,
record; open (each under a row of ``signoff/pending``): routing, antenna,
drc, lvs, electrical, goals; not applicable: frozen, levels, faults.

Passed: lock, rebuilt, design, size, structure, bench, placement, equiv,
grid, parasitics, corners, coverage, clocks, constrained, sdc, exceptions,
power, ir, gatesim, rtl, mutants.

Timing
~~~~~~

Extracted parasitics, pix_clk at 11.627 ns. Slack in ns:

=====  ===============  =======  =======
mode   corner           setup    hold
=====  ===============  =======  =======
func   ss_100C_1v60     +0.254   +0.202
func   tt_025C_1v80     +4.374   +0.090
func   ff_n40C_1v95     +4.594   +0.056
shift  ss_100C_1v60     -17.062  +0.202
shift  tt_025C_1v80     -10.018  +0.090
shift  ff_n40C_1v95     -6.947   +0.056
=====  ===============  =======  =======

The functional mode has no setup or hold miss, so its TNS is 0. In the
shift mode 4,732 of 14,223 endpoints miss setup, by 52,820 ns in all at ss,
31,850 at tt and 22,340 at ff. Every one of them is on the scan enable. Two
causes, both read in ``timing/shift/ss_100C_1v60/setup.rpt``:

- The shift constraints give scan_en an input delay of 12 ns on pix_clk,
  and the crossing bound of 11.1 ns between pix_clk and cfg_clk then
  applies to scan_en's paths into cfg_clk registers as well: the worst
  path, scan_en to ``reg_rdata[2]``'s SCE pin, is held to 11.1 ns from an
  arrival that starts at 15.6 ns. That is a fault of the constraints.
- The scan_en distribution is a chain, not a tree: from the input buffer
  the path passes 20 buf_16 cells in series (``wire*`` and ``load_slew*``,
  from the electrical repairs), 11 ns at ss. In the functional mode
  scan_en is constant and the chain is never timed.

Clocks: clock slew at tt 142.5 ps (at most 150), clock skew 0.662 ns, port
skew 0.345 ns (at most 0.5); mean pix_clk arrival 3.397 ns at ss, 1.882 ns
at tt, 1.218 ns at ff.

Electrical
~~~~~~~~~~

In both modes: 416 pins over the slew limit of 0.75 ns at ss, 28 at tt
and 5 at ff, worst 3.065 ns at ss on ``u_sram_p2.read_pending1``'s D pin;
two outputs over their capacitance limit at ss (``wire12281``, 166.3 fF
against 81.5) and one at tt.

Layout
~~~~~~

- Routing check: 192 router violations (1,789 in signoff-3); 102 met1
  shorts, 43 met1 spacing, 31 met2 shorts, 12 met2 spacing, 4 met3 shorts
  at SRAM east edges; 47 shorts between nets. They lie above the P0 to P2
  channel mouth and at the west end of the central channel (route-9).
- DRC, the kit's deck on the GDS: 31 (338 in signoff-3): 24 m1.2, 6 m2.2,
  1 m1.1. None at the SRAM pins.
- LVS: 20 shorts (71 in signoff-3); the other items pass, with the SRAMs as
  black boxes.
- Antenna: 106 nets over the ratio (270 in signoff-3), worst 848 against
  400 on met3.
- macros: the met4 obstructions of the SRAM in the layout differ from the
  LEF named in the configuration. The route stage adds the edge-strip
  obstructions (``flow/sram_edges.tcl``) to the master in the database,
  and the run-time LEF copy does not carry them.
- crossings: 1,029 crossings in the shift mode have no entry, from
  cfg_rst_n and pix_rst_n to the registers that they reset while the test
  mode bypasses the reset synchronizers. signoff-3 listed none; they have
  not been analysed here.
- record: cell area, excepted endpoints and exceptions differ from
  signoff-3's recorded figures, as expected after the diodes and the
  shift constraints' change; the second run recorded the new ones.
- Grid and IR drop pass: 0.96 mV (0.053%) with ideal supplies on the met5
  pins. Power 130.3 mW, of it 107.7 mW in the SRAMs and 12.8 mW in the
  clock.
- Areas: 37,282 placed cells, 306,187 um2 of cells, wire length
  2,023,270 um, 270,806 vias.

Function
~~~~~~~~

Bench 13 of 13 runs, 1 pixel per cycle, latency 5,758 cycles; coverage 100%
of lines and 99.87% of branches; mutants 96.7% and 90%; gatesim passes; the
final netlist equals the synthesized one and the RTL (rtl: 3 of 13,570
compare points rest on random cycles).
