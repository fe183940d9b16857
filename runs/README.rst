====
Runs
====

Every run below is the project's flow at SS, with scan flops in, clock gates,
5% derates and 28 ps setup uncertainty. The place runs stop at placement and
time with the ideal clock, except place-5, which went on through the clock
tree and a global route and gives the slack after the global-route repair. Runs full-1 to full-6 went to GDS and through the whole
sign-off run, whose worst slack over both modes and all corners they give.
Run full-7 gives its last stage's own figures. Placed cells count every standard-cell instance, taps
included; area is standard cells without the macros (5,618 um2).

.. list-table::
   :header-rows: 1

   * - run
     - RTL and flow
     - stage reached
     - synthesized cells
     - placed cells
     - utilization
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
   * - place-1
     - ceb77ea
     - placement
     - 42,787
     - 52,092
     - 55.8%
     - -1,038.3
     - -1,542,580
     - not run
     - not run
     - not run
     - 6,526
   * - place-2
     - f0b894c, 19aae1a
     - placement
     - 49,087
     - 62,483
     - 59.5%
     - -367.9
     - -130,434
     - not run
     - not run
     - not run
     - 8,108
   * - place-3
     - df81799
     - placement
     - 52,934
     - 64,628
     - 59.0%
     - -59.9
     - -660
     - not run
     - not run
     - not run
     - 8,347
   * - place-4
     - b11e2c4
     - placement
     - 53,338
     - 63,704
     - 58.6%
     - +9.2
     - 0
     - not run
     - not run
     - not run
     - 8,269
   * - route-1
     - place-3 database, post-placement stages
     - global route
     - 52,934
     - not counted
     - not counted
     - -111.5
     - not reported
     - +8.5 at FF after the tree
     - 0
     - not run
     - not counted
   * - full-1
     - b11e2c4 RTL; 9800936 through route, 3fe88f5 after
     - GDS, sign-off
     - 53,338
     - 63,751
     - 59.0%
     - +2.6
     - 0
     - +9.8 (all corners)
     - 0
     - pass
     - 8,628
   * - full-2
     - 3dfa359, one ``make signoff``
     - GDS, sign-off
     - 54,042
     - 65,348
     - 59.6%
     - +11.2
     - 0
     - +9.6 (all corners)
     - 0
     - pass
     - 8,693
   * - full-3
     - bf2afcc, ``make signoff`` on full-2's build folder
     - GDS, sign-off
     - 54,042
     - 65,348
     - 59.6%
     - +5.4
     - 0
     - +10.2 (all corners)
     - 0
     - pass
     - 8,697
   * - full-4
     - 6fecea0, one ``make signoff``
     - GDS, sign-off
     - 54,042
     - 65,348
     - 59.6%
     - -1.2
     - -1.2
     - +10.2 (all corners)
     - 0
     - pass
     - 8,697
   * - full-5
     - c6f7b90 on full-4's build folder
     - repair stage, stopped
     - 54,042
     -
     -
     - -6.6 (flow, SS)
     -
     - +10.2 at FF (flow)
     - 0
     - not run
     -
   * - full-6
     - 4abb766 on full-4's build folder
     - GDS, sign-off
     - 54,042
     - 65,348
     - 59.6%
     - +0.1
     - 0
     - +10.2 (all corners)
     - 0
     - pass
     - 8,701
   * - place-5
     - ab23c7e RTL; 51c7a4e slice plan
     - global route
     - 53,394
     - 64,989
     - 59.6%
     - +1.9
     - 0
     - +13.6 at SS, +10.0 at FF after global route
     - 0
     - not run
     - 8,500
   * - full-7
     - 9e1999d
     - post-route stage (stopped in the repair stage)
     - 54,050
     - 64,896
     - 59.4%
     - -4.4
     - -4.4
     - +17.9 at SS, +9.9 at FF
     - 0
     - not run
     - 8,463 (placed)

Synthesized cells include the eight macros. Utilization at placement counts
cells, taps and macros over the core, which the floorplan sizes for 53%.

Lane count
==========

The first synthesis at each lane count, with the same scripts (run place-3's
RTL and flow):

.. list-table::
   :header-rows: 1

   * - LANES
     - synthesized cells
     - particle interval
   * - 10
     - 52,934
     - 32 cycles
   * - 5
     - 47,199
     - 64 cycles

Both lie within 3,000 cells of the planned 50,000 at synthesis, and placement
adds about 11,000 buffers and resized cells at ten lanes. We keep
``LANES = 10`` because only ten lanes give the 32-cycle particle interval
that the specification sets as a limit.

Records
=======

- ``place-1.rst``: the scan enable strung as one buffer chain
- ``place-2.rst``: gain buffering and setup repair; adders mapped as chains
- ``place-3.rst``: prefix adders and a tighter ABC target; the front end's
  squaring stage left at -60 ps
- ``place-4.rst``: the squaring stage with a registered input; setup met
- ``route-1.rst``: the first clock tree and global route, on place-3's
  database; detailed routing not finished
- ``full-1.rst``: the first full pass to GDS and sign-off; five checks open
- ``place-5.rst``: every register of the buffer, align, z stage and xy stage
  in a slice; setup met after the clock tree and global route
- ``full-2.rst``: one ``make signoff`` from a clean checkout; clock-pin
  slew at TT open
- ``full-3.rst``: post-route clock leaves and router clean-up; clock-pin
  slew met, port register skew open
- ``full-4.rst``: one ``make signoff`` from a clean checkout; port register
  skew met, one setup endpoint at -1.2 ps
- ``full-5.rst``: long-net buffers in the repair stage; -6.6 ps after
  routing on an endpoint that got none
- ``full-6.rst``: the repair stage at a 15 ps margin; ``SIGNOFF PASS``, setup met by 0.1 ps
- ``release-1.rst``: the release run on run full-6's build, ``SIGNOFF
  PASS``
- ``ci-1.rst``: CI's time; placement cut after the scan stitch, CI stops
  there and runs its two lanes side by side
- ``views-1.rst``: chip constraints at the block's ports and the clock
  arrival per corner, on run full-3's layout
- ``place-6.rst``: fences for the front end and the 2-D weights in a south
  strip; eight placement trials
- ``full-7.rst``: the fenced floorplan from a clean build; stopped in its
  repair stage, then resumed on its build folder: ``SIGNOFF PASS`` with setup
  +6.4 ps
- full-8 (no record of its own): ``make signoff`` of 042d70c from an empty
  build folder, stopped in its route stage to free the machine for full-9;
  its placed and clock tree databases were byte-identical to full-7's
- ``skew-1.rst``: setup slack by clock leaf on full-7, and useful skew at the
  clock tree stage; global route after repair at -0.3 ps (full-7: -18.7 ps)
- ``full-9.rst``: release 1.1 (fd6170e) from a clean build: setup +7.3 ps,
  hold +10.0 ps, ``SIGNOFF FAIL`` on one gate-level bench item that is a
  testbench fault (pending); with it trial rep-9, the repair stage run below
  10 ps on a copy of full-9's post-route database (+0.2 ps)
- ``full-10.rst``: release 1.1 (b5e738d) from a clean build, with the repair
  stage's threshold swaps: setup +15.1 ps, hold +10.0 ps, ``SIGNOFF OPEN``
  with the testbench fault of full-9 listed; with it trial vt-9, the same
  stage on a copy of full-9's post-route database
- ``bench-1.rst``: the ``reset_both`` race in the testbench, its cause, the
  mend, 1,000 RTL seeds and the bad inputs that still fail it
- ``full-11.rst``: release 1.1 (269d7ec) from a clean build, ``SIGNOFF PASS``
  and the release run; its databases compared with full-10's
- ``bench-2.rst``: bench run ``reset_ports``, resets at each high handshake
  output, the eight deliberate faults before and after, and run bench-2, the
  sign-off of that bench on run full-11's build folder
- ``cells-1.rst``: the cells of run full-10 by unit and kind, the unloaded
  cells of the prefix adders, and the workload power by group and unit
  (scripts in ``cells-1/``)
- ``full-12.rst``: the power and area work of de6942d from a clean build:
  53,138 cells, 18.39 mW of logic, register and clock power, setup
  +15.3 ps, ``SIGNOFF FAIL`` on the port register skew (55.1 ps); with it
  the placement and clock tree trials t1, t2 and c1 to c5, power recovery on
  full-11's clock tree database, the clock gates' activity on the workload
  and the hold buffers by cause (scripts in ``full-12/`` and buffer classes
  in ``cells-2/``)
- ``full-13.rst``: bbebdd1 from a clean build (port-leaf step against the
  mean late arrival, power recovery and the hold margin in the repair
  stage): ``SIGNOFF FAIL`` on the port register skew (50.2 ps), the
  clock-pin slew (135.8 ps) and the slew of 27 data pins, with setup
  +15.5 ps, hold +10.0 ps at FF, 53,793 cells and 18.36 mW; with it the
  clock tree trials c6 to c12 and the repair-stage trials r13 and r14
  (script ``full-13/port_skew.tcl``)
- ``full-14.rst``: 0854449 from a clean build (port leaves tried up to
  three times and kept within 25 ps ahead of the mean): every check of
  ``signoff`` passes, ``SIGNOFF PASS`` with 9489566's empty pending list on
  the same build; port register skew 32.2 ps, setup +15.6 ps, hold +3.5 ps
  at FF on an input path (design review V31), 53,548 cells, 18.135 mW; with
  it the repair-stage trial r16 (scripts ``full-14/arrivals.tcl`` and
  ``full-14/shift.py``)
- ``full-15.rst``: release 1.2 (dfb043a) from a clean build, ``SIGNOFF
  PASS`` and the release run; setup +15.4 ps, hold +10.06 ps at FF,
  53,561 cells, 18.136 mW; the cell account against release 1.1 (script
  ``full-15/compare_account.py``)
- ``bench-3.rst``: the reset pins at time zero, which from a random start
  cleared the synchronizers one edge late; both pins now fall 10 ps after
  time zero, and every bench run passes from 300 (``reset_ports``) or 100
  random starts
- ``spares-1.rst``: the spare pool in the flow (trial sp1, 9bb4807's flow
  through detailed route, and clock tree trial c14); the spare flops as the
  tree builder's sinks delayed the ``clk`` tree by 16 ps and spread the
  port registers to +54 ps, and hung on leaves after the tree they leave
  it within a few picoseconds of run full-15's (placement picture
  ``spares-1.png`` with the groups in black)
- ``full-16.rst``: 41752c6 from an empty build folder, with the spares'
  supply pins joined as they are created: ``SIGNOFF PASS``, 30 checks,
  ``grid:pins`` 0 supply pins on no net; setup +15.7 ps, hold +9.53 ps at
  FF, 54,389 cells, 18.261 mW (layout ``full-16.png``)
- ``eco-1.rst``: rehearsal of the next ECO, STATUS bit 6, on sp1's routed
  database with ``make eco-metal`` (patch ``eco-1/status_saturated.patch``):
  29 spares in 9 groups, 88 nets rerouted in 48 minutes, every cell in place
