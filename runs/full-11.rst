==============================================
full-11: release 1.1 signed off
==============================================

Run full-11 is ``make signoff THREADS=14 SIGNOFF_RECORD=--record`` in a
clean clone of 269d7ec with an empty build folder, started at 17:15. Every
stage from synthesis to the sign-off ran in that one invocation. The commit
is run full-10's (b5e738d) with two changes:

- ``reset_both`` no longer judges the streams at the clock edge where it
  asserts both resets (``runs/bench-1.rst``), and the pending row of that
  fault is gone from ``signoff/pending``, which is empty;
- the post-route stage takes legalization, fill and the detailed-route retry
  from ``flow/reroute.tcl``, which the ECO and repair stages already shared.

The RTL, the constraints, the limits and every stage's settings are run
full-10's.

Verdict
=======

``SIGNOFF PASS`` (28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record). The own checks of ``scripts/signoff.sh`` pass (7 of
7): the command's run, IR map, slices, floorplan (fences and SLVT share
included), scan shift on the final netlist (16 chains, 4,502 flops),
four-state reset (15 checks), unit report. Gatesim's ``reset_both`` now
passes on the synthesized and final netlists from the random starts of seeds
1 to 3 and from all ones, seed 3 on the final netlist included.

The record (``--record``) wrote its 16 figures to ``runs/signoff.csv``; the
file is byte-identical to the one run full-10 wrote, so the committed file is
run full-11's record as it stands.

``make release THREADS=14`` on the same build (``signoff run
signoff/parula_fgu.toml --release``, 20:42 to 20:54) gave ``SIGNOFF PASS``:
29 passed, the record included (18 of 18 items); not applicable: frozen,
antenna, rebuilt, levels, faults.

.. image:: full-10.png
   :width: 700

The routed layout of run full-10, which is run full-11's (the GDS files have
the same content, see below).

Databases against run full-10
=============================

Each database of run full-11 was compared with run full-10's with ``cmp``.

.. list-table::
   :header-rows: 1

   * - file
     - ``cmp`` with run full-10
     - content
   * - ``1_synth.v``
     - differs
     - same lines in another order (below)
   * - ``2_floorplan.odb``, ``2_scan.odb``, ``2_pdn.odb``,
       ``3_slices.odb``, ``3_global.odb``, ``3_place.odb``
     - identical
     - 
   * - ``4_cts.odb``, ``5_route.odb``
     - identical
     - 
   * - ``5_eco.odb``
     - differs in 1,013,371 of 112,839,327 bytes
     - same DEF, route guides, pin access points and extraction
   * - ``5_post.odb``, ``5_repair.odb``, ``6_final.odb``
     - differ
     - same DEF and extraction
   * - ``6_final.v`` (final netlist)
     - identical
     - 
   * - ``6_final.gds``
     - differs in 1,398 bytes
     - same content (KLayout ``LayoutDiff``)
   * - ``5_*.spef``, ``6_final.spef``
     - differ in the date line only
     - 
   * - hand-off views: LEF, netlist, three Liberty models, six chip
       constraint files, six clock tables
     - identical
     - 

From the ECO stage on, the databases differ in their bytes but in nothing
that we could read from them. The DEF written from ``5_eco.odb``,
``5_post.odb`` and ``6_final.odb`` of both runs (``write_def``: every cell,
pin, wire and via) is identical, and so are the route guides and the
preferred access points of every pin in ``5_eco.odb``, read with OpenDB. The
ECO stage's log is line for line the same apart from run times, including
its DRT-1231 on one pin (``u_status.g_counter[1].value[20]$_SDFF_PP0_/SE``)
and the second detailed route that follows. The ECO stage is the first that
runs the retry code in its new place, and the post-route stage of the same
code gave a byte-identical database on run full-10's ECO database (below).
We did not find which records differ.

The synthesized netlist holds the same cells and the same ``assign``
statements in another order (sorted, the two files are the same); Yosys
writes these aliases in no fixed order, and run full-10's netlist differs
from run full-9's in the same way. The SPEF files differ only in their date
line.

Post-route stage alone
======================

Before the clean run, the post-route stage of 42a09df ran alone on a copy of
run full-10's build folder (``make post`` with ``5_eco.odb`` kept, 14
threads). Its ``5_post.odb`` is byte-identical to run full-10's, and every
line of its summary is the same except the run time (31.7 min beside other
jobs, against 25.6 min). The stage's detailed route ran once, with no
DRT-1231, so the retry that moved into ``flow/reroute.tcl`` was not
exercised here; the ECO stage of run full-11 used it (DRT-1231 on one net,
as in run full-10).

Figures against run full-10
===========================

``signoff`` reports 95 figures. All are equal to run full-10's except the
RTL simulation time (3.57 s).

.. list-table::
   :header-rows: 1

   * - figure
     - run full-10 (b5e738d)
     - run full-11 (269d7ec)
   * - verdict
     - ``SIGNOFF OPEN``, gatesim ``final/test=reset_both`` seed 3 listed
     - ``SIGNOFF PASS``
   * - setup slack (func, SS)
     - +15.053 ps
     - +15.053 ps
   * - hold slack (func, FF)
     - +10.013 ps
     - +10.013 ps
   * - port register skew on ``clk`` at SS
     - 36.4 ps
     - 36.4 ps
   * - clock-pin slew at TT
     - 47.8 ps
     - 47.8 ps
   * - placed cells (``signoff``), cell area
     - 62,695, 8,590.9 um2
     - 62,695, 8,590.9 um2
   * - wire length, vias
     - 419.0 mm, 626,963
     - 419.0 mm, 626,963
   * - power on the workload at TT, leakage
     - 73.31 mW, 1.14 mW
     - 73.31 mW, 1.14 mW
   * - IR drop on ``VDD``
     - 1.75%
     - 1.75%
   * - lines, branches, mutants (all / control)
     - 100%, 100%, 30 of 30 / 20 of 20
     - 100%, 100%, 30 of 30 / 20 of 20
   * - latency, interval
     - 47, 32 cycles
     - 47, 32 cycles

The flow's stage summaries (``Place:``, ``CTS:``, ``Route:``, ``ECO:``,
``Post:``, ``Repair:``, ``Final:`` lines) are the same as run full-10's
except their run times: placement +13.5 ps, clock tree +6.0 ps, global route
-0.3 ps, detailed route -2.2 ps, ECO +7.3 ps, post-route +7.3 ps, repair
stage +15.1 ps with the same 57 threshold swaps.

Time
====

.. list-table::
   :header-rows: 1

   * - stage
     - ended at
   * - synthesis
     - 17:23
   * - floorplan to placement (two global placements)
     - 17:48
   * - clock tree
     - 17:54
   * - route (detailed route 43.1 min, peak 24.6 GB)
     - 18:47
   * - ECO (two detailed routes, 56.6 min)
     - 19:44
   * - post-route stage (23.1 min)
     - 20:07
   * - repair stage (57 swaps, extraction), final layout and GDS
     - 20:12
   * - hand-off views (six sessions, both constraint sets each)
     - 20:23
   * - ``signoff`` command with ``--record``
     - 20:34
   * - own checks
     - 20:41
   * - ``make release``
     - 20:54

From an empty build folder to the views: 3 hours 8 minutes on 14 threads,
and 3 hours 26 minutes to the end of the own checks. CI (``.ci/run`` on a
clean clone of 269d7ec with an empty HOME) ran beside the first half hour of
this run (its placement and clock tree stages) and passed 9 of 9 in
1,231 s.
