===========================================
full-3: clock leaves and router clean-up
===========================================

Run full-2 left one sign-off miss, clock-pin slew at TT (132.0 ps on 76 pins
against 60), and its ECO left 243 violations of the router's own rules. Run
full-3 adds two stages after the ECO and is otherwise run full-2:

- ``flow/post_route.tcl`` (``5_post``) reads every clock pin's slew at TT on
  the ECO's extracted parasitics. Each leaf net with pins over 50 ps gets a
  BUFx8 at the centre of those pins, which then hang on it. Setup and hold
  are repaired on estimated wires, the new and resized cells legalized, and
  the nets of changed cells or pins and of the router's last violations are
  routed again, the latter without their non-default spacing.
- ``flow/post_repair.tcl`` (``5_repair``) repairs setup by sizing and hold by
  buffers on the extracted parasitics of that database and routes the
  changed nets again.

Run full-3 is ``make signoff THREADS=14 SIGNOFF_RECORD=--record`` in a clean
clone of commit bf2afcc. Its build folder was the one of run full-2, so the
stages from synthesis to the ECO, whose inputs had not changed, were not run
again, and their results and figures are those of run full-2
(``runs/full-2.rst``).

Getting there
=============

Two earlier runs of the post-route stage did not reach sign-off:

.. list-table::
   :header-rows: 1

   * - commit
     - result
     - cause and fix
   * - aebceef
     - detailed route stopped with DRT-0206 (connectivity) on eight nets
     - setup repair swapped pins on commutative inputs, which moves no cell,
       so those nets kept wires to the old pins. The stage now compares each
       net's pins before and after, as the ECO does.
   * - 35462d4
     - clock pins over 50 ps at TT 119 to 0, router violations 243 to 0;
       sign-off failed ``parasitics`` and LVS on 30 nets without wires and
       ``slack`` at -5.5 ps
     - the incremental global route was started after the buffers were
       inserted, so their new nets got no guides and the router skipped
       them. It now starts before the edits, and both stages stop on any
       multi-pin net without a wire (seen failing on that database: 30
       nets). The -5.5 ps came from spline registers launched behind a new
       leaf buffer (47 ps later), which the repair on estimated wires had
       not seen; the repair stage takes it up on extracted parasitics.

Flow
====

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - result
   * - post-route
     - 23 min
     - 11 clock leaf buffers; clock pins over 50 ps at TT 119 to 0; 210 nets
       routed again; router violations 243 to 0; WNS -5.1 ps at SS, hold
       +4.4 ps at FF, port paths +11.9 ps
   * - repair
     - 21 min
     - 14 cells resized, 5 hold buffers, 47 nets routed again, no router
       violation; WNS +5.4 ps, hold +11.6 ps at SS and +10.2 ps at FF
   * - final, views
     - 6 min
     - GDS, LEF, netlist, SPEF, SDC, Liberty at SS, TT and FF
   * - ``signoff run`` and own checks
     - 16 min
     - 27 checks pass, ``clocks`` fails on port skew; own checks pass

.. image:: full-3.png
   :width: 600

Sign-off
========

``SIGNOFF FAIL``, with one check failed::

   FAIL  clocks       15 of 16 items passed, 574 s
     fail port_skew/func/SS/clk: 0.058384 ns (at most 0.047059),
     u_front_end.u_spline.square_high_second[27]$_DFF_P_/CLK at 0.3438,
     mean 0.2854; 2 of 383 port registers over
   SIGNOFF FAIL parula_fgu (not signed off): 27 passed; failed: clocks

.. list-table::
   :header-rows: 1

   * - figure
     - full-2
     - full-3
   * - setup slack, worst over modes and corners
     - +11.2 ps
     - +5.4 ps
   * - hold slack, worst over modes and corners
     - +9.6 ps
     - +10.2 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 132.0 ps, 76 of 4,506 pins over
     - 41.4 ps, none over
   * - port register clock skew at SS (limit 47.1 ps)
     - within
     - 58.4 ps, 2 of 383 port registers over
   * - router violations
     - 243
     - 0
   * - static IR drop
     - 1.75% VDD, 1.73% VSS
     - 1.75% VDD, 1.73% VSS
   * - power on the workload
     - 73.72 mW
     - 73.76 mW
   * - wire length
     - 418.8 mm
     - 419.1 mm

The port registers over the skew limit are scan chain ends:
``square_high_second[27]`` is the first flop of chain 0, behind
``scan_in[0]``, whose port the functional mode budgets at half the period.
It now hangs on a new leaf buffer and arrives 58.4 ps after the mean at SS (42.3 ps at TT, 32.6 ps at
FF, both within). The post-route stage does not tell port registers from
the others. The fix is to keep them on their leaf, or to give them a buffer
of their own at the mean arrival, and it has not been run.

Every other check passes, with the own checks on the final layout: the
slices (2,300 registers of the four units and 39 weight registers), the
floorplan and SLVT share, the scan shift simulation of all 16 chains on
the final netlist and the four-state reset simulation.
