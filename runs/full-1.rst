===========================================
full-1: first full pass to GDS and sign-off
===========================================

Run full-1 took the RTL of commit b11e2c4 from synthesis to GDS and through
the whole sign-off run in both modes. Placement, the clock tree and routing
ran with the scripts of commit 9800936. The route stage stopped after it had
written the routed database, on a wire-length sum that odb returns as a
pointer, so its last steps (extraction, reports) ran as a separate session
with the fix that commit 3fe88f5 put into ``flow/route.tcl``. The ECO, final
and view stages are those of commit 3fe88f5. The flow reads
``constraints/flow.sdc`` in the form of commit 9800936 (``scan_en`` free, no
hold check from it). Everything ran on 8 threads.

.. image:: full-1.png
   :width: 600

The picture shows M2 (blue), M3 (orange), M4 (green), M5 (red), M6 (purple)
and the M7 supply straps (black). The SRAMs have no layout in the kit, so
their area shows only the wires that cross it.

Flow
====

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - result
   * - synthesis
     - 5 min
     - 53,338 cells, 12,132 um2 with the SRAMs
   * - floorplan, scan swap, grid, slices, placement
     - 25 min
     - 63,751 cells, 59.0% utilization, SLVT 7.4%; WNS -14.7 ps at SS with an
       ideal clock
   * - clock tree, repair at SS and FF
     - 9 min
     - WNS +3.8 ps; hold +27.0 ps at SS and +8.8 ps at FF; register clocks
       298.8 to 379.2 ps at SS, mean 305.7 ps
   * - global route, repair
     - 20 min
     - no overflow (M2 44.6%, M3 36.2% of the resources); WNS -46.8 ps on
       ``scan_en`` and -7.9 ps on functional paths before repair, +10.0 ps
       after; 157 hold buffers
   * - detailed route
     - 68 min, 22 GB
     - 14,453 violations after the first pass, 0 after the last; 389.5 mm of
       wire, 614,058 vias
   * - extraction (route stage)
     - 8 min
     - WNS +10.6 ps at SS, hold +2.2 ps at SS and +4.2 ps at FF (flow
       constraints)
   * - ECO
     - 50.5 min
     - 7 slew buffers and 47 hold buffers; WNS +2.6 ps, hold +26.6 ps at SS
       and +9.8 ps at FF; 0 router violations; slew misses 27 to 17
   * - final, views
     - 3 min
     - 149,107 instances with fill, GDS of 81.6 MB; Liberty views at SS, TT
       and FF, LEF abstract, netlist, SPEF, SDC

``scan_en`` came out of placement as a chain of about 25 buffers (800 ps).
Its setup at the core clock is not a real constraint, because the enable is
constant in both modes, so commit 3fe88f5 bounds it by the 10 ns shift period
instead. The ECO's detailed route took 50 minutes for 54 cells, because the
router reworks the whole die in its first pass.

Sign-off
========

``signoff run signoff/parula_fgu.toml -D build=build/flow --record`` on the
ECO result ran for about 20 minutes on 6 cores. Before it, the same run on
the routed database without the ECO gave the same classes of failure, with
27 slew misses in place of 17. Every check whose only failure was its pending
row passes.

.. code-block:: text

   OPEN  electrical   6 of 13 items passed
         fail slew/func/SS: 17 pins over; worst u_front_end.u_spline.square_first[1]$_DFF_P_/D 2.794 ns (at most 0.32)
         fail port_buffers: 9 ports meet logic with no buffer or pad between: scan_out[15], scan_out[2], ...
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 121.71 ps (at most 60), u_front_end.slot_taps[1].weights_z[12]$_DFF_P_/CLK; 113 of 4510 pins over
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 3.4744 % (at most 3), 24.3 mV at u_buffer.u_half1_bank3.u_ram (99.62, 42.24)
   OPEN  gatesim      2 of 22 items passed
         fail synth/test=workload: fails from seed1, seed2, seed3, ones: ... RANGE: register 14 reads 00000001, expected 00000000
   OPEN  rtl          5 of 6 items passed
         fail registers: 4 of 4844 registers' next states differ from the RTL: u_front_end.u_spline.scaled[0][12], ...

Setup and hold pass in both modes at SS, TT and FF on the extracted layout.
The slack, clocks (port skew), sdc, constrained, exceptions, routing,
placement, grid, macros, power, LVS and DRC checks pass.

The project's own checks ran on the final database and netlist of the run,
as ``make signoff`` runs them:

.. code-block:: text

   Slices: 516 registers inside their slices and in bit order
   SLVT 6087 of 62857 cells, 9.7%
   Floorplan: utilization, outline, macros, pins, chains and layers as planned
   scan_shift: PASS 16 of 16 chains, longest 297, 4506 flops, 6118 buffers and inverters between them, 35 clock gates, 313 cycles

The four-state reset simulation runs on the RTL and passed in CI on commit
e391b37. The port registers' clock arrival against the mean, the insertion delay at
each corner, the latency, the interval and the power are figures of the
sign-off run (``clocks``, ``bench`` and ``power``), so the project has no
script of its own for them. No SDC of the project limits the slew on clock
paths, so there is no own clock-slew measurement either.

SRAM inputs and M6 over the macros
==================================

The SRAM inputs were read on the clock-tree database with placement
parasitics (``runs/full-1-sram-inputs.tcl``) and, after routing, from the
sign-off run's slack tables over the 58 switching inputs of each macro. All of
them are estimates, because the SRAM has a typical view only.

.. list-table::
   :header-rows: 1

   * - SRAM inputs
     - after the tree
     - sign-off
   * - worst setup at SS
     - +299.5 ps (``ce_in``)
     - +296.8 ps (``addr_in``)
   * - address from the sequencer, setup at SS
     - +400.3 ps
     - +386.8 ps
   * - worst hold at SS
     - +134.0 ps (``wd_in``)
     - +138.8 ps (``wd_in``)
   * - worst hold at FF
     - +58.3 ps (``wd_in``)
     - +57.5 ps (``wd_in``)

The worst setup paths start at the brick loader's write controls, not at the
sequencer, and hold is closest on the write data from the loader.

``runs/full-1-m6.tcl`` repeats the route stage's first global route on the
clock-tree database (its layer table equals the one in the route log) and
writes each gcell's M6 capacity and usage. ``runs/full-1-m6.py`` draws them
as ``full-1-m6.png`` (generated, with the macros outlined in blue, white for
an empty gcell, yellow at half and red at full use) and counts the routed M6
wires of ``6_final.def`` that cross the middle of each macro.

.. image:: full-1-m6.png
   :width: 400

The global router counts its 25% derating and the straps (21.6 um apart over
the macros in this run) as used tracks. Over the macros 65.5% of the M6
tracks are taken that way, with no overflow. The channels between the banks
carry less, and the load grows toward the east.

.. list-table::
   :header-rows: 1

   * - macro
     - M6 tracks at its middle
     - free after global route
     - routed M6 wires across
   * - half 0, bank 0
     - 650
     - 270
     - 156
   * - half 0, bank 1
     - 650
     - 196
     - 235
   * - half 0, bank 2
     - 650
     - 136
     - 295
   * - half 0, bank 3
     - 650
     - 151
     - 278
   * - half 1, bank 0
     - 650
     - 372
     - 49
   * - half 1, bank 1
     - 650
     - 308
     - 117
   * - half 1, bank 2
     - 650
     - 181
     - 243
   * - half 1, bank 3
     - 650
     - 155
     - 270

The plan expected about 220 wires over bank 3. The routed layout has 270 and
278 there, and bank 2 of half 0 carries the most. The grid now has an M6 strap
every 10.8 um over the macros for IR drop, which takes about 20 more tracks
from each bank. That grid has not been routed yet.

Diagnosis
=========

Slew. One ``TIELOx1`` cell drove 146 pins across the die, because synthesis
maps every constant to a single tie cell (``hilomap -singleton``), and the
resizer skips constant nets. Placement now gives each tie cell one load
(``repair_tie_fanout``, commit 7b3b0c3).

Port buffers. The ``scan_out`` ports meet the last flop of their chain
directly once the chains are stitched. Placement now buffers every port after
the stitch (commit 7b3b0c3).

Clock slew. The leaves below the front end's clock gates spread over long
nets. The clock tree stage now keeps clusters to 12 sinks within 30 um and
repairs clock nets to 60 ps at SS (commit 0314054).

IR drop. The drop peaks at the SRAM pins, where the M6 straps stood four
times further apart than over the logic. They now stand at twice the core
pitch (10.8 um, commit 0314054).

Gate-level bench. ``RANGE`` counted an out-of-range particle with the
accepting ``load`` pulse, one cycle before the particle's own flag is
registered, so it counted the previous particle's flag. The RTL bench starts
from zeros and ends every case on an in-range particle, so its totals matched.
From random or all-ones start states the first count is wrong. The counter now
takes the registered ``start`` pulse. This is the only RTL change after the
freeze, and the RTL bench and coverage pass with it. The ``range`` case now
ends on its brick with a lone out-of-range particle, so the RTL bench catches
the fault too: with the old RTL the run fails with ``RANGE: register 14 reads
0000001f, expected 00000020``.

Next states against the RTL. The top bit of the four scaled numerators
(``numerator[k][62]``) differs between the RTL and the netlist for some
register states, while the netlist equals the synthesized one (equiv passes)
and the gate-level edge cases with zero fractions, which set that bit, pass.
The cause is not found yet. It is listed open.

Not done in this run
====================

- The fixes above have not been through routing. A second full pass from
  commit 0314054 was started and had not finished when this record was
  written. Its placement met setup (WNS +7.5 ps) with 178 tie cells and 451
  port buffers, and after its clock tree the worst clock-pin slew at TT on
  placement parasitics was 55.5 ps with none over 60 ps, where the same
  measurement on full-1's clock tree gives 128.2 ps with 97 pins over. Its
  global route had no overflow (M2 44.7%) and met setup (+7.0 ps) and hold
  after repair.
- DRC ran on 52 of the die's 260 windows, as the check samples them, and
  14,913 markers in 15 rules that stock blocks break too are not judged.
- The SRAMs have no layout in the kit, so DRC and LVS take them as black
  boxes, and their power is the assumed 3.5 mW each.
