# Nolana-VNF

Nolana-VNF is the visible/NIR haze-aware fusion core of an automotive
front-camera SoC. It takes 1280 x 960 RGB+NIR video at one pixel per cycle
on a 32-bit AXI4-Stream, estimates haze per 32 x 32 block from the dark
channel, turns the transmission into an NIR weight refined by a guided
filter, and blends visible and NIR luminance in a three-level Laplacian
pyramid into an 8-bit fused luminance stream. The block statistics of one
frame steer the blend of the next. A request/acknowledge register port on
its own clock sets the parameters and reads back the airlight.

The block is one flat hard macro, `nolana_vnf`, in sky130hd with ten
`sky130_sram_2kbyte_1rw1r_32x512_8` SRAMs, timed at 86 MHz for the base
revision and 90 MHz for the later ECO revision.

![final layout, registers coloured by unit](runs/route-27.png)

The picture is the final database of run route-27: SRAMs in grey, the
pixel pipeline in the central channel, the north vertical channels kept
free for the SRAM pins and the register port, registers coloured by unit
(pyramid blue, upsampler teal, block units orange, decimator yellow, video
input green, register side red).

## Targets and results

The layout of the current RTL is route-27 (flow of 99a1be6, views of
606295b), and its ECO revision is eco-7, two rounds on route-27's final
database. route-27 carries the two stream-error mends of 711d9b7 (design
review DR21 and DR22, bench-4), and its flow's shift-mode steps and shift
view time `scan_en` (DR16). Neither revision is signed off, and release
1.0 is not made.

- Base, 86 MHz: sign-off run signoff-19 ends in SIGNOFF FAIL with 26 checks
  passed. It fails the clock check: the clock slew at tt is 151.3 ps
  against 150 ps on the 8 flops behind one clock gate. Open under pending
  rows: slew (65 pins at ss, none at tt or ff) and the die-area goal. Setup,
  hold, routing, DRC, LVS, antennas, equivalence, gate-level simulation,
  power and IR pass. The own clock check fails at ss, with a skew of
  0.739 ns against 0.6 ns; scan shift, four-state reset, latency and
  utilization pass.
- ECO revision, 90 MHz: eco-7, sign-off run signoff-20, ends in SIGNOFF
  FAIL with 27 checks passed. It fails the clock check, with the base's
  clock tree and its 151.3 ps at tt, and the slew check: 63 pins over at
  ss, 46 of them on the two nets that the base leaves over and the ECO
  rounds do not repair. Open under its pending row: the die-area goal.
  Setup at 11.111 ns, hold, equivalence with the frozen netlist, the
  frozen check, routing, DRC, LVS and antennas pass with 10 changed
  instances. The own clock check fails the skew at ss, as the base's does.

Base revision, 86 MHz:

| target | limit | result | run |
|---|---|---|---|
| throughput | 1 pixel per cycle | 1.000 (`bench_pixels_per_cycle`) | signoff-19 |
| input-to-output latency | at most 17,260 cycles | 5,758 cycles | signoff-19 |
| placed instances | 29,290 planned (measured, route-5) | 28,734 after placement with `PYRAMID_LEVELS = 3` | route-27 |
| die area (goal) | at most 3,630,000 um2 | 4,012,100 um2; three floorplans of the 44% outline overflow global route, the best by 26,122 edges (miss) | outline-1 to outline-3 |
| starting utilization outside macros and halos | 44% | 29.3% on the 2,519.9 x 1,574.9 um core (miss, as the die area) | route-27 (`make own-utilization`) |
| mutants caught | 85% of 30, 70% of 20 | 96.7%, 95% | signoff-19 |
| coverage | 90% of lines and branches | 100% of lines, 99.87% of branches | coverage-3 (711d9b7) |
| global route overflow | none | 0 | route-27 |
| setup after global route, 10.56 ns (DR7) | WNS at least 0 | -0.144 ns at ss (+0.923 at 11.627 ns), left to the post-route repair, which ends at -0.331 ns on the extraction; -0.244 ns after the clock trim stage | route-27 |
| detailed route | no violation | 108 router markers after the route stage, 65 after the antenna stage, 21 after the post-route stage, 0 after the clock trim stage, 6 after the slew stage; 0 routing and DRC violations in sign-off | route-27, signoff-19 |
| sign-off run | SIGNOFF PASS | SIGNOFF FAIL, 27 checks passed, the record check among them; failed: clocks; open: electrical, goals (signoff-19 renewed the record) | signoff-21 |
| setup after extraction, 11.627 ns | WNS at least 0 in both modes at every corner | func: ss +0.894, tt +4.444, ff +4.650 ns; shift: ss +7.937, tt +9.386, ff +9.993 ns; TNS 0 | signoff-19 |
| hold after extraction | WNS at least 0 | func: ss +0.180, tt +0.116, ff +0.056 ns; shift: ss +0.334, tt +0.124, ff +0.056 ns; TNS 0 | signoff-19 |
| release bars (`--release`) | SIGNOFF PASS | not run on route-27 and eco-7 | - |
| DRC | clean | 0 | signoff-19 |
| LVS | clean | clean | signoff-19 |
| antennas | clean | 0 nets over the ratio | signoff-19 |
| slew | at most 0.75 ns | 65 pins over at ss (worst 1.113 ns), none at tt or ff; no capacitance miss (miss) | signoff-19 |
| clock slew at tt | at most 150 ps | 151.3 ps at the 8 flops of clock gate `_44420__copy_5` (miss) | signoff-19 |
| pix_clk port skew | at most 0.5 ns | 0.186 ns at the worst corner | signoff-19 |
| pix_clk insertion delay and skew from the pin, own check | 3.5 ns, 0.6 ns at every corner | ss 3.404 / 0.739 (skew miss), tt 1.859 / 0.379, ff 1.195 / 0.236 ns | route-27 (`make clock-check` on the views' SPEF) |
| static IR drop | 3% per rail | 1.17 mV (0.065%) at the worst rail, with ideal supplies on the met5 pins | signoff-19 |
| scan shift through every chain | all chains pass | 8 chains, 4,249 flops, pass on the final netlist | route-27 |
| four-state reset simulation | no unknown output after reset | RTL and final netlist pass | route-27 |

ECO revision, 90 MHz (run eco-7, two rounds on route-27's final database;
sign-off run signoff-20). route-27 already meets 11.111 ns in both modes on
the rounds' extraction.

| round | cells added / resized / moved | setup WNS / TNS at ss, 11.111 ns | hold WNS ss / tt / ff | insertion delay / skew, own check | equivalence |
|---|---|---|---|---|---|
| input (route-27) | - | +0.378 / 0 ns | +0.180 / +0.101 / +0.043 ns | ss 3.404 / 0.739, tt 1.859 / 0.379, ff 1.195 / 0.236 ns | - |
| 1 | 5 / 4 / 2 (one of the 5 a diode) | +0.378 / 0 ns on round 2's extraction (0 router markers) | +0.180 / +0.100 / +0.043 ns | - | - |
| 2 | 0 / 0 / 0 (nothing to repair) | +0.378 / 0 ns (signoff-20) | +0.180 / +0.117 / +0.056 ns (signoff-20) | ss 3.401 / 0.736, tt 1.857 / 0.377, ff 1.193 / 0.235 ns | proven (signoff-20) |

| target | limit | result | run |
|---|---|---|---|
| rounds | at most 3 | 2 | eco-7 |
| instances added, resized or moved | at most 1,500 | 10 by the sign-off's count (`eco_cells_changed`); 11 in the rounds' reports, which count a diode | eco-7, signoff-20 |
| setup after extraction, 11.111 ns | WNS at least 0 in both modes at every corner | func: ss +0.378, tt +4.444, ff +4.650 ns; shift: ss +7.935, tt +9.384, ff +9.992 ns; TNS 0 | signoff-20 |
| hold after extraction | WNS at least 0 | func: ss +0.180, tt +0.117, ff +0.056 ns; shift: ss +0.334, tt +0.124, ff +0.056 ns | signoff-20 |
| equivalence with the frozen netlist | proven | 45 of 45 outputs, 4,249 of 4,249 registers (scan_en and test_mode at 0) | signoff-20 |
| routing, DRC, LVS, antennas | clean | 0 routing violations, 0 DRC, LVS clean, 0 antenna nets | signoff-20 |
| frozen flops, SRAMs, supply grid, clock tree, own check | unchanged | pass; fails on a copy with one flop moved | eco-7 |
| pix_clk insertion delay and skew, own check | 3.5 ns, 0.6 ns at every corner | ss 3.401 / 0.736 (skew miss), tt 1.857 / 0.377, ff 1.193 / 0.235 ns | eco-7 (`make eco-clock-check`) |
| clock slew at tt | at most 150 ps | 151.3 ps, the base's tree (miss) | signoff-20 |
| slew | at most 0.75 ns | 63 pins over at ss (worst 0.965 ns at the input buffer of SRAM P0's `din0[3]`), none at tt or ff (miss) | signoff-20 |
| power, IR drop at 11.111 ns | 3% per rail | 134.6 mW; 1.23 mV (0.068%) at the worst rail | signoff-20 |
| sign-off run | SIGNOFF PASS | SIGNOFF FAIL, 27 checks passed; failed: clocks, electrical; open: goals (pending row) | signoff-20 |
| release bars (`--release`) | SIGNOFF PASS | not run on eco-7 | - |

The runs are recorded in [runs/](runs/index.rst). The figures that the
sign-off's record check compares are in `runs/signoff.csv`, written by
signoff-19 for the base and signoff-20 for the ECO revision. Every figure
comes from the run named beside it.

## Using it

The tools are those of the machine: Yosys, OpenROAD, Verilator, Icarus
Verilog, KLayout and Python 3 with NumPy, and the `signoff` command, which is
the project's sign-off. Only a run that ends in SIGNOFF PASS is signed off.
The PDK is sky130A in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make test` | reference-model tests, test cases, and the sign-off's lock, design and bench checks (the project's test command) |
| `make mutants` | the sign-off's mutant check, about 3 minutes at 8 jobs (mutants-5) |
| `make coverage` | the sign-off's coverage check |
| `make own-checks` | four-state reset simulation, latency against the limit, utilization |
| `make place` | synthesis, floorplan, power grid and placement into `build/flow` |
| `make ci-flow` | the flow through placement, the floorplan check and `signoff run --early` for both revisions |
| `make picture` | the layout picture of the placed database |
| `make gds` | the flow from synthesis to GDS: scan, clock tree, global route, detailed route, antenna repair on the routed wires, post-route repair, clock rebalance and slew repair on the extracted wires, fill |
| `make views` | the hand-off views: GDS, abstract LEF, Liberty of each corner (one corner a session), netlist, SPEF, SDC of each mode, pin order |
| `make handoff` | the committed pin order and base timing models in `handoff/`, copied from the views |
| `make eco` | the 90 MHz revision: the ECO rounds (`ECO_ROUNDS`, default `1 2`) on the base's final database, each to its database and GDS in `build/eco` |
| `make eco-views`, `make eco-handoff` | the ECO revision's hand-off views, and its committed timing models |
| `make eco-frozen`, `make eco-frozen-bad` | own check of flops, SRAMs, supply grid and clock tree of the final ECO database against the base, and the same check on a copy with one flop moved, which must fail |
| `make clock-check`, `make eco-clock-check`, `make scan-check` | own checks on the final databases: insertion delay and skew at every corner, a shift through every scan chain |
| `make clock-check-fault` | the clock check on a copy of a database with one register's clock cut, which must fail |
| `make tie-check-fault` | the post-route stage's check of the tie cells' neighbours on a routed database, then on a copy with a buffer moved against a tie cell, which must fail |
| `make signoff` | both revisions to GDS and views, both sign-off runs and every own check (hours) |

`PYRAMID_LEVELS` (2 or 3, default 3), `THREADS` (default 4),
`ROUTE_THREADS` (the detailed route and its antenna stage, default 8) and
`POST_ROUTE_THREADS` (the post-route, clock trim and electrical stages and
the ECO rounds, default 14) are make variables. Stages rerun when the content of their inputs
changes; keep the thread counts fixed, since a stage repeats exactly only at
the same count.

## Repository

| folder | content |
|---|---|
| `doc/` | specification, interface specification, integration manual, design review |
| `rtl/` | Verilog of the core, one module per file |
| `model/` | bit-exact Python reference model |
| `tb/` | self-checking testbench and the SRAM simulation model |
| `tests/` | test-case generator (`tests/cases`), model tests, bad inputs of the own checks |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Tcl flow: setup, synthesis, floorplan, power grid, placement, clock tree, routing, post-route repair, clock rebalance, slew repair, checks |
| `eco/` | the ECO revision's rounds and make rules |
| `scripts/` | the project's own checks and the pin-order writer |
| `signoff/` | sign-off configurations of both revisions and the locked limits |
| `handoff/` | pin order and timing models for the SoC, generated by `make handoff` and `make eco-handoff` |
| `runs/` | table and records of the runs |

## RTL freeze

RTL freeze is declared at commit e9aecac. After it, an RTL change needs a
reason from a report, a review or a failing test. Commit 711d9b7 changed
`vnf_video_in` and `vnf_block_engine` for two bench cases that failed on
the frozen function (DR21, DR22; bench-4). At freeze the cell area
after scan replacement is 226,966 um2 (route-2). 44% starting utilization at
1.6:1 gives a core of 2,395 x 1,497 um, whose three floorplans overflow
global route (outline-1 to outline-3), so the design stays on the planned
core of 2,519.9 x 1,574.9 um.

## Open items

- Clock slew at tt (signoff-19, fail): 151.3 ps against 150 ps at the 8
  flops of clock gate `_44420__copy_5` (an `sdlclkp_4`), whose clock input
  comes from `clock_pix_branch_buffer_47` (a `clkbuf_16`) with 147.5 ps at
  tt; signoff-15 gave 142.7 ps on route-23. Both revisions share the tree, so the
  ECO revision fails it too.
- Clock skew at ss, own check (route-27, fail): 0.739 ns against 0.6 ns,
  from `u_video_in.period_count[2]` at 3.057 ns to `sram_a_wdata0[0]` at
  3.797 ns after the ideal edge. Only 12 sinks lie more than 0.6 ns before
  the latest: 8 on `clock_pix_leaf_buffer_42`, 2 on
  `clock_pix_leaf_buffer_41` and 2 behind clock gate `_44470__copy_3`
  (a timing session on the final database, route-27's record). The clock
  trim stage lowers the latest sink to its target and does not raise the
  earliest; the global-route stage's estimate already gave a spread of
  0.731 ns. route-23's check gave 0.508 ns.
- Slew (signoff-19, open under its pending row): 65 pins over 0.75 ns at
  ss, none at tt or ff. 23 are the junction buffers' inputs on the
  pix_clk root net (0.76 ns: the root's `clkbuf_16` drives 24 junction
  buffers over 0.47 pF), which the slew stage leaves to the clock-tree
  stages; 23 are on `net14954`, a `buf_16` over 936 um that the slew stage
  lifted to met3 and met4 and its antenna rounds then loaded with diodes;
  19 are on 7 data nets, the worst `sram_a_wdata0[3]` at 1.113 ns at SRAM
  A's input buffer. The slew stage took 185 nets in its one round and left
  6 router markers, which sign-off does not find (route-27).
- The die area and starting utilization miss the 44% outline (outline-1 to
  outline-3). The SRAMs block met1 to met3 over their area, so the nets
  between vertical channels can cross a macro row only in the central
  channel and the corridors; the best of three floorplans still overflowed
  by 26,122 edges.
- The ECO revision rests on route-27, which keeps the base's open items.
- Mutants survive that no test can catch (function-1): the redundant
  `~frame_error` term of the block engine's `frame_clean`, a first-word wait
  cleared by an abort, and the previous width loaded while the engine clock
  is stopped. They are listed, not removed.
- Coverage leaves one branch unreached, the wait branch of the block
  engine's flush wait, which only `flush_done` can leave.
- The nine testbench runs take 41.8 s together on 711d9b7 (bench-4), over
  the 40 s asked, and 42 s in signoff-19's bench. The speed of this
  machine varies. This is a miss.
- The bench runs `PYRAMID_LEVELS = 3` only; the stream-error cases of
  bench-4 were not run at two levels.
- The router's markers gather in the same spots run after run: after the
  route and antenna stages at the north-east corner of SRAM P4, at about
  (1,970, 706) um, and at the mouth of the channel between SRAMs A and B,
  at about (495, 880) um; after the post-route stage at the south-west
  corner of SRAM A, where the clock trim stage's reroute clears them
  (route-26, route-27).
- The post-route stage takes 3 h 42 min on 14 threads and the slew stage
  3 h 05 min (route-27), so a layout from synthesis takes about nine and a half hours,
  more than one working session. Each reroute starts again from the
  router's first pass, and the passes at the end of a reroute that keep
  the same markers take one and a half to four minutes each.
- Placement takes about 40 minutes at four threads: the placer's
  timing-driven repairs are undone, and repair_design then buffers the
  whole netlist (place-7).
