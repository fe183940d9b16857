# Parula-FGU

Parula-FGU is the field gather engine of one compute tile of a plasma
simulation accelerator. For each particle it reads the potential mesh around
the particle from a ping-pong brick buffer of eight 256x64 SRAMs, folds
central differences into fourth-order B-spline weights, and returns the
electric field as a 120-bit record. It is one flat ASAP7 macro, `parula_fgu`,
built for 1.0625 GHz (941.176 ps) at SS with ten product lanes: one z column a
cycle, one particle every 32 cycles.

![Routed layout of run full-1](runs/full-1.png)

The picture shows the routed layout of run full-1 on M2 to M7: the eight SRAMs
in the west (no layout in the kit, so only the wires that cross them show),
the M7 supply straps that are the block's power pins, and the datapath east
of the memories.

**Status: not signed off.** Run full-1 took the frozen RTL to GDS and through
the whole `signoff` run in both modes (`SIGNOFF FAIL`, with five checks open).
Setup and hold are met in both modes at SS, TT and FF on the extracted layout,
and DRC, LVS, routing, the power grid, equivalence and crossings pass. Open
are the slew of one tie net and nine unbuffered `scan_out` ports, clock-pin
slew at TT on 113 pins, static IR drop (3.47% against 3%), a counter fault
that the gate-level bench found, and four registers whose next states differ
from the RTL. Each stands in `signoff/pending` with its figure and cause, and
`runs/full-1.rst` gives the diagnosis. The fixes for the first four are
committed and have not yet been through routing.

## Targets and results

Figures are from run full-1 (RTL of b11e2c4, flow as described in
`runs/full-1.rst`, sign-off record `runs/signoff.csv`) unless the row says
otherwise.

| target | specification | measured | run and commit |
|---|---|---|---|
| core clock at SS, setup | 941.176 ps, 28 ps uncertainty, 5% OCV | setup slack +2.6 ps, the worst over both modes and all corners (`signoff` slack) | full-1, 3fe88f5 |
| hold at FF | 8 ps uncertainty | hold slack +9.8 ps, the worst over both modes and all corners | full-1, 3fe88f5 |
| AXI clock | 1,882.353 ps, synchronous to the core | met (in the slack figures above) | full-1, 3fe88f5 |
| scan shift | 10 ns | met (mode `shift`) | full-1, 3fe88f5 |
| particle and field port budgets | 612 ps in and out, against the mean clock arrival | met; port registers within the clock check's window at every corner | full-1, 3fe88f5 |
| brick stream budget | 425 ps | met | full-1, 3fe88f5 |
| AXI4-Lite budget | 750 ps of 1,882 ps | met | full-1, 3fe88f5 |
| clock-pin slew | 60 ps at TT (sign-off) | 121.7 ps on 113 of 4,510 pins, **open** | full-1, 3fe88f5 |
| outline | 1.5:1, 53% start | 191.376 x 127.440 um die (24,389 um2), aspect 1.502, 53.05% at the floorplan, 59.0% placed | full-1, 9800936 |
| pin sides | brick west, particle and field east, AXI, clocks and scan north | as planned (`scripts/check_floorplan.tcl`) | full-1, 9800936 |
| routing layers | signal M1 to M7, M8 and M9 for the chip | M2 to M7, supply pins on M7 (`signoff` routing) | full-1, 3fe88f5 |
| SLVT share | at most 32% of cells | 7.4% placed, 9.7% after the ECO | full-1 |
| static IR drop | 3% per rail, 3.5 mW per SRAM | 3.47% VDD, 3.46% VSS at the SRAM pins, **open** | full-1, 3fe88f5 |
| power | (no limit) | 74.96 mW on the sustained workload at TT, SRAMs at 3.5 mW each | full-1, 3fe88f5 |
| scan | 16 chains, clock gating throughout | 16 chains (296 or 297 flops on `clk`, 62 on `axi_clk`), 35 clock gates; shift simulation passes on the final netlist | full-1, 3fe88f5 |
| latency | at most 53 cycles | 47 cycles (`bench_latency_cycles`) | full-1 bench |
| particle interval | 32 cycles | 32 cycles (`bench_particle_interval_cycles`) | full-1 bench |
| cells | about 50,000 placed | 53,330 synthesized, 63,751 placed | full-1, 9800936 |
| SRAMs | eight fakeram_256x64 | eight, two halves of four banks, mirrored with pins east | full-1 |
| DRC, LVS | no class of error beyond a stock block's | pass (SRAMs as black boxes) | full-1, 3fe88f5 |
| electrical | Liberty slew and capacitance, a buffer at each port | 17 pins of one tie net at up to 2.79 ns, 9 `scan_out` ports without a buffer, **open** | full-1, 3fe88f5 |

Verification on the RTL (`signoff run`, run full-1): eleven bench runs pass,
100% of lines and branches covered, every mutant caught. The gate-level bench
fails only on the `RANGE` counter (fixed in the RTL at 0314054, netlist not
rebuilt yet). The four-state reset simulation in Icarus passes, and so does
the scan shift simulation of all 16 chains. The run records are in `runs/`.

## Tools

The project needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus
Verilog 13, KLayout, Python 3, GNU make, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, and the machine's
`signoff` command, which is the project's sign-off. Only a `SIGNOFF PASS`
from it counts as signed off.

## Test command

```
make ci
```

This runs two lanes side by side on eight pinned threads. The function lane (3
threads) runs the model's self-test, regenerates the test cases and compares
them with the committed ones, and runs `signoff run signoff/parula_fgu.toml
--only lock,design,bench,coverage,mutants` and the four-state reset
simulation. The flow lane (5 threads) runs `make ci-flow`, which goes through
synthesis, floorplan, scan swap, grid and slices to global placement and the
scan stitch (`3_global.odb`, `3_global.v`), and checks the slices and the
floorplan targets on that database. The scan shift simulation on its netlist
then runs beside `signoff run --early` on the database, which also takes the
function lane's threads once that lane is done. Port buffers, repair, detailed
placement and the placement reports come only with `make place`.

The flow lane fails on an unconstrained endpoint (`signoff run --early`), a
constraint that matches nothing (every stage and `--early`), a macro outside
the die, overlapping another, unfixed or in the wrong orientation (floorplan
check), and a supply net without terminals (grid stage).

`FLOW_THREADS` and `CHECK_THREADS` change the split, and every step prints its
time. `.ci/run` installs the Debian packages it uses and calls it. On a clean
clone it took about 23 minutes, over the aim of 20, because synthesis and
global placement run mostly on one core (`runs/ci-1.rst`).

## Sign-off

```
make signoff
```

This rebuilds every stage from the committed files to GDS, ECO included, and
the hand-off views, then runs `signoff run signoff/parula_fgu.toml` in full
and the project's own checks on the final layout: slice registers in their
slices and in bit order, the floorplan, pin sides, chains and SLVT share, the
scan shift simulation on the final netlist and the four-state reset
simulation (`scripts/signoff.sh`). It takes about four hours on 8 threads and
runs outside CI. Add `SIGNOFF_RECORD=--record` to write `runs/signoff.csv`.

## RTL freeze

The RTL is frozen. The freeze was declared on the RTL of commit b11e2c4, and
every later change to `rtl/` names the report, design review finding or
failing test that requires it. Three changes came since:

| commit | change | required by |
|---|---|---|
| 0314054 | `RANGE` counter counts on the registered start pulse | gate-level bench of run full-1 |
| c2c27f2 | spline unit stores only the square and cube bits that can change | `signoff` rtl check of run full-1 (design review V1) |
| 9831635 | status counters increment through the prefix adder | placement of run ci-1 at -436 ps on the counters (design review V8) |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `parula_fgu` |
| `tb/` | self-checking top-level testbench, eleven runs |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases (written by `model/gen_cases.py`) |
| `tests/unit/` | unit tests of each RTL unit |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, shared `parula_fgu.sdc` and `variation.sdc`, and the flow's own `flow.sdc` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks and simulations |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `runs/` | run table, run records, layout picture |

`make` builds the stages in `build/flow/` (synth, floorplan, scan, pdn,
slices, place, cts, route, eco, post, final, views); a stage reruns when the
content of its inputs changes. `make global` stops inside placement, after
global placement and the scan stitch, as CI does, and `make place` repeats
those steps in its own session. The hand-off views (`make views`) are the GDS,
a LEF abstract, Liberty timing models at SS, TT and FF written one corner a
session, the netlist, SPEF and the functional SDC, in `build/flow/views/`.
