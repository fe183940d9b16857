==============================================
place-5: every datapath register in a slice
==============================================

Until now the slice plan held 516 registers: the bank capture, ``phi``, the
two column sums and the three accumulators. The other 1,784 registers of the
buffer, align, z stage and xy stage were left to the placer, which spread the
z stage's pipeline through the north strip and the SRAM channels (run
place-4's picture). Run place-5 puts all 2,300 registers of these four units
into slices, each data bit in the band of its arithmetic weight, the Booth
digits and one-bit controls in the middle bands, and the z and xy pipeline
stages in slices of their own along the data flow. ``doc/plan.rst`` gives the
regions and the derivation of the bands. The netlist is the synthesis of
commit ab23c7e, as in the reference run.

The reference is the same flow with the old 516-register plan (build folder
``flow3``). Its floorplan is 0.27 um taller (die 191.376 x 127.710 um)
because it predates the frozen outline. Every pass ran on 4 threads. The
global route was run alone, with the settings and repair of
``flow/route.tcl`` up to its fill step, from a scratch script outside the
repository. Detailed routing was not run.

.. image:: place-5.png
   :width: 700

The picture is the second pass's placement, made with
``flow/slice_image.tcl``. Logic without a hierarchical name takes the unit of
the first register behind it, and the slice regions are outlined.

First pass
==========

The first pass (build folder ``slices``) ran the plan of commit c934d56
less its per-bank band load, so ``half_read`` sat in band 10. It met setup at
placement (+6.1 ps) but missed after the clock tree::

   CTS: wns_ps -16.8
   CTS: tns_ps -73.8
   Startpoint: u_front_end.u_spline.scaled[1][6]$_DFF_P_
   Endpoint: u_front_end.slot_taps[0].differences_z[49]$_DFF_P_

The worst paths were the front end's, as in the reference, but the units
around the slices had moved. The z stage now fills the block east of the
SRAMs as one piece, so the front end went to the north strip and the
channels and the 2-D weights to the south strip, far from the xy stage. The
worst slack into each slice after the clock tree (placement parasitics,
propagated clock) shows where it cost:

.. list-table::
   :header-rows: 1

   * - endpoints (worst slack, ps)
     - reference
     - first pass
     - second pass
   * - z stage 2 (Booth rows, two counter levels)
     - +85.8
     - +33.0
     - +51.5
   * - xy stage 1 (three 13 x 24 products)
     - +70.5
     - +19.1
     - +14.1
   * - front end
     - +1.4
     - -16.8
     - +1.6
   * - 2-D weights
     - +16.0
     - -6.3
     - +8.1
   * - field output
     - +72.2
     - +36.1
     - +72.0

A full-height slice makes every broadcast into it as long as the SRAM block
is tall. The xy stage's Booth digits come from the weight registers of
``u_weights_2d``, and the placer had put those registers in the south strip,
so each weight bit crossed 100 um of slice.

Change
======

The 39 weight registers (``weight_x/y/z``) are the multipliers of the xy
stage, and each of their bits reaches all 37 bits of its product, so they
now go into the middle bands of the xy stage 1 slice, like the z stage's
digits in their slice. ``scripts/check_slices.tcl`` checks them with the
rest. A channel slice now counts its band load per bank, so that the three
capture controls all sit in the middle band of their channel (the first pass
had put ``half_read`` one band lower).

The second pass (build folder ``slices2``) ran the plan of commit 51c7a4e.
Later commits changed only a comment and an unused line in it. In that pass
the 2-D weight logic stayed in the south strip, and xy stage 1 did not gain,
because its path is the weight
broadcast itself (a buffer tree to 26 loads, then seven XNOR levels of the
Booth rows and counters). The front end and the z stage did gain, and the
pass meets setup and hold after the clock tree. Part of that gain is likely
placement variation rather than the change.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - reference
     - first pass
     - second pass
   * - slice registers
     - 516
     - 2,300
     - 2,339
   * - placed cells
     - 64,244
     - 64,578
     - 64,989
   * - utilization
     - 59.0%
     - 59.3%
     - 59.6%
   * - SLVT share
     - 7.9%
     - 8.6%
     - 6.0%
   * - placement WNS / TNS (ps)
     - +7.5 / 0
     - +6.1 / 0
     - +20.1 / 0
   * - CTS WNS / TNS (ps)
     - +1.4 / 0
     - -16.8 / -73.8
     - +1.6 / 0
   * - CTS hold SS / FF (ps)
     - +15.0 / +5.6
     - +12.7 / +5.1
     - +17.4 / +8.0
   * - GRT overflow
     - 0
     - 0
     - 0
   * - GRT wire length (um)
     - 480,137
     - 499,729
     - 509,220
   * - GRT setup before repair (ps)
     - -30.8
     - -42.2
     - -37.5
   * - GRT setup at the end of repair, repair's own figure (ps)
     - +7.0
     - +9.9
     - +10.0
   * - GRT setup / TNS after the incremental route (ps)
     - not written yet
     - +1.6 / 0
     - +1.9 / 0
   * - GRT hold SS / FF after the incremental route (ps)
     - not written yet
     - +31.1 / +9.9
     - +13.6 / +10.0

Global-route usage by layer, from the router's final congestion report
(every layer has zero overflow in all three):

.. list-table::
   :header-rows: 1

   * - layer
     - reference
     - first pass
     - second pass
   * - M2
     - 44.70%
     - 41.71%
     - 42.01%
   * - M3
     - 36.01%
     - 39.50%
     - 41.02%
   * - M4
     - 17.42%
     - 17.48%
     - 17.98%
   * - M5
     - 8.65%
     - 13.10%
     - 14.42%
   * - M6
     - 17.10%
     - 16.94%
     - 15.54%
   * - M7
     - 0.41%
     - 1.11%
     - 1.21%

The slices cost vertical wire. Lining up the weights of stages that have
different word widths (24-bit potentials, 40-bit trees, 24-bit sums, 44-bit
accumulators) and spreading the broadcasts over the full height moves about
4 to 6 points of demand onto M3 and M5. We read the congestion map from the
global router's GCell grid in 5.7 um tiles, leaving out the macros and the
2 um along the die edge (usage there includes blockages, so these figures
are higher than the router's table). Over the slice span (x = 117 to 181 um,
y = 21 to 106 um) M3 is at 72.9% in the second pass against 62.0% in the
reference and M5 at 49.6% against 37.7%, and the GCells at 90% or more grow
from 2,466 to 4,992 on M3 and from 279 to 1,242 on M5. The fullest tiles lie
at the east and west pin edges in all three runs (up to 97% on M3) and in
the channel of bank 1, where the front end now sits (96% on M3). None of
them overflows.

Checks
======

``make check-slices`` passes on both placements (the second pass's line)::

   Slices: all 2300 registers of u_buffer, u_align, u_z_stage, u_xy_stage and 39 of u_weights_2d.weight_ inside their slice bands, fixed and in bit order

To see it fail we wrote a copy of the second pass's placed database with
three faults (one z stage register moved 40 rows north, one accumulator
register unfixed, one alignment register renamed so that no slice takes it)
and pointed ``SLICE_DB`` at it::

   FAIL u_align.spare\[7\]$_SDFF_PP0_ is in no slice
   FAIL z_stage2: u_z_stage.stage2_second\[124\]$_DFF_P_ at (146.664, 41.310) outside band 4 (141.784 .. 148.264, 29.592 .. 31.722)
   FAIL z_stage2: u_z_stage.stage2_second\[126\]$_DFF_P_ (bit 6) lies south of u_z_stage.stage2_second\[124\]$_DFF_P_ (bit 4)
   FAIL xy_acc: u_xy_stage.acc_x\[5\]$_DFF_P_ is not fixed
   Slices: 6 failures in 2300 registers

Two more lines report bits 7 and 8 south of the moved bit. The check exits 1.

Not run
=======

Detailed routing, extraction and sign-off were not run, and the figures
after global route rest on the router's estimate. The reference's global
route was read from the log of its ``flow/route.tcl`` stage, which was still
in detailed routing, so its figures after the incremental route are not
written yet and the slack at the end of repair is the one that compares
across the three runs. Its congestion map comes from a separate global route
of its clock-tree database without repair. The check of the slices passes
on the second pass's database after the global-route repair as well, but
``make check-slices-final`` was not run, since no final database was built.
