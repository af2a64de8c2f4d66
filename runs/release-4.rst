release-4: the release bars on route-23 and eco-6
=================================================

Commands, at commit c61a577 with ``build/flow`` linked to route-23's
folder and ``build/eco`` to eco-6's, both runs side by side:

- ``signoff run signoff/nolana_vnf.toml --release --out
  build/release4/base``
- ``signoff run signoff/nolana_vnf_eco.toml --release --out
  build/release4/eco``

With the release bars an open item fails, so release 1.0 is not made.

Base (route-23): SIGNOFF FAIL, 29 checks passed; failed: electrical (11
slew pins at ss in both modes, worst 0.860 ns) and goals (die area
4,012,100 um2 against 3,630,000), each open under its pending row.

ECO revision (eco-6): SIGNOFF FAIL, 31 checks passed; failed: goals (die
area), open under its pending row.

Both runs passed the lock, rebuilt, design, size, structure, bench,
coverage, mutants, gate-level simulation, RTL, crossings, equivalence,
placement, grid, antenna, parasitics, corners, slack, clocks, constrained,
sdc, exceptions, macros, routing, LVS, DRC, power, IR and record checks;
the ECO run also frozen and electrical. The record check compared the
figures that signoff-14 and signoff-16 wrote.
