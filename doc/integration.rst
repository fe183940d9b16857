======================
Parula-FGU integration
======================

Each compute tile instantiates one ``parula_fgu``, so the chip carries 32 of
them. The macro takes potentials from the mesh solver on its west edge, talks
to the particle store on its east edge, and has its AXI4-Lite port, clocks,
resets and scan on its north edge. These notes cover what the chip team needs
beyond `interface.rst <interface.rst>`_, which is the reference for every port
rule and register.


Status
======

Release 1.2 (commit dfb043a) is signed off: run full-15, one ``make
signoff`` from an empty build folder, gave ``SIGNOFF PASS`` in both modes at
SS, TT and FF with every own check passing, and the release run on its
build passes (``runs/full-15.rst``). The figures below are run full-15's.
Release 1.2 has release 1.1's RTL, ports, outline, pins and budgets; its
flow recovers power and area (53,561 cells against 62,695, and 18.1 mW of
logic, register and clock power on the workload against 21.2 mW). Its
testbench adds run ``reset_ports`` to release 1.1's, which asserts each
reset while each ready or valid output that it governs is high and
requires the output low from the first edge of its clock, as the interface
notes give it (``runs/bench-2.rst``).

The following stays open. The SRAM view is typical-only and its power is an
assumed 3.5 mW per macro on top of the view's placeholder tables, so the
SRAM paths, the rail currents and the IR drop below are estimates. CI runs
18 to 21 minutes against an aim of 20, over it when the machine is shared.
Release 1.2's RTL bench fails from some random start states at cycle 3,
because the reset pins are low from time zero (design review V26). The
bench after that release starts both pins high and pulls them low 10 ps
later, so the synchronizers see a falling edge, and the RTL then passes
every seed tried: 300 of ``reset_ports`` and 100 of each other run
(``runs/bench-3.rst``).


Clocks
======

=========  ============  ================================================
clock      period        requirement
=========  ============  ================================================
clk        941.176 ps    core clock at 1.0625 GHz
axi_clk    1882.353 ps   divided by two from the source of ``clk``, rising
                         with every other ``clk`` edge
=========  ============  ================================================

The block times every path between ``clk`` and ``axi_clk`` as synchronous,
with no synchronizer, so the chip must deliver both clocks from the same
source with their rising edges aligned at the block's clock ports. The skew
between the two ports is part of the chip's own clock budget. Setup
uncertainty is 28 ps and hold uncertainty 8 ps. In the scan shift mode both
clocks run at 10 ns.

Inside the block each clock has its own tree. At the clock tree stage the
root of the ``axi_clk`` tree takes delay buffers until its registers' mean
arrival at SS, on the placement's wire estimate, is no more than 12 ps ahead
of the ``clk`` registers' (run full-15: seven buffers, and 334.5 against
319.8 ps at the end of the stage).
Routing brings the larger ``clk`` tree in further than the ``axi_clk``
tree: sign-off of run full-15 puts the port registers' mean arrival at
296.7 ps on ``clk`` and 320.7 ps on ``axi_clk`` at SS (release 1.1: 275.7
and 274.6 ps), and over all registers the two insertion delays differ by
40 ps (table below). The block's timing between the clocks includes that.
The chip balances its own tree to the block with the figures below,
measured on the final layout of run full-15 (release 1.2,
``runs/full-15.rst``) with extracted parasitics, one corner loaded at a
time. The clock tree stage delays 45 registers inside the block behind 13
buffers for useful skew; registers on port paths are left out of that step. The insertion delay is the mean clock
arrival at the block's registers after the clock port. The port registers are
the registers on a path from an input port or to an output port. The
block's own constraints count every port budget from the register nearest
their mean arrival, and the chip constraints move the budgets by that
register's arrival at each corner.

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - insertion delay
     - port registers
     - earliest
     - latest
   * - SS
     - ``clk``
     - 273.0 ps
     - 382
     - 242.9 ps
     - 305.7 ps
   * - SS
     - ``axi_clk``
     - 313.1 ps
     - 60
     - 309.7 ps
     - 315.9 ps
   * - TT
     - ``clk``
     - 205.5 ps
     - 382
     - 185.3 ps
     - 228.1 ps
   * - TT
     - ``axi_clk``
     - 230.6 ps
     - 60
     - 227.7 ps
     - 232.5 ps
   * - FF
     - ``clk``
     - 166.7 ps
     - 382
     - 151.8 ps
     - 190.8 ps
   * - FF
     - ``axi_clk``
     - 182.6 ps
     - 60
     - 180.1 ps
     - 184.0 ps

Port budgets
============

The chip-level constraints (``parula_fgu_func_CORNER.sdc`` and
``parula_fgu_shift_CORNER.sdc`` among the hand-off views) give every port its
budget relative to the clock at the block's own port, so they name no pin
inside the block. Within the block, each budget counts from the port
registers' mean clock arrival, which the table above gives for each corner.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block
   * - ``part_in_valid``, ``part_in_data``, ``part_in_last``,
       ``field_out_ready``
     - ``clk``
     - 612 ps
   * - ``part_in_ready``, ``field_out_valid``, ``field_out_data``,
       ``field_out_last``, ``field_out_error``
     - ``clk``
     - 612 ps
   * - ``brick_in_valid``, ``brick_in_data``, ``brick_in_last``,
       ``brick_in_ready``
     - ``clk``
     - 425 ps
   * - ``s_axi_*``
     - ``axi_clk``
     - 750 ps
   * - ``scan_in[14:0]``, ``scan_out[14:0]`` in ``func``
     - ``clk``
     - 470 ps
   * - ``scan_in[15]``, ``scan_out[15]`` in ``func``
     - ``axi_clk``
     - 940 ps
   * - ``scan_in``, ``scan_out`` in ``shift``
     - ``clk``, ``axi_clk``
     - 4,000 ps
   * - ``rst_n``, ``axi_rst_n``
     - none
     - 941 ps to the synchronizer

In the ``shift`` mode the budgets are 612 ps for the particle, field and
brick ports and 750 ps for AXI4-Lite.

``make views`` checks the chip constraints of each mode and corner against the
block's own. The two sets are timed in separate sessions on the final layout,
with the same corner and the same SPEF. Each session writes a table to
``build/flow/reports/views/`` with the worst slack of every path from an input
port or to an output port, and the clock arrival at every register.
``flow/views_compare.py`` fails the views when a path is in one table only,
when a slack differs by more than 1 ps, when a table is missing, empty or has
a line it cannot read, or when a register of the netlist (the eight SRAMs
included) is reached by only one edge of its clock or by none. On the layout
of run full-15 the tables agree within 0.008 ps in both modes at SS, TT and FF,
over 912 port paths in ``func`` and 5,449 in ``shift``, and all 4,514
registers are clocked. The comparison was seen to fail on chip constraints
with one output budget raised by 2 ps (125 paths 2 ps apart), and on the
earlier shift constraints, which left 2,082 registers unclocked.

Every budget has a minimum delay of 0 ps from the reference register's clock
edge, so the block meets hold for input data that changes at that edge or
later, and its outputs change no earlier than that edge. The block keeps at least 6 ps of hold slack at FF on the paths from its inputs
and to its outputs, because timing of the whole chip reads hold at a block's
edge a few picoseconds worse than the block alone does.


Stream protocols
================

The brick stream is an ordinary valid/ready stream. The particle and field
streams also transfer in a cycle with valid and ready both high, but they
differ from AXI4-Stream in two ways, because the block has only a flop at
these ports and learns of a transfer one cycle late. `interface.rst
<interface.rst>`_ gives the complete rules and more examples.

``part_in_ready`` is pulsed. It is high for one cycle at a time and never in
two cycles in a row. The source holds ``part_in_valid`` and the record until
the transfer, as in AXI4-Stream, and the record transfers at the next pulse.

==================  ===  ===  ===  ===  ===  ===
cycle               0    1    2    ...  33   34
==================  ===  ===  ===  ===  ===  ===
``part_in_valid``   1    1    1    1    1    1
``part_in_data``    A    A    B    B    B    C
``part_in_ready``   0    1    0    0    1    0
transfer            .    A    .    .    B    .
==================  ===  ===  ===  ===  ===  ===

``field_out_valid`` is pulsed too. A record that has not transferred is
presented again two cycles later. The sink may raise ``field_out_ready`` at
any time, also in answer to valid, but once it is high it must stay high
until a transfer. A sink that raises ready for one cycle after each valid
pulse would never receive a record.

=====================  ===  ===  ===  ===  ===
cycle                  0    1    2    3    4
=====================  ===  ===  ===  ===  ===
``field_out_valid``    1    0    1    0    1
``field_out_data``     A    .    A    .    B
``field_out_ready``    0    1    1    0    1
transfer               .    .    A    .    B
=====================  ===  ===  ===  ===  ===

A brick is exactly 484 beats of 128 bits. ``brick_in_last`` is high on beat
483 and low on every other beat, and a mismatch sets the sticky length error
in STATUS. ``brick_in_ready`` drops right after beat 483 while the other half
of the brick buffer is still loaded.

====================  ====  ====  ====  ===  ====
cycle                 t     t+1   t+2   ...  u
====================  ====  ====  ====  ===  ====
``brick_in_valid``    1     1     1     1    1
``brick_in_data``     482   483   0'    0'   0'
``brick_in_last``     0     1     0     0    0
``brick_in_ready``    1     1     0     0    1
transfer              482   483   .     .    0'
====================  ====  ====  ====  ===  ====

The particle store must be built to these rules. At one particle every 32
cycles the pulses cost no throughput. The latency bound of 53 cycles holds
while the store takes each record within 30 cycles of its first presentation.
The testbench's sustained run (``workload``, source always valid, sink always
ready) measured 32 cycles between particles and a latency of
47 cycles from a particle's transfer to its record, in run full-15 as in
release 1.1.


Resets
======

``rst_n`` resets the core and ``axi_rst_n`` the AXI domain. Both are active
low and asynchronous at the pins and are synchronized inside. ``rst_n`` must
stay low for at least 4 ``clk`` cycles and ``axi_rst_n`` for at least 4
``axi_clk`` cycles. Either may be asserted alone, and neither needs the other
clock to be stopped. The AXI master must be reset with ``axi_rst_n``, because a
transaction in progress is dropped without a response.

A core reset loses the particles in flight and the brick in progress, and the
core then stays disarmed, so neither stream is accepted until software has
restarted them. CONTROL keeps its value, and the counters and sticky bits
are cleared. Software restarts the block after a core reset in this order:

#. Hold ``rst_n`` low for at least 4 ``clk`` cycles and release it.
#. Restart the brick source and the particle source at a brick boundary, with
   the first beat of a brick and its first particle. The records that have
   not transferred by the first ``clk`` edge after ``rst_n`` falls will not
   appear and must be requested again with their brick.
#. Write CONTROL ``enable`` 0 and then 1 once the reset has ended (a 0 that
   is already in place counts). STATUS bit 4 (armed) reads 1 once the core
   has sampled both values.

After an AXI reset alone, CONTROL returns to 0, so ``enable`` is 0, and the
counters and sticky bits keep their values. The brick in progress is
completed and every accepted particle delivers its record. Writing ``enable`` 1 resumes both streams where
they stopped.


Power
=====

The block uses M1 to M7. M8 and M9 over the block are free for the chip's
grid, which connects to the block's supply pins, the M7 straps of ``VDD`` and
``VSS``. The figures below are from the sign-off power and IR drop runs of run
full-15 at TT (0.7 V), on the activity of the sustained workload.

.. list-table::
   :header-rows: 1

   * - rail
     - average current
     - static drop in the block (worst)
   * - ``VDD``
     - 100 mA
     - 1.75% (12.2 mV)
   * - ``VSS``
     - 100 mA
     - 1.73% (12.1 mV)

The block takes 70.3 mW in all, of which 52.1 mW is in the SRAMs,
2.93 mW in the clock network and 1.08 mW is leakage (release 1.1: 73.3,
52.2, 3.58 and 1.14 mW). The currents are the
total power at 0.7 V.

The block's own static drop is measured with the supply fed at the M7 pins,
so the chip must add the drop of its M8 and M9 grid to it and keep the sum
within its own budget. The SRAMs' power is the view's placeholder tables,
which are not characterized, plus an assumed 3.5 mW for each SRAM (28 mW in
all). That share is not a measurement, so the rail currents and the drop are
estimates.


Scan
====

``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` sit on the north edge.
Every flop of the block except the reset synchronizers is a scan flop, and the
SRAMs are not in the chains. Shift runs at 100 MHz with both clocks at 10 ns
and ``scan_en`` high, and ``scan_en`` also forces every clock gate open.

================  ===========  ==========
chain             clock        flops
================  ===========  ==========
0 to 14           ``clk``      296
15                ``axi_clk``  62
================  ===========  ==========

Each scan flop has only an inverting output, so the chains invert at every
flop. The inversions cancel over each chain, and ``scan_out`` shows the value
shifted in at ``scan_in`` one chain length earlier. Chain 15 holds only the
AXI registers, so no chain crosses between the two clocks.

``scan_en`` is a static signal. It must be set before the first shift edge
and held for the whole shift, and must be low and settled before the capture
edge. In functional operation it must be held low. The block is signed off with ``scan_en`` at 0 in the ``func`` mode
and at 1 in the ``shift`` mode, and not for a change of ``scan_en`` at speed.

The chip constraints of the ``shift`` mode (``parula_fgu_shift_CORNER.sdc``)
do not hold ``scan_en`` at 1. With SE at a constant 1, an ASAP7 ``ICGx1``
passes only the falling clock edge in OpenSTA, because the cell's rising arc
from CLK to GCLK has no condition and OpenSTA drops such an arc as soon as a
conditional arc of the same pins (here ``ENA + !ENA * SE``) evaluates to 1. With
the case analysis, 2,082 of the block's 4,514 registers and SRAMs had no
rising clock edge at SS and were not timed at all. The shift constraints instead leave
``scan_en`` free, bound it to 10 ns with ``set_max_delay -ignore_clock_latency``
and take it out of hold, as the flow's own constraints do. Every register is
then clocked, and the functional paths are timed at the 10 ns shift clock
beside the shift paths. That is a superset of the shift mode's checks. The
functional paths between registers have the same hold checks as in the
``func`` mode, and their setup has the whole 10 ns period.

The chip team must keep it that way when it times the block flat in OpenSTA
or OpenROAD. A ``set_case_analysis 1`` that reaches the block's ``scan_en``,
whether it is set on that pin or on a chip signal that drives it, leaves about
half the block's registers without a clock. With another timer, the chip team
should count the registers that see both clock edges before it holds
``scan_en`` at 1 in the shift mode.


Spare cells
===========

From release 1.3 the block carries a pool of spare cells, so that a late
functional fix can be made in metal alone across all 32 engines. The pool
is part of the netlist, the LEF abstract and the GDS. It is listed here
from the flow of ed96fd0 (trial sp1 for the placement, ``runs/spares-1.rst``);
the release run's figures, with the pool's power, replace it there.

==========================  ================================================
item                        value
==========================  ================================================
groups                      48, on an 8 by 6 grid, 23.7 x 20.9 um apart
cells                       960, 118.3 um^2 (1.6% of the standard cells)
each group                  2 ``SDFHx1``, 3 ``NAND2x1``, 3 ``NOR2x1``,
                            2 ``INVx2``, ``BUFx2``, ``NAND3x1``, ``NOR3x1``,
                            ``AOI22x1``, ``OAI21x1``, ``XOR2x1``, ``AO22x1``,
                            3 ``TIELOx1``, all RVT
reach                       every core site within 20 um of a group's centre
names                       ``spare_g<group>_<kind>_<index>``
inputs and outputs          inputs on the row's tie cell, outputs open
supply pins                 on ``VDD`` and ``VSS``, as every other cell's
spare flops                 on no scan chain, clock pin on the ``clk`` leaf of
                            the nearest register
==========================  ================================================

The spare flops are ``clk`` registers with a constant input and no load, so
they appear in clock tables and register counts but on no path. An ECO is
made with ``make eco-metal ECO_PATCH=<RTL patch>`` on a copy of the final
database (``runs/eco-1.rst``). It changes wires and vias only, and a new
register joins the nearest scan chain of its clock, which lengthens that
chain by one flop and changes its entry in ``scan_chains.tsv``.


Hand-off views
==============

``make views`` builds every view from the final database of a clean build,
in ``build/flow/views/``. The README lists the files.

=============  ================================================================
view           content
=============  ================================================================
GDS            full layout of the routed macro
LEF            abstract with the signal pins on M4 and M5 at their planned
               edges, ``clk`` and ``axi_clk`` marked as clocks, the ``VDD``
               and ``VSS`` straps on M7 as supply pins, and M1 to M7 blocked
               over the whole die
Liberty        timing model of the functional mode at SS (0.63 V), TT and FF,
               written one corner a session and without port drivers
netlist        Verilog netlist of the routed design, with the scan chains
SPEF           extracted parasitics of the routed design (one rule set)
SDC            chip constraints for the ``func`` and ``shift`` modes at each
               corner, with clocks and budgets at the block's ports only
clock table    insertion delay and port register arrival of each clock, by
               mode and corner
=============  ================================================================

The die is 191.376 x 127.440 um. ``scripts/check_lef.py`` checks the
abstract against the pin plan, the netlist's ports and the die whenever the
views are built.


SRAM view caveat
================

The ``fakeram_256x64`` view is characterized at the typical corner only, and
its power tables are placeholders. We time it with a 10% derate at every corner instead
of the 5% used for the cells, and we assume 3.5 mW per macro for power and IR
drop. Every figure that rests on this view, including the SRAM paths in the
Liberty model, the rail currents and the IR drop, is an estimate.
