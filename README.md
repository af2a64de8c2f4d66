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

![final layout, registers coloured by unit](runs/route-6.png)

The picture is the final database of run route-6: SRAMs in grey, the pixel
pipeline in the central channel, the north vertical channels kept free for
the SRAM pins and the register port, registers coloured by unit (pyramid
blue, upsampler teal, block units orange, decimator yellow, video input
green, register side red).

## Targets and results

The design is not signed off, and release 1.0 has not been made. The last
full sign-off run, signoff-3 on route-6 (commit 36e6ec2), ends in SIGNOFF
OPEN with 24 checks passed: setup, hold and the clock checks pass at every
corner in both modes, and routing, antenna, DRC, LVS and electrical stay
open. Since then the flow has changed at the causes of the router's
markers (routes route-7 and route-8), and route-8's detailed route at
commit d638d3b has not yet been taken through the post-route stage, GDS and
sign-off. The 90 MHz ECO revision has its rounds, configuration and own
checks (eco/), tried on route-6's database only.

Base revision, 86 MHz:

| target | limit | result | run |
|---|---|---|---|
| throughput | 1 pixel per cycle | 1.000 (`bench_pixels_per_cycle`) | signoff-3 |
| input-to-output latency | at most 17,260 cycles | 5,758 cycles | signoff-3 |
| placed instances | 29,290 planned (measured, route-5) | 29,315 with `PYRAMID_LEVELS = 3` | route-7 |
| die area (goal) | at most 3,630,000 um2 | 4,012,100 um2; three floorplans of the 44% outline overflow global route, the best by 26,122 edges (miss) | outline-1 to outline-3 |
| starting utilization outside macros and halos | 44% | 28.3% on the 2,519.9 x 1,574.9 um core (miss, as the die area) | route-7 |
| mutants caught | 85% of 30, 70% of 20 | 96.7%, 90% | signoff-3 |
| coverage | 90% of lines and branches | 100% of lines, 99.87% of branches | signoff-3 |
| global route overflow | none | 0 | route-7 |
| setup after global route, 10.56 ns (DR7) | WNS at least 0 | -0.319 ns at ss, left to the post-route repair | route-7 |
| detailed route | no violation | 1,002 router violations after 12 of the stage's 14 passes, 29 of them on met4 (miss; the stage had not ended) | route-8 |
| sign-off run | SIGNOFF PASS | SIGNOFF OPEN, 24 checks passed; open: routing, antenna, drc, lvs, electrical | signoff-3 |
| setup after extraction, 11.627 ns | WNS at least 0 in both modes at every corner | func: ss +1.017, tt +4.384, ff +4.596 ns; shift: +7.853, +9.404, +10.085 ns; TNS 0 | signoff-3 |
| hold after extraction | WNS at least 0 | func: ss +0.256, tt +0.117, ff +0.042 ns; shift: +0.291, +0.117, +0.042 ns; TNS 0 | signoff-3 |
| DRC | clean | 338 deck violations, 25 of them at the SRAM pins (miss) | signoff-3 |
| LVS | clean | 71 shorts (miss) | signoff-3 |
| antennas | clean | 270 nets over the ratio (miss) | signoff-3 |
| slew | at most 0.75 ns | 672 pins over at ss, worst 1.813 ns (miss) | signoff-3 |
| clock slew at tt | at most 150 ps | 147.53 ps | signoff-3 |
| pix_clk port skew | at most 0.5 ns | 0.433 ns | signoff-3 |
| pix_clk insertion delay and skew from the pin, own check | 3.5 ns, 0.6 ns at every corner | ss 3.436 / 0.573, tt 1.904 / 0.308, ff 1.226 / 0.185 ns | clock-1 (route-6) |
| static IR drop | 3% per rail | 0.058% with ideal supplies on the met5 pins | signoff-3 |
| scan shift through every chain | all chains pass | 8 chains, 4,229 flops, pass on the final netlist | route-6 |
| four-state reset simulation | no unknown output after reset | RTL and final netlist pass | route-6 |

ECO revision, 90 MHz (run eco-0, a trial of round 1 on route-6's database, which is not final):

| target | limit | result | run |
|---|---|---|---|
| rounds | at most 3 | 1 | eco-0 |
| instances added, resized or moved | at most 1,500 | 33 (11 added, 13 resized, 9 moved) | eco-0 |
| setup at 11.111 ns, ss, extracted | WNS at least 0 | +0.487 ns, TNS 0 | eco-0 |
| hold, extracted | WNS at least 0 | ss +0.257, tt +0.122, ff +0.046 ns | eco-0 |
| insertion delay and skew, own check | 3.5 ns, 0.6 ns at every corner | ss 3.433 / 0.573, tt 1.902 / 0.308, ff 1.224 / 0.185 ns (from the root input) | eco-0 |
| sign-off run | SIGNOFF PASS | not run | - |

The runs are recorded in [runs/](runs/index.rst), and the sign-off's
figures of signoff-3 in `runs/signoff.csv`. Every figure comes from the run
named beside it.

## Using it

The tools are those of the machine: Yosys, OpenROAD, Verilator, Icarus
Verilog, KLayout and Python 3 with NumPy, and the `signoff` command, which is
the project's sign-off. Only a run that ends in SIGNOFF PASS is signed off.
The PDK is sky130A in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make test` | reference-model tests, test cases, and the sign-off's lock, design and bench checks (the project's test command) |
| `make mutants` | the sign-off's mutant check, about 6 minutes |
| `make coverage` | the sign-off's coverage check |
| `make own-checks` | four-state reset simulation, latency against the limit, utilization |
| `make place` | synthesis, floorplan, power grid and placement into `build/flow` |
| `make ci-flow` | the flow through placement, the floorplan check and `signoff run --early` for both revisions |
| `make picture` | the layout picture of the placed database |
| `make gds` | the flow from synthesis to GDS: scan, clock tree, global and detailed route, post-route repair, fill |
| `make views` | the hand-off views: GDS, abstract LEF, Liberty of each corner (one corner a session), netlist, SPEF, SDC of each mode, pin order |
| `make handoff` | the committed pin order and base timing models in `handoff/`, copied from the views |
| `make eco` | the 90 MHz revision: the ECO rounds (`ECO_ROUNDS`, default 1) on the base's final database, each to its database and GDS in `build/eco` |
| `make eco-views`, `make eco-handoff` | the ECO revision's hand-off views, and its committed timing models |
| `make eco-frozen`, `make eco-frozen-bad` | own check of flops, SRAMs, supply grid and clock tree of the final ECO database against the base, and the same check on a copy with one flop moved, which must fail |
| `make clock-check`, `make eco-clock-check`, `make scan-check` | own checks on the final databases: insertion delay and skew at every corner, a shift through every scan chain |
| `make clock-check-fault` | the clock check on a copy of a database with one register's clock cut, which must fail |
| `make signoff` | both revisions to GDS and views, both sign-off runs and every own check (hours) |

`PYRAMID_LEVELS` (2 or 3, default 3), `THREADS` (default 4) and
`ROUTE_THREADS` (detailed routing, the post-route stage and the ECO rounds,
default 8) are make variables. Stages rerun when the content of their inputs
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
| `flow/` | Tcl flow: setup, synthesis, floorplan, power grid, placement, clock tree, routing, post-route repair, checks |
| `eco/` | the ECO revision's rounds and make rules |
| `scripts/` | the project's own checks and the pin-order writer |
| `signoff/` | sign-off configurations of both revisions and the locked limits |
| `handoff/` | pin order and timing models for the SoC, generated by `make handoff` and `make eco-handoff` |
| `runs/` | table and records of the runs |

## RTL freeze

RTL freeze is declared at commit e9aecac. After it, an RTL change needs a
reason from a report, a review or a failing test. At freeze the cell area
after scan replacement is 226,966 um2 (route-2). 44% starting utilization at
1.6:1 gives a core of 2,395 x 1,497 um, whose three floorplans overflow
global route (outline-1 to outline-3), so the design stays on the planned
core of 2,519.9 x 1,574.9 um.

## Open items

- Routing: route-8 had 1,002 router violations after 12 of its 14 passes
  (met1 153, met2 77, met3 743, met4 29), and its stage had not ended. The
  met3 spacing markers stayed near 650 from the fifth pass on, and where
  they lie has not been read. The met4 markers at the SRAMs' edge pins came
  from the strip between each macro's long edge and its met4 obstruction
  0.62 um inside, where the router ran other nets and put via pads off the
  pin centres (route-7). That strip is
  now closed to the router except at the pins (`flow/sram_edges.tcl`), and
  the met4 markers fell from about 620 to 28. The via pads that still
  overlap a pin by less than the minimum width are patched after routing
  (`flow/pin_patch.tcl`). route-8's stuck met3 markers are vias on the
  first met4 track 0.24 um inside each east edge, 0.19 um from the macro's
  met3 obstruction. A first-pass trial with the columns placed so that that
  track lies 0.12 um inside both edges left 25 met3 and 17 met4 markers near
  the SRAM edges, against 740 and 8 (route-8's record). That column rule is
  not in the flow yet: its full run overflowed global route by 588 edges
  over SRAM P2, and route-7's placement, the only one of four that routed,
  had the lowest demand by 12%.
- route-8 has not been through the post-route stage, GDS and sign-off. The
  post-route stage and the ECO rounds reroute the whole design in their
  first pass, so they take as many passes as the route stage (route-7).
- Antennas (signoff-3): 270 nets over the ratio. The post-route stage now
  places diodes on the routed wires before its one route; it has not run on
  a final database yet.
- Electrical (signoff-3): 672 slew misses at ss, worst 1.813 ns. The ECO of
  that run routed the whole design again after its repair; the post-route
  stage now reroutes only the changed nets, and has not run on a final
  database yet.
- The die area and starting utilization miss the 44% outline (outline-1 to
  outline-3). The SRAMs block met1 to met3 over their area, so the nets
  between vertical channels can cross a macro row only in the central
  channel and the corridors; the best of three floorplans still overflowed
  by 26,122 edges.
- The ECO revision's rounds ran only on route-6's database (eco-0). Neither
  its sign-off run nor `signoff run --release` has run.
- Mutants survive that no test can catch (function-1): the redundant
  `~frame_error` term of the block engine's `frame_clean`, a first-word wait
  cleared by an abort, and the previous width loaded while the engine clock
  is stopped. They are listed, not removed.
- Coverage leaves one branch unreached, the wait branch of the block
  engine's flush wait, which only `flush_done` can leave.
- The nine testbench runs take 42 s on the frozen RTL (function-1), over the
  40 s asked; the speed of this machine varies (33 to 52 s on earlier
  commits). This is a miss.
