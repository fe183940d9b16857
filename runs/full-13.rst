=====================================================
full-13: port register skew, hold margin and power
=====================================================

Run full-13 is ``make signoff THREADS=14 SIGNOFF_RECORD=--record`` in a
clean clone of bbebdd1 with an empty build folder, started at 06:24. The
RTL, the constraints, the limits and the testbench are run full-12's. Three
flow scripts changed, each at a miss of run full-12 (``runs/full-12.rst``):
the port register skew, the hold margin at FF and the power target.

Outcome
=======

``SIGNOFF FAIL`` (26 passed; failed: clocks, electrical; not applicable:
lock, frozen, antenna, rebuilt, levels, record), from 06:24 to 10:09::

    port_skew/func/SS/clk  0.050172 ns (at most 0.047059), u_brick_loader.port_data[94]$_DFF_P_/CLK at 0.25, mean 0.3002; 48 of 382 port registers over
    slew/func/TT           135.83 ps (at most 60), u_weights_2d.stage1_x_upper[39]$_DFF_P_/CLK; 12 of 4506 pins over
    slew/shift/TT          the same
    electrical slew/func/SS   27 pins over; worst _47074_/A 0.3238 ns (at most 0.32), _86391_/B2 0.3238 ns (at most 0.32)
    electrical slew/shift/SS  the same

Every other check passed (drc and routing among them, with the ECO's
violations cleared), and so did the six own checks of
``scripts/signoff.sh`` but for the sign-off itself. ``make release`` was not
run. The ``--record`` run's ``runs/signoff.csv`` is not committed: release
1.1's record stays. The five failing items stand in ``signoff/pending`` with
their figures.

.. image:: full-13.png
   :width: 700

The routed layout of run full-13 on M2 to M7 (``final.png`` of the flow's
final stage).


The clock tree stage's new port step moved 20 port registers by their own
clock pins onto trunk nets of the tree (``clknet_4_13_0_clk_regs`` and the
like), up to tens of microns from the nets' drivers. On the stage's own
estimate those pins saw 104 to 149 ps of slew at SS (trial c11's database,
the same as run full-13's), and after routing the post-route stage read
135.8 ps at TT on 12 clock pins against sign-off's 60 ps. The post-route
stage gives the far pins of a slow leaf a buffer of their own, but leaves
port registers alone, so it added none. The step checked only the arrival
of each move, not its slew. The head after bbebdd1 undoes a move that
leaves a moved register's clock pin above 45 ps at SS and above its slew
before the move (trial c12 below); that is not yet in a full run.

Flow figures of run full-13 against run full-12, from each stage's summary
(setup and hold at SS unless named; the port skew is the flow's figure: the
latest or earliest port register against the mean late arrival of all the
clock's registers, where sign-off's limit of 47.1 ps reads about 49.4):

.. list-table::
   :header-rows: 1

   * - figure
     - full-12
     - full-13
   * - clock tree stage: setup / hold SS / hold FF / port hold FF (ps)
     - +4.1 / +19.3 / +3.9 / +8.9 (trial c4)
     - +0.9 / +8.2 / +0.8 / +4.0
   * - hold buffers at the clock tree stage
     - 2,084
     - 2,334
   * - after detailed route: setup / hold FF (ps)
     - +1.5 / -4.4
     - -34.0 / -4.3
   * - after the ECO: setup / hold FF (ps), router violations
     - +1.6 / +5.4, 0
     - -37.2 / +3.0, 278
   * - after the post-route stage: setup / hold FF (ps), router violations
     - +1.6 / +4.9, 0
     - -38.0 / +2.8, 0
   * - clock pins over 50 ps at TT, worst (post-route)
     - 0 (sign-off: 44.9 ps)
     - 12, 135.8 ps
   * - port register skew, flow's figure (post-route)
     - (not read this way)
     - 54.0 ps

The repair stage took setup from -38.0 to +15.5 ps with 171 faster swaps,
kept 8,726 of 10,545 slower swaps for power, and met hold at 10.0 ps at FF
with buffers and a reroute of 8 nets (13.6 minutes). Its power recovery
missed every register: the clock-net test (``on_clock_net``) asked every
pin of a cell, and a register's clock pin is on a clock net. The head asks
only outputs. The 27 slew violations came out of the post-route stage (the
ECO had ended with none) at the loads of ``u_z_stage.stage1_phi[43]``, which
drives 26 pins without a buffer; the repair stage does not count a slew
violation as a miss (design review V30). Which step left that net
unbuffered was not read.

Sign-off figures of run full-13 against run full-12
(``runs/full-12/compare_figures.py`` on the two ``report.json``):

.. code-block:: text

    figure                              full-12      full-13   change
    synthesized cells                    51,966       51,966    +0.0%
    sign-off cells                       53,138       53,793    +1.2%
    cell area (um2)                     7,142.6      7,195.3    +0.7%
    setup slack (ps)                      +15.3        +15.5    +1.4%
    hold slack SS (ps)                    +28.8        +20.9   -27.6%
    hold slack FF (ps)                     +4.9        +10.0  +104.7%
    port register skew SS (ps)             55.1         50.2    -8.9%
    clock pin slew TT (ps)                 44.9        135.8  +202.4%
    wire length (mm)                      321.4        325.1    +1.2%
    combinational power (mW)              9.627        9.511    -1.2%
    register power (mW)                   5.843        5.843    -0.0%
    clock power (mW)                      2.915        3.003    +3.0%
    leakage (mW)                          1.138        1.086    -4.6%
    latency (cycles)                         47           47    +0.0%
    particle interval (cycles)               32           32    +0.0%
    logic, register, clock (mW)          18.385       18.356    -0.2%

The SLVT share of the final netlist fell from 14.9% to 4.6% (2,448 of
53,793 cells, counted from ``6_final.v``): the power recovery gave most
SLVT cells their LVT twin. Against the aims of this work, run full-13 meets
setup (+15.5 ps), hold at SS and FF (+20.9 and +10.0 ps), the cell count
(53,793, -14.2% against 62,695), the SLVT share, latency and interval; it misses the port register skew, the
clock-pin slew, the electrical slew and the power (18.36 mW against 17.99).

Run time per stage (``runs/full-12/stage_times.py``; the clock tree trial
c12 and CI shared the machine for part of it):

.. code-block:: text

    stage       full-12  full-13  (min)
    synth           5.5      6.8
    place           9.0     11.2
    cts             8.9     23.9
    route          49.7     55.2
    eco            34.5     56.6
    post_route     30.6     21.3
    post_repair     4.1     13.7
    views          16.5     11.1
    total         161.3    203.2


The worst setup path after routing starts in the spline's square branch
(``u_front_end.u_spline.fraction_first[13]``, clock at 343.8 ps) and ends
in the cube registers, where run full-12's worst path was +1.5 ps. Which
moves of the tree shifted it by 35 ps was not read.

The ECO's detailed route stopped on DRT-1231 (no access point on
``u_front_end.slot_taps[1].weights_y[2]``'s scan enable), destroyed that
net's wires and routed again; the second route ended its iterations with
278 violations, 242 of them metal spacing between clock nets at the gated
branches' roots and the M1/M2 rails. The post-route stage's reroute
cleared all of them.

Changes and their causes
========================

Port register leaves (design review V28)
----------------------------------------

Sign-off measures each register's clock arrival as the mean of its early
and late arrival, and holds every port register to 47.1 ps of the mean of
those over all registers of the clock. The port-leaf step of run full-12
read late arrivals at SS (``arrival_max_rise``) against that mean, which is
about 15 ps below the mean late arrival at the clock tree stage (5% early
and late derates on some 320 ps). It therefore moved leaves that were on
time and aimed every moved leaf about 15 ps ahead of where it meant to.
Read the same way (``runs/full-13/port_skew.tcl``: each register's early
and late arrival at SS averaged, against the mean over all the clock's
registers, on the placement estimate), trial c5's clock tree stage left the
moved particle port registers 44 ps ahead of the mean and the scan chain
ends in the status counters 39 ps after it:

.. code-block:: text

    PSKEW clk mean 317.1 registers 4442 ports 384 earliest -44.3 u_particle_in.port_data[21]$_DFF_P_ latest +39.3 u_status.g_counter[0].value[30]$_SDFF_PP0_ over_47.06 0

The step now reads late arrivals against the mean late arrival of all
``clk`` registers, takes output port registers and registers behind clock
gates too, and looks for a tap only in the leaf's own tree. Each move is
read at once and undone if it left its registers further from the aim.

Two attempts on the way failed and show why the tap is chosen as it is:

- Trial c8 moved all leaves together to the nearest net in a 20 ps window
  of the aim. Several brick leaves took the same net, whose driver then
  slowed, and every brick move came out 40 to 55 ps later than aimed and
  was undone.
- Trial c10 read each move at once but still chose by place alone. The
  brick leaves came out 11 to 15 ps later than before (the wire from a far
  tap), and single registers moved by their clock pins came 20 to 49 ps
  early, because the aim was reckoned from the leaf buffer's input, one
  buffer earlier than the register.

Trial c11, the committed step, reckons 0.45 ps a micron of wire from the
tap's driver (run full-11's brick leaves: 30 to 40 ps over 75 um) and aims
single registers from their own clock pins.

Trials c5 (release head 3af3059's step) and c11 (this step), both on the
placement of trial t2 (the same ``3_place.odb`` as run full-12's), each
figure from the stage's own summary or from ``port_skew.tcl`` on its
``4_cts.odb``:

.. list-table::
   :header-rows: 1

   * - figure
     - c5
     - c11
   * - port registers against the mean (ps)
     - -44.3 to +39.3
     - -38.5 to +34.9
   * - leaves moved / register clock pins moved
     - 30 / 0
     - 11 / 20
   * - hold buffers at the stage
     - 1,959
     - 2,334
   * - setup / hold SS / hold FF / port hold FF after its repair (ps)
     - +4.1 / +19.3 / +3.9 / +8.9
     - +0.9 / +8.2 / +0.8 / +4.0
   * - clock power, SS, default activity (mW)
     - 3.05
     - 3.14

The earliest port registers of c11 are brick registers whose leaves moved
further than aimed (-27 ps against the aim where the model's wire was too
long), and the latest brick registers whose leaves found no better net.
c11 leaves the brick port registers less early than c5, so more input hold
paths needed buffers, and the stage's hold repair stopped short of its
margin; the later stages repair hold again, and the repair stage now treats
the margin as a miss. With each move read at once, trial c11's stage took 26 minutes at 7 threads
beside other runs; run full-12's took 8.9 at 14 threads.

What the table does not show, and run full-13 did: 20 port registers moved
by their clock pins hung on trunk nets with 104 to 149 ps of slew at SS on
the stage's estimate (``SLOW`` lines of a slew listing of every clock pin
over 45 ps, 48 pins on c11's database). Trial c12 (the head) undoes a move
that leaves a moved register's clock pin above 45 ps at SS and above its
slew before the move. On c12's clock tree database:

.. code-block:: text

    PSKEW clk mean 319.4 registers 4442 ports 384 earliest -35.8 u_brick_loader.port_data[4]$_DFF_P_ latest +37.7 u_front_end.slot_taps[0].weights_y[23]$_DFF_P_ over_47.06 0

12 of the 20 pin moves went back for their slew, and 36 clock pins are over
45 ps at SS, the worst 70.3 ps on the brick loader's write branch (no port
register; the post-route stage gives such pins a buffer of their own). The
stage ended at -1.2 ps of setup, -0.7 ps of hold at FF and +2.9 ps on the
port paths at FF on its estimate, with 2,205 hold buffers and 3.10 mW of
clock power (SS, default activity). c12 was not routed.

Late gated branches (trial c6, not kept)
----------------------------------------

Most clock gates' branches arrived 10 to 26 ps after the ungated registers
at the start of the clock tree stage. Trial c6 moved each such gate to an
earlier ungated net where the setup slack into its branch allowed (8 of 35
gates). It gave 2,061 hold buffers against c5's 1,959 and +2.4 ps of hold at
FF against +3.9, and it left the status counters alone, since their enable
paths had no slack to give. It was taken out again.

Trunk buffers (trial c7, not kept)
----------------------------------

``-tree_buf BUFx8_ASAP7_75t_L`` on c6's script cut the clock power of the
clock tree stage's report (SS, default activity) from 3.07 to 2.96 mW, and
raised the mean insertion delay from 318 to 329 ps and the register arrival
spread from 128 to 136 ps. With the port register window as tight as it
was, it was not kept.

Hold margin and power recovery in the repair stage (V29, A7)
------------------------------------------------------------

The repair stage of run full-12 read +4.9 ps of hold at FF and did nothing,
since it treated only a negative slack as a miss. It now treats hold short
of 10 ps at SS or FF as a miss.

On run full-12's sign-off workload (``power/instances.tsv`` of its sign-off
run, TT), the registers, logic cells and data buffers that have a slower
twin drew 0.54 mW more than the twins would (every ``SDFHx1`` LVT to RVT:
-0.22 mW; every other LVT or SLVT cell off the clock network one step
slower: -0.32 mW). The repair stage now gives each such cell whose pins all
keep 40 ps of setup at SS, and whose outputs are at most 200 ps of slew,
its slower twin, then puts back the recovered cells of every path short of
20 ps round by round. A hold path short of the margin takes the slower twin
of one of its logic cells at a time before any buffer is added.

Trial r14 (the repair stage alone on a copy of run full-12's ``5_post``,
4 threads):

.. code-block:: text

    Repair: threshold_swaps 94 restored_for_hold 0 setup_goal_ps 15.0
    Repair: power recovery swapped 10150 cells
    Repair: power recovery round 0 restored 867
    ...
    Repair: power recovery round 10 restored 0
    Repair: hold_threshold_swaps 0
    Repair: power_recovery_swaps 8714 of 10150 restored 1436 undone_for_slew_or_cap 0 recover_slack_ps 40.0 recover_goal_ps 20.0

Trial r14 then went on to buffers and the reroute, since hold at FF was
+4.9 ps and the one path short of the margin had no cell with 40 ps of
setup to give (its start register hung on the SRAM branch, which run
full-12's clock tree allowed, V27). ``repair_timing -hold`` added two hold
buffers to reach +10.014 ps on the estimate; the whole-die detailed route
that followed was stopped after 75 minutes at 4 threads, in its second
pass, to leave the machine to run full-13. Its power and its routed slack
were therefore not read. Trial r13 was the same stage before fill, tap and
decap cells were kept out of the swap (they have no signal pin and drew
nothing), and was stopped in the same place.

The flow's figure
-----------------

The post-route stage's ``port_register_skew_slow_ps`` was the latest port
register over the port registers' own mean, 35.0 ps in run full-12 where
sign-off read 55.1. It is now the port register furthest from the SDC's
mean clock arrival, as sign-off reads it.

Trial r15 (the head's repair stage)
-----------------------------------

The head's repair stage on a copy of run full-13's ``5_post`` (7 threads,
beside CI): the same 171 faster swaps, then 14,737 slower swaps with the
registers now among them, of which 11,861 stayed after 17 rounds (8,726 in
run full-13). The slew violations made the stage a miss, and
``repair_design`` put 2 buffers on 1 net (``RSZ-0038 Inserted 2 buffers in
1 nets``) before the timing repair and the reroute. The reroute was still
in its first pass when this record was written, so the trial's routed
slack and power were not read.
