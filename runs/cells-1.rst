Cell account of run full-10
===========================

Run full-10 is one ``make signoff`` of commit b5e738d. It holds 54,042
synthesized cells and eight ``fakeram_256x64`` macros. The flow reports
64,896 cells after placement, and the sign-off command reports 62,695. This
record shows where the cells come from, what the unloaded cells in the prefix
adders are, and how the workload power divides. No flow script or database was
changed. Every figure comes from the build folder of run full-10 and from the
scripts listed at the end. Areas are from the SS Liberty of the kit, unless
marked LEF.

Synthesized cells by unit
-------------------------

Yosys reports the netlist as follows (``1_synth.v``, synthesis statistics)::

    54050 1.22E+04 cells
        8  5.5E+03   fakeram_256x64
   Chip area for module '\parula_fgu': 12166.580140

This is 54,042 standard cells of 6,662.8 um2 and the eight macros. Only
registers, clock gates and macros keep a hierarchical name in the netlist.
The 49,501 gates are named ``_NNNNN_``, because synthesis flattens the design
before ABC maps it. Each gate was therefore given a unit by its connections. A
gate that drives a wire with a hierarchical name takes that unit, unless the
wire carries the names of two units. Every other gate takes the unit that most
of its nearest loads have, on a walk back from register, clock gate and macro
inputs. Clock and scan enable pins are not followed. This rule placed 12,102 of
the 15,359 cells of ``u_z_stage``, for example, so the split of logic between
neighbouring units is an estimate. The counts of registers are exact.

=================  ======  =========  =========  ==========
unit               cells   area um2   registers  dead cells
=================  ======  =========  =========  ==========
u_front_end        17,630    1,987.7        747         793
u_z_stage          15,359    2,127.6      1,369          99
u_xy_stage          8,035      959.1        592         329
u_weights_2d        6,106      707.7        344         263
u_field_out         2,011      242.6        373         294
u_align             1,409      158.0        144           0
u_status            1,251      126.2        130         298
u_buffer              726      103.8        195           0
u_brick_loader        556       92.8        255           0
u_particle_in         313       62.4        172           0
u_axi_regs            309       42.1         62           0
u_sequencer           268       42.6        104           0
u_admit                53        7.3         12           0
u_command_sync         10        1.4          3           0
u_core_reset            3        0.8          2           0
u_axi_reset             3        0.8          2           0
total              54,042    6,662.8      4,506       2,076
=================  ======  =========  =========  ==========

The register column includes the four ``DFFASRHQNx1`` flops of the two reset
synchronizers. The 35 clock gates are counted with their units but not as
registers. The dead cells are explained in the section on unloaded cells below.

From 54,042 to 64,896 and 62,695
---------------------------------

The two later figures count different things. The place stage counts every
instance that is not a macro, tap cells and end caps included::

    Place: cells 64896

The sign-off command counts the instances of class ``CORE``, ``CORE_TIEHIGH``
and ``CORE_TIELOW`` in the final database (its placement survey lists 62,520,
14 and 161). It leaves out the 4,505 tap cells and end caps
(``CORE_WELLTAP``) and the 78,665 fill and decap cells (``CORE_SPACER``)::

    "synth_cells": 54042,
    "placed_cells": 62695,
    "cell_area_um2": 8590.88592,

Its ``logic_cells`` figure (48,985) equals the synthesized cells less the
5,055 buffers and 2 tie cells of ``1_synth.v``. Counted the same way at every
stage, the cells of run full-10 are:

=============  ======  ==============  =========  =======  =============
database       logic   taps, end caps  fill       total    logic um2
=============  ======  ==============  =========  =======  =============
1_synth.v      54,042  0               0          54,042   6,662.8
2_floorplan    54,042  4,505           0          58,547   6,662.8
2_scan         54,042  4,505           0          58,547   6,991.0
3_place        60,391  4,505           0          64,896   8,332.0
4_cts          62,476  4,505           0          66,981   8,571.8
5_route        62,672  4,505           78,669     145,846  8,589.2
5_eco          62,690  4,505           78,664     145,859  8,590.5
5_post         62,695  4,505           78,665     145,865  8,590.9
5_repair       62,695  4,505           78,665     145,865  8,590.9
6_final        62,695  4,505           78,665     145,865  8,590.9
=============  ======  ==============  =========  =======  =============

With the macros, 6_final holds the 145,873 instances that the final stage
reports (``Final: instances 145873``). On a like-for-like basis the growth is
from 60,391 logic cells after placement to 62,695 at sign-off (+2,304): the
clock tree adds 768 cells, hold repair 1,357 and setup repair 201, and the
repair after placement takes 22 fanout and placement buffers out again.

Placement removed 5,056 synthesized cells: the 5,054 buffers that ABC had
inserted (``BUFx2`` 4,756, ``BUFx3`` 201, ``BUFx6f`` 52, ``BUFx4f`` 33,
``BUFx12f`` 12) and both tie cells. One synthesized ``BUFx2`` stays. The
timing-driven global placement removes the buffers in its repair pass::

    [INFO GPL-0109] Timing-driven: repair_design, gcells created: 2441, deleted: 5406

The cells of 6_final by kind are below. Kinds are told apart by the instance
name prefixes that OpenROAD and the flow scripts give, and by comparing the
names and masters of 6_final with ``1_synth.v``.

=====================================  ======  =========  ==============================================
kind                                   count   area um2   how identified
=====================================  ======  =========  ==============================================
synthesized gates                      44,445    5,225.1  ``_NNNNN_`` names of 1_synth.v
scan flops                              4,502    1,641.0  ``SDFHx1`` with register names of 1_synth.v
reset synchronizer flops                    4        1.5  ``DFFASRHQNx1``
clock gates of the RTL wrappers            35        9.2  ``ICGx1``, ``u_*.u_cg_*.u_icg``
clock tree buffers                        548      115.4  ``clkbuf*`` (``BUFx12``, ``BUFx8``)
clock tree dummy loads                    149       18.5  ``clkload*``, no output net
clock tree latency buffers                 15        3.5  ``delaybuf*``
SRAM early clock branch                     8        0.8  ``sram_clock_buffer*``
axi_clk insertion delay                     5        0.5  ``axi_clk_delay*``
clock gate delay buffers                    4        0.4  ``gate_delay*``
register skew buffers                      39        4.0  ``skew_delay*``
hold buffers                            1,357       98.9  ``hold*`` (``BUFx2``)
fanout buffers                          7,098      965.4  ``gain*`` (``repair_design -buffer_gain``)
timing-driven placement buffers         3,015      367.0  ``place*``
setup repair buffers                      667       54.3  ``rebuffer*`` (666), ``split*`` (1)
setup repair clones                        23        7.0  ``clone*``
slew repair buffers                       127       14.6  ``load_slew*``
long-wire buffers                          28        3.5  ``wire*``
port buffers                              451       52.6  ``input*`` (271), ``output*`` (180)
tie cells                                 175        7.7  ``TIELOx1`` (161), ``TIEHIx1`` (14)
long-net buffers of the repair stage        0          0  ``long_net*``
clock leaf buffers of the post stage        0          0  ``clock_leaf*``
sign-off count                         62,695    8,590.9
tap cells and end caps                  4,505      131.3  ``TAP_*``, ``PHY_*`` (LEF area)
fill                                   37,431      780.9  ``FILLER_*`` on ``FILLER*`` (LEF area)
decap                                  41,234    6,927.0  ``FILLER_*`` on ``DECAPx*`` (LEF area)
SRAM macros                                 8    5,617.9  ``fakeram_256x64`` (LEF; Liberty 5,503.8)
=====================================  ======  =========  ==============================================

Note the following about the kinds:

* The scan mux is inside ``SDFHx1``, so scan adds no mux cells. The 4,502
  swaps at the scan stage add 328.2 um2. The ``scan_en`` tree is 430 buffers
  (135.8 um2) among the kinds above: ``gain*`` 276, ``load_slew*`` 126,
  ``wire*`` 27 and one port buffer, ending on 4,537 ``SE`` pins.
* Hold buffers were added at four stages (``Inserted 1277 hold buffers`` at
  the clock tree stage, then 57, 18 and 5). Of the 1,357, 56 end on scan
  inputs only and 1,301 on data paths.
* The tie cells come from ``repair_tie_fanout`` before global placement
  (``Inserted 161 tie TIELOx1_ASAP7_75t_L instances``). Sixteen of them,
  ``parula_fgu_2`` to ``parula_fgu_17``, drove the ``scan_out`` ports that the
  RTL ties to zero. The scan stitch then connected those ports to the chains,
  and the tie cells were left with no load.
* Threshold swaps and sizing change no count. Of the 48,986 synthesized cells
  in 6_final, 33,413 keep their master, 4,644 changed threshold only, 4,613
  changed drive only, 1,814 changed both and 4,502 became scan flops. The
  repair stage made exactly the 57 swaps of its log line
  (``Repair: threshold_swaps 57 restored_for_hold 0 setup_goal_ps 15.0``).
  The final mix is 16,346 LVT, 41,725 RVT and 4,624 SLVT cells (7.4%).

Unloaded cells in the prefix adders
-----------------------------------

An earlier estimate put about 1,358 dead cells in the round incrementers of
``u_field_out`` (``u_field_out.u_round_*.u_increment``). Read directly from
6_final.odb, 1,357 cells have outputs that reach no pin and no port, and 149
more (the clock tree dummy loads) have no output net at all. The 1,357 lie in
every unit that uses ``fgu_prefix_adder``, however, and the three round
incrementers hold 242 of them. Note that 6_final also happens to hold 1,357 hold
buffers, which are unrelated.

=================================  ==============  =========================
group                              unloaded cells  dead cells (area um2)
=================================  ==============  =========================
u_front_end spline adders          432             876 (77.5)
u_field_out round incrementers     242             295 (18.3)
u_status counter incrementers      238             298 (18.2)
u_xy_stage adders, accumulators    225             329 (22.2)
u_weights_2d rounding, subtracts   160             263 (18.8)
u_z_stage column adders            43              98 (9.1)
scan_out tie cells                 16              16 (0.7)
other buffer                       1               1 (0.1)
total in 6_final.odb               1,357           2,176 (164.9)
total in 1_synth.v                 1,340           2,076 (153.3)
=================================  ==============  =========================

A dead cell is one from which no register, clock gate, macro or output port
can be reached. It cannot change any result. The unloaded cells are the ends of
the dead cones, and the other dead cells feed only dead cells. In the three
round incrementers of 1_synth.v there are 294 dead cells (242 unloaded, 52
feeding them): 174 ``INVx1``, 63 ``AND2x2``, 40 ``NOR2x1``, 13 ``AND3x1``,
three ``NAND2x1`` and one ``OR2x2``. No logic cell has a constant output, in
1_synth.v or in 6_final, apart from the tie cells. The constant ``in_b`` of the
incrementers was folded before mapping, and 351 of the 574 kept prefix bits of
each incrementer became aliases of the tie net or of another bit, with no cell
of their own. The dead cells take 0.048 mW of the workload power, 0.0003 mW of
it in the round incrementers.

The cause is the ``(* keep *)`` on ``group_generate`` and ``group_propagate``
in ``fgu_prefix_adder``. It keeps every bit of every prefix level, 13,708 wire
bits in the 27 adder instances. Yosys passes each kept wire to ABC as an
output of the mapped network, and ABC must build it even where the sum takes
its carries from other nodes::

    Extracted 59159 gates and 64058 wires to a netlist network with 4897 inputs and 12703 outputs.

``opt_clean`` never removes a kept wire or its driver. The synthesis script was
meant to keep the adders as modules until mapping, but its selection matched
nothing, because ``read_slang`` delivers the design as the one module
``parula_fgu``::

    Warning: Selection "fgu_prefix_adder*" did not match any module.

The adders were therefore flattened before mapping, and the keep attributes
alone hold the prefix structure. OpenROAD does not remove unloaded logic, so
the dead cones go through to 6_final. Along the way, 34 synthesized buffers in
them were removed at placement, and repair added 118 buffers on their nets.

The dead cells were found with ``dead_cells.py``. It walks back from every
register, clock gate, macro and output port through the cell inputs, and calls
a cell dead if the walk never reaches it. It runs a three-valued simulation from
the tie cells to find constant outputs, and names each dead cone after the kept
wires at its ends. ``unloaded_odb.tcl`` repeats the unloaded count on
6_final.odb with OpenDB. It checks each output net for an input pin or a
port::

    Unloaded: output unloaded 1357
    Unloaded: no output net 149
    Unloaded:   u_field_out round incrementers 242

Workload power
--------------

The sign-off power check ran at TT (``asap7sc7p5t_*_TT_nldm``), mode
``func``, on ``test=workload`` (6 bricks and 96 particles, 3,462.587 ns, with
``clk`` at 0.94118 ns and ``axi_clk`` at 1.8824 ns). Its activity is not a
VCD or SAIF file. Verilator simulates the final netlist with zero delay and
counts the toggles and high time of every pin, and ``activity.tcl`` sets each
pin's activity with ``sta::set_power_pin_activity`` (204,654 pins, 100%
annotated). ``power.tcl`` then reads the TT libraries, the macro view
``macro0.lib``, ``final.odb``, ``TT.spef`` (the same wires as
``6_final.spef``), the port loads in ``ports.sdc`` and that activity, and
writes ``instances.tsv`` with ``sta::instance_power``. Its figures are::

    power total pass 73.31 mW on the run test=workload, mode func, corner TT
    "macro_power_mw": 52.15000973269345,
    "combinational_power_mw": 12.370422664475566,
    "sequential_power_mw": 5.206164855492634,
    "clock_power_mw": 3.5825444169934606,

Summed over ``instances.tsv``, with each instance put in its group as the
check's ``clocks.log`` lists it (clock before sequential, macros first), the
figures are reproduced exactly:

==========================  ======  ========  =========  =======  ========
group (mW)                  cells   internal  switching  leakage  total
==========================  ======  ========  =========  =======  ========
SRAM macros, Liberty             8    22.952      0.166    1.031    24.150
SRAM macros, macro_mw            8                                  28.000
combinational               57,386     5.990      6.291    0.090    12.370
registers                    4,506     4.958      0.236    0.012     5.206
clock network                  803     1.831      1.747    0.004     3.583
total                       62,703    35.732      8.440    1.137    73.309
==========================  ======  ========  =========  =======  ========

The clock network group is the 768 clock tree cells and the 35 clock gates.
Of its 3.583 mW, the ``clkbuf*`` buffers take 3.100 mW. The clock pins of the
registers are booked in the register group, and they account for most of its
4.958 mW of internal power. The leakage is 1.137 mW, of which 1.031 mW is the
macros (128.9 uW each in the Liberty) and 0.106 mW the cells.

Registers and logic by unit are below. The logic of a unit is the
combinational cells that the rule of the first section assigns to it, and a
net's switching power is booked on its driver. The clock network and the macros
are not split by unit.

==============  ======  =========  ======  =======  ======
unit (mW)        cells  registers   logic  leakage   total
==============  ======  =========  ======  =======  ======
u_z_stage       16,728      2.396   5.279    0.011   7.675
u_xy_stage       8,216      0.743   2.235    0.007   2.978
u_weights_2d     6,965      0.549   1.516    0.014   2.065
u_buffer         1,374      0.370   1.001    0.002   1.371
u_brick_loader   1,813      0.449   0.808    0.001   1.257
u_front_end     18,915      0.090   0.942    0.056   1.031
u_align          1,419      0.256   0.434    0.001   0.691
u_sequencer        398      0.139   0.060    0.001   0.199
u_particle_in      865      0.135   0.020    0.001   0.155
u_field_out      2,767      0.027   0.037    0.003   0.064
u_status         1,386      0.006   0.022    0.001   0.029
u_admit             76      0.018   0.010    0.000   0.028
u_axi_regs         488      0.020   0.001    0.001   0.021
other units         34      0.008   0.001    0.000   0.009
unassigned         448      0.000   0.004    0.004   0.004
total           61,892      5.206  12.370    0.102  17.577
==============  ======  =========  ======  =======  ======

The unassigned cells are the ``scan_en`` tree, the port buffers and the tie
cells. The ``scan_en`` buffers switch nothing in ``func``, because ``scan_en``
is held low. Of the inserted buffers, the fanout buffers take 3.038 mW, the
placement buffers 1.419 mW and the hold buffers 0.278 mW.

The same inputs were read again with ``report_power`` in three OpenROAD
sessions (``openroad -no_init -exit -threads 2``, ``power_report.tcl``). All
three read 6_final.odb, 6_final.spef, the check's ``macro0.lib``,
``ports.sdc`` and ``activity.tcl``:

==========================  =========  ======  ======  ========  ========
session (mW)                total      macro   clock   register  logic
==========================  =========  ======  ======  ========  ========
TT, as signed off           45.309     24.150  0       5.206     15.953
TT, with the mode's clocks  45.969     24.811  3.750   5.206     12.202
SS, with the mode's clocks  42.502     24.802  3.047   4.375     10.277
==========================  =========  ======  ======  ========  ========

The first session matches the check to the microwatt (internal 35.732,
switching 8.440, leakage 1.137). It loads no clocks, so ``report_power`` puts
the clock tree under combinational. The other two add the check's ``mode.sdc``
to let ``report_power`` find the clock network. They also raise the macros'
switching power from 0.166 to 0.828 mW, probably because ``macro0.lib`` turns
the macro clock arc into a combinational one, so the read data is taken as a
clock. Those two sessions split the groups and are not the workload total. At
SS (0.63 V, 100 C, the flow's SS libraries) the cell leakage is 0.820 mW
against 0.106 mW at TT.

Findings and open points
------------------------

* The SRAM power in the 73.31 mW is counted from two sources. The sign-off
  configuration adds the specification's 3.5 mW to each macro, since the SRAM
  views are taken to carry no power data, but the ``fakeram_256x64`` view has
  placeholder internal power tables and 128.9 uW of leakage, which give
  24.150 mW on the workload on their own. The macros make up 52.15 mW (71%)
  of the total. With 3.5 mW per macro in place of the view's figure the total
  would be 49.16 mW. Both figures rest on an abstract SRAM model and are
  estimates, and the static IR drop is computed with the larger one.
* The keep-hierarchy setting of the synthesis script has no effect with
  ``read_slang``, and the kept prefix wires leave 2,076 dead cells
  (153.3 um2, 2.3% of the synthesized area) in 1_synth.v. Their power is
  negligible.
* Sixteen ``scan_out`` tie cells remain in the layout with no load.
* The unit split of the gates is derived from connectivity, because the
  databases hold no hierarchy. The tools report no power by hierarchy for this
  design.
* Not measured: glitch power (the activity comes from a zero-delay
  simulation), the clock tree power per unit, the clock pin power of the
  registers apart from their internal power, and power at FF. The workload
  simulation was not rerun, and the check's activity was reused as it stands.
  No database was rebuilt, so the effect of removing the keep attributes is
  not known.

Scripts
-------

The scripts are in ``runs/cells-1/``. ``run.sh`` runs them in order on the
build named by ``BUILD_FLOW`` and ``SIGNOFF_OUT`` (default: the repository's
``build/flow`` and ``build/signoff_full/command``) and writes its tables to
``CELLS_OUT/data``. The figures above come from a run on run full-10's build
folder, at two threads, in about seven minutes.

=========================================  =================================================
script                                     result
=========================================  =================================================
``dump_instances.tcl``                     instance table of each database (``data/*.tsv``)
``netlist.py``, ``units.py``               Liberty and netlist reader, unit rule
``cell_units.py``                          synthesized cells by unit, units of 6_final
``cell_kinds.py``                          stage table, kinds, master changes
``scan_buffers.py``                        ``scan_en`` tree, hold buffers by end pin
``dead_cells.py``                          dead and constant cells, 1_synth.v and 6_final.v
``unloaded_odb.tcl``                       unloaded cells read from 6_final.odb
``power_report.tcl``                       the three ``report_power`` sessions
``power_groups.py``                        power by group, kind and unit, dead-cell power
=========================================  =================================================
