==============================================
full-10: release 1.1 with threshold swaps
==============================================

Run full-10 is ``make signoff THREADS=14 SIGNOFF_RECORD=--record`` in a
clean clone of b5e738d with an empty build folder, started at 12:20. Every
stage from synthesis to the sign-off ran in that one invocation. The commit
is run full-9's (fd6170e) with one change to the repair stage
(``flow/post_repair.tcl``): threshold swaps on the routed database, ahead of
the buffers and sizing that still run only on a miss. The RTL, the
constraints, the testbench and every other stage are run full-9's.

Every database up to the post-route stage is byte-identical to run full-9's
(``3_place.odb``, ``4_cts.odb``, ``5_eco.odb`` compared with ``cmp``), and
the repair stage's ``5_repair.odb`` and the final netlist are byte-identical
to those of trial vt-9 below.

Verdict
=======

``SIGNOFF OPEN`` (27 passed; open: gatesim; not applicable: frozen, antenna,
rebuilt, levels, faults, record), so release 1.1 is not signed off. The own
checks of ``scripts/signoff.sh`` pass (7 of 7): the command's run, IR map,
slices, floorplan (fences and SLVT share included), scan shift on the final
netlist (16 chains, 4,502 flops), four-state reset, unit report.
``runs/signoff.csv`` is this run's record.

Setup at sign-off is +15.053 ps (func, SS), hold +10.013 ps (func, FF). The
one open item is the gate-level bench run ``reset_both`` on the final netlist
from the random start state of seed 3, the testbench fault of run full-9
(``runs/full-9.rst``, ``signoff/pending``): cycle 41, a record presented
beyond the 0 expected, the same cycle and record as on run full-9's final
netlist. The threshold swaps change no register.

``make release THREADS=14`` on the same build (``signoff run
signoff/parula_fgu.toml --release``, 16:14 to 16:26) gave ``SIGNOFF FAIL``:
28 passed, record included; failed: gatesim, with the one listed item, which
the release bars count as failed; not applicable: frozen, antenna, rebuilt,
levels, faults.

.. image:: full-10.png
   :width: 700

The routed layout on M2 to M7 (``flow/final.tcl``).

Threshold swaps
===============

An RVT or LVT cell and its faster twin (RVT to LVT, LVT to SLVT) have the
same footprint and pins in the kit (read in the database's libraries: 424
RVT masters against their LVT and SLVT twins, every pair of the same size
with the same pins and pin boxes), so the swap moves no cell and changes no
wire, and the extracted parasitics stay valid. The repair stage takes the
worst path at SS over all path groups, swaps each logic cell on it that
drives a signal net one flavour faster, and repeats until every endpoint
keeps 15 ps (5 ps above the setup target) or the worst path has no cell left
to swap. A swap on a hold path at SS or FF that falls short of 10 ps, and
below the figure before the swaps, goes back. The database is then written
and extracted again, and the figures below are read on that extraction.

.. list-table::
   :header-rows: 1

   * - figure (repair stage, SS; hold also at FF)
     - before
     - after
   * - setup WNS
     - +7.3 ps
     - +15.1 ps
   * - hold at SS / FF / port paths at FF
     - +21.0 / +10.0 / +10.0 ps
     - +21.0 / +10.0 / +10.0 ps
   * - swaps
     - 
     - 57: 40 RVT to LVT, 17 LVT to SLVT; none went back for hold
   * - time
     - 
     - 4.5 min

The 17 SLVT swaps are buffers that the earlier repairs had inserted in LVT
(11 ``gain*``, 6 ``place*``); the 40 LVT swaps are 38 synthesized logic
gates and two hold buffers (``hold14464``, ``hold15358``) that lie on a
setup path. The names were read
by comparing the masters of ``5_post.odb`` and ``5_repair.odb`` (trial
vt-9). Because no wire changes, the stage's own figure is the routed one:
+15.1 ps after the stage's extraction against +15.053 ps in ``signoff``,
where the buffers and sizing of release 1.0's repair had read 7 to 15 ps
optimistic (runs full-5, full-6, full-7, trial rep-9).

Targets of release 1.1
======================

Figures are the ``signoff`` command's (``build/signoff_full/command``)
unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0 (run full-6)
     - release 1.1 aim
     - run full-10
   * - setup slack at sign-off, worst over modes and corners
     - +0.1 ps
     - at least +10 ps
     - +15.053 ps (func, SS): met
   * - long-net buffers added by the repair stage
     - 25
     - reported, with the cause of each
     - 0: the threshold swaps met the goal, so buffers and sizing did not
       run; the cause of run full-7's five is in ``runs/full-9.rst``
   * - repair stage's estimate against its routed result
     - 7 to 12 ps optimistic
     - reported, cause found or written down
     - none: the swaps change no wire (+15.1 ps in the stage, +15.053 ps in
       ``signoff``); the cause of the buffers' optimism is in
       ``runs/full-9.rst``
   * - hold slack at sign-off
     - +10.2 ps
     - at least +10 ps
     - +10.013 ps (func, FF)
   * - port paths at FF (flow's repair stage)
     - +11.9 ps
     - at least +6 ps
     - +10.0 ps
   * - every other check of ``make signoff`` and every own check
     - pass
     - pass
     - all pass except gatesim's ``final/test=reset_both`` (seed 3), the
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
   * - SLVT share (place stage / final layout)
     - 8.7% / 11.2%
     - reported
     - 5.4% / 7.4% (4,624 of 62,695 cells on the final layout, floorplan
       check)

Other sign-off figures: cell area 8,590.9 um2 (1.0: 8,701.5), port register
skew on ``clk`` 36.4 ps at SS, 25.1 ps at TT, 19.7 ps at FF (limit 47.1 ps),
clock-pin slew 47.8 ps at TT (limit 60), IR drop 1.75% on VDD, clock power
3.58 mW, leakage 1.14 mW, latency 47 cycles, interval 32 cycles. Slack by
mode and corner: setup +15.1 / +112.4 / +150.8 ps in ``func`` at SS / TT /
FF, hold +27.5 / +16.6 / +10.0 ps; ``shift`` setup over 930 ps, hold as in
``func``.

Stage by stage
==============

Up to the post-route stage the figures are run full-9's, since the
databases are the same (``runs/full-9.rst``).

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - full-10
   * - placement (ideal clocks)
     - setup WNS; cells, SLVT share
     - +13.5 ps; 64,896, 5.4%
   * - clock tree (placement parasitics)
     - setup WNS; useful-skew buffers (registers)
     - +6.0 ps; 39 (111)
   * - global route, after its repair
     - setup WNS
     - -0.3 ps
   * - detailed route (extracted)
     - setup WNS; hold at SS / FF; router violations; wire length
     - -2.2 ps; +2.0 / +5.7 ps; 0; 418.9 mm
   * - ECO (extracted)
     - setup WNS; hold at FF; router violations
     - +7.3 ps; +9.7 ps; 240, after a second detailed route on DRT-1231
       (61.8 min)
   * - post-route stage (extracted)
     - setup WNS; hold at FF / ports at FF; router violations after
     - +7.3 ps; +10.0 / +10.0 ps; 0 (25.6 min)
   * - repair stage (extracted again)
     - setup WNS; threshold swaps
     - +15.1 ps; 57

Worst paths
===========

On the final layout (``make unit-report``, worst 200 setup endpoints at SS by
start and end unit; run full-9's worst from ``runs/full-9.rst``):

.. list-table::
   :header-rows: 1

   * - start unit
     - end unit
     - paths
     - worst
     - full-9's worst
   * - 2-D weights
     - xy stage
     - 23
     - +15.1 ps
     - +15.1 ps
   * - spline
     - spline
     - 70
     - +15.1 ps
     - +12.8 ps
   * - front end ``fraction``
     - spline
     - 19
     - +15.2 ps
     - +14.6 ps
   * - sequencer
     - 2-D weights
     - 63
     - +18.4 ps
     - +14.4 ps
   * - spline
     - slot taps
     - 8
     - +20.9 ps
     - +20.9 ps
   * - xy stage
     - field output
     - 11
     - +28.5 ps
     - +8.9 ps
   * - z stage
     - z stage
     - 5
     - +31.2 ps
     - +7.3 ps
   * - particle input
     - output port
     - 1
     - +37.5 ps
     - 

The swaps lifted the z stage's Booth row and the xy stage's accumulators,
run full-9's two worst groups, by 24 and 20 ps, and left every group at
15 ps or more. The worst endpoints now lie at the goal in three groups at
once, so a higher goal would swap cells across the spline, the 2-D weights
and the fraction paths together.

Trial vt-9
==========

The repair stage of b5e738d, run by hand (``openroad flow/post_repair.tcl``
on eight threads) in a clone whose build folder held copies of run full-9's
``5_post.odb``, ``5_post.spef``, libraries and synthesized netlist, then
``flow/final.tcl`` and ``signoff run signoff/parula_fgu.toml`` on four
threads. The stage made the same 57 swaps as run full-10 (the databases are
byte-identical), and ``signoff`` gave ``SIGNOFF OPEN`` (28 passed; open:
gatesim's ``final/test=reset_both`` seed 3, the listed testbench fault),
setup +15.053 ps, hold +10.013 ps, 73.31 mW. ``signoff run --release`` on
that build gave ``SIGNOFF FAIL`` with the same 28 passed and gatesim the one
failure, since the release bars count a listed item as failed.

An earlier trial on run full-9's placement, which made the clock tree stage's
skew decisions on a global route of the built tree, stopped in that global
route with STT-0009 (an empty Steiner tree) and was not pursued.

Time
====

.. list-table::
   :header-rows: 1

   * - stage
     - ended at
   * - synthesis
     - 12:25
   * - floorplan to placement (two global placements)
     - 12:47
   * - clock tree
     - 12:54
   * - route (detailed route 49.4 min, peak 24.4 GB)
     - 13:57
   * - ECO (two detailed routes)
     - 14:59
   * - post-route stage
     - 15:25
   * - repair stage (57 swaps, extraction), final layout and GDS
     - 15:30
   * - hand-off views (six sessions, both constraint sets each)
     - 15:45
   * - ``signoff`` command with ``--record`` and own checks
     - 16:01
   * - ``make release``
     - 16:26

From an empty build folder to the views: 3 hours 24 minutes on 14 threads,
and 3 hours 40 minutes to the end of the sign-off.
