=====================================
spares-1: the spare pool in the flow
=====================================

Trial sp1 is the flow of 9bb4807, run with ``make final THREADS=8`` on a copy of run full-15's build folder, so that
synthesis, floorplan, scan swap, power grid and slices were reused and the
flow ran from global placement. It was stopped after detailed routing, and
its routed database carries the rehearsal of the next ECO
(``runs/eco-1.rst``). Trial c14 is the clock tree stage of ed96fd0 on sp1's
placement, run alone with ``openroad`` at 6 threads, and then its route
stage at 7 threads and its ECO stage at 12.

Pool
====

The place stage put 48 groups on the 8 by 6 grid and needed no extra group
for reach::

    Spares: 48 groups, 960 cells, 118.3 um2, pitch 23.7 x 20.9 um

The spare check passed on sp1's global placement and placement, and failed
on each of its three damaged copies (``tests/spares/run.sh``)::

    Spares: 48 groups, 960 cells, 118.3 um2, 96 flops, every site of 1126896 within 20 um: pass

.. image:: spares-1.png
   :width: 700

Placement of trial sp1, cells coloured by unit and the spare cells in
black. The groups over the SRAM rows sit in the channels beside them.

Two faults of the first insertion were found by the spare check and by the
ECO stage's search for free spares, and mended before this trial: the third
row of a group had no tie cell, so its 19 inputs hung on a net without a
driver, and the flops' clock pins were never connected, because the
insertion took only pins of type SIGNAL and a clock pin is of type CLOCK.
The place stage's ``check_setup`` did not report the open clock pins.

Placement against run full-15
=============================

====================  ============  ==========
figure                full-15       sp1
====================  ============  ==========
placed cells          54,372        55,334
cell area (um^2)      6,951.8       7,070.1
utilization           53.0%         53.5%
setup at SS (ps)      +17.7         +17.7
====================  ============  ==========

Clock tree
==========

In sp1 the spare flops were sinks of the tree builder. It drew the tree out
to the groups in the SRAM channels and in the empty strip west of the
macros, and every figure of the stage moved away from run full-15's. Trial
c14 takes the spare flops off the net before the tree is built, as the
stage does with the SRAM clock pins, and hangs each on the leaf of its
nearest ungated register afterwards. Its figures are within a few
picoseconds of run full-15's.

======================================  ===============  ===============  ===============
clock tree stage                        full-15          sp1              c14
======================================  ===============  ===============  ===============
spare flops                             none             sinks            on leaves after
setup at SS (ps)                        +7.2             +1.9             +8.4
hold at SS / FF (ps)                    +10.6 / -3.5     +8.1 / -0.6      +10.4 / -3.7
hold of port paths at FF (ps)           +1.9             +2.6             +5.8
``clk`` mean arrival at SS (ps)         319.8            335.7            320.2
port register offsets at SS (ps)        -23.7 to +46.1   -41.3 to +53.6   -29.8 to +41.8
register arrivals at SS (ps)            278.6 to 417.2   311.4 to 428.0   289.3 to 410.4
hold buffers                            2,364            not read         2,279
run time                                29.5 min, 14 th  60 min, 8 th     55 min, 6 th
======================================  ===============  ===============  ===============

Sign-off holds the port registers within 47.1 ps of their clock's mean
after routing. Sp1's +53.6 ps at this stage would have needed the later
stages to pull it in, as run full-13's 50.2 ps showed they do not always do.

Routing
=======

Sp1's detailed route ended with no violation::

    Route: router_violations 0
    Route: wire_length_um 325456
    Route: wns_ps -26.9
    Route: hold_ss_ps 8.3
    Route: hold_ff_ps -2.8
    Route: hold_ports_ff_ps 2.0

Trial c14's route stage, at 7 threads beside the rehearsal::

    Route: router_violations 0
    Route: wire_length_um 324116
    Route: wns_ps -33.1
    Route: hold_ss_ps 3.4
    Route: hold_ff_ps -5.4
    Route: hold_ports_ff_ps -1.5

Run full-15 had 324,076 um, -35.6 ps, +16.2, +1.0 and +11.9 ps at the same
point. The ECO, post-route and repair stages, which close setup and hold in
the flow, were not run on sp1. The spare check passed on both routed
databases (48 groups, 960 cells, 96 flops, every site within reach), with
the spare flops on the tree in sp1 and on leaves in c14.

C14's ECO stage, at 12 threads (its detailed route met DRT-1231 on one
net and ran again), against run full-15's:

============================  ===================  ===================
ECO stage, before / after     full-15              c14
============================  ===================  ===================
setup at SS (ps)              -35.6 / -23.2        -33.1 / -25.7
hold at SS (ps)               +16.2 / +18.8        +3.4 / +10.9
hold at FF (ps)               +1.0 / +8.6          -5.4 / +8.9
port paths at FF (ps)         +11.9 / +11.7        -1.5 / +11.2
slew violations               431 / 0              488 / 0
cells added                   102                  146
router violations             0                    283
run time                      29.7 min, 14 th      67.3 min, 12 th
============================  ===================  ===================

Run full-13's ECO also ended with router violations (278), which the
post-route stage's reroute cleared.

Not run
=======

C14's post-route stage was running when this record was written. Neither
trial ran the repair, final or view stages, nor a sign-off; power
with the pool, the port skew after routing and the clock-pin slew of the
spare flops' leaves are for the release run.
