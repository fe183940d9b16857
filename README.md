# Parula-FGU

Parula-FGU is the field gather engine of one compute tile of a plasma
simulation accelerator. For each particle it reads the potential mesh around
the particle from a ping-pong brick buffer of eight 256x64 SRAMs, folds
central differences into fourth-order B-spline weights, and returns the
electric field as a 120-bit record. It is one flat ASAP7 macro, `parula_fgu`,
built for 1.0625 GHz (941.176 ps) at SS with ten product lanes: one z column a
cycle, one particle every 32 cycles.

![Placement of run place-4](runs/place-4.png)

The picture shows run place-4 after global and detailed placement: the eight
SRAMs (grey) in the west with their pins facing east, bank capture (blue),
alignment (purple), z stage (red), 2-D weights (orange), xy stage (yellow),
front end (cyan) and the brick loader (green) by their registers, and all
other cells in light grey.

**Status: not signed off.** The current design has been taken through
placement only. The first clock tree and global route ran on an earlier
placement (run route-1: no overflow, hold met at SS and FF, setup -111.5 ps
in a stage since fixed); detailed routing, GDS and the full sign-off run are
not done yet, so several targets below have no measured figure, and the RTL
is not frozen.

## Targets and results

| target | specification | measured | run and commit |
|---|---|---|---|
| core clock at SS, setup | 941.176 ps, 28 ps uncertainty, 5% OCV | WNS +9.2 ps, TNS 0 at placement, ideal clock | place-4, b11e2c4 |
| hold at FF | 8 ps uncertainty | not run (no clock tree yet) | |
| AXI clock | 1,882.353 ps, synchronous to the core | met at placement, ideal clock | place-4, b11e2c4 |
| scan shift | 10 ns | constrained in `constraints/shift.sdc`; no timing after a tree yet | |
| particle and field port budgets | 612 ps in and out | in the SDC, against the mean clock arrival; judged only after a tree | |
| brick stream budget | 425 ps | in the SDC; judged only after a tree | |
| AXI4-Lite budget | 750 ps of 1,882 ps | in the SDC; judged only after a tree | |
| outline | 1.5:1, 53% start | 191.376 x 127.440 um die, aspect 1.502, 53.05% at the floorplan, 58.6% placed | place-4, b11e2c4 |
| pin sides | brick west, particle and field east, AXI, clocks and scan north | as planned (`scripts/check_floorplan.tcl`) | place-4, b11e2c4 |
| routing layers | signal M1 to M7, router from M2 | flow settings M2-M7, held by the floorplan check; no routing yet | |
| SLVT share | at most 32% of cells | 9.0% | place-4, b11e2c4 |
| static IR drop | 3% per rail, 3.5 mW per SRAM | not run | |
| scan | 16 chains, clock gating throughout | 16 chains (296 or 297 flops each on `clk`, 62 on `axi_clk`), shift simulation passes; 4 reset-synchronizer flops stay out | place-4, b11e2c4 |
| latency | at most 53 cycles | 47 cycles (`bench_latency_cycles`) | signoff bench, b11e2c4 |
| particle interval | 32 cycles | 32 cycles (`bench_particle_interval_cycles`) | signoff bench, b11e2c4 |
| cells | about 50,000 placed | 53,338 synthesized, 63,704 placed | place-4, b11e2c4 |
| SRAMs | eight fakeram_256x64 | eight, two halves of four banks, mirrored with pins east | place-4, b11e2c4 |

Verification on the RTL (`signoff run --only lock,design,bench,coverage,mutants`,
commit b11e2c4): eleven bench runs pass, 100% of lines and branches covered,
30 of 30 mutants and 20 of 20 control mutants caught. The four-state reset
simulation in Icarus passes, and so does the scan shift simulation of all 16
chains of the placed netlist. The run records are in `runs/`.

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

This runs the model's self-test, regenerates the test cases and compares them
with the committed ones, runs `signoff run signoff/parula_fgu.toml --only
lock,design,bench,coverage,mutants`, the four-state reset simulation, the flow
through placement with its floorplan and slice checks, the scan shift
simulation on the placed netlist, and `signoff run --early` on the placed
database. `.ci/run` installs the Debian packages it uses and calls it.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `parula_fgu` |
| `tb/` | self-checking top-level testbench, eleven runs |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases (written by `model/gen_cases.py`) |
| `tests/unit/` | unit tests of each RTL unit |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, shared `parula_fgu.sdc`, `variation.sdc` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks and simulations |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `runs/` | run table, run records, layout picture |

`make` builds the stages in `build/flow/` (synth, floorplan, scan, pdn,
slices, place); a stage reruns when the content of its inputs changes.
