===============================================
route-1: clock tree and global route on place-3
===============================================

The first version of the stages after placement (``flow/cts.tcl``,
``flow/route.tcl``, ``flow/final.tcl``) ran on the placed database of run
place-3, whose front-end squaring stage still missed by 60 ps.

Clock tree. The SRAM clock pins are taken off before the tree is built, and
each SRAM is then fed by its own buffer from an ungated net of the ``clk``
tree, about 120 ps ahead of the register mean. Buffers ahead of the clock
gates balance the gated branches, and a chain at the root of ``axi_clk``
matches its insertion delay to ``clk``.

.. code-block:: text

   CTS: register_arrival_ss_ps 298.9 to 366.0
   CTS: u_buffer.u_half0_bank0.u_ram_clk_ss_ps 188.9
   CTS: u_buffer.u_half1_bank0.u_ram_clk_ss_ps 205.5

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - result
   * - clock tree, setup and hold repair at SS and FF
     - 11.5 min
     - WNS -87.5 ps, TNS -1,320 ps at SS; worst hold +15.7 ps at SS and +8.5 ps at FF
   * - global route and repair
     - 13 min
     - no overflow on any layer (M2 44%, M3 38% used); WNS -111.5 ps at SS
   * - detailed route
     - not finished in this session
     - no DRC count
   * - GDS
     - 15 s
     - streamed only from the clock-tree database in a trial

Every failing setup path is the front-end squaring stage that place-4 fixed in
the RTL. Hold repair added 1,896 buffers, most of them at input ports,
because the port registers are clocked about 50 ps after the mean arrival.

Open after this run:

- ``scan_en`` reaches 4,579 pins unbuffered, because placement is timed with
  it held at 0 and ``repair_design`` skips a constant net. Placement must
  repair it with the enable free, or the shift mode fails slew and
  capacitance.
- The port registers' clock arrival against the mean, which sign-off holds to
  30 ps on ASAP7, is not met yet.
- The stages have not run on place-4's database.
