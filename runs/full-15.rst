===========================
full-15: release 1.2
===========================

Run full-15 is ``make signoff THREADS=14 SIGNOFF_RECORD=--record`` in a
clean clone of dfb043a with an empty build folder, from 15:45 to 19:23,
followed by ``make release THREADS=14`` on its build from 19:33 to 19:48.
Against run full-14 (``runs/full-14.rst``) one flow script changed: the
repair stage of ed0a96b, which holds every input path at FF 12 ps above
the hold margin against its own reference register (design review V31).
Every other commit since 0854449 changed records only.

Outcome
=======

::

    SIGNOFF PASS parula_fgu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    signoff: 7 passed, 0 failed

The release run (``signoff run signoff/parula_fgu.toml --release`` against
the record that the run above wrote to ``runs/signoff.csv``)::

    PASS  faults       8 of 8 items passed, 146 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS parula_fgu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The lock check is not applicable in the clone, which has no copy of the
locked limits beside it; ``signoff run --only lock`` in the repository
passed 3 of 3 after the run. ``runs/signoff.csv`` is run full-15's record, and dfb043a is release
1.2.

.. image:: full-15.png
   :width: 700

The routed layout of run full-15 on M2 to M7 (``final.png`` of the flow's
final stage).

Same stages as run full-14
--------------------------

With the thread count pinned at 14, the stages ahead of the repair stage
repeated run full-14's: ``1_synth.v``, ``3_place.odb``, ``4_cts.odb`` and
``5_route.odb`` are byte-identical to run full-14's (``md5sum``), and the
summary lines of the ECO and post-route stages are the same but for their
run times, while their databases differ in bytes (not traced further). The
repair stage then took the same 122 faster and 11,698 slower swaps as run
full-14 and as trial r16, found 13 input endpoints short of 22 ps at FF
against its reference register, gave each a ``BUFx2`` hold buffer, and
rerouted 26 nets without router violations::

    Repair: figure before after
    Repair: wns_ss_ps -23.2 15.4
    Repair: hold_ss_ps 18.8 31.7
    Repair: wns_ff_ps 172.4 165.4
    Repair: hold_ff_ps 9.4 10.1
    Repair: hold_ports_ff_ps 11.7 22.1
    Repair: port_hold_buffers 13
    Repair: nets_rerouted 26
    Repair: router_violations 0
    Repair: run_time_min 33.8

Figures
=======

Sign-off figures against release 1.1 (run full-11) and run full-14
(``runs/full-12/compare_figures.py`` on the ``report.json`` files):

.. code-block:: text

    figure                              full-11      full-14      full-15   full-15 vs full-11
    synthesized cells                    54,042       51,966       51,966    -3.8%
    sign-off cells                       62,695       53,548       53,561   -14.6%
    cell area (um2)                     8,590.9      7,173.3      7,174.3   -16.5%
    utilization (%)                        60.5         54.5         54.5
    setup slack (ps)                      +15.1        +15.6        +15.4
    hold slack SS (ps)                    +27.5        +22.5        +31.7
    hold slack FF (ps)                    +10.0         +3.5        +10.1
    port register skew SS (ps)             36.4         32.2         32.2
    clock skew (ps)                        60.3        120.4        120.5
    clock pin slew TT (ps)                 47.8         45.5         45.5
    wire length (mm)                      419.0        324.2        324.2   -22.6%
    vias                                626,963      538,181      538,361   -14.1%
    combinational power (mW)             12.370        9.542        9.542   -22.9%
    register power (mW)                   5.206        5.667        5.667    +8.8%
    clock power (mW)                      3.583        2.927        2.927   -18.3%
    leakage (mW)                          1.137        1.079        1.079    -5.1%
    logic, register, clock (mW)          21.159       18.135       18.136   -14.3%
    SRAM power (mW)                       52.15        52.14        52.14
    total power (mW)                      73.31        70.27        70.27    -4.1%
    IR drop (%)                            1.75         1.75         1.75
    latency (cycles)                         47           47           47
    particle interval (cycles)               32           32           32

Hold at FF is +10.064 ps, inside ``u_axi_regs``
(``s_axi_rdata[28]`` to ``read_address[6]``), as in trial r16; setup at SS
is +15.434 ps. Port register skew is 22.2 ps at TT and 23.8 ps at FF.
Signoff's clock skew figure is twice release 1.1's, as in runs full-12 to
full-14. It is the spread of all ``clk`` register clock arrivals at SS:
``runs/full-14/arrivals.tcl`` on ``6_final.odb`` with its SPEF puts the
earliest at ``u_sequencer.info[80]`` (235.7 ps, midway between early and
late, 31 ps ahead of the next register) and the latest at the front end's
``slot_taps[1].weights_y`` registers behind their clock gate (356.2 ps).
Why the one register is that early, and why the gated branch is that late,
was not traced. The specification limits the port register skew, which is
32.2 ps of 47.1.

Against the aims of release 1.2:

.. list-table::
   :header-rows: 1

   * - aim
     - run full-15
     - verdict
   * - setup at least +10 ps at SS
     - +15.4 ps
     - met
   * - hold at least +10 ps at SS and FF
     - +31.7 ps at SS, +10.06 ps at FF
     - met
   * - port paths at FF at least +6 ps
     - +11.7 ps from the inputs and +61.4 ps to the outputs in ``func``,
       +9.0 ps from the inputs in ``shift`` (views sessions at FF)
     - met
   * - port register skew and clock-pin slew within their limits
     - 32.2 of 47.1 ps; 45.5 of 60 ps
     - met
   * - logic, register and clock power at most 17.99 mW
     - 18.136 mW (-14.3%)
     - missed by 0.146 mW after three attempts (runs full-12 to full-14);
       stays open
   * - sign-off cells at most 56,425
     - 53,561 (-14.6%), 7,174.3 um2
     - met
   * - SLVT share at most 32%
     - 5.1% (2,746 of 53,561 cells in ``6_final.v``)
     - met
   * - latency and particle interval unchanged
     - 47 and 32 cycles
     - met
   * - every other check and own check passing
     - 28 checks, own checks 7 of 7, release run 29 checks
     - met

Run time per stage (``runs/full-12/stage_times.py``), minutes on 14
threads:

.. code-block:: text

    stage       full-11  full-14  full-15
    synth           7.7      6.5      5.2
    floorplan       0.4      0.3      0.2
    scan_swap       0.3      0.3      0.2
    pdn             1.4      1.2      1.0
    slices          0.9      0.5      0.4
    place          22.5      8.7      8.5
    cts             6.1     32.2     29.5
    route          54.2     44.1     47.7
    eco            56.7     28.3     29.8
    post_route     23.2     29.4     35.4
    post_repair     3.3      3.7     33.9
    final           0.6      0.7      0.7
    views           9.9     10.3      9.7
    total         187.2    166.2    202.2

The sign-off and the own checks took 18 minutes more. The repair stage's
33.9 minutes are nearly all one detailed route of the whole die for the 26
rerouted nets. Run full-15 ran alone on the machine but for the cell
account below, which started after its sign-off.

Cell account
============

``runs/cells-1/run.sh`` on run full-15's build and sign-off output, and
``runs/full-15/compare_account.py`` against the same account of run full-10
(release 1.1's layout, ``runs/cells-1.rst``): cells and power on the
sign-off workload by sign-off group, by kind, and registers and logic by
unit (clock network and SRAMs left out), from each run's
``power_signoff.txt``. Power is at TT, as signed off.

.. code-block:: text

    group                                        1.1 n     1.2 n    1.1 mW    1.2 mW
    macro                                            8         8    24.150    24.139
    combinational                                57386     48384    12.370     9.542
    sequential                                    4506      4506     5.206     5.667
    clock                                          803       671     3.583     2.927
    sum                                          62703     53569    45.309    42.275

    kind                                         1.1 n     1.2 n    1.1 mW    1.2 mW
    SRAM macros                                      8         8    24.150    24.139
    synthesized logic                            44445     42403     7.504     7.197
    scan flops (SDFH)                             4502      4502     5.202     5.662
    clock tree buffers (CTS)                       548       547     3.100     2.497
    electrical repair buffers                      127      1010     0.000     0.976
    hold buffers                                  1357      2560     0.278     0.458
    fanout repair buffers                            -       607         -     0.384
    long-wire buffers                               28       571     0.000     0.372
    clock gate delay buffers                         4        48     0.014     0.152
    SRAM early clock branch                          8         8     0.124     0.124
    clock tree delay buffers (CTS latency)          15        13     0.131     0.103
    setup repair buffers                           667       574     0.060     0.073
    port buffers                                   451       451     0.065     0.063
    clock gates (RTL wrappers)                      35        35     0.029     0.028
    setup repair clones                             23        36     0.007     0.020
    register skew buffers                           39        13     0.088     0.012
    axi_clk insertion delay                          5         7     0.008     0.011
    reset synchronizer flops                         4         4     0.004     0.004
    input hold buffers (repair stage)                -        13         -     0.000
    tie cells (repair_tie_fanout)                  175       159     0.000     0.000
    fanout (gain) buffers                         7098         -     3.038         -
    timing-driven placement buffers               3015         -     1.419         -
    clock tree dummy loads (CTS)                   149         -     0.089         -
    sum                                          62703     53569    45.309    42.275

    unit                     1.1 n     1.2 n    1.1 mW    1.2 mW
    u_z_stage                16728     15486     7.675     6.937
    u_xy_stage                8216      7105     2.978     2.389
    u_weights_2d              6965      5590     2.065     1.722
    u_buffer                  1374      1227     1.371     1.371
    u_brick_loader            1813      1704     1.257     1.022
    u_front_end              18915     15768     1.031     0.747
    u_align                   1419      1232     0.691     0.595
    u_sequencer                398       336     0.199     0.172
    u_particle_in              865       770     0.155     0.145
    u_field_out               2767      2088     0.064     0.048
    u_admit                     76        60     0.028     0.023
    u_axi_regs                 488       435     0.021     0.020
    u_status                  1386       878     0.029     0.009
    u_command_sync              20        15     0.005     0.005
    u_core_reset                 7         7     0.003     0.003
    u_axi_reset                  7         7     0.001     0.001
    (top)                      448       182     0.004     0.000

Against release 1.1 the 10,113 gain and placement buffers (4.46 mW) and
the 149 dummy loads are gone. Placement buffers only on placed wires, for
slew, capacitance and fanout: 1,010 electrical repair, 607 fanout and 571
long-wire buffers, 2,188 cells and 1.73 mW. Hold buffers rose from 1,357
to 2,573 (the repair stage's 13 input hold buffers among them). The clock
tree buffers' power fell from 3.100 to 2.497 mW with ``BUFx4`` leaves, and
the scan flops' rose from 5.202 to 5.662 mW, since registers now drive
their loads directly. The account's cell count is ``signoff``'s (53,561)
with the eight SRAMs.

Power (three attempts)
======================

Run full-15's power is run full-14's within 0.2 uW (18.13564 against
18.13546 mW; the repair stage's 13 hold buffers read 0.000 mW in the
account). Logic, register and clock power on the sign-off workload is
18.136 mW, 14.3% below release 1.1's 21.159 mW and 0.146 mW
above the 17.99 mW aimed at. Runs full-12 (buffers, dead cells and clock
leaves), full-13 (slower threshold twins for cells with room) and full-14
(the same with registers included) are the three attempts; what limits the
figure is in ``runs/full-14.rst``: register power, the hold buffers and the
clock network. The aim stays open in the README. It has no row in
``signoff/pending``, since ``signoff``'s power check passes and a row with
nothing failing under it fails the check.

What was not done
=================

- The databases of the ECO and post-route stages differ in bytes from run
  full-14's while every summary figure is equal; the difference was not
  traced.
- ``.ci/run`` ran on a clean clone of the records' commit after this run,
  not beside it (README, test command).
