===============================================
full-14: port register leaves held to the mean
===============================================

Run full-14 is ``make signoff THREADS=14 SIGNOFF_RECORD=--record`` in a
clean clone of 0854449 with an empty build folder, from 10:52 to 13:58.
Against run full-13 (``runs/full-13.rst``) one flow script changed: the
clock tree stage's port step, at the cause of run full-13's port register
skew (design review V28). The repair stage's mends of b4b6bd5 (slew and
capacitance as a miss, V30) and 5a75dc4 (registers in the power recovery,
A7) run here for the first time in a full run.

Outcome
=======

``SIGNOFF FAIL`` (26 passed; failed: clocks, electrical; not applicable:
lock, frozen, antenna, rebuilt, levels, record). Every item of both checks
passed; each failed only because the five rows that run full-13 had left
in ``signoff/pending`` no longer had anything to cover::

    fail pending/port_skew/func/SS/clk: nothing fails under the pending row parula_fgu:clocks:port_skew/func/SS/clk: remove the row
    port_skew/func/SS/clk  0.032182 ns (at most 0.047059), u_front_end.slot_taps[0].weights_y[23]$_DFF_P_/CLK at 0.3288, mean 0.2966; 0 of 382 port registers over
    slew/func/TT           45.528 ps (at most 60), u_brick_loader.word_low[41]$_DFF_P_/CLK; 0 of 4506 pins over
    slew/func/SS           0 pins over; worst _47107_/A 0.3186 ns (at most 0.32)

9489566 empties ``signoff/pending`` and changes nothing else that a stage
reads. ``make signoff THREADS=14 SIGNOFF_RECORD=--record`` of 9489566 in the
same build folder redid no flow stage (the content hashes of every stage's
inputs were unchanged) and ran the sign-off and the own checks again, from
13:58 to 14:17::

    SIGNOFF PASS parula_fgu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    signoff: 7 passed, 0 failed

``make release`` on that build (``signoff run --release`` against the
record that the run above wrote) passed, from 14:18 to 14:45::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS parula_fgu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

This is not the release run that the work aims at: the sign-off that
passed is of a commit whose own ``make signoff`` did not start from an
empty build folder, and the hold at FF misses the +10 ps aimed at
(+3.5 ps, below). ``runs/signoff.csv`` stays release 1.1's.

.. image:: full-14.png
   :width: 700

The routed layout of run full-14 on M2 to M7 (``final.png`` of the flow's
final stage).

Sign-off figures against release 1.1 (run full-11) and run full-13
(``runs/full-12/compare_figures.py`` on the ``report.json`` files):

.. code-block:: text

    figure                              full-11      full-13      full-14   full-14 vs full-11
    synthesized cells                    54,042       51,966       51,966    -3.8%
    sign-off cells                       62,695       53,793       53,548   -14.6%
    cell area (um2)                     8,590.9      7,195.3      7,173.3   -16.5%
    setup slack (ps)                      +15.1        +15.5        +15.6
    hold slack SS (ps)                    +27.5        +20.9        +22.5
    hold slack FF (ps)                    +10.0        +10.0         +3.5
    port register skew SS (ps)             36.4         50.2         32.2
    clock skew (ps)                        60.3        107.4        120.4
    clock pin slew TT (ps)                 47.8        135.8         45.5
    wire length (mm)                      419.0        325.1        324.2   -22.6%
    combinational power (mW)             12.370        9.511        9.542   -22.9%
    register power (mW)                   5.206        5.843        5.667    +8.8%
    clock power (mW)                      3.583        3.003        2.927   -18.3%
    leakage (mW)                          1.137        1.086        1.079    -5.1%
    logic, register, clock (mW)          21.159       18.356       18.135   -14.3%
    latency (cycles)                         47           47           47
    particle interval (cycles)               32           32           32

The final netlist holds 2,746 SLVT cells of 53,548 (5.1%), 2,560 hold
buffers, and 3,488 of its 4,502 scan registers at RVT (counted from
``6_final.v``). Against the aims of this work:

.. list-table::
   :header-rows: 1

   * - aim
     - run full-14
     - verdict
   * - setup at least +10 ps at SS
     - +15.6 ps
     - met
   * - hold at least +10 ps at SS and FF
     - +22.5 ps at SS, +3.5 ps at FF
     - missed at FF (V31)
   * - port paths at FF at least +6 ps
     - +3.5 ps (``scan_in[2]`` to ``u_status.g_counter[1].value[30]``)
     - missed (V31)
   * - port register skew and clock-pin slew within their limits
     - 32.2 of 47.1 ps; 45.5 of 60 ps
     - met
   * - logic, register and clock power at most 17.99 mW
     - 18.135 mW (-14.3%)
     - missed by 0.145 mW, third attempt
   * - sign-off cells at most 56,425
     - 53,548 (-14.6%), 7,173.3 um2
     - met
   * - SLVT share at most 32%
     - 5.1%
     - met
   * - latency and particle interval unchanged
     - 47 and 32 cycles
     - met

Flow figures (each stage's summary; setup and hold at SS unless named):

.. list-table::
   :header-rows: 1

   * - stage
     - full-13
     - full-14
   * - clock tree: setup / hold SS / hold FF / port hold FF (ps)
     - +0.9 / +8.2 / +0.8 / +4.0
     - +7.2 / +10.6 / -3.5 / +1.9
   * - clock tree: hold buffers; port leaves / pins moved
     - 2,334; 11 / 20
     - 2,364; 10 / 10
   * - clock tree: port registers against the mean late arrival (ps)
     - -38.5 to +34.9
     - -23.7 to +46.1
   * - after detailed route: setup / hold FF (ps)
     - -34.0 / -4.3
     - -35.6 / +1.0
   * - after the ECO: setup / hold FF (ps), router violations
     - -37.2 / +3.0, 278
     - -23.2 / +8.6, 0
   * - after the post-route stage: setup / hold FF (ps), port skew
     - -38.0 / +2.8, 54.0
     - -23.2 / +9.4, 34.0
   * - repair stage: faster swaps, slower swaps kept of tried
     - 171, 8,726 of 10,545
     - 122, 11,698 of 14,095
   * - repair stage: setup / hold FF / port hold FF (ps)
     - +15.5 / +10.0 / (not read)
     - +15.6 / +10.1 / +15.5

Run time per stage (``runs/full-12/stage_times.py``), minutes:

.. code-block:: text

    stage       full-13  full-14
    synth           6.8      6.5
    place          11.2      8.7
    cts            23.9     32.2
    route          55.2     44.1
    eco            56.6     28.3
    post_route     21.3     29.4
    post_repair    13.7      3.7
    views          11.1     10.3
    total         203.2    166.2

The clock tree stage took 8 minutes longer with up to three tries a port
leaf; the ECO ended clean on its first detailed route (run full-13 had a
DRT-1231 retry), and the repair stage needed no buffers and no reroute.

The worst setup path after routing is run full-13's: from the spline's
square branch (``u_front_end.u_spline.fraction_first[13]``, clock at 345.0
ps behind two gate delay buffers) into the cube registers (clock at 267.0
ps), 78 ps of skew against it. The repair stage's 122 faster swaps took it
from -23.2 to +15.6 ps.
Changes and their causes
========================

Port register leaves (design review V28)
----------------------------------------

Run full-13's earliest port registers were brick registers whose leaves
the port step had moved: -38.2 ps against the mean at the clock tree stage
and -50.2 ps once routed. ``runs/full-14/arrivals.tcl`` lists every
register's early and late clock arrival at SS, and ``runs/full-14/shift.py``
reads two such lists side by side. On run full-13's ``4_cts.odb`` (wires
estimated from placement) against its ``6_final.odb`` with its SPEF:

.. code-block:: text

    clk: registers 4442 ports 384 mean 322.1 -> 300.2 ps
      offset -50.2 (before -38.2) u_brick_loader.port_data[94]$_DFF_P_
      offset -50.2 (before -38.3) u_brick_loader.port_data[88]$_DFF_P_
      offset -50.0 (before -38.2) u_brick_loader.port_data[93]$_DFF_P_
      offset -50.0 (before -38.1) u_brick_loader.port_data[14]$_DFF_P_
      offset -50.0 (before -38.1) u_brick_loader.port_data[106]$_DFF_P_
      offset +17.4 (before +35.0) u_brick_loader.port_data[21]$_DFF_P_
      offset +21.9 (before +34.9) u_front_end.slot_taps[0].weights_y[23]$_DFF_P_
      offset +22.3 (before +23.9) u_weights_2d.stage1_x_upper[30]$_DFF_P_
      port register shift mean -24.9 min -44.9 max -10.1; all registers -21.9 ps

Routing made every clock arrival earlier than the placement estimate (22
ps on the mean), and the moved brick leaves, fed over long wires from
their new taps, 12 ps more than that. Their moves had already overshot:
on trial c12 (the same step with the slew bound) the moved brick leaves
landed 20 to 27 ps ahead of their aim, since 0.45 ps a micron is too much
wire for taps tens of microns away (``Port:`` lines of its clock tree log,
``late`` and ``now`` against the aim).

The step now tries up to three nets a leaf. Each try's error against the
wire model is recorded, and the next try, and the next leaf's first,
corrects by the mean error of the moves of its kind so far (leaf buffers
and single clock pins apart). It stops at a net that lands within 8 ps
ahead of the aim and 5 ps after it, and keeps the nearest net tried if that
is nearer the aim than the leaf was, within the slew bound, and no more
than 25 ps ahead of the mean late arrival. A leaf that cannot land there
stays where it is: late port registers come earlier once routed (+35.0 to
+17.4 ps in run full-13), while early ones go further ahead.

Trial c13, the same step at 6 threads on trial c5's placement (the same
``3_place.odb`` as run full-14's), printed the same first 13 ``Port:`` lines
as run full-14 and was stopped there to leave the machine to the run. Run
full-14's ``Port:`` lines of the brick leaves::

    Port: leaf clknet_leaf_15_clk_regs registers 11 of 11 late 44.3 now 29.1 slew 37.6 tries 3 moved
    Port: leaf clknet_leaf_14_clk_regs registers 12 of 12 late 42.1 now 32.1 slew 38.4 tries 3 moved
    Port: leaf clknet_leaf_13_clk_regs registers 12 of 12 late 39.5 now 33.9 slew 36.9 tries 3 moved
    Port: leaf clknet_leaf_12_clk_regs registers 12 of 12 late 38.6 now 38.6 slew 39.9 tries 3 moved
    Port: leaf clknet_leaf_4_clk_regs registers 12 of 12 late 35.6 now 35.6 slew 32.0 tries 3 restored

No try landed in the window, so the brick leaves kept their nearest net
after the aim or stayed: 19 to 29 ps after the mean late arrival at the
stage. On ``4_cts.odb``, read as sign-off reads it (``arrivals.tcl`` and
``shift.py``, run full-13's ``4_cts`` against run full-14's): -21.4 to
+43.5 ps, the latest ``u_front_end.slot_taps[0].weights_y[23]``, a single
port register whose pin moves all went back for slew. Once routed, sign-off
read 32.2 ps at that same register: late port registers came earlier, as
run full-13's had. The cost is on the input hold paths: 2,364 hold buffers
at the stage against 2,334, and port hold at FF +1.9 ps at the stage.

Hold at FF (design review V31)
------------------------------

Sign-off's worst hold at FF is an input path, ``scan_in[2]`` to the scan
input of ``u_status.g_counter[1].value[30]``: +3.5 ps, where the repair
stage had ended at +15.5 ps on its own figure. The SDC times the inputs
from the register that ``at_mean_arrival`` picks, when the constraints are
read, as the one nearest the mean clock arrival over the corners. The pick
moves with small changes of arrival, and with it the early arrival at FF
that launches every input's hold path. Read in new sessions
(``load_routed``, then ``worst_port_hold ff`` and the path of
``scan_in[2]``):

.. code-block:: text

    database     pick (clk)                                  its FF arrival   worst input hold FF
    5_post       u_front_end.slot_taps[0].weights_y[12]      176.1 ps         +11.7 ps
    5_repair     u_weights_2d.weight_x[10]                   164.7 ps         +4.3 ps
    6_final      (sign-off) u_z_stage.stage1_phi[90]         164.0 ps         +3.5 ps

The mean at FF is 175.7 ps (sign-off's ``clock_arrival_clk_func_FF``). The
repair stage kept its pick from ``5_post`` through its 11,820 swaps, so it
read +15.5 ps where a fresh read gave +4.3. In run full-13 the worst hold at
FF was not an input path, and sign-off read +10.0 ps.

The head's repair stage holds every input path to the hold margin plus 12
ps (the spread of the picks above) at FF against its own pick, and gives an
endpoint short of that a ``BUFx2`` RVT hold buffer, round by round.

Trial r16 (the head's repair stage on run full-14's build)
----------------------------------------------------------

A copy of run full-14's build folder (sign-off outputs left out) with the
head's flow scripts, ``make signoff THREADS=8`` from 14:11: the content
hashes redid the repair stage and everything after it. The swaps and the
power recovery were run full-14's (122 faster, 11,698 of 14,095 slower
kept); the stage then found 13 input endpoints short of 22 ps at FF against
its pick and gave each a hold buffer in one round, and rerouted 26 nets
with no router violation (42.7 minutes, nearly all of it the whole-die
detailed route at 8 threads)::

    Repair: wns_ss_ps -23.2 15.4
    Repair: hold_ss_ps 18.8 31.7
    Repair: hold_ff_ps 9.4 10.1
    Repair: hold_ports_ff_ps 11.7 22.1
    Repair: port_hold_buffers 13
    Repair: nets_rerouted 26

Sign-off on the trial's layout: every check passed but ``record``, which
compared its figures with release 1.1's ``runs/signoff.csv`` (the trial ran
without ``--record``; cell area, power, synthesized cells and wire length
differ from release 1.1's by more than the record allows)::

    SIGNOFF FAIL parula_fgu (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels
    setup_slack_ns=0.015434 hold_slack_ns=0.010064

The own checks of ``scripts/signoff.sh`` passed but for the sign-off
itself (6 of 7). The trial ended at 15:28.

Hold at FF is +10.06 ps (the worst path now inside ``u_axi_regs``), hold
at SS +31.7 ps, setup +15.4 ps, 53,561 cells, and logic, register and clock
power 9.542 + 5.667 + 2.927 = 18.136 mW. The trial is no run of one commit
from an empty build folder, so it signs nothing off; it shows what a full
run of the head should give.

Power (third attempt)
---------------------

Logic, register and clock power on the sign-off workload is 18.135 mW,
14.3% below release 1.1's 21.159 mW and 0.145 mW above the 17.99 mW aimed
at. Runs full-12 (buffers, dead cells and clock leaves), full-13 (slower
threshold twins for cells with room) and full-14 (the same with registers
included) are the three attempts; full-14's is the best figure. What limits
it, from the sign-off figures above and the final netlist:

- register power rose from 5.206 to 5.667 mW against release 1.1: the
  registers now drive their loads without the placement's gain buffers,
  and 1,014 of the 4,502 scan registers stay LVT, on paths with less than
  40 ps of setup to give;
- 2,560 hold buffers, most of them on input and register paths that the
  BUFx4 clock leaves and the port leaves' later arrival left short;
- the clock network at 2.927 mW behind 35 clock gates that stop 34.1% of
  the register clock edges on the workload (``runs/full-12.rst``).

The target stays open in the README with this figure.

Cell account
------------

``runs/cells-1/run.sh`` on run full-14's build and sign-off output, beside
the same account of run full-10 (release 1.1's layout, ``runs/cells-1.rst``):
cells and power on the sign-off workload by kind, then registers and logic
by unit (clock network and SRAMs left out), from each run's
``power_signoff.txt``:

.. code-block:: text

    kind                                        1.1 n    f14 n    1.1 mW    f14 mW
    synthesized logic                           44445    42403     7.504     7.197
    scan flops (SDFH)                            4502     4502     5.202     5.662
    clock tree buffers (CTS)                      548      547     3.100     2.497
    fanout (gain) buffers                        7098        -     3.038         -
    timing-driven placement buffers              3015        -     1.419         -
    electrical repair buffers                     127     1010     0.000     0.976
    hold buffers                                 1357     2560     0.278     0.458
    fanout repair buffers                           -      607         -     0.384
    long-wire buffers                              28      571     0.000     0.371
    clock gate delay buffers                        4       48     0.014     0.152
    clock tree delay buffers (CTS latency)         15       13     0.131     0.103
    SRAM early clock branch                         8        8     0.124     0.124
    clock tree dummy loads (CTS)                  149        -     0.089         -
    register skew buffers                          39       13     0.088     0.012
    setup repair buffers                          667      574     0.060     0.073
    port buffers                                  451      451     0.065     0.063
    tie cells (repair_tie_fanout)                 175      159     0.000     0.000
    (others: clock gates, clones, axi_clk delay, reset synchronizers)

    unit                 1.1 n    f14 n    1.1 mW    f14 mW
    u_z_stage            16728    15486     7.675     6.937
    u_xy_stage            8216     7103     2.978     2.389
    u_weights_2d          6965     5590     2.065     1.722
    u_buffer              1374     1226     1.371     1.371
    u_brick_loader        1813     1704     1.257     1.022
    u_front_end          18915    15768     1.031     0.747
    u_align               1419     1232     0.691     0.595
    (nine smaller units and the top level: 0.509 and 0.426 mW)
