signoff-9: sign-off of the base on route-19
===========================================

Command: ``signoff run signoff/nolana_vnf.toml`` with ``build/flow`` linked
to route-19's folder, at commit 39c1265.

Verdict: SIGNOFF FAIL, 28 checks passed; failed: rebuilt; open:
electrical and goals.

- rebuilt: the committed base timing models in handoff/ were route-17's;
  16 constraint values of each corner differ on the new clock arrivals
  (``s_axis_tvalid`` and the scan inputs). They were copied again by
  ``make handoff``; the recheck ``signoff run signoff/nolana_vnf.toml --only
  rebuilt --out build/signoff/rebuilt9`` passes 4 of 4. The pin order is
  unchanged.
- electrical: 279 slew misses at ss in both modes, worst 1.063 ns, the same
  pins as signoff-7, since the clock trim stage touches no signal net but
  its five hold buffers'; none at tt or ff, no capacitance or fanout miss.
- goals: die area 4,012,100 um2 against 3,630,000 (pending row).

Setup and hold WNS at 11.627 ns (ns); TNS is 0 everywhere:

=====  =================  =================  =================
mode   ss                 tt                 ff
=====  =================  =================  =================
func   +0.502 / +0.371    +4.344 / +0.124    +4.578 / +0.046
shift  +8.040 / +0.371    +9.454 / +0.124    +10.036 / +0.046
=====  =================  =================  =================

Setup at ss is the path from ``frame_abort`` to ``frame_count[14]``
(signoff-7: +0.347 ns); hold at ff is ``u_pyramid.r1_expanded[7]`` to
``u_pyramid.r1_output[7]``.

Other figures: routing 0 violations, 0 of 32,644 nets open; DRC 3 of 3 (236
rules); LVS 10 of 10; antenna 0 nets; equivalence 45 of 45 outputs and 4,229
of 4,229 registers; clock slew at tt 143.1 ps; pix_clk port skew ss 0.212,
tt 0.089, ff 0.057 ns; power 130.9 mW at tt on the workload; IR drop VPWR
0.063%, VGND 0.066%; mutants 96.7% and 90%; coverage 100% of lines, 99.87%
of branches; gate-level simulation of the synthesised and final netlists
pass. Cell area 308,690 um2.

Own checks on the same database: clock insertion delay and skew pass at
every corner (route-19), scan shift passes.
