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

![placed layout, registers coloured by unit](runs/place-5.png)

The picture is the placed database of run place-5: SRAMs in grey, the pixel
pipeline in the central channel, registers coloured by unit (pyramid blue,
upsampler teal, block units orange, decimator yellow, video input green,
register side red).

## Targets and results

The design is not signed off. It has been placed, and one run went through
scan stitching and the clock tree and stopped at global route (route-1).
Routing, GDS and the full sign-off run are the next work.

| target | limit | result | run |
|---|---|---|---|
| throughput | 1 pixel per cycle | 1.000 (`bench_pixels_per_cycle`) | bench-2 |
| input-to-output latency | at most 17,260 cycles | 5,758 cycles | bench-2 |
| placed instances | about 36,000 (estimate) | 27,156 with `PYRAMID_LEVELS = 3` (24,014 at synthesis; 20,774 at synthesis with 2) | place-5, place-3 |
| placed setup at ss_100C_1v60, 10.56 ns (DR7) | WNS at least 0 | +0.083 ns | place-5 |
| placed setup at ss_100C_1v60, 11.627 ns | WNS at least 0 | +1.150 ns | place-5 |
| utilization outside macros and halos | 44% at the start | 27.2% on the planned 2,520 x 1,575 um core | place-5 |
| mutants caught | 85% of 30, 70% of 20 | 96.7%, 85% | mutants-2 |
| coverage | 90% of lines and branches | 100% of lines, 99.9% of branches | coverage-1 |
| pix_clk insertion delay, skew | 3.5 ns, 0.6 ns | 5.41 ns, 1.17 ns at ss before routing (fails) | route-1 |
| global route overflow | none | 3,772 (fails) | route-1 |
| static IR drop | 3% per rail | not run | |
| setup and hold after routing, both modes, all corners | no violation | not run | |
| DRC and LVS | clean | not run | |

The runs are recorded in [runs/](runs/index.rst). Every figure comes from
the run named beside it.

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
| `make ci-flow` | the flow through placement, the floorplan check and `signoff run --early` |
| `make picture` | the layout picture of the placed database |
| `make signoff` | the whole flow to GDS and views, the full sign-off run and every own check (hours; not yet through routing) |

`PYRAMID_LEVELS` (2 or 3, default 3) and `THREADS` (default 4) are make
variables. Stages rerun when the content of their inputs changes.

## Repository

| folder | content |
|---|---|
| `doc/` | specification, interface specification, design review |
| `rtl/` | Verilog of the core, one module per file |
| `model/` | bit-exact Python reference model |
| `tb/` | self-checking testbench and the SRAM simulation model |
| `tests/` | test-case generator (`tests/cases`) and model tests |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Tcl flow: setup, synthesis, floorplan, power grid, placement, checks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | table and records of the runs |

## Open items

- Global route overflows (3,772, route-1): the placer fills the two north
  vertical channels with register and block-unit logic, and nets cut across
  SRAMs A, B and P1. The clock tree misses its caps at the slow corner
  because one branch passes two clock gates. Detailed routing, GDS, the
  hand-off views and the full sign-off run have not been run.
- After the tree, the `pix_rst_n` bound of 5 ns counts from the mean clock
  arrival that the port delay now carries, so those paths fail (route-1).
- The outline follows the plan's estimate (2,520 x 1,575 um) until RTL
  freeze. At the measured cell area, 44% starting utilization at 1.6:1 gives
  a core of about 2,409 x 1,506 um, which needs vertical channels of about
  60 um instead of 75 (scripts/utilization.tcl, run place-3).
- RTL freeze has not been declared.
- The specification's planned size is 36,000 placed instances; the placed
  design has fewer. The locked limits give `cells = 72000`, twice the
  requirement's estimate; the size check passes either way, and the item is
  kept open for the specification's owner.
- Mutants survive that no test can catch (runs mutants-1 to mutants-3): the
  redundant `~frame_error` term of the block engine's `frame_clean`, and
  others that no legal stream can show (a first-word wait cleared by an
  abort, a lane step inside a TVALID gap, `size_load` without reset, the
  flush flag of beats whose pixels are 0, and the previous width loaded while
  the engine clock is stopped). They are listed, not removed.
- Coverage leaves one branch unreached, the wait branch of the block
  engine's flush wait, which only `flush_done` can leave.
- The nine testbench runs do not fit the 40 s asked on every occasion:
  48 s in all on commit cb8dd9a and 52 s in its CI run, while bench-2 took
  33 s. The speed of this machine varies: the bench of bench-2's commit took
  51 s when it was run again at the same time as cb8dd9a's, and its
  workload run alone 13.3 s against 14.4 s now. The workload and line1406
  runs take most of the time. This is a miss.
