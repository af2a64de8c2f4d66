signoff-10: sign-off of the ECO revision (eco-4)
================================================

Command: ``signoff run signoff/nolana_vnf_eco.toml`` with ``build/flow``
linked to route-19's folder and ``build/eco`` to eco-4's, at commit
8a6d548.

Verdict: SIGNOFF FAIL, 28 checks passed; failed: rebuilt and record; open:
electrical and goals.

- rebuilt: the committed ECO timing models were eco-3's; they were copied
  again by ``make eco-handoff``.
- record: ``excepted_endpoints`` was 16,904 against 16,903 recorded, one
  more endpoint under an exception with the new hold buffers. The figure
  was written by ``signoff run signoff/nolana_vnf_eco.toml --only
  rebuilt,exceptions,record --record --out build/signoff/eco_record18``,
  which passes rebuilt 4 of 4 and exceptions 3 of 3.
- electrical: 224 slew misses at ss in both modes, worst 1.204 ns at
  ``_31666_/B``; none at tt or ff, no capacitance or fanout miss. They lie on
  the base's long nets (279 pins in signoff-9). Why the worst pin reads
  1.204 ns here against the base's worst of 1.063 ns was not traced.
- goals: die area 4,012,100 um2 against 3,630,000, as the base. The
  revision's own goals pass: period 11.111 ns, 19 instances changed (at
  most 1,500).

Setup and hold WNS at 11.111 ns (ns); TNS is 0 everywhere:

=====  =================  =================  =================
mode   ss                 tt                 ff
=====  =================  =================  =================
func   +0.130 / +0.371    +4.342 / +0.135    +4.577 / +0.058
shift  +8.040 / +0.371    +9.454 / +0.135    +10.035 / +0.058
=====  =================  =================  =================

Other figures: equivalence with the frozen netlist proven for 45 of 45
outputs and 4,229 of 4,229 registers; frozen 5 of 5; routing 0 violations,
0 of 32,649 nets open; DRC 3 of 3 (236 rules); LVS 10 of 10; antenna 0
nets; pix_clk port skew at ss 0.198 ns; power 134.2 mW at tt on the
workload at 11.111 ns; IR drop VPWR 0.066%, VGND 0.069%; mutants, coverage
and gate-level simulation pass. Cell area 308,812 um2.
