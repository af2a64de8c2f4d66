release-2: the release bars on route-19 and eco-4
=================================================

Commands, at commit 6baaa27 with ``build/flow`` linked to route-19's
folder and ``build/eco`` to eco-4's, side by side:

- ``signoff run signoff/nolana_vnf.toml --release --out
  build/signoff/release_base2``
- ``signoff run signoff/nolana_vnf_eco.toml --release --out
  build/signoff/release_eco2``

With the release bars an open item fails, so release 1.0 is not made.

Base (route-19): SIGNOFF FAIL, 29 checks passed; failed: electrical (279
slew pins at ss in both modes, worst 1.063 ns) and goals (die area
4,012,100 um2 against 3,630,000), each open under its pending row. Setup
+0.502 ns at ss and hold +0.046 ns at ff at 11.627 ns; power 130.9 mW.

ECO revision (eco-4): SIGNOFF FAIL, 30 checks passed; failed: electrical
(224 slew pins at ss, worst 1.204 ns) and goals (die area), each open
under its pending row. Setup +0.130 ns at ss and hold +0.058 ns at ff at
11.111 ns; power 134.2 mW; 19 instances changed.

Both runs passed the lock, rebuilt, design, size, structure, bench,
coverage, mutants, gate-level simulation, RTL, crossings, equivalence,
placement, grid, antenna, parasitics, corners, slack, clocks, constrained,
sdc, exceptions, macros, routing, LVS, DRC, power, IR and record checks;
the ECO run also frozen. Against release-1, the ECO revision's record check
now passes, and the own clock check passes at every corner in both
revisions (route-19, eco-4).
