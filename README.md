# Parula-FGU

Parula-FGU is the field gather engine of one compute tile of a plasma
simulation accelerator. For each particle it reads the potential mesh around
the particle from a ping-pong brick buffer of eight 256x64 SRAMs, folds
central differences into fourth-order B-spline weights, and returns the
electric field as a 120-bit record. It is one flat ASAP7 macro, `parula_fgu`,
built for 1.0625 GHz (941.176 ps) at SS with ten product lanes: one z column a
cycle, one particle every 32 cycles.

![Routed layout of run full-10](runs/full-10.png)

The picture shows the routed layout of run full-10 on M2 to M7, which is also
release 1.1's (run full-11 built the same layout):
the eight SRAMs against the north edge in the west (no layout in the kit, so
only the wires that cross them show), the M7 supply straps that are the
block's power pins, and the datapath east of and below the memories.

**Status: release 1.1 (269d7ec, run full-11) is signed off.** Run full-11
is one `make signoff THREADS=14 SIGNOFF_RECORD=--record` from a clean
checkout of 269d7ec with an empty build folder: `SIGNOFF PASS` with every
own check passing, setup +15.1 ps and hold +10.0 ps at sign-off, and
`make release` on that build passes (`runs/full-11.rst`). Release 1.1's
commit is b5e738d's flow and RTL with the testbench's `reset_both` race
mended (`runs/bench-1.rst`), which had kept run full-10 at `SIGNOFF OPEN`.

The head's testbench adds run `reset_ports` to release 1.1's: every reset
asserted while each ready or valid output that it governs is high, judged
from the first edge of its clock, with eight deliberate faults that it must
catch (`runs/bench-2.rst`). Run bench-2, `signoff run` of the head's bench on
run full-11's build folder (release 1.1's layout), gave `SIGNOFF PASS` with
30 checks, `faults` and `record` among them, and every figure but the RTL
simulation time equal to run full-11's.

The flow of de6942d and 3af3059 recovers power and area: the dead cones
of the prefix adders go after mapping, placement buffers only on placed
wires for slew, capacitance and fanout, the clock leaves are `BUFx4` without
dummy loads, and the clock tree stage moves late input port leaves toward
the core mean. Run full-12, one `make signoff THREADS=14` of de6942d from an
empty build folder, gave `SIGNOFF FAIL` on one item, the port register
skew (55.1 ps against at most 47.1), with every other check and own check
passing. Against release 1.1 it has 53,138 cells in
`signoff`'s count (-15.2%), 321.4 mm of wire (-23.3%), 18.39 mW of logic,
register and clock power on the workload (-13.1%, 0.40 mW short of the
-15% aimed at), setup +15.3 ps, and hold +4.9 ps at FF against the +10 ps
aimed at (`runs/full-12.rst`).

bbebdd1 mends the port step's reference (it read late arrivals against the
SDC's mean of early and late ones, 15 ps lower, design review V28), takes
output port registers and gated branches too, and adds to the repair stage
a power recovery by slower threshold twins and hold short of 10 ps as a miss
(A7, V29). Run full-13, one `make signoff THREADS=14` of bbebdd1 from an
empty build folder, gave `SIGNOFF FAIL` on the port register skew (50.2 ps),
the clock-pin slew (135.8 ps against 60) and 27 data pins 3.8 ps over their
slew limit, with setup +15.5 ps, hold +10.0 ps at FF, 53,793 cells and
18.36 mW (0.37 mW over the aim; a fault kept every register out of the
power recovery, V30 and A7 in the design review). The new step hung 20 port registers by
their clock pins on trunk nets far from the nets' drivers: 135.8 ps of
clock-pin slew at TT on 12 pins against the 60 ps limit, and the worst
setup path came out of routing at -34 ps, which the repair stage's 171
faster swaps took back to +15.5 ps (`runs/full-13.rst`).

0854449 bounds each port move's slew, tries up to three nets a leaf and
keeps a move only within 25 ps ahead of the mean (V28). Run full-14, one
`make signoff THREADS=14 SIGNOFF_RECORD=--record` of 0854449 from an empty
build folder, passed every item of every check: port register skew
32.2 ps, clock-pin slew 45.5 ps, data slew 318.6 ps of 320. Its verdict was
`SIGNOFF FAIL` only because run full-13's five rows in `signoff/pending`
had nothing left to cover. 9489566 empties that file, and its `make
signoff` in the same build folder (no flow stage redone) gave `SIGNOFF
PASS`, 28 checks, with all 7 own checks; `make release` on that build
passed (29 checks, the record 18 of 18). It has 53,548 cells (-14.6% against release 1.1), 18.135 mW
(-14.3%, 0.145 mW over the aim after the third attempt), setup +15.6 ps,
hold +22.5 ps at SS and +3.5 ps at FF (`runs/full-14.rst`). The hold at FF
misses the +10 ps aimed at on an input path: the reference register that
the SDC times inputs from moved between the repair stage's session and
sign-off's (V31). The head's repair stage holds input paths 12 ps above
the margin: trial r16, that stage on a copy of run full-14's build, gave
13 hold buffers and +10.06 ps at FF in sign-off, with every other check
passing but the record comparison with release 1.1. No full run of the
head has been made, and release 1.1 stays the signed-off release.

| figure | release 1.1 (run full-11) | run full-12 (de6942d) | run full-13 (bbebdd1) | run full-14 (0854449) |
|---|---|---|---|---|
| synthesized cells | 54,042 | 51,966 | 51,966 | 51,966 |
| cells in `signoff`'s count | 62,695 | 53,138 | 53,793 | 53,548 |
| cell area | 8,590.9 um2 | 7,142.6 um2 | 7,195.3 um2 | 7,173.3 um2 |
| setup slack | +15.1 ps | +15.3 ps | +15.5 ps | +15.6 ps |
| hold slack at SS / FF | +27.5 / +10.0 ps | +28.8 / +4.9 ps | +20.9 / +10.0 ps | +22.5 / +3.5 ps |
| port register skew at SS | 36.4 ps | 55.1 ps (fails) | 50.2 ps (fails) | 32.2 ps |
| wire length | 419.0 mm | 321.4 mm | 325.1 mm | 324.2 mm |
| combinational / register / clock power | 12.370 / 5.206 / 3.583 mW | 9.627 / 5.843 / 2.915 mW | 9.511 / 5.843 / 3.003 mW | 9.542 / 5.667 / 2.927 mW |
| SLVT share, final | 7.4% | 14.9% | 4.6% | 5.1% |
| clock-pin slew at TT | 47.8 ps | 44.9 ps | 135.8 ps (fails) | 45.5 ps |
| flow run time to the views | 3 h 7 min | 2 h 41 min (beside other jobs) | 3 h 23 min (beside trials) | 2 h 46 min (beside a 6-thread trial for 10 min) |

Release 1.1 moves the SRAM block to the north edge, fences the front end and
the 2-D weights in the south strip during global placement
(`runs/place-6.rst`), gives useful skew at the clock tree stage
(`runs/skew-1.rst`), and ends the repair stage's work on the routed database
with threshold swaps: the logic cells of the worst paths take their faster
twin of the same footprint (RVT to LVT, LVT to SLVT), which changes no wire.
In runs full-10 and full-11 the post-route stage read +7.3 ps, and 57 swaps took it to
+15.1 ps, which `signoff` confirms (+15.053 ps). Release 1.0's buffers and
sizing at that point had read 7 to 15 ps better than their routed result;
they now run only on a miss, and did not run.

![Placement of run full-9](runs/full-9-place.png)

The placement of runs full-9 to full-11 (the same database): the SRAMs
against the north edge, the bit-ordered slices east of them, and the front
end and the 2-D weights in their fences along the south edge (outlined).

## Targets and results

Figures are from run full-11 (one `make signoff` of 269d7ec from an empty
build folder, `runs/full-11.rst`, sign-off record `runs/signoff.csv`), whose
verdict is `SIGNOFF PASS`. Every figure of `signoff` equals run full-10's
(`runs/full-10.rst`), since the layout is the same. Release 1.0's figures
are in `runs/full-6.rst`.

| target | specification | measured (run full-11, 269d7ec) |
|---|---|---|
| core clock at SS, setup | 941.176 ps, 28 ps uncertainty, 5% OCV | setup slack +15.1 ps, the worst over both modes and all corners (`signoff` slack); release 1.1 aims at +10 ps |
| hold at FF | 8 ps uncertainty | hold slack +10.0 ps, the worst over both modes and all corners; port paths +10.0 ps at FF in the flow (plan: at least 6) |
| AXI clock | 1,882.353 ps, synchronous to the core | met (in the slack figures above) |
| scan shift | 10 ns | met (mode `shift`) |
| particle and field port budgets | 612 ps in and out, against the mean clock arrival | met |
| port register clock skew | within 47.1 ps of the mean arrival on `clk` (`signoff` clocks) | 36.4 ps at SS, 25.1 ps at TT, 19.7 ps at FF |
| brick stream budget | 425 ps | met |
| AXI4-Lite budget | 750 ps of 1,882 ps | met |
| clock-pin slew | 60 ps at TT (sign-off) | 47.8 ps, no pin over |
| outline | die area at most 24,650 um2, aspect 1.47 to 1.53 | 191.376 x 127.440 um (24,389 um2), aspect 1.502, 59.4% placed, 60.5% final (`signoff` goals) |
| pin sides | brick west, particle and field east, AXI, clocks and scan north | as planned (`scripts/check_floorplan.tcl`) |
| routing layers | signal M1 to M7, M8 and M9 for the chip | M2 to M7, supply pins on M7 (`signoff` routing) |
| SLVT share | at most 32% of cells | 5.4% placed, 7.4% final |
| static IR drop | 3% per rail, 3.5 mW per SRAM | 1.75% VDD, 1.73% VSS at the SRAM pins |
| power | (no limit) | 73.31 mW on the sustained workload at TT, SRAMs at an assumed 3.5 mW each on top of their view's placeholder tables |
| scan | 16 chains, clock gating throughout | 16 chains, 4,502 flops, 35 clock gates; shift simulation passes on the final netlist |
| slices | bank capture, alignment, z stage and xy stage in bit-ordered slices | all 2,300 registers of the four units (and 39 weight registers) in their slices and in bit order on the final layout |
| fences | front end and 2-D weights in the south strip | every listed cell within 2 um of its fence on the placed and final layouts |
| latency | at most 53 cycles | 47 cycles (`bench_latency_cycles`) |
| particle interval | 32 cycles | 32 cycles (`bench_particle_interval_cycles`) |
| cells | about 50,000 placed | 54,042 synthesized, 64,896 placed (62,695 in `signoff`'s count) |
| SRAMs | eight fakeram_256x64 | eight, two halves of four banks, mirrored with pins east |
| DRC, LVS | no class of error beyond a stock block's | pass (SRAMs as black boxes) |
| electrical | Liberty slew and capacitance, a buffer at each port | pass |

### Release 1.1 against release 1.0

| item | release 1.0 (run full-6) | release 1.1 aim | run full-11 |
|---|---|---|---|
| setup slack at sign-off | +0.1 ps | at least +10 ps | +15.1 ps, met |
| long-net buffers of the repair stage | 25 | reported, with their cause | 0 (the threshold swaps met the goal, so buffers and sizing did not run); run full-7's five and their cause in `runs/full-9.rst` |
| repair stage's estimate against its routed result | 7 to 12 ps optimistic | reported, cause found or written down | swaps change no wire: +15.1 ps in the stage, +15.053 ps in `signoff`; the buffers' optimism and its cause in `runs/full-9.rst` |
| hold at sign-off / port paths at FF | +10.2 ps / +11.9 ps | at least +10 ps / at least +6 ps | +10.0 ps / +10.0 ps |
| other checks | pass | pass | pass (run full-10: all but gatesim's `final/test=reset_both`, a testbench fault mended since) |
| placed cells, wire length, power, SLVT share | 65,348, 419.1 mm, 73.76 mW, 11.2% final | reported | 64,896, 419.0 mm, 73.31 mW, 7.4% final |

Verification in run full-11 (`signoff run`): every bench run passes on the
RTL, and on the synthesized and final netlists from random and all-ones
starts; 100% of lines and branches are covered, every mutant is caught, the
final netlist is proved equal to the synthesized one and matches the RTL
register by register. The four-state reset simulation in Icarus and the scan
shift simulation of all 16 chains on the final netlist pass. With the mended
bench, `reset_both` passes on the RTL from 1,000 random starts and on run
full-10's final netlist from 100 (`runs/bench-1.rst`). In run bench-2 the
twelve runs of the head's bench pass on the RTL and on both netlists of run
full-11 from every start, coverage and mutants are as in run full-11, and
each of the eight faults fails `reset_ports` (`runs/bench-2.rst`). The run
records are in `runs/`.

## Releases

A release is named by the commit of its RTL, constraints and flow scripts.
The repository carries no tags.

| release | commit | runs | verdict |
|---|---|---|---|
| 1.0 | 4abb766 | full-6 on run full-4's build up to the post-route stage (`runs/full-6.rst`); release run `signoff run signoff/parula_fgu.toml --release` on that build (`runs/release-1.rst`) | `SIGNOFF PASS`, 28 checks and 29 with the record; setup +0.1 ps, hold +10.2 ps |
| 1.1 | 269d7ec | full-11, one `make signoff THREADS=14 SIGNOFF_RECORD=--record` from an empty build folder, and `make release` on that build (`runs/full-11.rst`) | `SIGNOFF PASS`, 28 checks, and the release run passes (29 checks with the record); setup +15.1 ps, hold +10.0 ps |

Release 1.0 adds to its commit the run records, the sign-off record of run
full-6 and the integration notes, which carried that build's clock, power
and scan figures. Release 1.1 is b5e738d (run full-10, `SIGNOFF OPEN` on a
testbench fault, `runs/full-10.rst`) with that fault mended in the testbench
and the post-route stage's copy of the detailed-route retry moved into
`flow/reroute.tcl`; the layout, the views and every `signoff` figure are
run full-10's. The head of this branch adds to 269d7ec the run records, the
integration notes, the plan's and the design review's text and the cell
account (`runs/cells-1.rst`), and the testbench run `reset_ports` with its
faults in `tests/faults/` and `signoff/parula_fgu.toml` (run bench-2), and
the power and area work of de6942d and 3af3059 in the synthesis,
placement, scan stitch and clock tree scripts, which is not signed off
(run full-12).
`runs/signoff.csv` is run full-11's record, which is byte-identical to run
full-10's.

Signed off for 1.0 and 1.1: every check of `signoff` in both modes at SS, TT
and FF, and the own checks. Open, and estimates rather than measurements:
the SRAM view is typical-only and its power is assumed (3.5 mW per SRAM on
top of the view's placeholder tables, `runs/cells-1.rst`), so the SRAM
paths, the rail currents and the IR drop rest on it.

Open after release 1.1:

- CI takes longer than the 20 minutes aimed at beside other work: 1,231 s
  for `.ci/run` on a clean clone of 269d7ec beside a sign-off run, 1,102 s
  on an idle machine (design review V19).
- The RTL from random start states fails 74 of 300 seeds of `reset_ports`
  at cycle 3, and the other runs tried fail the same way, with release
  1.1's bench too: the reset
  pins are low from time zero, so the RTL's synchronizers clear one edge
  later than the bench expects. The sign-off runs the RTL from the zero
  start, and both netlists of run full-11 pass from 100 random starts
  (design review V26, `runs/bench-2.rst`).
- In release 1.1, about 2,100 cells drive only dead logic, kept by the
  prefix adders' `keep` wires (`runs/cells-1.rst`). The head's synthesis
  releases the keep after mapping and removes them (design review A4).
- The head's flow is not released. Run full-12 of de6942d failed the
  port register skew (V27, V28) and left hold at FF at +4.9 ps (V29)
  (`runs/full-12.rst`). Run full-13 of bbebdd1 failed the port register
  skew, the clock-pin slew and the data slew (V28, V30). Run full-14 of
  0854449 passes every check of `signoff` (with 9489566's empty pending
  list), but leaves hold at FF at +3.5 ps on an input path against the
  +10 ps aimed at (V31); the head's repair stage mends that (trial r16:
  +10.06 ps), with no full run yet.
- Logic, register and clock power: 18.135 mW in run full-14 against the
  17.99 mW aimed at (15% below release 1.1), after three attempts (runs
  full-12 to full-14). Register power (5.667 mW, registers driving their
  loads directly, 1,014 of them LVT), 2,560 hold buffers and the clock
  network (2.927 mW) limit it (`runs/full-14.rst`). It is no item of
  `signoff`, whose power check passes, so it has no row in
  `signoff/pending`.

Hold at FF (+10.013 ps) meets the 10 ps aimed at with almost nothing to
spare: the repair stages work to a 10 ps hold margin, and the swaps take
back any that would cut into it.

The integration notes (`doc/integration.rst`) and the hand-off views
(`make views`) carry run full-11's figures, which are run full-10's: its
clock tables, chip constraints and power.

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
(`3_global.odb`, `3_global.v`). After that the slice and floorplan checks on
that database and the scan shift simulation on its netlist run beside
`signoff run --early` on the database. Port buffers, repair, detailed
placement and the placement reports come only with `make place`.

The flow lane fails on an unconstrained endpoint (`signoff run --early`), a
constraint that matches nothing (every stage and `--early`), a macro outside
the die, overlapping another, unfixed or in the wrong orientation (floorplan
check), and a supply net without terminals (grid stage).

`CI_THREADS` changes the thread count, and every step prints its time.
`.ci/run` installs the Debian packages it uses and calls it. `.ci/run` on a
clean clone of 269d7ec with an empty HOME passed (9 of 9) in 1,231 s beside
a sign-off run (synthesis 335 s, flow 815 s), and on a clean clone of
fcd6bfb in 1,102 s with the machine otherwise idle (synthesis 286 s). With
the twelfth bench run it passed on clean clones of a3c2b22 in 1,113 s and of
7b0e1ff in 1,175 s, both on an otherwise idle machine. The last landing's CI
took 1,218 s. With the flow of de6942d it passed on a clean clone of 20a02a9
in 1,139 s beside a four-thread flow run (synthesis 432 s, flow 584 s),
and on a clean clone of bbebdd1 in 1,003 s beside the synthesis and
placement of run full-13 (synthesis 429 s, flow 482 s), and on a clean
clone of d45c880 in 1,135 s beside a seven-thread repair-stage trial, and
on a clean clone of ed0a96b in 766 s beside an eight-thread trial's views. The critical path
is synthesis and the two global placements of the fenced floorplan. The aim
of 20 minutes is open: the four runs since 20a02a9 met it (1,139, 1,003,
1,135 and 766 s), and runs beside sign-off runs missed it before (1,231 s).

## Sign-off

```
make signoff
```

This rebuilds every stage from the committed files to GDS, ECO included, and
the hand-off views, then runs `signoff run signoff/parula_fgu.toml` in full
and the project's own checks on the final layout: slice registers in their
slices and in bit order, the floorplan, pin sides, chains and SLVT share, the
scan shift simulation on the final netlist and the four-state reset
simulation (`scripts/signoff.sh`), and draws the IR drop map. From an empty
build folder, run full-11 took 3 hours 8 minutes to the views and 18
minutes more for the sign-off and the own checks on 14 threads
(`THREADS=14`, `runs/full-11.rst`). It runs outside CI. Add `SIGNOFF_RECORD=--record` to write `runs/signoff.csv`. `make release`
then runs `signoff run signoff/parula_fgu.toml --release` on the same build;
the command refuses `--record` and `--release` together, since the release
run compares its figures with the record.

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
