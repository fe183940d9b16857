==========================================
full-4: port registers kept on their leaf
==========================================

Run full-3 failed ``clocks`` on two scan chain-end port registers, which the
post-route stage had given clock leaf buffers of their own (58.4 ps over
the port registers' mean at SS, limit 47.1). Commit 6fecea0 leaves every
register on a port path on its leaf. The other far pins of the leaf still
get their buffer, which also takes load off the port registers' own wire:
on run full-3's database their slew at TT fell from 63 to about 43 ps on
estimated wires.

Run full-4 is ``make signoff THREADS=14 SIGNOFF_RECORD=--record`` in a
clean clone of 6fecea0 with an empty build folder. It took 3 hours 42
minutes. Synthesis to the ECO gave exactly run full-2's figures (placement
WNS +7.3 ps, ECO WNS +11.2 ps and hold +9.6 ps at FF), so those stages
repeat at a pinned thread count.

Flow
====

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - result
   * - synthesis to ECO
     - 2 h 17 min
     - as run full-2 (``runs/full-2.rst``)
   * - post-route
     - 29 min
     - 11 clock leaf buffers, port registers left on their leaves; clock
       pins over 50 ps at TT 119 to 0; port register skew at SS 29.7 to
       22.9 ps (flow's own measure); 305 nets routed again, router
       violations 243 to 0; WNS -10.6 ps at SS, hold +4.7 ps at FF
   * - repair
     - 26 min
     - 18 cells resized, 14 pin swaps, 5 hold buffers; WNS -1.2 ps at SS,
       hold +12.0 ps at SS and +10.2 ps at FF, no router violation
   * - final, views, ``signoff run`` and own checks
     - 31 min
     - 27 checks pass, ``slack`` fails; own checks pass

Sign-off
========

``SIGNOFF FAIL``, with one check failed::

   fail setup/func/SS -0.0012 ns (at least 0),
     u_front_end.u_spline.cube_carry_second[32]$_DFF_P_/QN to
     u_front_end.u_spline.scaled[2][5]$_DFF_P_/D; 1 of 9482 endpoints miss
   SIGNOFF FAIL parula_fgu (not signed off): 27 passed; failed: slack

.. list-table::
   :header-rows: 1

   * - figure
     - full-3
     - full-4
   * - setup slack, worst over modes and corners
     - +5.4 ps
     - -1.2 ps, one endpoint
   * - hold slack, worst over modes and corners
     - +10.2 ps
     - +10.2 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 41.4 ps
     - 44.0 ps
   * - port register clock skew on ``clk`` at SS (limit 47.1 ps)
     - 58.4 ps, 2 of 383 over
     - 32.8 ps, none over
   * - router violations
     - 0
     - 0
   * - static IR drop
     - 1.75% VDD, 1.73% VSS
     - 1.75% VDD, 1.73% VSS
   * - power on the workload
     - 73.76 mW
     - 73.76 mW

``clocks`` passes. The one miss is a spline path launched from a register
behind a new clock leaf buffer (52 ps of the 379 ps launch latency) and
ending at ``scaled[2][5]``, whose register sits far from the XOR that
drives it: the last net carries 15.5 fF and a 93 ps slew. The repair stage
believed it had reached +5.5 ps, but only sizing was allowed, and the
routed result of the path was 0.8 ps better than before the stage. Its
estimate was off by 6.7 ps on the nets that it had changed.

The fix (commit c6f7b90) gives every endpoint still short of the 5 ps
margin, whose register lies 30 um or more from its driver, a buffer
halfway along that wire before the repair. ``repair_timing``'s own buffer
move fails on the routed nets (RSZ-0075, seen in a run of commit fe8d34c,
which was stopped). On run full-4's post-route database the stage's first
part, run without routing, put in 10 such buffers, all on ``scaled``
registers, and the repair then reached +5.3 ps on estimated wires. Run
full-5 (``runs/full-5.rst``) took it through routing.

The own checks pass on run full-4's final layout: the slices (2,300
registers of the four units and 39 weight registers), the floorplan and
SLVT share, the scan shift simulation of all 16 chains and the four-state
reset simulation.
