=====================================================
place-6: fences for the front end and the 2-D weights
=====================================================

Release 1.0 met setup by 0.1 ps, and only after the repair stage had bought
10.7 ps back on the routed design with 25 long-net buffers, all on the
spline's ``scaled`` registers. ``make unit-report`` on run full-6's final
layout shows why. The spline's 15,696 cells (its registers and the logic
behind them) spread over 183 x 112 um, the north strip, the SRAM channels and
the south-west, and the fan-in cone of a ``scaled`` register reaches up to
172 um. The 2-D weights lay along the south strip under the SRAMs, from x = 47
to 169 um, while the xy stage that reads them sits east of x = 153 um.

Worst 200 setup endpoints of run full-6 at SS, one path each, by unit:

.. list-table::
   :header-rows: 1

   * - start unit
     - end unit
     - paths
     - worst (ps)
     - mean (ps)
   * - z stage
     - xy stage
     - 16
     - 0.1
     - 27.8
   * - front end, spline
     - front end, spline
     - 68
     - 0.9
     - 27.3
   * - front end, fraction
     - front end, spline
     - 16
     - 16.2
     - 36.4
   * - sequencer
     - 2-D weights
     - 48
     - 20.3
     - 36.1
   * - front end, slot taps
     - 2-D weights
     - 4
     - 23.1
     - 28.6
   * - 2-D weights
     - xy stage
     - 10
     - 23.3
     - 40.3
   * - front end, spline
     - front end, slot taps
     - 9
     - 25.9
     - 34.0
   * - xy stage
     - field output
     - 29
     - 34.3
     - 40.6

Spread of the units concerned on the same layout (unnamed gates counted with
the unit of the first register that they feed):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - bounding box (um)
     - mean distance from centroid (um)
   * - front end, spline
     - 15,696
     - 2,011
     - (4.6, 14.7) to (187.2, 126.2)
     - 49.9
   * - 2-D weights
     - 6,867
     - 864
     - (47.4, 1.2) to (168.9, 72.0)
     - 27.5
   * - front end, slot taps
     - 2,069
     - 332
     - (8.7, 1.2) to (122.1, 64.4)
     - 22.5
   * - z stage
     - 16,968
     - 2,509
     - (92.0, 12.3) to (165.1, 107.1)
     - 26.5
   * - xy stage
     - 7,944
     - 1,108
     - (153.2, 6.9) to (190.0, 106.0)
     - 21.5

Floorplan
=========

The strips north and south of the SRAM block were 20 um tall each, too thin
for the front end's 2,300 um2 at any density the placer holds. The SRAM block
now stands flush with the core's north edge, which leaves a 38 um strip in
the south, and the slices follow the SRAM rows north. Two fences fill the
strip from the east room westward: the 2-D weights under the xy stage, and the
front end west of it, under the z stage lanes that its taps feed. Each is as
tall as the strip and as wide as its cells' area at 46%. The placer pads
cells and inflates those with many pins, and 46% of cell area is about 62% in
its own measure, which is its target density.

Trials
======

Every trial ran the place stage on 4 or 6 threads from the same floorplan,
grid and slices, in build folders outside the repository, with the scripts
of the commit before 9e1999d changed as the table says.

.. list-table::
   :header-rows: 1

   * - trial
     - fences
     - global placement
     - result
   * - a
     - 60% of cell area, in from the start
     - one pass; diverged at overflow 0.16 and reverted to 0.195
     - ``DPL-0017`` after the port buffers and repair (fence 84% full in the
       placer's measure)
   * - b
     - 46%, in from the start
     - one pass; the top level stuck at overflow 0.30 for over 1,000
       iterations with 11 m of HPWL
     - stopped
   * - c
     - 53%, in from the start
     - one pass; diverged, reverted to overflow 0.194
     - ``DPL-0017``
   * - d
     - 46%, after an open pass
     - second pass with ``-incremental``, which skips a design whose cells
       are all placed (``GPL-0156``)
     - ``DPL-0017``
   * - e
     - 46%, after an open pass
     - second pass from the scaled positions, timing-driven; diverged,
       reverted to overflow 0.192
     - ``DPL-0017``
   * - f
     - 46%, after an open pass
     - second pass from the scaled positions, not timing-driven; overflow
       0.099 after 399 iterations
     - ``DPL-0017`` on a spline register
   * - g
     - 42%, as f
     - as f
     - ``DPL-0017``
   * - h
     - 46%, as f, released before legalization
     - as f
     - legal; setup +2.5 ps after the placement repair (-483.2 ps before it),
       ideal clocks

With the fences in from the start, the top level is placed over the whole
core and its cells also settle inside the fences, where nothing pushes them
out. In trial d's global placement, 1,974 cells of the top level stood in a
fence, 867 of them over 20 um from its edge, and the legalizer moves a cell
by at most 100 rows (27 um).
Moving the fenced cells in only after an open placement (trials f and g)
converged as well as the open placement does. The legalizer then still
failed once the port buffers and repair had added 2,400 buffers inside the
fences: it places a fence's cells only within the fence and by its own group
algorithm, which found no site for a spline register in a fence 53% full
(trial f, 4,170 um2 holding 2,198 um2). Joining the 211 top-level cells that
stood in the fences before repair legalized without a failure. So the flow
releases the fences once global placement is done. The cells keep the places
that the fences gave them, and later stages move them only as far as
legalization and repair do. ``scripts/check_floorplan.tcl`` reads the table
of the released fences (``fences.tsv``) and fails when any listed cell stands
more than 2 um outside its fence, or when a register of the unit is missing
from the table. The check was seen to fail on trial h's placed database with
one spline register moved 30 um north::

   FAIL u_front_end.u_spline.cube_sum_second[4]$_DFF_P_ lies outside the fence of front_end, at (95.675 60.135)
   Floorplan: 1 failures

Trial h was not taken through the clock tree or global routing. The flow of
commit 9e1999d went straight into run full-7, which gives its own figures.
