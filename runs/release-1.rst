release-1: the release bars on both revisions
=============================================

Commands, at commit 1b7b94a with ``build/flow`` linked to route-17's
folder and ``build/eco`` to eco-3's, side by side:

- ``signoff run signoff/nolana_vnf.toml -j 7 --release --out
  build/signoff/release_base``
- ``signoff run signoff/nolana_vnf_eco.toml -j 7 --release --out
  build/signoff/release_eco``

With the release bars an open item fails, so release 1.0 is not made.

Base (route-17): SIGNOFF FAIL, 29 checks passed; failed: electrical (279
slew pins at ss in both modes, worst 1.063 ns) and goals (die area
4,012,100 um2 against 3,630,000), each open under its pending row. Setup
+0.347 ns and hold +0.050 ns (ff) at 11.627 ns; power 131.1 mW.

ECO revision (eco-3): SIGNOFF FAIL, 29 checks passed; failed: electrical
(225 slew pins at ss) and goals (die area), each open under its pending
row, and record: the power figure (134.4 mW at 11.111 ns) was not yet in
``runs/signoff.csv``, since signoff-8, the recorded run, had failed its
power check. ``signoff run signoff/nolana_vnf_eco.toml -j 8 --only power,ir
--record --out build/signoff/eco_power2`` then wrote it. Power and IR drop
pass with the workload at 11.111 ns.

Both runs passed the lock, rebuilt, design, size, structure, bench,
coverage, mutants, gate-level simulation, RTL, crossings, equivalence,
placement, grid, antenna, parasitics, corners, slack, clocks, constrained,
sdc, exceptions, macros, routing, LVS, DRC, power and IR checks; the ECO run
also frozen, and the base run its record check.
