===================================
full-6: repair at a 15 ps margin
===================================

Run full-6 is ``make signoff THREADS=14 SIGNOFF_RECORD=--record`` in a
clean clone of 4abb766, on a copy of run full-4's build folder without its
views. Commit 4abb766 changes only the repair stage after the post-route
stage, so synthesis to the post-route stage were not run again, and their
results are run full-4's, which came from one ``make signoff`` of 6fecea0
with an empty build folder (``runs/full-4.rst``). The stages from the repair
on, the hand-off views, the whole ``signoff`` command and the own checks ran
in this run.

Repair stage
============

The repair stage now works to a 15 ps setup margin. Runs full-4 and full-5
showed that the nets it changes read 6.7 and 11.9 ps better on estimated
wires than once routed. Every endpoint short of the margin whose register
lies 30 um or more from its driver first gets a buffer halfway along that
wire: 25 of them, all ``scaled`` registers of the spline unit.

.. code-block:: text

   Iter | Resized | Pin swaps | WNS     | Viol endpoints
   0*   |       0 |         0 | -38.964 | 24
   final|     113 |        56 |   7.793 | 1
   [WARNING RSZ-0062] Unable to repair all setup violations.
   Inserted 5 hold buffers.

   Repair: wns_ss_ps -10.6 0.1
   Repair: hold_ss_ps 9.1 11.7
   Repair: hold_ff_ps 4.7 10.2
   Repair: hold_ports_ff_ps 11.9 11.9
   Repair: long_net_buffers 25
   Repair: nets_rerouted 281
   Repair: router_violations 0

The repair read +7.8 ps and could not reach its 15 ps margin. Routed and
extracted, the worst path is +0.1 ps, from ``u_z_stage.sum_w[15]`` to
``u_xy_stage.stage1_y[21]``, and the worst spline path is +0.9 ps
(``scaled[1][7]``).

Sign-off
========

``SIGNOFF PASS``, and every own check passes::

   PASS setup/func/SS 0.000135 ns, u_z_stage.sum_w[15]$_DFF_P_/QN to
        u_xy_stage.stage1_y[21]$_DFF_P_/D
   PASS port_skew/func/SS/clk 0.032554 ns (at most 0.047059)
   PASS slew/func/TT 43.515 ps (at most 60), 0 of 4506 pins over
   SIGNOFF PASS parula_fgu: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   SCAN SHIFT 16 passed, 0 failed
   RESET CHECK 15 passed, 0 failed
   signoff: 6 passed, 0 failed

The run took 45 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - full-4
     - full-6
   * - setup slack, worst over modes and corners
     - -1.2 ps, one endpoint
     - +0.1 ps
   * - hold slack, worst over modes and corners
     - +10.2 ps
     - +10.2 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 44.0 ps
     - 43.5 ps
   * - port register clock skew on ``clk`` at SS (limit 47.1 ps)
     - 32.8 ps
     - 32.6 ps
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - static IR drop
     - 1.75% VDD, 1.73% VSS
     - 1.75% VDD, 1.73% VSS
   * - power on the workload
     - 73.76 mW
     - 73.76 mW
   * - cell area
     - 8,697 um2
     - 8,701 um2

Setup is met by 0.1 ps, which leaves no margin of the flow's own beyond the
28 ps uncertainty and the 5% derates that sign-off applies. The path runs
from the z stage's last register to the xy stage's first. In run full-4 it
was not among the ten worst paths after the repair stage (all better than
+10.9 ps), so this run's repair stage, with its 113 resized cells and 281
rerouted nets, moved it by more than 10 ps. Which change did it was not
traced. The spline's
``scaled`` registers, where the misses of runs full-4 and full-5 were, sit
far from the adders that feed them, and a placement that keeps them close
would give this stage back its margin. That was not tried.

.. image:: full-6.png
   :width: 600

The IR drop map of this run is ``full-6-ir.png``.

