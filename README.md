# Parula-FGU

Parula-FGU is the field gather engine of one compute tile of a plasma
simulation accelerator. For each particle it reads the potential mesh around
the particle from a ping-pong brick buffer of eight 256x64 SRAMs, folds
central differences into fourth-order B-spline weights, and returns the
electric field as a 120-bit record. It is one flat ASAP7 macro, `parula_fgu`,
built for 1.0625 GHz (941.176 ps) at SS with ten product lanes: one z column a
cycle, one particle every 32 cycles.

![Routed layout of run full-15](runs/full-15.png)

The picture shows the routed layout of run full-15 on M2 to M7, which is
release 1.2's: the eight SRAMs against the north edge in the west (no layout
in the kit, so only the wires that cross them show), the M7 supply straps
that are the block's power pins, and the datapath east of and below the
memories.

**Status: release 1.2 (dfb043a, run full-15) is signed off.** Run full-15
is one `make signoff THREADS=14 SIGNOFF_RECORD=--record` from a clean
checkout of dfb043a with an empty build folder: `SIGNOFF PASS` with 28
checks and all 7 own checks passing, setup +15.4 ps and hold +10.06 ps at
sign-off, and `make release` on that build passes (29 checks, the record
18 of 18; `runs/full-15.rst`). `runs/signoff.csv` is run full-15's record.

**Toward release 1.3: a spare-cell pool for metal-only ECOs, not yet signed
off.** The head adds to the flow a pool of 48 groups of 20 spare cells (960
cells, 118.3 um^2, 1.6% of the standard-cell area), placed after global
placement and fixed (plan, Spare cells). A spare check holds the final
database to the plan, and `make eco-metal` maps an RTL change onto the
spares and reroutes only the changed nets. The rehearsal of the next ECO,
STATUS bit 6 (`runs/eco-1.rst`), used 29 spares in 9 groups, each within
19.5 um of the logic it taps, on a trial's routed database (`runs/spares-1.rst`).
`signoff`'s `frozen` (base layers), `equiv` and `rtl` passed on it against
the patched RTL; `slack` failed on the trial database's own misses, since
it had not been through the ECO, post-route and repair stages.
The testbench now passes from random start states (V26, `runs/bench-3.rst`).
Run full-16, one `make signoff THREADS=14` of 41752c6 from an empty build
folder, gives `SIGNOFF PASS` with 30 checks and the 7 own checks passing,
with the spares' supply pins on `VDD` and `VSS`; setup +15.7 ps, hold
+9.53 ps at FF (below release 1.2's +10 ps aim), 18.261 mW of logic,
register and clock power (`runs/full-16.rst`). Still open for release 1.3:
a `make signoff` with the record from a clean clone and `make release`,
hold at FF, the pool's power and the rehearsal on the release's final
database.

Release 1.2 has release 1.1's RTL, constraints, outline, pins and budgets.
Its flow recovers power and area from release 1.1's cell account
(`runs/cells-1.rst`):

- synthesis releases the prefix adders' `keep` after mapping, which removes
  the dead cells that it held (design review A4);
- placement keeps neither ABC's buffers nor the timing-driven placer's, and
  buffers only on placed wires, for slew, capacitance and fanout;
- the clock leaves are `BUFx4` without dummy loads (A5), and the clock tree
  stage moves late port-register leaves toward the mean arrival of all
  `clk` registers, up to three tries a leaf (A6, V27, V28);
- the scan stitch removes the tie cells that it leaves unloaded;
- the repair stage gives logic cells and registers with 40 ps of setup to
  spare their slower-threshold twin (A7), counts slew, capacitance and hold
  short of 10 ps as misses (V29, V30), and holds input paths at FF 12 ps
  above the hold margin against its own reference register (V31).

Against release 1.1 it has 14.6% fewer cells, 16.5% less cell area, 22.6%
less wire and 14.3% less logic, register and clock power on the sign-off
workload, with the setup and hold margins kept. The power aim of 15% is
missed by 0.146 mW after three attempts (below). Runs full-12 to full-14
(`runs/full-12.rst` to `runs/full-14.rst`) are the attempts before it, each
with the cause of its miss.

### Release 1.2 against release 1.1

| aim of release 1.2 | release 1.1 (run full-11) | release 1.2 (run full-15) | verdict |
|---|---|---|---|
| setup at SS at least +10 ps | +15.1 ps | +15.4 ps | met |
| hold at SS and FF at least +10 ps | +27.5 / +10.0 ps | +31.7 / +10.06 ps | met |
| port paths at FF at least +6 ps (views' timing, from inputs / to outputs) | +9.2 / +43.0 ps | +11.7 / +61.4 ps (+9.0 ps from inputs in `shift`) | met |
| port register skew at SS, at most 47.1 ps | 36.4 ps | 32.2 ps | met |
| clock-pin slew at TT, at most 60 ps | 47.8 ps | 45.5 ps | met |
| logic + register + clock power, at most 17.99 mW | 21.159 mW | 18.136 mW (-14.3%) | missed by 0.146 mW after three attempts |
| cells in `signoff`'s count, at most 56,425 | 62,695 | 53,561 (-14.6%) | met |
| cell area | 8,590.9 um2 | 7,174.3 um2 (-16.5%) | reported |
| SLVT share of the final cells, at most 32% | 7.4% | 5.1% (2,746 cells) | met |
| latency and particle interval unchanged | 47 and 32 cycles | 47 and 32 cycles | met |
| every other check and own check | pass | pass | met |

Power on the sign-off workload at TT, by `signoff`'s groups:

| group | release 1.1 | release 1.2 | change |
|---|---|---|---|
| combinational | 12.370 mW | 9.542 mW | -22.9% |
| registers (sequential) | 5.206 mW | 5.667 mW | +8.8% |
| clock network | 3.583 mW | 2.927 mW | -18.3% |
| logic, register and clock | 21.159 mW | 18.136 mW | -14.3% |
| leakage (in the above and the SRAMs) | 1.137 mW | 1.079 mW | -5.1% |
| SRAMs (view tables plus the assumed 3.5 mW each) | 52.15 mW | 52.14 mW | |
| total | 73.31 mW | 70.27 mW | -4.1% |

Cells and power on the sign-off workload by kind (`runs/cells-1/run.sh` and
`runs/full-15/compare_account.py`; release 1.1's account is run full-10's,
the same layout as run full-11's):

| kind | cells, 1.1 | cells, 1.2 | mW, 1.1 | mW, 1.2 |
|---|---|---|---|---|
| SRAM macros | 8 | 8 | 24.150 | 24.139 |
| synthesized logic | 44,445 | 42,403 | 7.504 | 7.197 |
| scan flops (SDFH) | 4,502 | 4,502 | 5.202 | 5.662 |
| clock tree buffers (CTS) | 548 | 547 | 3.100 | 2.497 |
| electrical repair buffers | 127 | 1,010 | 0.000 | 0.976 |
| hold buffers | 1,357 | 2,560 | 0.278 | 0.458 |
| fanout repair buffers | - | 607 | - | 0.384 |
| long-wire buffers | 28 | 571 | 0.000 | 0.372 |
| clock gate delay buffers | 4 | 48 | 0.014 | 0.152 |
| SRAM early clock branch | 8 | 8 | 0.124 | 0.124 |
| clock tree delay buffers (CTS latency) | 15 | 13 | 0.131 | 0.103 |
| setup repair buffers | 667 | 574 | 0.060 | 0.073 |
| port buffers | 451 | 451 | 0.065 | 0.063 |
| clock gates (RTL wrappers) | 35 | 35 | 0.029 | 0.028 |
| setup repair clones | 23 | 36 | 0.007 | 0.020 |
| register skew buffers | 39 | 13 | 0.088 | 0.012 |
| axi_clk insertion delay | 5 | 7 | 0.008 | 0.011 |
| reset synchronizer flops | 4 | 4 | 0.004 | 0.004 |
| input hold buffers (repair stage) | - | 13 | - | 0.000 |
| tie cells (repair_tie_fanout) | 175 | 159 | 0.000 | 0.000 |
| fanout (gain) buffers | 7,098 | - | 3.038 | - |
| timing-driven placement buffers | 3,015 | - | 1.419 | - |
| clock tree dummy loads (CTS) | 149 | - | 0.089 | - |
| sum | 62,703 | 53,569 | 45.309 | 42.275 |

Registers and logic by unit (clock network and SRAMs left out):

| unit (registers and logic) | cells, 1.1 | cells, 1.2 | mW, 1.1 | mW, 1.2 |
|---|---|---|---|---|
| u_z_stage | 16,728 | 15,486 | 7.675 | 6.937 |
| u_xy_stage | 8,216 | 7,105 | 2.978 | 2.389 |
| u_weights_2d | 6,965 | 5,590 | 2.065 | 1.722 |
| u_buffer | 1,374 | 1,227 | 1.371 | 1.371 |
| u_brick_loader | 1,813 | 1,704 | 1.257 | 1.022 |
| u_front_end | 18,915 | 15,768 | 1.031 | 0.747 |
| u_align | 1,419 | 1,232 | 0.691 | 0.595 |
| u_sequencer | 398 | 336 | 0.199 | 0.172 |
| u_particle_in | 865 | 770 | 0.155 | 0.145 |
| u_field_out | 2,767 | 2,088 | 0.064 | 0.048 |
| u_admit | 76 | 60 | 0.028 | 0.023 |
| u_axi_regs | 488 | 435 | 0.021 | 0.020 |
| u_status | 1,386 | 878 | 0.029 | 0.009 |
| u_command_sync | 20 | 15 | 0.005 | 0.005 |
| u_core_reset | 7 | 7 | 0.003 | 0.003 |
| u_axi_reset | 7 | 7 | 0.001 | 0.001 |
| (top) | 448 | 182 | 0.004 | 0.000 |

Other figures: wire length 419.0 mm against 324.2 mm (-22.6%), vias
626,963 against 538,361, utilization 60.5% against 54.5% of the core,
IR drop 1.75% against 1.75%, and `signoff`'s clock skew figure 60.3 ps
against 120.5 ps. That figure is the spread of all `clk` register clock
arrivals at SS: in run full-15 from `u_sequencer.info[80]` (235.7 ps) to
the front end's `slot_taps[1].weights_y` registers behind their clock gate
(356.2 ps), read with `runs/full-14/arrivals.tcl` on the final database and
its SPEF. The specification limits the port register skew, above.

Run time per stage on 14 threads (`runs/full-12/stage_times.py`), minutes:

| stage | synth | floorplan to slices | place | cts | route | eco | post-route | repair | final and views | total |
|---|---|---|---|---|---|---|---|---|---|---|
| release 1.1 (run full-11) | 7.7 | 3.0 | 22.5 | 6.1 | 54.2 | 56.7 | 23.2 | 3.3 | 10.5 | 187.2 |
| release 1.2 (run full-15) | 5.2 | 1.8 | 8.5 | 29.5 | 47.7 | 29.8 | 35.4 | 33.9 | 10.4 | 202.2 |

The clock tree stage's port step reads each move at once, and the repair
stage's 26 rerouted nets cost one detailed route of the whole die. The
sign-off and the own checks took 18 minutes more in run full-11 and 16 in
run full-15.

What limits the power (`runs/full-15.rst`, `runs/full-14.rst`): register
power rose to 5.667 mW because registers now drive their loads without
the placement's gain buffers and 1,014 of the 4,502 scan registers stay
LVT on paths with less than 40 ps of setup to give; 2,573 hold buffers
against 1,357 (2,560 and the repair stage's 13; their paths by cause on
run full-12's layout are in `runs/full-12.rst`); and the clock network's
2.927 mW behind 35 clock gates. The power figure is no item of `signoff`,
whose power check passes, so it has no row in `signoff/pending`.

![Placement of run full-9](runs/full-9-place.png)

The placement of runs full-9 to full-11 (release 1.1's placement): the
SRAMs against the north edge, the bit-ordered slices east of them, and the
front end and the 2-D weights in their fences along the south edge
(outlined). Release 1.2 keeps the floorplan, slices and fences.

## Targets and results

Figures are from run full-15 (one `make signoff` of dfb043a from an empty
build folder, `runs/full-15.rst`, sign-off record `runs/signoff.csv`),
whose verdict is `SIGNOFF PASS`. Release 1.1's figures are in
`runs/full-11.rst` and release 1.0's in `runs/full-6.rst`.

| target | specification | measured (run full-15, dfb043a) |
|---|---|---|
| core clock at SS, setup | 941.176 ps, 28 ps uncertainty, 5% OCV | setup slack +15.4 ps, the worst over both modes and all corners (`signoff` slack); release 1.2 aims at +10 ps |
| hold at FF | 8 ps uncertainty | hold slack +10.06 ps, the worst over both modes and all corners; port paths +11.7 ps from the inputs at FF in the views' timing (plan: at least 6) |
| AXI clock | 1,882.353 ps, synchronous to the core | met (in the slack figures above) |
| scan shift | 10 ns | met (mode `shift`) |
| particle and field port budgets | 612 ps in and out, against the mean clock arrival | met |
| port register clock skew | within 47.1 ps of the mean arrival on `clk` (`signoff` clocks) | 32.2 ps at SS, 22.2 ps at TT, 23.8 ps at FF |
| brick stream budget | 425 ps | met |
| AXI4-Lite budget | 750 ps of 1,882 ps | met |
| clock-pin slew | 60 ps at TT (sign-off) | 45.5 ps, no pin over |
| outline | die area at most 24,650 um2, aspect 1.47 to 1.53 | 191.376 x 127.440 um (24,389 um2), aspect 1.502, 53.0% placed, 54.5% final (`signoff` goals) |
| pin sides | brick west, particle and field east, AXI, clocks and scan north | as planned (`scripts/check_floorplan.tcl`) |
| routing layers | signal M1 to M7, M8 and M9 for the chip | M2 to M7, supply pins on M7 (`signoff` routing) |
| SLVT share | at most 32% of cells | 14.0% placed, 5.1% final |
| static IR drop | 3% per rail, 3.5 mW per SRAM | 1.75% VDD, 1.73% VSS at the SRAM pins |
| power | (no limit) | 70.27 mW on the sustained workload at TT, SRAMs at an assumed 3.5 mW each on top of their view's placeholder tables |
| scan | 16 chains, clock gating throughout | 16 chains, 4,502 flops, 35 clock gates; shift simulation passes on the final netlist |
| slices | bank capture, alignment, z stage and xy stage in bit-ordered slices | all 2,300 registers of the four units (and 39 weight registers) in their slices and in bit order on the final layout |
| fences | front end and 2-D weights in the south strip | every listed cell within 2 um of its fence on the placed and final layouts |
| latency | at most 53 cycles | 47 cycles (`bench_latency_cycles`) |
| particle interval | 32 cycles | 32 cycles (`bench_particle_interval_cycles`) |
| cells | about 50,000 placed | 51,966 synthesized, 54,372 placed, 53,561 in `signoff`'s count |
| SRAMs | eight fakeram_256x64 | eight, two halves of four banks, mirrored with pins east |
| DRC, LVS | no class of error beyond a stock block's | pass (SRAMs as black boxes) |
| electrical | Liberty slew and capacitance, a buffer at each port | pass (worst data slew 318.6 ps of 320 at SS) |

Verification in run full-15 (`signoff run`): every bench run passes on the
RTL, and on the synthesized and final netlists from three random starts and
the all-ones start (24 of 24); 100% of lines and branches are covered, 30
of 30 mutants and 20 of 20 control mutants are caught, the final netlist is
proved equal to the synthesized one register by register, each of the
eight deliberate faults fails `reset_ports`, and the scan shift simulation
of all 16 chains on the final netlist and the four-state reset simulation
in Icarus pass. The run records are in `runs/`.

## Releases

A release is named by the commit of its RTL, constraints and flow scripts.
The repository carries no tags.

| release | commit | runs | verdict |
|---|---|---|---|
| 1.0 | 4abb766 | full-6 on run full-4's build up to the post-route stage (`runs/full-6.rst`); release run `signoff run signoff/parula_fgu.toml --release` on that build (`runs/release-1.rst`) | `SIGNOFF PASS`, 28 checks and 29 with the record; setup +0.1 ps, hold +10.2 ps |
| 1.1 | 269d7ec | full-11, one `make signoff THREADS=14 SIGNOFF_RECORD=--record` from an empty build folder, and `make release` on that build (`runs/full-11.rst`) | `SIGNOFF PASS`, 28 checks, and the release run passes (29 checks with the record); setup +15.1 ps, hold +10.0 ps |
| 1.2 | dfb043a | full-15, one `make signoff THREADS=14 SIGNOFF_RECORD=--record` from an empty build folder, and `make release THREADS=14` on that build (`runs/full-15.rst`) | `SIGNOFF PASS`, 28 checks, and the release run passes (29 checks with the record); setup +15.4 ps, hold +10.06 ps; 53,561 cells, 18.136 mW of logic, register and clock power |

Release 1.0 adds to its commit the run records, the sign-off record of run
full-6 and the integration notes, which carried that build's clock, power
and scan figures. Release 1.1 is b5e738d (run full-10, `SIGNOFF OPEN` on a
testbench fault, `runs/full-10.rst`) with that fault mended in the testbench
and the post-route stage's copy of the detailed-route retry moved into
`flow/reroute.tcl`. Release 1.2 adds to 269d7ec the testbench run
`reset_ports` with its faults in `tests/faults/` and
`signoff/parula_fgu.toml` (run bench-2, `runs/bench-2.rst`), and the power
and area work in the synthesis, placement, scan stitch, clock tree and
repair scripts (runs full-12 to full-15). The commits after dfb043a up to
7ef22e6 change the run records, the integration notes and this file only;
later ones add the spare pool toward release 1.3 (status above).
`runs/signoff.csv` is run full-15's record.

Signed off for each release: every check of `signoff` in both modes at SS,
TT and FF, and the own checks. Open, and estimates rather than
measurements: the SRAM view is typical-only and its power is assumed (3.5
mW per SRAM on top of the view's placeholder tables, `runs/cells-1.rst`),
so the SRAM paths, the rail currents and the IR drop rest on it.

Open after release 1.2:

- Logic, register and clock power: 18.136 mW against the 17.99 mW aimed
  at (15% below release 1.1), after three attempts; what limits it is
  above.
- Hold at FF (+10.06 ps) meets the 10 ps aimed at with 0.06 ps to spare:
  the repair stage works to a 10 ps hold margin, and its swaps take back
  any that would cut into it.
- The `axi_clk` registers arrive later than the `clk` registers after
  routing: at SS the port registers' mean is 320.7 ps on `axi_clk` and
  296.7 ps on `clk` (release 1.1: 274.6 and 275.7 ps), since the clock tree
  stage balances the two trees on the placement's wire estimate and
  routing brings the larger `clk` tree in further. The block's timing
  includes it; the integration notes give the figures.
- The RTL from random start states failed 74 of 300 seeds of `reset_ports`
  at cycle 3, because the reset pins were low from time zero. Since
  ca25e75 the testbench starts both pins high and pulls them low 10 ps
  later, and the RTL passes 300 of 300 seeds of `reset_ports` and 100 of
  100 of every other run (design review V26, `runs/bench-3.rst`). Release
  1.2's own bench is unchanged.
- CI's time against the 20 minutes aimed at (design review V19): met by
  the last five runs (750 s to 1,139 s), missed beside a sign-off run
  before them; see the test command below.

The integration notes (`doc/integration.rst`) and the hand-off views
(`make views`) carry run full-15's figures: its clock tables, chip
constraints and power.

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

This runs on eight pinned threads. Synthesis runs on one of them while the
function lane takes the other seven: the model's self-test, the test cases
regenerated and compared with the committed ones, `signoff run
signoff/parula_fgu.toml --only lock,design,bench,coverage,mutants` and the
four-state reset simulation. The flow then takes all eight threads through
floorplan, scan swap, grid and slices to global placement and the scan stitch
(`3_global.odb`, `3_global.v`), where the spare groups are placed. After
that the slice, floorplan and spare checks on that database and the scan
shift simulation on its netlist run beside
`signoff run --early` on the database. Port buffers, repair, detailed
placement and the placement reports come only with `make place`.

The flow lane fails on an unconstrained endpoint (`signoff run --early`), a
constraint that matches nothing (every stage and `--early`), a macro outside
the die, overlapping another, unfixed or in the wrong orientation (floorplan
check), and a supply net without terminals (grid stage).

`CI_THREADS` changes the thread count, and every step prints its time.
`.ci/run` installs the Debian packages it uses and calls it. Runs of
`.ci/run` with an empty HOME on clean clones, each 9 of 9 passed:

| commit | time | synthesis | flow | machine |
|---|---|---|---|---|
| 269d7ec (release 1.1) | 1,231 s | 335 s | 815 s | beside a sign-off run |
| fcd6bfb | 1,102 s | 286 s | not recorded | otherwise idle |
| 20a02a9 (flow of de6942d) | 1,139 s | 432 s | 584 s | beside a four-thread flow run |
| bbebdd1 | 1,003 s | 429 s | 482 s | beside run full-13's synthesis and placement |
| d45c880 | 1,135 s | not recorded | not recorded | beside a seven-thread repair-stage trial |
| ed0a96b | 766 s | 323 s | 358 s | beside an eight-thread trial's views |
| 7ef22e6 (release 1.2's records) | 750 s (746 s by its own count) | 309 s | 354 s | otherwise idle, after run full-15 |
| 8ef7519 (spare pool) | 1,118 s | 403 s | not recorded | beside an eight-thread flow trial and a six-thread clock tree trial |
| 094d682 (spare check in CI) | 1,100 s | 403 s | 593 s | beside a twelve-thread ECO-stage trial |
| 41752c6 (spare supply pins) | 565 s | 235 s | 277 s | beside run full-16's placement and clock tree stages |

The critical path is synthesis and the two global placements of the fenced
floorplan. The aim of 20 minutes (design review V19) was met by every run
since 20a02a9; runs beside sign-off runs missed it before (1,231 s).

## Sign-off

```
make signoff
```

This rebuilds every stage from the committed files to GDS, ECO included, and
the hand-off views, then runs `signoff run signoff/parula_fgu.toml` in full
and the project's own checks on the final layout: slice registers in their
slices and in bit order, the floorplan, pin sides, chains and SLVT share, the
spare pool (`scripts/check_spares.tcl`), the scan shift simulation on the
final netlist and the four-state reset simulation (`scripts/signoff.sh`),
and draws the IR drop map. From an empty
build folder, run full-15 took 3 hours 22 minutes to the views and 16
minutes more for the sign-off and the own checks on 14 threads
(`THREADS=14`, `runs/full-15.rst`). It runs outside CI. Add
`SIGNOFF_RECORD=--record` to write `runs/signoff.csv`. `make release` then
runs `signoff run signoff/parula_fgu.toml --release` on the same build (15
minutes on 14 threads in run full-15); the command refuses `--record` and
`--release` together, since the release run compares its figures with the
record.

## Metal-only ECO

```
make eco-metal ECO_PATCH=<RTL patch> [ECO_DIR=build/eco]
make signoff-eco ECO_PATCH=<RTL patch>
```

The first copies the final database, synthesizes the patched RTL, maps the
difference onto free spare cells (`flow/eco_patch.py`), wires them in,
reroutes the changed nets and writes the patched database, netlist, GDS,
chain table and a report of the spares used and the layers changed. The
second runs `signoff` on it with the base layers frozen and with `equiv`
and `rtl` judged against the patched RTL. Rehearsal eco-1 took 62 minutes
for the first (`runs/eco-1.rst`).

## RTL freeze

The RTL is frozen. The freeze was declared on the RTL of commit b11e2c4, and
every later change to `rtl/` names the report, design review finding or
failing test that requires it. Four changes came since:

| commit | change | required by |
|---|---|---|
| 0314054 | `RANGE` counter counts on the registered start pulse | gate-level bench of run full-1 |
| c2c27f2 | spline unit stores only the square and cube bits that can change | `signoff` rtl check of run full-1 (design review V1) |
| 9831635 | status counters increment through the prefix adder | placement of run ci-1 at -436 ps on the counters (design review V8) |
| 93796a4 | comments of `fgu_brick_loader` and `fgu_admit` say that the readies follow `enable` of the cycle before; comment lines only, no logic changed | interface specification, Brick stream and Resets at the ports |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `parula_fgu` |
| `tb/` | self-checking top-level testbench, twelve runs |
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
those steps in its own session. The hand-off views are listed below.

## Hand-off views

| view | path in the build folder | built by |
|---|---|---|
| layout (GDS) | `build/flow/views/parula_fgu.gds` | `make views` |
| LEF abstract | `build/flow/views/parula_fgu.lef` | `make views` |
| netlist | `build/flow/views/parula_fgu.v` | `make views` |
| parasitics (SPEF) | `build/flow/views/parula_fgu.spef` | `make views` |
| Liberty timing model, functional mode | `build/flow/views/parula_fgu_<corner>.lib` | `make views` |
| chip constraints (SDC) | `build/flow/views/parula_fgu_<mode>_<corner>.sdc` | `make views` |
| clock arrival table | `build/flow/views/parula_fgu_clocks_<mode>_<corner>.txt` | `make views` |

The corner is `ss`, `ff` or `tt` and the mode `func` or `shift`. The chip
constraints name only ports and clocks. Each port delay is the block's budget
moved to the clock edge at the block's clock port by the clock arrival at the
register that the block's own constraints count from, which is why they come
per corner. The clock table gives the insertion delay of each clock and the
earliest and latest arrival at the port registers. Each session times the
block with its own constraints and with the chip constraints and stops when a
path from an input or to an output differs by more than 1 ps.
`scripts/check_lef.py` then checks the abstract against the pin plan, the
netlist's ports and the die, and `make check-lef-test` shows it failing on
damaged copies.
