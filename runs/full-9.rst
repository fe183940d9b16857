===========================================
full-9: release 1.1 from a clean build
===========================================

Run full-9 is ``make signoff THREADS=14`` in a clean clone of fd6170e with
an empty build folder, started at 06:57. Every stage from synthesis to the
hand-off views ran in that first invocation (views done at 10:21). The
commit carries release 1.1's floorplan (SRAM block against the north edge,
front end and 2-D weights fenced in the south strip during global
placement, ``runs/place-6.rst``) and the clock tree stage's useful skew
(``runs/skew-1.rst``). The RTL, the constraints and every other stage are
release 1.0's.

The first invocation carried ``SIGNOFF_RECORD='--record --release'``, and
the ``signoff`` command refused the two flags together (``SIGNOFF ERROR: CI
and releases compare figures with the record; write it in a run of your
own``), so its sign-off step ran no check. ``make signoff THREADS=14
SIGNOFF_RECORD=--record`` was then invoked again in the same clone on the
same build folder. The content hashes kept every stage except the repair
stage, which ran again because its copy of ``5_post.odb`` kept that file's
date (it again found nothing to repair and wrote the same database), and
``scripts/signoff.sh`` ran the command with ``--record`` and the own checks.

Verdict
=======

``SIGNOFF FAIL`` (27 passed; failed: gatesim; not applicable: frozen,
antenna, rebuilt, levels, faults, record), so release 1.1 is not signed off.
The one failed item is the gate-level bench run ``reset_both`` on the final
netlist from the random start state of seed 3 (cycle 41: a record presented
beyond the 0 expected). It is a testbench fault, not a design fault. The
cause below is read from the testbench's code; no waveform was traced.

- The test process clears ``chaos`` with a blocking assignment at the clock
  edge where it asserts both resets, and the stream monitor, at the same
  edge, then judges ``field_out_valid``, which the design still drives from
  its random start state, since neither it nor the bench's own model of the
  reset synchronizer has seen the reset yet (``core_in_reset`` is 0). A start
  state with ``field_out_valid`` high reads as a record beyond the 0
  expected.
- The RTL bench fails the same way, on seed 366 of the 460 seeds tried
  (``+verilator+seed+N`` on the sign-off's own RTL bench binary, seeds 1 to
  460); the synthesized netlist passes seeds 1 to 60, and the final netlist
  fails only seed 3 of 60. Which seed hits it depends on the order in which
  the simulator gives the registers their random values, which the layout
  changes.

The testbench is locked for this release, so the item is listed in
``signoff/pending`` with its failing case, and the sign-off was run again
with that row: ``make signoff THREADS=14
SIGNOFF_RECORD=--record`` a third time on the same build (stages kept by
their hashes, the repair stage's copy again) gave ``SIGNOFF OPEN`` (27
passed; open: gatesim; not applicable: frozen, antenna, rebuilt, levels,
faults, record), with the same figures. ``runs/signoff.csv`` is that run's
record.

The own checks of ``scripts/signoff.sh`` pass: IR map, slices, floorplan
(fences included), scan shift on the final netlist (16 chains, 4,502 flops),
four-state reset, unit report.

No ``--release`` run was made: with an item open, the release bars fail by
definition.

.. image:: full-9.png
   :width: 700

The routed layout on M2 to M7 (``flow/final.tcl``).

.. image:: full-9-place.png
   :width: 700

The placed database (``flow/slice_image.tcl``): units in colours, the slice
regions and the two fences outlined.

Targets of release 1.1
======================

Figures are the ``signoff`` command's (``build/signoff_full/command``)
unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0 (run full-6)
     - release 1.1 aim
     - run full-9
   * - setup slack at sign-off, worst over modes and corners
     - +0.1 ps
     - at least +10 ps
     - +7.3 ps (func, SS): missed
   * - long-net buffers added by the repair stage
     - 25
     - reported, with the cause of each
     - 0: the stage did not run (see below)
   * - repair stage's estimate against its routed result
     - 7 to 12 ps optimistic
     - reported, cause found or written down
     - no estimate (the stage did not run); cause read on run full-7, below
   * - hold slack at sign-off
     - +10.2 ps
     - at least +10 ps
     - +10.0 ps (FF)
   * - port paths at FF (flow's post-route stage)
     - +11.9 ps
     - at least +6 ps
     - +10.0 ps
   * - every other check of ``make signoff`` and every own check
     - pass
     - pass
     - all pass except gatesim's ``final/test=reset_both`` (seed 3), a
       testbench fault listed in ``signoff/pending``
   * - placed cells (place stage's count / ``signoff``'s count)
     - 65,348 / 63,780
     - reported
     - 64,896 / 62,695
   * - wire length
     - 419.1 mm
     - reported
     - 419.0 mm
   * - power on the workload at TT
     - 73.76 mW
     - reported
     - 73.31 mW
   * - SLVT share (place stage / final layout, CORE cells with an ``_SL``
       master)
     - 8.7% / 11.2%
     - reported
     - 5.4% / 7.4%

Other sign-off figures: cell area 8,590.9 um2 (1.0: 8,701.5), port register
skew on ``clk`` 36.4 ps at SS, 25.1 ps at TT, 19.7 ps at FF (limit 47.1 ps;
1.0: 32.6 ps at SS), clock-pin slew 47.8 ps at TT (limit 60; 1.0: 43.5), IR
drop 1.75% on VDD and 1.73% on VSS, clock power 3.58 mW, leakage 1.14 mW,
latency 47 cycles, interval 32 cycles.

Stage by stage
==============

Each figure is the stage's own report at SS (hold also at FF), against run
full-7 (the same flow without the useful skew; its placement database is
byte-identical to full-9's).

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - full-7
     - full-9
   * - placement (ideal clocks)
     - setup WNS; cells, SLVT share
     - +13.5 ps; 64,896, 5.4%
     - same database
   * - clock tree (placement parasitics)
     - setup WNS; hold at SS / FF / ports at FF
     - -0.9 ps; +12.3 / +6.1 / +9.8 ps
     - +6.0 ps; +12.3 / +6.1 / +9.8 ps
   * - clock tree
     - useful-skew buffers (registers); gates moved
     - none
     - 39 (111); 0
   * - global route, after its repair
     - setup WNS / TNS
     - -18.7 / -57.5 ps
     - -0.3 / -0.3 ps
   * - detailed route (extracted)
     - setup WNS / TNS; hold at SS / FF
     - -8.0 / -17.0 ps; +17.0 / +3.7 ps
     - -2.2 / -2.2 ps; +2.0 / +5.7 ps
   * - detailed route
     - router violations; wire length
     - 0; 421.3 mm
     - 0; 418.9 mm
   * - ECO (extracted)
     - setup WNS; hold at SS / FF / ports at FF
     - -4.4 ps; +17.8 / +10.0 / +10.1 ps
     - +7.3 ps; +20.2 / +9.7 / +9.7 ps
   * - ECO
     - router violations; time
     - 0; 47.6 min
     - 240 (238 metal spacing, 2 shorts, at clock gates' outputs beside the
       rails); 68.1 min, with a second detailed route after DRT-1231 on the
       scan enable pin of ``u_status.g_counter[1].value[20]``
   * - post-route stage (extracted)
     - setup WNS; hold at FF / ports at FF; router violations before / after
     - -4.4 ps; +9.9 / +10.1 ps; 0 / 0
     - +7.3 ps; +10.0 / +10.0 ps; 240 / 0 (103 nets rerouted)
   * - post-route stage
     - port register skew on ``clk`` at SS
     - 41.0 ps
     - 38.5 ps
   * - repair stage
     - setup WNS after
     - +6.4 ps (estimate +12.2 ps)
     - +7.3 ps: nothing to repair, since the stage ran only on a violation

Long-net buffers
================

The repair stage ran only when a path missed (setup or hold below 0, port
paths below 6 ps at FF). Run full-9 reached it at +7.3 ps with hold met, so
it copied the post-route database and added no long-net buffer. Run full-7's
five, read on its final layout with ``runs/long-nets.tcl``:

.. list-table::
   :header-rows: 1

   * - register
     - driver (x, y in um)
     - register at (x, y in um)
     - wires either side of the buffer
     - final slack at SS
   * - ``u_z_stage.stage2_first[263]``
     - XOR2x2 at 61.6, 100.6
     - 145.7, 90.9
     - 53.1 + 40.7 um
     - +104.1 ps
   * - ``u_z_stage.stage2_first[291]``
     - NOR2x1 at 86.7, 64.9
     - 147.3, 65.2
     - 30.4 + 30.5 um
     - +78.1 ps
   * - ``u_z_stage.stage2_first[288]``
     - NAND2x1 at 112.8, 56.3
     - 147.3, 59.0
     - 19.1 + 18.1 um
     - +14.3 ps
   * - ``u_xy_stage.stage1_x[18]``
     - XNOR2x1 at 182.0, 43.3
     - 166.9, 77.1
     - 23.9 + 25.0 um
     - +30.3 ps
   * - ``u_front_end.u_spline.square_high_first[37]``
     - XNOR2x2 at 32.2, 11.5
     - 62.8, 11.5
     - 15.4 + 15.2 um
     - +6.4 ps

The cause is the same for each: the register is fixed in its bit-ordered
slice (z stage at x = 146 to 147 um, xy stage at 167 um) or lies in the front
end's fence, while the last gate of its cone was placed among the logic that
feeds it, 30 to 94 um away (the z stage's Booth rows spread west between the
SRAM channels). In run full-9 the same three z stage registers
(``stage2_first[257]``, ``[258]``, ``[261]``, the worst after the ECO) are the
ones the stage would buffer, as the trial rep-9 below shows.

The repair stage's estimate
===========================

In run full-9 the stage did not run. Run with its condition moved to setup
below 10 ps on a copy of full-9's post-route database (trial rep-9, below),
its estimate read +15.1 ps and the routed result +0.2 ps (full-7: +12.2 and
+6.4 ps; full-6: +7.8 and +0.1 ps).

The cause was read on full-7's databases with ``runs/repair-estimate.tcl``:
the stage run again on full-7's ``5_post.odb`` up to its reroute (it repeats
its +12.232 ps), and its paths to two endpoints compared pin by pin with the
same paths on the routed ``5_repair.odb``.

- ``u_z_stage.stage2_first[288]`` (given a long-net buffer): +35.6 ps on the
  estimate, +14.3 ps routed. The required times agree within 0.2 ps, and the
  arrival is 21.1 ps later routed. Two nets of cells that the stage changed
  carry about 30% more capacitance routed than estimated (``_44980_``:
  8.1 fF against 6.2 fF; ``_44987_``: 14.2 fF against 10.8 fF). Their drivers
  are 6.2 and 9.1 ps slower, and the slew they pass on (129.5 against
  101.3 ps) slows the next cells.
- ``u_front_end.u_spline.square_high_first[37]``: +12.2 ps on the estimate,
  +6.4 ps routed. The routed worst path starts at ``fraction[4]``, not at
  ``fraction[6]`` as on the estimate, through nets that the stage did not
  change. The stage rerouted 400 nets for its 91 changed cells, and the
  estimate had kept those nets' earlier parasitics.

The estimate is therefore optimistic for two reasons: the placement estimate
of a changed net (the platform's layer RC on a Steiner tree) misses the
routed wire's detours, by about a third on these long nets, and the reroute
changes nets that the stage did not touch, which no estimate before it can
see. The stage's 15 ps margin is there to absorb this. The estimate itself is
not changed in this release.

Trial rep-9
===========

A clone of 2912281 with the repair stage's condition changed from "a path
misses" to "setup at SS below 10 ps", run as ``make build/flow/5_repair.odb
THREADS=8`` on a build folder holding copies of full-9's ``5_post.odb``,
``5_post.spef``, libraries and router reports. The stage gave the three z
stage registers ``stage2_first[257]``, ``[258]`` and ``[261]`` a long-net
buffer each, changed 7 cells, and read +15.1 ps on its estimate. Routed (20
nets, no violation, 47.4 minutes) the result is +0.2 ps at SS, 7.1 ps worse
than without the stage: on ``stage2_first[258]`` the last XOR now drives
6.2 fF at 103.9 ps of slew into the new BUFx4, which adds 57.7 ps. Hold at
FF stays +10.0 ps. The change was therefore not kept: run below the point
where a path misses, the stage's estimate is too optimistic on exactly the
long nets it buffers.

Worst paths
===========

On the final layout (``make unit-report``, worst 200 setup endpoints at SS by
start and end unit):

.. list-table::
   :header-rows: 1

   * - start unit
     - end unit
     - paths
     - worst
     - full-7's worst
   * - z stage
     - z stage
     - 8
     - +7.3 ps
     - +14.3 ps
   * - xy stage
     - field output
     - 62
     - +8.9 ps
     - +19.5 ps
   * - spline
     - spline
     - 48
     - +12.8 ps
     - +15.8 ps
   * - sequencer
     - 2-D weights
     - 53
     - +14.4 ps
     - +15.0 ps
   * - front end ``fraction``
     - spline
     - 14
     - +14.6 ps
     - +6.4 ps
   * - 2-D weights
     - xy stage
     - 14
     - +15.1 ps
     - +16.8 ps
   * - spline
     - slot taps
     - 1
     - +20.9 ps
     - +18.3 ps

The useful skew took the squaring stage from +6.4 to +14.6 ps. The worst
path is now one z stage Booth row, ``stage1_digits[68]`` to
``stage2_first[258]`` (+7.3 ps): its last XOR drives a long wire to the
register in its slice, the kind of net the repair stage buffers. Next come
the xy stage's accumulators into the field output's entries (+8.9 ps). At
the clock tree stage three of their four short leaves were left without a
skew buffer, because their hold at FF (13.9 to 14.8 ps) had no 12 ps to give
above the 10 ps margin; the one delayed leaf is not on this path.

Time
====

.. list-table::
   :header-rows: 1

   * - stage
     - ended at
   * - synthesis
     - 07:03
   * - floorplan to placement (two global placements)
     - 07:30
   * - clock tree
     - 07:36
   * - route (detailed route 40.5 min, peak 24.3 GB)
     - 08:33
   * - ECO (two detailed routes)
     - 09:37
   * - post-route stage
     - 10:05
   * - repair stage (copy), final layout and GDS
     - 10:09
   * - hand-off views (six sessions, both constraint sets each)
     - 10:21
   * - ``signoff`` command with ``--record`` and own checks (second
       invocation)
     - 10:54

From an empty build folder to the views: 3 hours 24 minutes on 14 threads.
