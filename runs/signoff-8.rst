signoff-8: sign-off of the ECO revision (eco-3)
===============================================

Command: ``signoff run signoff/nolana_vnf_eco.toml -j 10 --record --out
build/signoff/nolana_vnf_eco`` with ``build/flow`` linked to route-17's
folder and ``build/eco`` to eco-3's, at commit 6b437fe, whose
configuration had neither the ``[power]`` table nor the revision's two
pending rows (both added in 1b7b94a).

Verdict: SIGNOFF FAIL, 27 checks passed; failed: electrical, goals, power
and ir.

- power and ir: the workload ran ``pix_clk`` at the base's 11.628 ns, and
  the power check asks for the revision's period. The configuration now
  passes the workload ``+period_ns=11.111`` (the bench takes the first
  period it is given). Recheck: ``signoff run signoff/nolana_vnf_eco.toml
  -j 8 --only power,ir --out build/signoff/eco_power``: power 4 of 4, 134.4
  mW at tt with the pix_clk at 11.112 ns; IR drop VPWR 0.066%, VGND 0.069%.
- electrical: 225 slew misses at ss in both modes, worst 1.064 ns; none at
  tt or ff; no capacitance or fanout miss. The misses are the base's (279
  on route-17 in signoff-7); they stand under a pending row of the revision.
- goals: die area 4,012,100 um2 against 3,630,000, as the base; under a
  pending row of the revision. The revision's own goals pass: period 11.111
  ns, 19 instances changed (at most 1,500).

Setup and hold WNS at 11.111 ns (ns):

=====  =================  =================  =================
mode   ss                 tt                 ff
=====  =================  =================  =================
func   +0.150 / +0.306    +4.342 / +0.115    +4.577 / +0.050
shift  +8.041 / +0.306    +9.454 / +0.115    +10.036 / +0.050
=====  =================  =================  =================

Setup at ss is the path from ``frame_abort`` to ``frame_count[13]``. TNS is
0 in every mode and corner.

Other figures: equivalence with the frozen synthesised netlist proven for
45 of 45 outputs and the next states, clocks and resets of 4,229 of 4,229
registers and 590 macro inputs (with scan_en and test_mode at 0; the scan
outputs not compared); frozen 5 of 5; routing 6 of 6 (0 shorts, 0 opens);
DRC 3 of 3 (236 rules of the kit's deck); LVS 10 of 10; antenna 0 nets
over; clock slew at tt 143.1 ps; pix_clk port skew ss 0.240, tt 0.109, ff
0.068 ns. Cell area 308,911 um2. Mutants, coverage, gate-level simulation,
crossings and the hand-off models' rebuild check pass.
