=====================================================
full-2: make signoff from a clean checkout of 3dfa359
=====================================================

Run full-2 is one ``make signoff THREADS=14 SIGNOFF_RECORD=--record`` in a
fresh clone of commit 3dfa359 with an empty build folder. It took the RTL
with the three changes after freeze (``RANGE`` counter, spline registers,
status counters) through every stage to GDS and the hand-off views, then ran
``signoff run`` in full in both modes and the project's own checks. Compared
with run full-1 it carries the slices over every register of the four
datapath units (run place-5), the frozen outline, tie fanout repair and port
buffers at placement, smaller clock leaves with clock-net repair, the SRAM
straps on M6 at twice the core pitch, and the port-path hold margin in the
ECO. The run took 2 hours 39 minutes on 14 threads.

.. image:: full-2.png
   :width: 600

The routed layout on M2 (blue), M3 (orange), M4 (green), M5 (red), M6
(purple) and the M7 supply straps (black).

.. image:: full-2-place.png
   :width: 700

The placement by unit, with the slice regions outlined (``flow/slice_image.tcl``
on the run's ``3_place.odb``).

Flow
====

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - result
   * - synthesis
     - 6 min
     - 54,042 cells (``signoff`` size), 12,167 um2 with the SRAMs
   * - floorplan, scan swap, grid, slices
     - 2 min
     - die 191.376 x 127.440 um, 53.19% at the floorplan, 4,502 scan flops,
       2,339 slice registers fixed
   * - placement
     - 20 min
     - 65,348 cells, 59.6% utilization, SLVT 8.7%; setup repair from
       -405.9 ps (front end) to +7.3 ps
   * - clock tree, repair at SS and FF
     - 12 min
     - WNS +3.4 ps; hold +14.2 ps at SS, +6.1 ps at FF, +10.7 ps on the port
       paths at FF
   * - global and detailed route
     - 56 min
     - no overflow (M2 42.1%, M3 42.3%); 13,334 to 0 router violations,
       418.6 mm; WNS -13.2 ps on one endpoint, hold +2.4 ps at FF and +2.8 ps
       on the port paths
   * - ECO
     - 41 min
     - 36 hold buffers, 2 resized; WNS +11.2 ps, hold +18.7 / +9.6 ps, port
       paths +11.5 ps at FF; 243 router violations left (see below)
   * - final, views
     - 4 min
     - GDS, LEF, netlist, SPEF, SDC, Liberty at SS, TT and FF (489 pins each)
   * - ``signoff run`` and own checks
     - 18 min
     - 27 checks pass, ``clocks`` fails; own checks pass

Sign-off
========

``SIGNOFF FAIL``, with one check failed and none pending::

   FAIL  clocks       14 of 16 items passed, 614 s
   SIGNOFF FAIL parula_fgu (not signed off): 27 passed; failed: clocks;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - full-1
     - full-2
   * - setup slack, worst over modes and corners
     - +2.6 ps
     - +11.2 ps
   * - hold slack, worst over modes and corners
     - +9.8 ps
     - +9.6 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 121.7 ps, 113 of 4,510 pins over
     - 132.0 ps, 76 of 4,506 pins over
   * - static IR drop (limit 3%)
     - 3.47% VDD, 3.46% VSS
     - 1.75% VDD, 1.73% VSS
   * - electrical (slew, capacitance, port buffers)
     - fail: tie net at 2.79 ns, 9 ``scan_out`` unbuffered
     - pass
   * - gate-level bench
     - fail: ``RANGE`` one high
     - pass, 22 of 22
   * - ``rtl`` (next states against the RTL)
     - fail: 4 of 4,844
     - pass
   * - power on the workload
     - 74.96 mW
     - 73.72 mW
   * - wire length
     - 389.5 mm
     - 418.8 mm
   * - die
     - 24,389 um2, aspect 1.502
     - 24,389 um2, aspect 1.502 (goals pass)

The drop map of the final grid, VDD above VSS, green at no drop, yellow at
half the limit, red at the limit (``scripts/ir_map.py``). The worst points
are the SRAM pins, drawn large:

.. image:: full-2-ir.png
   :width: 500

Own checks on the final layout, from ``scripts/signoff.sh``::

   Slices: all 2300 registers of u_buffer, u_align, u_z_stage, u_xy_stage and
   39 of u_weights_2d.weight_ inside their slice bands, fixed and in bit order
   SLVT 7067 of 63719 cells, 11.1%
   Floorplan: utilization, outline, macros, pins, chains and layers as planned
   scan_shift: PASS 16 of 16 chains, longest 296, 4502 flops, ...
   four_state_reset: PASS

Clock-pin slew
==============

The pins over 60 ps at TT hang on eight leaf nets, each driven by a BUFx12,
under the brick loader's write clock and the spline unit's cube clock. The
tree builder put far pins on these leaves: ``clknet_3_1__leaf`` of the write
clock drives five port registers at the west edge (x = 3 to 7 um) and
``wr_addr[5]`` at (87, 104) um, 100 um away, whose pin sees 132 ps. At
placement the builder's estimate kept every pin under 60 ps, because it
takes clock wires at M5's resistance. Smaller leaves (run full-1's fix)
lowered the count of pins over the limit from 113 to 76, not the worst one.

The figures were read in an OpenROAD session on the final database with the
TT Liberty and sign-off's TT parasitics, which gave the same 132.04 ps and 76
pins as the check::

   clknet_3_1__leaf_u_brick_loader.clk_write  BUFx12 : 1 pins, max 132.0
   clknet_3_3__leaf_u_brick_loader.clk_write  BUFx12 : 1 pins, max 91.9
   clknet_4_8__leaf_u_front_end.u_spline.clk_cube  BUFx12 : 7 pins, max 110.9
   clknet_4_7__leaf_u_front_end.u_spline.clk_cube  BUFx12 : 14 pins, max 95.6

Router violations after the ECO
===============================

The route stage ended with no router violation. The ECO's detailed route
stopped at 243 (189 metal spacing, 30 end-of-line keep-out, 20 shorts, 4
end-of-line spacing on M1 to M4), unchanged from its fourth iteration to its
64th. Most lie between gated clock nets, which carry the tree's double
spacing, and the supply rails next to clock gates and clock buffers. The
route stage had placed its fill the same way, so why the ECO's pass stalled
there was not found. ``signoff`` routing (technology rules, opens and shorts) and DRC
(52 of 260 windows) pass on this layout, so the router's count is not a
sign-off miss, but we do not hand off a layout with router violations.

What was not done
=================

- The placement picture shows the front end in the SRAM channels around the
  capture slices, as in run place-5. No region guide keeps it out.
- ``antenna`` is not applicable on this kit, and ``frozen``, ``rebuilt``,
  ``levels`` and ``faults`` have nothing listed.
