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

![final layout, registers coloured by unit](runs/route-23.png)

The picture is the final database of run route-23, which ran the RTL before
commit 711d9b7: SRAMs in grey, the pixel pipeline in the central channel,
the north vertical channels kept free for the SRAM pins and the register
port, registers coloured by unit (pyramid blue, upsampler teal, block units
orange, decimator yellow, video input green, register side red).

## Targets and results

Commit 711d9b7 changed the RTL: the blanking rule's 21 line periods now
count from the start of the last line even when a TVALID gap makes that
line overrun its period, and an abort in the cycle of a start of frame
clears the map-valid flag (design review DR21 and DR22, bench-4). The same
commit makes the flow's shift-mode steps and the shift SDC view time
`scan_en` (DR16, shift-1). The first layout of this RTL, route-25, stopped
in its global-route stage with two GCells of overflow (grt-2): its global
placement had diverged and stopped at 19.6% density overflow instead of
10%, and the clumps that it left filled the central channel (place-7).
Since 335d197 the placement stage finishes at 10%. route-26, the second
layout of this RTL, wrote its final database with 9 router markers left by
its slew stage, and its build folder was lost before its views were made.
route-27 rebuilds that layout from the committed files, with the slew
stage's marker retries of 99a1be6. It repeated route-26's figures to the
digit through its clock trim stage, and was in its slew stage when this
table was written. So neither revision of the current RTL has views or a
sign-off run yet. The layout figures below marked route-27 are
of the current RTL. The others are those of route-23 and eco-6, which ran
the RTL before 711d9b7, and hold for that RTL only. The function figures
marked 711d9b7 (bench, mutants, coverage) are of the current RTL.

On the RTL before 711d9b7, neither revision is signed off, and release 1.0
is not made: `signoff run --release` (release-4, commit c61a577) ends in SIGNOFF FAIL on both, with
29 checks passed on the base and 31 on the ECO revision. The base fails its
slew check and the die-area goal; the ECO revision fails only the die-area
goal.

- Base, 86 MHz: route-23 (flow of 571dc81: route-19's clock trim database
  through the slew stage), sign-off run signoff-15. Setup, hold, routing,
  DRC, LVS, antennas, equivalence, power and IR pass, and so do the own
  checks (clock insertion delay and skew at every corner, scan shift,
  four-state reset, latency, utilization). Open under pending rows: slew
  (11 pins at ss on 4 nets, none at tt or ff) and the die-area goal.
- ECO revision, 90 MHz: eco-6, two rounds on route-23 (ECO scripts of
  571dc81), sign-off run signoff-17. Setup at 11.111 ns, hold, slew at
  every corner, equivalence with the frozen netlist, the frozen check, the
  clock check, routing, DRC, LVS and antennas pass with 13 changed
  instances. Open under its pending row: the die-area goal.

Since signoff-6 the post-route stage and the ECO round judge their repairs
on the extraction, read again after each pass, in place of the resizer's
placement estimate for the nets they change, which had hidden 0.6 ns of
delay on signoff-6's failing path (c11b9b7, route-17).

Base revision, 86 MHz:

| target | limit | result | run |
|---|---|---|---|
| throughput | 1 pixel per cycle | 1.000 (`bench_pixels_per_cycle`) | bench-4 (711d9b7) |
| input-to-output latency | at most 17,260 cycles | 5,758 cycles | bench-4 (711d9b7) |
| placed instances | 29,290 planned (measured, route-5) | 28,734 after placement with `PYRAMID_LEVELS = 3` (29,375 before 711d9b7, route-16) | route-27 (711d9b7, flow of 99a1be6) |
| die area (goal) | at most 3,630,000 um2 | 4,012,100 um2; three floorplans of the 44% outline overflow global route, the best by 26,122 edges (miss) | outline-1 to outline-3 |
| starting utilization outside macros and halos | 44% | 28.3% on the 2,519.9 x 1,574.9 um core (miss, as the die area) | route-16 |
| mutants caught | 85% of 30, 70% of 20 | 96.7%, 95% | mutants-5 (711d9b7) |
| coverage | 90% of lines and branches | 100% of lines, 99.87% of branches | coverage-3 (711d9b7) |
| global route overflow | none | 0 (route-16 before 711d9b7: 0) | route-27 |
| setup after global route, 10.56 ns (DR7) | WNS at least 0 | -0.144 ns at ss (+0.923 at 11.627 ns), left to the post-route repair; before 711d9b7 -1.318 ns (route-16), and -0.224 ns after the post-route repair on the extraction (route-17) | route-27, route-16, route-17 |
| detailed route | no violation | 19 router markers after the route and antenna stages, 1 after the post-route stage, 0 after the clock trim stage, 1 after the slew stage's antenna rounds; 0 in sign-off | route-17, route-19, route-23, signoff-15 |
| sign-off run | SIGNOFF PASS | SIGNOFF OPEN, 29 checks passed; open: electrical, goals (signoff-14 renewed the record) | signoff-15 |
| setup after extraction, 11.627 ns | WNS at least 0 in both modes at every corner | func: ss +0.600, tt +4.344, ff +4.577 ns; shift: ss +8.035, tt +9.480, ff +10.050 ns; TNS 0 | signoff-15 |
| hold after extraction | WNS at least 0 | func and shift: ss +0.366, tt +0.132, ff +0.057 ns; TNS 0 | signoff-15 |
| release bars (`--release`) | SIGNOFF PASS | SIGNOFF FAIL, 29 checks passed; failed electrical and goals (open under pending rows) | release-4 |
| DRC | clean | 0 | signoff-15 |
| LVS | clean | clean | signoff-15 |
| antennas | clean | 0 nets over the ratio | signoff-15 |
| slew | at most 0.75 ns | 11 pins over at ss on 4 nets (worst 0.860 ns; route-21: 127 on 14 nets), none at tt or ff; no capacitance miss (miss) | signoff-15 |
| clock slew at tt | at most 150 ps | 142.7 ps | signoff-15 |
| pix_clk port skew | at most 0.5 ns | ss 0.215, tt 0.090, ff 0.058 ns | signoff-15 |
| pix_clk insertion delay and skew from the pin, own check | 3.5 ns, 0.6 ns at every corner | ss 3.426 / 0.508, tt 1.876 / 0.262, ff 1.208 / 0.168 ns (route-17: ss 3.599, a miss) | route-23 (`make clock-check` on the views' SPEF) |
| static IR drop | 3% per rail | VPWR 0.063%, VGND 0.066% with ideal supplies on the met5 pins | signoff-15 |
| scan shift through every chain | all chains pass | 8 chains, 4,229 flops, pass on the final netlist | route-23 |
| four-state reset simulation | no unknown output after reset | RTL and final netlist pass | route-23 |

ECO revision, 90 MHz (run eco-6, two rounds on route-23's final database,
the base's best routed database; sign-off run signoff-17). route-23 already
meets 11.111 ns at every corner (round 1's input, and signoff-15 at tt and
ff).

| round | cells added / resized / moved | setup WNS / TNS at ss, 11.111 ns | hold WNS ss / tt / ff | insertion delay / skew, own check | equivalence |
|---|---|---|---|---|---|
| input (route-23) | - | +0.088 / 0 ns | +0.369 / +0.133 / +0.058 ns | ss 3.426 / 0.508, tt 1.876 / 0.262, ff 1.208 / 0.168 ns | - |
| 1 | 0 / 9 / 4 | +0.139 / 0 ns after its reroute (1 router marker) | +0.369 / +0.133 / +0.058 ns | - | - |
| 2 | 0 / 0 / 0, and the 2 nets of round 1's marker rerouted | +0.139 / 0 ns (signoff-17) | +0.366 / +0.132 / +0.057 ns (signoff-17) | ss 3.425 / 0.508, tt 1.875 / 0.262, ff 1.207 / 0.168 ns | proven (signoff-17) |

| target | limit | result | run |
|---|---|---|---|
| rounds | at most 3 | 2 | eco-6 |
| instances added, resized or moved | at most 1,500 | 13 in the rounds' reports and by the sign-off's count (`eco_cells_changed`) | eco-6, signoff-17 |
| setup after extraction, 11.111 ns | WNS at least 0 in both modes at every corner | func: ss +0.139, tt +4.344, ff +4.577 ns; shift: ss +8.035, tt +9.480, ff +10.050 ns; TNS 0 | signoff-17 |
| hold after extraction | WNS at least 0 | func and shift: ss +0.366, tt +0.132, ff +0.057 ns | signoff-17 |
| equivalence with the frozen netlist | proven | 45 of 45 outputs, 4,229 of 4,229 registers (scan_en and test_mode at 0) | signoff-17 |
| routing, DRC, LVS, antennas | clean | 0 shorts and opens, 0 DRC (236 deck rules), LVS clean, 0 antenna nets | signoff-17 |
| frozen flops, SRAMs, supply grid, clock tree, own check | unchanged | pass; fails on a copy with one flop moved | eco-6 |
| pix_clk insertion delay and skew, own check | 3.5 ns, 0.6 ns at every corner | ss 3.425 / 0.508, tt 1.875 / 0.262, ff 1.207 / 0.168 ns | eco-6 (`make eco-clock-check`) |
| slew | at most 0.75 ns | 0 pins over at every corner, worst 0.372 ns at ss (eco-5: 81 at ss and 6 at tt) | signoff-17 |
| power, IR drop at 11.111 ns | 3% per rail | 134.2 mW; VPWR 0.066%, VGND 0.069% | signoff-17 |
| sign-off run | SIGNOFF PASS | SIGNOFF OPEN, 31 checks passed; goals open under its pending row (signoff-16 renewed the record) | signoff-17 |
| release bars (`--release`) | SIGNOFF PASS | SIGNOFF FAIL, 31 checks passed; failed goals (open under its pending row) | release-4 |

The runs are recorded in [runs/](runs/index.rst). The figures that the
sign-off's record check compares are in `runs/signoff.csv`, written by
signoff-14 for the base and signoff-16 for the ECO revision. Every figure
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

- Slew (signoff-15): 11 pins over 0.75 ns at ss on 4 nets, none at tt or
  ff, the worst 0.860 ns. The slew stage (route-23) takes the nets within
  5% of the limit, moves their met1 and met2 runs to met3 and met4, again
  after each antenna repair, and gives their weak drivers a stronger size,
  or a buffer where the driver's inputs are slow. Its one round took 76
  nets; four nets that it had not taken went over after its reroute:
  ``sram_c_addr0[7]``, a scan flop's output over 329 um, ``_11517_``
  (nand2_2, 272 um), and two short nets behind a nor2_1 and an o21ai_0. A second round took them, but
  its reroute started from over 2,000 router markers and had not converged
  after an hour (route-22). The ECO rounds run at the base's period as a
  last stage left 6 pins on 2 nets of the congested spot in the central
  channel (route-24, a probe). Earlier attempts at global route (grt-1) and
  after the post-route stage (route-18, route-20) are recorded and were not
  kept.
- The clock insertion delay at ss has 0.074 ns left to the 3.5 ns limit
  (route-23; 0.096 ns in route-21). What moved the latest sink by 22 ps
  was not traced.
- The router's markers of the route stage gather at the south-west corner
  of SRAM a (17 of 19 in route-16); the post-route reroute clears them, but
  the spot is the same run after run. A second spot in the central channel
  near (1,000, 615) um held route-21's last marker, eco-5's six after
  round 1 and eco-6's one after round 1; round 2 cleared each time.
- The die area and starting utilization miss the 44% outline (outline-1 to
  outline-3). The SRAMs block met1 to met3 over their area, so the nets
  between vertical channels can cross a macro row only in the central
  channel and the corridors; the best of three floorplans still overflowed
  by 26,122 edges.
- The ECO revision rests on route-23, which keeps the base's open items.
- Mutants survive that no test can catch (function-1): the redundant
  `~frame_error` term of the block engine's `frame_clean`, a first-word wait
  cleared by an abort, and the previous width loaded while the engine clock
  is stopped. They are listed, not removed.
- Coverage leaves one branch unreached, the wait branch of the block
  engine's flush wait, which only `flush_done` can leave.
- The nine testbench runs take 41.8 s together on 711d9b7 (bench-4), over
  the 40 s asked; 42 s on the frozen RTL (function-1) and 50 s in
  signoff-15's bench, run again one test after another while a routing run
  was going on, 35 s of it in the two longest runs (workload and line1406).
  The speed of this machine varies. This is a miss.
- The bench runs `PYRAMID_LEVELS = 3` only; the stream-error cases of
  bench-4 were not run at two levels.
- route-27, the layout of 711d9b7, was in its slew stage when this
  list was written; the rest of that stage, its final database, views, timing models,
  ECO rounds and both sign-off runs remain to be made, and the README, the
  integration manual and `handoff/` still give route-23's and eco-6's.
  Its detailed route left 108 router markers and its antenna stage 65, as
  route-26's did, more than route-16's 57 and 19, in two spots: the
  north-east corner of SRAM P4, where the channel between SRAMs P4 and P6
  opens into the central channel, at about (1,970, 706) um, and the mouth
  of the channel between SRAMs A and B at about (495, 880) um. route-26's
  post-route stage left 21 at the south-west corner of SRAM A, which its
  clock trim stage cleared.
- route-26's slew stage took 185 nets in its one round (route-23's took
  76), the worst at 1.20 ns on the stage's input extraction, and ran 5 h
  40 min. Each of its six reroutes of the 7 nets that its last 6 router
  markers named took 25 to 55 minutes and ended with 6 markers or more;
  the stage left 9 router markers and no antenna violation. Since 99a1be6
  the stage stops retrying a set of nets once a retry of them leaves as
  many markers as it found. route-27's slew stage is the first to run
  that rule, and its figures are not known yet.
- The post-route stage of route-26 took 4 h 42 min on 14 threads. Each of
  its three reroutes (after the repairs and after each antenna round)
  starts again from the router's first pass, and their last passes spend
  their time in a few routing windows at the marker spots; the second
  antenna round's reroute kept the same 21 markers through its last 26
  passes. route-27's post-route stage gave the same report in 3 h 42 min.
- Placement now takes about 43 minutes at four threads (15 before
  335d197): the placer's timing-driven repairs are undone, and
  repair_design then buffers the whole netlist (place-7).
