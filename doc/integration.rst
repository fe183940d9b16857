======================
Parula-FGU integration
======================

Each compute tile instantiates one ``parula_fgu``, so the chip carries 32 of
them. The macro takes potentials from the mesh solver on its west edge, talks
to the particle store on its east edge, and has its AXI4-Lite port, clocks,
resets and scan on its north edge. These notes cover what the chip team needs
beyond `interface.rst <interface.rst>`_, which is the reference for every port
rule and register.


Stream protocols
================

The brick stream is an ordinary valid/ready stream. The particle and field
streams also transfer in a cycle with valid and ready both high, but they
differ from AXI4-Stream in two ways, because the block has only a flop at
these ports and learns of a transfer one cycle late.

* ``part_in_ready`` is pulsed. It is high for one cycle at a time and never in
  two cycles in a row. The source holds ``part_in_valid`` and the record until
  the transfer, as in AXI4-Stream, and the record transfers at the next pulse.
* ``field_out_valid`` is pulsed. A record that has not transferred is
  presented again two cycles later. The sink may raise ``field_out_ready`` at
  any time, also in answer to valid, but once it is high it must stay high
  until a transfer. A sink that raises ready for one cycle after each valid
  pulse would never receive a record.

The particle store must be built to these two rules. At one particle every 32
cycles the pulses cost no throughput. The latency bound of 53 cycles holds
while the store takes each record within 30 cycles of its first presentation.

The particle and field ports get 612 ps of the 941 ps period outside the
block, because the store drives and samples them through its own logic and a
long route across the channel. Inside the block there is one flop at each of
these pins and no logic before or after it. The brick stream gets 425 ps and
AXI4-Lite 750 ps of its 1,882 ps period.


Clocks
======

=========  ============  ================================================
clock      period        requirement
=========  ============  ================================================
clk        941.176 ps    core clock at 1.0625 GHz
axi_clk    1882.353 ps   divided from the source of ``clk``, rising with
                         every other ``clk`` edge
=========  ============  ================================================

The block times every path between ``clk`` and ``axi_clk`` as synchronous,
with no synchronizer, so the chip must deliver both clocks from the same
source with their rising edges aligned at the block's clock ports. The skew
between the two ports is part of the chip's own clock budget. Inside the block
both trees are balanced to one insertion delay.

The constraints name the clocks ``clk`` and ``axi_clk`` and create them on the
ports of the same names, ``axi_clk`` with the waveform ``{0 941.176}`` at
1882.353 ps. The functional mode reads ``constraints/func.sdc`` and the scan
shift mode ``constraints/shift.sdc``, and both take the port budgets from the
common file ``constraints/parula_fgu.sdc``. The AXI4-Lite ports are timed
against ``axi_clk`` at the boundary, and every other stream port against
``clk``. Setup uncertainty is 28 ps and hold uncertainty 8 ps.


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
restarted them. Software restarts the block after a core reset in this order:

#. Hold ``rst_n`` low for at least 4 ``clk`` cycles and release it.
#. Restart the brick source and the particle source at a brick boundary, with
   the first beat of a brick and its first particle. The records of particles
   that were in flight will not appear and must be requested again with their
   brick.
#. Write CONTROL ``enable`` 0 and then 1 once the reset has ended (a 0 that
   is already in place counts). STATUS bit 4 (armed) reads 1 once the core
   has sampled both values.

After an AXI reset alone, ``enable`` is 0, the brick in progress has been
completed and every accepted particle delivers its record. Writing ``enable``
1 resumes both streams where they stopped.


Power
=====

The block uses M1 to M7. M8 and M9 over the block are free for the chip's
grid, which connects to the block's supply pins, the M7 straps of ``VDD`` and
``VSS``. Inside the block the static IR drop stays within 3% on each rail. The
chip's M8 and M9 grid adds its own drop on top, so the chip must budget that
drop separately. The rail currents below are what it needs for that.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - rail
     - average current
     - source
   * - ``VDD``
     - to be filled from the sign-off power run
     - sign-off power run on the workload activity
   * - ``VSS``
     - to be filled from the sign-off power run
     - sign-off power run on the workload activity

Of these currents, the eight SRAMs are taken at 3.5 mW each, 28 mW in all, or
about 44 mA at 0.63 V. That share is an assumption and not a measurement.


Scan
====

``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` sit on the north edge.
There are 16 chains of scan flops. Chains 0 to 14 hold core registers and shift
on ``clk``, and chain 15 holds the AXI registers and shifts on ``axi_clk``.
Shift runs at 100 MHz with both clocks at 10 ns and ``scan_en`` high, and
``scan_en`` also forces every clock gate open. In functional operation
``scan_en`` must be held low. The SRAMs and the reset synchronizers are not in
the chains.

================  ===============================================
chain             length
================  ===============================================
0 to 14           to be filled from the scan stitching report
15                to be filled from the scan stitching report
================  ===============================================


Hand-off views
==============

The Makefile builds every view from a clean checkout with the installed tools.

=============  ================================================================
view           content
=============  ================================================================
GDS            full layout of the routed macro
LEF            abstract with pins, obstructions up to M7 and the M7 supply
               straps
Liberty        timing model of the macro, one file per corner (SS at 0.63 V
               and 100 C, FF for hold)
netlist        Verilog netlist of the routed design, with the scan chains
SPEF           extracted parasitics, one file per corner
SDC            constraints for the ``func`` and ``shift`` modes
=============  ================================================================

The die is about 188 x 125 um in floorplan run place-1. The final size and
the pin positions come from the floorplan of the signed-off run.


SRAM view caveat
================

The ``fakeram_256x64`` view is characterized at the typical corner only and
carries no power data. We time it with a 10% derate at every corner instead
of the 5% used for the cells, and we assume 3.5 mW per macro for power and IR
drop. Every figure that rests on this view, including the SRAM paths in the
Liberty model, the rail currents and the IR drop, is an estimate.
