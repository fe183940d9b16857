===============================================
full-7: the fenced floorplan from a clean build
===============================================

Run full-7 is ``make signoff THREADS=14 SIGNOFF_RECORD=--record`` in a
clean clone of 9e1999d with an empty build folder, started at 02:07. The
commit carries the floorplan of run place-6 (SRAM block against the north
edge, front end and 2-D weights fenced in the south strip during global
placement), the shared reroute code of the ECO and repair stages, the views
in separate sessions and the unit report. The RTL, constraints and every
other stage are release 1.0's.

The run was stopped in its repair stage so that the work could land. It
had reached the post-route stage with setup at -4.4 ps at SS (release 1.0's
runs: -10.6 ps there), hold +9.9 ps at FF, port paths +10.1 ps at FF, port
register skew 41.0 ps on ``clk`` at SS (limit 47.1 ps) and no router
violation.

It was then resumed: ``make signoff THREADS=14`` in a clean clone of
042d70c, whose flow scripts, constraints and RTL are 9e1999d's byte for
byte (it adds only run records), on full-7's build folder. The content
hashes kept every stage up to the post-route stage, so the resumed make ran
the repair stage, the final layout, the views and ``scripts/signoff.sh``.
The result is ``SIGNOFF PASS`` (29 checks, no open item) with setup +6.4 ps
and hold +10.0 ps. These figures come from two make invocations on one
build folder, not from one run, so they are not release 1.1's (run full-9
is).

.. image:: full-7-place.png
   :width: 700

The picture is the placed database, made with ``flow/slice_image.tcl``, with
the slice regions and the two fences outlined.

Stage by stage
==============

Each figure is the stage's own report at SS (hold also at FF), against the
same stage of release 1.0's runs (full-4, whose results full-6 reused up to
the post-route stage).

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - full-4 / full-6
     - full-7
   * - placement (ideal clocks)
     - setup WNS
     - +7.3 ps
     - +13.5 ps
   * - placement
     - placed cells, SLVT share
     - 65,348, 8.7%
     - 64,896, 5.4%
   * - clock tree (placement parasitics)
     - setup WNS, hold at SS / FF
     - +3.4 ps, +14.2 / +6.1 ps
     - -0.9 ps, +12.3 / +6.1 ps
   * - global route, after its repair
     - setup WNS, TNS
     - -3.7 ps, -3.7 ps
     - -18.7 ps, -57.5 ps
   * - global route
     - overflow, wire length
     - 0, 517 mm
     - 0, 520 mm
   * - detailed route (extracted)
     - setup WNS, TNS
     - -13.2 ps, -13.2 ps
     - -8.0 ps, -17.0 ps
   * - detailed route
     - hold at FF, port paths at FF
     - +2.4 ps, +2.8 ps
     - +3.7 ps, +5.4 ps
   * - detailed route
     - router violations, wire length
     - 0, 418.6 mm
     - 0, 421.3 mm
   * - ECO (extracted)
     - setup WNS, hold at FF, port paths at FF
     - -10.6 ps after the post-route stage, +9.6 ps, +11.5 ps
     - -4.4 ps, +10.0 ps, +10.1 ps
   * - post-route stage (extracted)
     - setup WNS, hold at FF, port paths at FF
     - -10.6 ps, +4.7 ps, +11.9 ps
     - -4.4 ps, +9.9 ps, +10.1 ps
   * - post-route stage
     - port register skew on ``clk`` at SS (limit 47.1 ps)
     - 32.8 ps (full-4)
     - 41.0 ps

Worst paths
===========

After the global route, before its repair, the worst paths were the z
stage's Booth digits into its second register (-63.3 ps from
``stage1_digits[68]`` to ``stage2_first[260]``). The slices now span the
rows from y = 41 um to the north edge, and the z stage's logic can no longer
spread into the south strip, which the fences hold. The repair took them to
-18.7 ps, and after detailed routing the worst path was -8.0 ps
(``stage1_phi[99]`` to ``stage2_first[293]``).

After the ECO the worst path is the spline's squaring stage, -4.4 ps from
``u_front_end.fraction[1]`` to ``u_spline.square_high_first[38]``. It is a
deep path (34 cells at the clock tree stage, 14 of them buffers), and its launch clock arrives 57 ps after its capture
clock (326.4 against 269.1 ps at the clock tree stage): the ``fraction``
registers sit behind the input clock gate, on a branch that the tree builder
lengthened with two delay buffers. The next paths lie between +7.8 and +9.3
ps (z stage Booth digits, 2-D weights into the xy stage), which is already
below the 10 ps that release 1.1 aims at.

Repair stage
============

The repair stage started from -17.7 ps on its own estimate (12 endpoints)
and gave 5 endpoints a long-net buffer (three z stage Booth rows, one spline
squaring register, one xy stage register), resized 95 cells and swapped 104
pins. Its estimate ended at +12.2 ps, short of its 15 ps margin, with
``square_high_first[37]`` of the spline as the worst endpoint::

   final |  0 |  95 |  0 |  0 | 104 | +0.0% | 12.232 | 0.0 | 0.0 | 1 | u_front_end.u_spline.square_high_first\[37\]$_DFF_P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

In run full-6 the same estimate read +7.8 ps and the routed result +0.1 ps.
In the resumed run the stage routed its changes again (400 nets rerouted,
no router violation, 37.0 minutes) and read +6.4 ps on the extracted
parasitics, 5.8 ps under its own estimate; hold +10.0 ps at FF, port paths
+10.1 ps.

Sign-off (resumed)
==================

``scripts/signoff.sh`` on the final layout: the ``signoff`` command gives
``SIGNOFF PASS`` (29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults), and the own checks pass (IR map, slices, floorplan with the
fence table, scan shift, four-state reset, unit report).

.. list-table::
   :header-rows: 1

   * - figure (``signoff``)
     - release 1.0 (full-6)
     - full-7 resumed
   * - setup slack, worst over modes and corners
     - +0.135 ps
     - +6.407 ps (func, SS)
   * - hold slack, worst over modes and corners
     - +10.205 ps
     - +10.033 ps (FF)
   * - placed cells (``signoff`` count)
     - 63,780
     - 62,680
   * - cell area
     - 8,701.5 um2
     - 8,591.2 um2
   * - wire length
     - 419.1 mm
     - 421.2 mm
   * - power on the workload at TT
     - 73.76 mW
     - 73.29 mW
   * - port register skew
     - 32.6 ps
     - 38.7 ps
   * - clock-pin slew at TT
     - 43.5 ps
     - 47.1 ps
   * - IR drop, worst rail
     - 1.75%
     - 1.75%

The SLVT share of the final layout's standard cells (CORE cells with an
``_SL`` master, counted by odb on ``6_final.odb``) is 7.7%, against 11.2%
on release 1.0's final layout counted the same way.

The +6.4 ps falls short of the +10 ps that release 1.1 aims at; where the
slack is short and what the clock tree stage now does about it is in
``runs/skew-1.rst``.
