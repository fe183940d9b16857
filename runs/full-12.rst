=====================================================
full-12: power and area recovery, not signed off
=====================================================

Run full-12 is ``make signoff THREADS=14 SIGNOFF_RECORD=--record`` in a
clean clone of de6942d with an empty build folder, started at 01:12. Every
stage from synthesis to the sign-off ran in that one invocation. The RTL,
the constraints, the limits and the testbench are release 1.1's with the
head's testbench (run ``reset_ports``, ``runs/bench-2.rst``). Five flow
scripts changed, each at a cause that the cell account of release 1.1
(``runs/cells-1.rst``) or a report of the trials below shows.

Verdict
=======

``SIGNOFF FAIL`` (27 passed; failed: clocks; not applicable: lock, frozen,
antenna, rebuilt, levels, record). The one failing item is the port
register skew::

    FAIL  clocks       15 of 16 items passed, 766 s
            fail port_skew/func/SS/clk: 0.055054 ns (at most 0.047059), u_particle_in.port_data[68]$_DFF_P_/CLK at 0.2383, mean 0.2934; 14 of 382 port registers over

Every other check passed, ``faults`` (8 of 8) and ``gatesim`` (24 of 24)
among them, and so did the six own checks of ``scripts/signoff.sh``. The
``--record`` run wrote its figures to the clone's ``runs/signoff.csv``,
which is not committed: release 1.1's record stays. ``make release`` was
not run, since the sign-off failed. Run full-12 is therefore not a release,
and release 1.1 (269d7ec) stays the signed-off one.

.. image:: full-12.png
   :width: 700

The routed layout of run full-12 on M2 to M7.

Changes and their causes
========================

Dead prefix cones
-----------------

The keep on every prefix level of ``fgu_prefix_adder`` held its 13,708 wire
bits through ABC, as outputs of the mapped network, and through every clean,
so the bits that nothing reads stayed as 2,076 dead cells (design review
A4).
The synthesis script now releases the keep after ABC, and the clean that
follows removes them::

    Extracted 59159 gates and 64058 wires to a netlist network with 4897 inputs and 12703 outputs.
    Removed 2076 unused cells and 71187 unused wires.

ABC's network and mapping are unchanged, so every used carry keeps the
structure that A3 asks for. The synthesized netlist holds 51,974 cells
against 54,050 (eight macros included in both), and 12,013.3 um2 against
12,166.6.

Gain and placement buffers
--------------------------

``repair_design -buffer_gain 4`` is the resizer's pre-placement mode in this
OpenROAD (``RSZ-0149 -buffer_gain is deprecated``): it buffers nets by
gain as if before placement, without their wires, and put 7,139 buffers on
19,847 nets. The timing-driven placer's own repair then
kept another 3,015. Read by net class (``runs/cells-2/buffer_classes.py`` on
run full-11's final database and its workload power), 5,316 of the gain
buffers and 1,741 of the placement buffers sit on register outputs, 2,908 of
those with at least 250 ps of setup slack and at most seven loads. In
``u_z_stage.stage2_second`` each of 426 flops drives one gain ``BUFx2``
with three loads and about 450 ps of slack. On the worst path before the
placement repair of run full-11, 13 of the 33 cells after the launching
flop were gain or placement buffers, most of them on nets of one to five
loads:

.. code-block:: text

         1    1.6   13.4   28.8   83.1 v gain9054/Y (BUFx2_ASAP7_75t_L)
         3    8.0   18.0   25.9  108.9 v gain9053/Y (BUFx6f_ASAP7_75t_L)
         1    4.2   24.7   33.6  142.5 v place4848/Y (BUFx2_ASAP7_75t_L)
       ...
         5    4.6   25.5   33.4  555.3 v gain6317/Y (BUFx2_ASAP7_75t_L)
                                  -428.5   slack (VIOLATED)

The placement stage now removes ABC's buffers before global placement, lets
the timing-driven placer weight nets without keeping its repair
(``-keep_resize_below_overflow 0``), and repairs slew, capacitance and
fanout on placed wires, with a fanout bound of 32 for that repair only, so
that ``scan_en`` and the other wide nets are still built as trees. The
setup repair after it inserted 141 buffers and resized 2,230 cells (878 up,
1,352 to a faster threshold), against 467 buffers and 2,982 cells (454 up,
2,528 threshold) in run full-11.

Clock tree leaves and dummy loads
---------------------------------

The tree builder chose ``BUFx8`` for the leaves (``CTS-0051 Sink buffer is
BUFx8_ASAP7_75t_L``) and added 149 dummy loads; the 563 ``BUFx8`` and
``BUFx12`` of run full-11 took 3.10 mW of its 3.58 mW of clock power. A
leaf drives at most 12 registers within 30 um, which a ``BUFx4`` does
within the 60 ps slew bound, and the dummy loads only balance the builder's
load model. Without them the gated branches came earlier than the ungated
registers, and the existing gate step brought them back with 48 buffers of
about 20 ps (4 in run full-11). Design review A5.

Input port leaves
-----------------

The ports are timed from the core mean, so every ps by which an input port
register is clocked late costs hold buffers. In run full-11, 1,068 of the
1,277 hold buffers of the clock tree stage sat on input paths, 736 of them
on the brick port registers, which hung on leaves fed over about 75 um of
wire from the tree and arrived 29 ps after the mean at FF (35 ps at SS).
The clock tree stage now moves each leaf of the ungated ``clk`` tree whose
input port registers arrive more than 5 ps after the mean to a tree net
nearer the root, and undoes a move that leaves them further from 10 ps
ahead of the mean (design review A6). In run full-12, 30 leaves moved on
the stage's estimate at SS: 14 came 13 to 25 ps ahead of the mean, 5 came 2
to 7 ps after it, and 11, the brick leaves among them, still 25 to 35 ps
after it:

.. code-block:: text

    Port: leaf clknet_leaf_204_clk_regs registers 11 late 51.5 moved 29.0 moved
    Port: leaf clknet_leaf_83_clk_regs registers 8 late 43.1 moved -14.6 moved
    Port: leaf clknet_leaf_12_clk_regs registers 12 late 66.3 moved 29.2 moved

The tap is chosen by its own arrival and its distance, so the wire from a
far tap still adds 20 to 40 ps on the brick leaves. Trial c2, which took
taps up to 5 ps later than the aim, brought those leaves to 5 ps after the
mean, but moved three small leaves later instead of earlier, which the undo
step of de6942d now prevents.

Unloaded tie cells
------------------

The scan stitch connects each ``scan_out`` port to the last flop of its
chain, which left the tie cell that had driven the port with no load (16
cells). The stitch now removes a tie cell whose net has no other pin
(``Scan: 16 tie cells left without a load removed``).

Trials
======

Each trial ran the changed stages on a copy of a build folder. Power here
is ``report_power`` at SS with the tool's default activity, so it compares
trials with each other and with run full-11's databases read the same way,
not with the workload figure of the sign-off.

.. list-table:: Placement (after setup repair)
   :header-rows: 1

   * - trial
     - change
     - placed cells
     - cell area (um2)
     - WNS (ps)
     - SLVT
     - logic power (mW)
   * - full-11
     - release 1.1
     - 64,896
     - 8,332.0
     - +13.5
     - 5.4%
     - 204.3
   * - t1
     - keep after mapping, no gain buffering, fanout bound 32
     - 55,308
     - 6,964.2
     - +20.1
     - 12.2%
     - 183.8
   * - t2
     - t1, with ABC's buffers removed and no placer buffers kept
     - 54,372
     - 6,951.8
     - +17.7
     - 14.0%
     - 175.3

Logic power is the sequential and combinational groups; the clock is ideal
at placement. Placed cells include the 4,505 taps and end caps.

.. list-table:: Clock tree stage (after its setup and hold repair)
   :header-rows: 1

   * - trial
     - placement, tree
     - WNS (ps)
     - hold FF (ps)
     - hold buffers
     - gate buffers
     - register arrival SS (ps)
     - clock power (mW)
   * - full-11
     - release 1.1
     - +6.0
     - +6.1
     - 1,277
     - 4
     - 287.6 to 356.4
     - 3.67
   * - t1
     - t1, ``BUFx4`` leaves, no dummy loads
     - +6.3
     - +5.2
     - 2,494
     - 34
     - 307.1 to 389.0
     - 3.02
   * - t2
     - t2, ``BUFx4`` leaves, no dummy loads
     - +4.1
     - -0.4
     - 2,379
     - 48
     - 278.8 to 394.5
     - 3.05
   * - c1
     - t2, ``BUFx4`` leaves, dummy loads, port leaves (first rule)
     - +7.2
     - +4.8
     - 2,102
     - 48
     - 278.4 to 412.8
     - 3.25
   * - c2
     - t2, ``BUFx4`` leaves, no dummy loads, port leaves (first rule)
     - +4.1
     - +5.7
     - 2,075
     - 48
     - 276.7 to 412.8
     - 3.06
   * - c3
     - t2, ``BUFx8`` leaves, dummy loads, port leaves (first rule)
     - +9.4
     - +5.6
     - 1,903
     - 17
     - 257.9 to 365.5
     - 3.60
   * - c4
     - t2, de6942d's tree (port leaves with the undo step)
     - +4.1
     - +5.7
     - 2,084
     - 48
     - 274.5 to 394.5
     - 3.05
   * - c5
     - t2, 3af3059's tree (no tap on the SRAM branch or the gate buffers)
     - +4.1
     - +3.9
     - 1,959
     - 48
     - 280.2 to 404.8
     - 3.05

The hold figure at FF is the flow's, before routing; sign-off's hold target
is met later by the route, ECO and post-route repairs. ``BUFx4`` leaves
cost about 200 hold buffers against ``BUFx8`` (c2 against c3) and save
0.54 mW of clock power at this reading; the dummy loads change neither hold
nor slack much and cost 0.19 mW (c1 against c2). Run full-12's
``1_synth.v`` and ``3_place.odb`` are byte-identical to trial t2's, and its
``4_cts.odb`` to trial c4's (``cmp``).

Power recovery
--------------

``repair_timing -recover_power 100`` ran on run full-11's clock tree
database (two threads, 33 minutes). It resized 7,522 cells and cut the cell
area from 8,703.2 to 8,470.9 um2, but logic and register power only from
222.0 to 218.9 mW (1.4%) at this reading, and it took the worst setup slack
from +6.0 to +3.0 ps. It was not added to the flow: its gain is small
beside its run time and the slack that the later repairs would have to
find again.

Clock gating
------------

The 35 clock gates of release 1.1 pass the following share of clock edges on
the sign-off workload (``runs/full-12/gate_activity.py`` on the activity of
run bench-2's power check and run full-11's clock tree log):

.. code-block:: text

    clock gate                                       registers  passed edges off
    u_align.u_cg_align                                     144   0.835      23.8
    u_axi_regs.u_cg_read_address                             8   0.986       0.1
    u_axi_regs.u_cg_read_data                               32   0.008      31.8
    u_axi_regs.u_cg_write_address                            8   0.993       0.1
    u_brick_loader.u_cg_count                                9   0.793       1.9
    u_brick_loader.u_cg_write                              104   0.789      21.9
    u_buffer.gen_capture[0].u_cg_capture                    48   0.757      11.7
    u_buffer.gen_capture[1].u_cg_capture                    48   0.835       7.9
    u_buffer.gen_capture[2].u_cg_capture                    48   0.835       7.9
    u_buffer.gen_capture[3].u_cg_capture                    48   0.835       7.9
    u_field_out.g_entry[0].u_cg_entry                      122   0.013     120.4
    u_field_out.g_entry[1].u_cg_entry                      122   0.013     120.4
    u_field_out.u_cg_port                                  122   0.030     118.4
    u_front_end.slot_taps[0].u_cg_x                         48   0.013      47.4
    u_front_end.slot_taps[0].u_cg_y                         48   0.013      47.4
    u_front_end.slot_taps[0].u_cg_z                         98   0.013      96.7
    u_front_end.slot_taps[1].u_cg_x                         48   0.013      47.4
    u_front_end.slot_taps[1].u_cg_y                         48   0.013      47.4
    u_front_end.slot_taps[1].u_cg_z                         98   0.013      96.7
    u_front_end.u_cg_fraction                               40   0.026      39.0
    u_front_end.u_cg_input                                  20   0.078      18.4
    u_front_end.u_spline.u_cg_cube                         176   0.078     162.2
    u_front_end.u_spline.u_cg_scaled                        52   0.078      47.9
    u_front_end.u_spline.u_cg_square                        59   0.078      54.4
    u_particle_in.g_slot[0].u_cg_tag                        24   0.013      23.7
    u_particle_in.g_slot[1].u_cg_tag                        24   0.013      23.7
    u_particle_in.u_cg_hold                                 19   0.026      18.5
    u_sequencer.u_cg_particle                               12   0.026      11.7
    u_sequencer.u_cg_walk                                   13   0.835       2.1
    u_status.g_counter[0].u_cg_count                        32   0.030      31.0
    u_status.g_counter[1].u_cg_count                        32   0.030      31.0
    u_status.g_counter[2].u_cg_count                        32   0.004      31.9
    u_status.g_counter[3].u_cg_count                        32   0.005      31.8
    u_xy_stage.u_cg_result                                 132   0.026     128.6
    u_xy_stage.u_cg_total                                  132   0.835      21.8
    registers behind gates                                2082
    registers on the ungated trees                        2424
    share of all register clock edges gated off: 0.341
    share of gated registers' edges gated off: 0.737

Of all register clock edges, 34.1% are gated off. The 2,424 registers on
the ungated trees are mostly the z stage (1,369), the ungated part of the xy
stage and the 2-D weights, which hold a new column in 83.5% of the
workload's cycles (the column gates ``u_align.u_cg_align`` and
``u_xy_stage.u_cg_total`` pass that share). A gate on the column valid
would stop at most 16.5% of their edges, about 0.4 mW of their 2.4 mW of
register power, and takes an RTL change with its own review. It was not
made for this release.

Hold buffers
============

The scripts in ``runs/full-12/hold/`` cut the clock tree stage before its
hold repair, report every endpoint within the 10 ps margin at FF and SS,
tie each hold buffer to the endpoints it serves, and group them by cause
(``run.sh``, which names its inputs). On release 1.1's stage and on run
full-12's (whose ``4_cts.odb`` is byte-identical to trial c4's) they give:

.. list-table:: Hold buffers of the clock tree stage by cause (FF means)
   :header-rows: 1

   * - cause
     - 1.1 endpoints
     - 1.1 buffers
     - full-12 endpoints
     - full-12 buffers
     - full-12 data (ps)
     - full-12 skew (ps)
   * - brick inputs to port registers
     - 130
     - 736
     - 128
     - 506
     - 11.8
     - 34.6
   * - particle inputs
     - 95
     - 235
     - 59
     - 37
     - 25.1
     - 13.1
   * - AXI inputs
     - 25
     - 55
     - 25
     - 59
     - 19.9
     - 18.9
   * - ``scan_in``, ``field_out_ready``
     - 14
     - 41
     - 15
     - 27
     - 
     - 
   * - register to register, scan input
     - 149
     - 199
     - 703
     - 997
     - 32.4
     - 19.7
   * - register to register, data input
     - 7
     - 10
     - 294
     - 453
     - 43.7
     - 38.3
   * - total
     - 420
     - 1,277
     - 1,224
     - 2,084
     - 
     - 

Skew is the capture clock less the launch clock with the derates; FF sets
the count at every endpoint. In release 1.1, 1,068 of the buffers were on
input paths, and the brick port registers arrived 29 ps after the mean at
FF. In run full-12 the input paths take 629, and the register paths 1,450.
Of the 963 endpoints that are new against release 1.1, 223 fail because the
data path lost its gain buffer (shift paths fell from 42.6 to 32.4 ps), 388
because the capture clock now comes later than the launch, 299 for either
reason and 53 for both. The largest group is ``u_align`` into ``u_z_stage``
(248 buffers on 104 endpoints, skew 35.5 ps against 9.7 in release 1.1),
launched behind the alignment gate and its delay buffers and captured on the
ungated tree.

Two causes show in these figures and are not mended in release 1.2:

* The port-leaf step took any buffered net of the tree as a tap, and 11
  brick leaves moved onto the clock buffer of SRAM ``u_half1_bank0``. The
  brick registers stayed 25 to 35 ps after the mean (506 buffers), and that
  bank's clock came 20 ps later (251.7 ps at SS against 231.3). The head
  (3af3059) leaves the SRAM branch and the gate buffers out; trial c5, that
  stage alone on run full-12's placement, put the brick leaves 0.5 to 9.4 ps
  after the mean, every SRAM clock where it was, and inserted 1,959 hold
  buffers. Design review V27.
* 356 register endpoints capture through ``BUFx4`` leaves slower than 22 ps
  at FF (up to 47 ps). Holding those leaves to 17 ps would save up to about
  510 buffers by a linear estimate (``leaf_estimate.py``), which was not run.

A hold buffer is a ``BUFx2`` at the data rate: the 1,357 of release 1.1
took 0.28 mW on the workload.

Results against release 1.1
===========================

Sign-off figures of run full-12 against run bench-2's sign-off of release
1.1's layout (``runs/full-12/compare_figures.py`` on the two
``report.json``):

.. code-block:: text

    figure                              full-11      full-12   change
    synthesized cells                    54,042       51,966    -3.8%
    sign-off cells                       62,695       53,138   -15.2%
    cell area (um2)                     8,590.9      7,142.6   -16.9%
    utilization (%)                        60.5         54.4   -10.1%
    setup slack (ps)                      +15.1        +15.3    +1.9%
    hold slack SS (ps)                    +27.5        +28.8    +4.7%
    hold slack FF (ps)                    +10.0         +4.9   -51.0%
    port register skew SS (ps)             36.4         55.1   +51.1%
    clock skew (ps)                        60.3        109.3   +81.4%
    clock pin slew TT (ps)                 47.8         44.9    -6.0%
    clk mean arrival SS (ps)              275.7        321.0   +16.4%
    wire length (mm)                      419.0        321.4   -23.3%
    vias                                626,963      535,922   -14.5%
    combinational power (mW)             12.370        9.627   -22.2%
    register power (mW)                   5.206        5.843   +12.2%
    clock power (mW)                      3.583        2.915   -18.6%
    leakage (mW)                          1.137        1.138    +0.1%
    SRAM power (mW)                       52.15        52.14    -0.0%
    total power (mW)                      73.31        70.52    -3.8%
    IR drop (%)                            1.75         1.75    -0.0%
    latency (cycles)                         47           47    +0.0%
    particle interval (cycles)               32           32    +0.0%
    logic, register, clock (mW)          21.159       18.385   -13.1%

Cells of the final database by kind (``runs/cells-1/cell_kinds.py``, with
the fanout repair buffers added as a kind) and the inserted buffers by the
class of net that they serve (``runs/cells-2/buffer_classes.py --kinds
gain,place,fanout,load_slew,wire,rebuffer`` with the workload power of each
sign-off):

.. list-table::
   :header-rows: 1

   * - kind
     - full-11 cells
     - full-11 um2
     - full-12 cells
     - full-12 um2
   * - synthesized gates
     - 44,445
     - 5,225.1
     - 42,403
     - 4,819.7
   * - gain and placement buffers
     - 10,113
     - 1,332.4
     - 0
     - 0
   * - fanout repair buffers
     - 0
     - 0
     - 609
     - 65.0
   * - slew repair buffers
     - 127
     - 14.6
     - 1,012
     - 154.4
   * - long-wire buffers
     - 28
     - 3.5
     - 571
     - 87.2
   * - setup repair buffers
     - 667
     - 54.3
     - 484
     - 46.4
   * - hold buffers
     - 1,357
     - 98.9
     - 2,236
     - 163.0
   * - clock tree buffers
     - 548
     - 115.4
     - 547
     - 99.8
   * - clock tree dummy loads
     - 149
     - 18.5
     - 0
     - 0
   * - clock gate delay buffers
     - 4
     - 0.4
     - 48
     - 4.9
   * - sign-off count
     - 62,695
     - 8,590.9
     - 53,138
     - 7,142.6

.. list-table:: Inserted data buffers by net class (count, um2, workload mW)
   :header-rows: 1

   * - class
     - full-11
     - full-12
   * - register output
     - 7,169, 900.9, 3.619
     - 1,936, 262.2, 1.601
   * - logic
     - 2,827, 318.0, 0.763
     - 465, 62.1, 0.218
   * - register feedback loop
     - 509, 50.0, 0.094
     - 34, 4.1, 0.006
   * - ``scan_en`` tree
     - 429, 135.6, 0
     - 179, 14.8, 0

Of run full-12's 2,236 hold buffers, 872 end only on scan inputs (56 in
run full-11). Of its slew repair buffers on register outputs, 244 keep at
least 250 ps of setup slack with at most seven loads (0.55 mW). No dead or
unloaded cell remains.

.. list-table:: Logic and register power by unit on the workload (mW)
   :header-rows: 1

   * - unit
     - full-11
     - full-12
   * - ``u_z_stage``
     - 7.675
     - 7.061
   * - ``u_xy_stage``
     - 2.978
     - 2.460
   * - ``u_weights_2d``
     - 2.065
     - 1.750
   * - ``u_buffer``
     - 1.371
     - 1.403
   * - ``u_brick_loader``
     - 1.257
     - 0.960
   * - ``u_front_end``
     - 1.031
     - 0.794
   * - ``u_align``
     - 0.691
     - 0.597
   * - all units
     - 17.577
     - 15.470

The unit split follows ``runs/cells-1.rst`` (logic assigned by
connectivity), without the clock network and the macros. The register
group's switching rose from 0.236 to 0.881 mW.

Against the aims for this work:

.. list-table::
   :header-rows: 1

   * - aim
     - release 1.1
     - run full-12
     - verdict
   * - setup slack at SS, at least +10 ps
     - +15.1 ps
     - +15.3 ps
     - met
   * - hold slack at SS and FF, at least +10 ps
     - +27.5 / +10.0 ps
     - +28.8 / +4.9 ps
     - missed at FF
   * - port paths at FF, at least 6 ps
     - +10.0 ps
     - +11.0 ps (flow)
     - met
   * - port register skew, at most 47.1 ps
     - 36.4 ps
     - 55.1 ps
     - missed (sign-off fails)
   * - clock pin slew, at most 60 ps at TT
     - 47.8 ps
     - 44.9 ps
     - met
   * - logic, register and clock power, at most 17.99 mW
     - 21.16 mW
     - 18.39 mW (-13.1%)
     - missed by 0.40 mW
   * - sign-off cells, at most 56,425
     - 62,695
     - 53,138 (-15.2%)
     - met
   * - SLVT share, at most 32%
     - 7.4%
     - 14.9%
     - met
   * - latency and particle interval
     - 47 and 32 cycles
     - 47 and 32 cycles
     - met

The register power rose by 0.64 mW while the logic fell by 2.74 mW and the
clock by 0.67 mW: a register whose output no longer drives a gain buffer
drives its loads itself, and their switching is booked on the register.

Run time per stage, from the times at which each stage's log was last
written (``runs/full-12/stage_times.py``). Run full-12 shared the machine
with the clock tree trials and the hold analyses, so its times are not a
clean comparison:

.. code-block:: text

    stage       full-11  full-12  (min)
    synth           7.7      5.5
    floorplan       0.4      0.2
    scan_swap       0.3      0.2
    pdn             1.4      0.8
    slices          0.9      0.3
    place          22.5      9.0
    cts             6.1      8.9
    route          54.2     49.7
    eco            56.7     34.5
    post_route     23.2     30.6
    post_repair     3.3      4.1
    final           0.6      0.9
    views           9.9     16.5
    total         187.2    161.3

Not checked
===========

Causes of the misses
====================

Port register skew. The port registers of run full-12 spread from 238.3 ps
(``u_particle_in.port_data[68]``, 55.1 ps before their mean) to about
35 ps after it at SS. The early ones hang on leaves that the port-leaf step
moved: the leaf of ``u_particle_in.port_data[68]``
(``clknet_leaf_200_clk_regs``) was 24 ps late at the clock tree stage and
was moved onto the net between two of a clock gate's delay buffers
(``gate_delay16248``), 25 ps ahead of the core mean on the stage's estimate
(trial c4), and after routing it came 55 ps ahead of the port registers'
mean. The step aims at the core mean with
estimated wires, where the check measures from the port registers' own mean
on extracted wires, and it may take a tap on the SRAM branch or ahead of a
gate (V27). Read on
the clock tree database of trial c5 (3af3059, no such taps), the port
registers span 290.5 to 380.5 ps about a mean of 319.6 ps: the early side
is within 30 ps, but two scan chain ends behind the status counters' gates
are 60 ps late, and seven more (buffer capture, spline square, 2-D weights)
36 to 47 ps late. They are port registers only because they drive
``scan_out``. With ``BUFx4`` leaves, no dummy loads and the gate buffers,
the register arrivals spread over 125 ps at the clock tree stage, against
69 ps in release 1.1, and nothing in the stage holds the output side of the
port registers to the mean.

Hold at FF. The post-route stage repaired hold to its 10 ps margin on its
estimate, and the extraction after its reroute read +4.9 ps, on a path from
``u_sequencer.info[107]``, whose leaf the port-leaf step had hung on the
SRAM branch (launch at 136.5 ps at FF against a capture at 200.1 ps). The
repair stage buffers and sizes only on a miss, which it takes as a negative
slack, so it made its threshold swaps and left hold as it was.

Power. The logic and clock power fell by 3.41 mW, but the register power
rose by 0.64 mW, and the result is 0.40 mW short of the aim. No clock gate
was added.

Next run
========

* The head (3af3059) takes no tap on the SRAM branch or ahead of a gate.
* The port-leaf step has to aim at the port registers' own mean and hold
  the late side too, the scan chain ends included, or the stitch has to
  end each chain on a register near the mean.
* The repair stage has to treat hold short of its margin as a miss. Trial
  r12 ran that stage with this rule on a copy of run full-12's build (four
  threads, beside other jobs). It inserted 2 hold buffers and was still in
  the detailed route of its reroute after 50 minutes when this record was
  written, so its result is not known, and the rule is not in the head.
* Power: a register output that drives many loads may want its buffer
  back; and the clock gates of the column pipeline, whose units hold a new
  column in 83.5% of the workload's cycles, can stop at most 16.5% of their
  edges.

Not checked
===========

* Trials were judged at placement and at the clock tree stage. No trial was
  routed, and none was signed off, so the tree changes' effect on port skew
  after routing was first seen in run full-12.
* The power figures of the trials use the tool's default activity at SS,
  not the workload.
* Run full-12's stage times were taken with other jobs on the machine.
* ``make release`` was not run. ``.ci/run`` on a clean clone of 20a02a9
  (de6942d's and 3af3059's flow) with an empty HOME passed 9 of 9 in
  1,139 s.

