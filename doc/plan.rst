===============
Parula-FGU plan
===============

Parula-FGU is the field gather engine of one compute tile of the plasma
simulation accelerator. For every particle it reads the electric potential on
the mesh around the particle and returns the electric field there. The
stencil is a central difference folded into the fourth-order (cubic) B-spline
weights that the charge deposit uses, so the force that a particle feels
matches the way its charge was spread and momentum is conserved. The chip
carries 32 of these engines.

The block is one flat ASAP7 macro, ``parula_fgu``, with eight 256x64 SRAMs
and about 50,000 placed cells. It runs at 1.0625 GHz at the SS corner
(0.63 V, 100 C), and hold is also closed at FF. Ports and registers are
specified in `interface.rst <interface.rst>`_ and the notes for the chip team
are in `integration.rst <integration.rst>`_.


How it works
============

The mesh solver sends potentials a brick at a time on a 128-bit stream, four
potentials per beat. A brick is 11 x 11 x 16 potentials. It serves the
particles in a block of 6 x 6 x 11 cells, and the rest is the halo that their
footprints reach. The brick loader writes each brick into the
idle half of a ping-pong buffer while particles of the previous brick read the
other half.

A particle record carries three 24-bit positions in cell units and a 24-bit
tag. The front end turns each position into four spline weights and six
difference taps. The footprint of a particle is the 6 x 6 block of z columns
around it without its four corners, 32 columns in all. The sequencer walks
these columns, one per cycle at ten lanes, and the buffer returns each column
as six potentials in z in a single read. The z stage forms two sums per column
(ten products), the xy stage multiplies them by 2-D weights and accumulates
the three field components, and the field output rounds them into a 120-bit
record. Records leave in particle order on a valid/ready stream. AXI4-Lite
carries control and status.

We size the engine with one parameter, ``LANES``. At ten lanes the z stage
forms all ten products of a column in one cycle and a particle takes 32
cycles. At five lanes a column takes two cycles and a particle 64. Trial
synthesis picks the value that comes nearest 50,000 placed cells, and both
values are valid designs.


Arithmetic
==========

Every step below is integer arithmetic, and the reference model
(``model/fgu_model.py``) repeats it bit for bit. Two functions are used
throughout. ``rhe(v, n)`` is the signed integer ``v`` divided by 2^n and
rounded half to even, and ``satN(v)`` clamps ``v`` to the range of an N-bit
two's complement number.

Positions
---------

A position component has 4 integer and 20 fraction bits. Its integer part
``b`` is bits 23:20 (0 to 15) and its fraction ``F`` is bits 19:0, so the
fraction is ``f = F / 2^20``. The four weights of one dimension sit on nodes
``b-1`` to ``b+2`` and the six difference taps on nodes ``b-2`` to ``b+3``.

Taps of one dimension
---------------------

The exact weights are cubic polynomials in ``f``. We scale them by ``6 * 2^60``
so that they become non-negative integers, with ``G = 2^20 - F``::

    P0 = G^3
    P1 = 3*F^3 - 6*2^20*F^2 + 4*2^60
    P2 = -3*F^3 + 3*2^20*F^2 + 3*2^40*F + 2^60
    P3 = F^3

Each weight is then rounded to 11 fraction bits, giving ``u_k`` in 0 to 1365::

    u_k = floor( floor((P_k + 3*2^49) / 2^50) / 3 )

This is ``P_k / (3 * 2^50)`` rounded to nearest, and an exhaustive run over
all 2^20 fractions finds no tie, so it is also round half to even. The taps
are signed 13-bit numbers with 12 fraction bits (value = integer / 4096)::

    W(k) = 2*u_k                                   k = 0..3, nodes b-1..b+2
    D(0) = u0       D(1) = u1
    D(2) = u2 - u0  D(3) = u3 - u1                 m = 0..5, nodes b-2..b+3
    D(4) = -u2      D(5) = -u3

The difference tap on a node is half the weight of the next node minus half
the weight of the previous one. Summed by parts against the potential, this
gives the field with the sign of ``-grad(phi)`` already in it, so the datapath
only adds. Because ``D`` is formed from the same ``u`` values, the six ``D``
taps sum to zero for every fraction. Each tap lies within one unit of 2^-12 of
its exact value.

For the xy stage we extend ``W`` to six entries on the ``D`` nodes, with
``Wfull(0) = 0``, ``Wfull(1..4) = W(0..3)`` and ``Wfull(5) = 0``.

As an example, take ``f = 0``. Then ``P = 2^60, 4*2^60, 2^60, 0`` and the
inner floor gives 1025, 4097, 1025 and 1, so ``u = 341, 1365, 341, 0``. The
taps are ``W = 682, 2730, 682, 0`` (1/6, 2/3, 1/6 and 0 to within 2^-12) and
``D = 341, 1365, 0, -1365, -341, 0``, which sum to zero. Note that the ``u``
values sum to 2047 here, so the weights need not add up to one. At
``f = 1/2`` the same steps give ``u = 43, 981, 981, 43``.

Column sums
-----------

A column is six potentials ``phi(m)``, m = 0 to 5, at ``z = bz-2+m``. Each
product is 13 x 24 bits (37 bits)::

    SW = sum over k = 0..3 of Wz(k) * phi(k+1)
    SD = sum over m = 0..5 of Dz(m) * phi(m)
    cW = sat24(rhe(SW, 12))
    cD = sat24(rhe(SD, 12))

2-D weights and fields
----------------------

For the column at footprint index ``(i, j)`` (x index ``i``, y index ``j``,
each 0 to 5) the 2-D weights are products rounded back to 12 fraction bits.
The two weights that carry a difference are formed as the difference of two
rounded products of the spline values ``u``, with ``u(k) = 0`` for ``k``
outside 0 to 3 (``fgu_weights_2d``, ``weights_2d`` in the model)::

    gX = sat13(rhe(ux(i) * Wfull_y(j), 12) - rhe(ux(i-2) * Wfull_y(j), 12))
    gY = sat13(rhe(Wfull_x(i) * uy(j), 12) - rhe(Wfull_x(i) * uy(j-2), 12))
    gZ = sat13(rhe(Wfull_x(i) * Wfull_y(j), 12))

Before rounding, ``gX`` is ``Dx(i) * Wfull_y(j)`` because
``Dx(i) = ux(i) - ux(i-2)``. Rounding the two products first makes the ``gX``
of one row telescope, so they sum to zero for every pair of fractions, and
likewise ``gY`` along a column. A single rounded product
``rhe(Dx(i) * Wfull_y(j), 12)`` would not have this property, and a uniform
potential would then give a small field.

Over the 32 columns of the particle, three 44-bit accumulators sum
``gX * cW``, ``gY * cW`` and ``gZ * cD`` (37-bit products with 12 fraction
bits, which cannot overflow 44 bits). The fields are
``Ex = sat32(rhe(AX, 4))`` and likewise ``Ey`` and ``Ez``, which leaves 32
bits with 8 fraction bits in potential units per cell.

The walk takes ``i`` as the outer and ``j`` as the inner index, both
ascending, and skips the corners (0,0), (0,5), (5,0) and (5,5). Each of the
three 2-D weights of a corner has a factor ``Wfull(0)`` or ``Wfull(5)``, which
is zero, so leaving the corners out changes nothing. Since the sums are
integer sums, the order does not matter either.

A potential that is constant along a column gives ``SD = 0`` and so
``cD = 0``, which makes ``Ez`` zero for any potential that does not vary in z.
A uniform potential gives the same ``cW`` in every column, and since the
``gX`` and ``gY`` of the footprint sum to zero, ``Ex`` and ``Ey`` are zero as
well. A uniform potential therefore produces no field at all.

With taps from the front end only ``cW`` can saturate, because the ``W`` taps
of one dimension sum to at most 4098/4096. The ``D`` taps sum in magnitude to
at most 3926/4096, so ``cD`` stays inside 24 bits. The 2-D weights reach at
most 1820 (``gZ`` at ``W = 2730`` in x and y) against the 4095 of ``sat13``,
and the fields stay below about 0.96 x 2^31. The saturation logic of ``cD``,
of the 2-D weights and of the fields is therefore exercised only by the unit
vectors in ``tests/cases/units/``, which use taps and sums that the front end
never makes.

Range
-----

A particle is in range when ``bx`` and ``by`` lie in 2 to 7 and ``bz`` in 2 to
12, which keeps its footprint inside the brick. Handling of the other
particles is described under `Special cases`_.


Units and pipeline
==================

A particle passes the units in this order, and the brick loader and the AXI
registers work beside them.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - work
   * - particle input (``fgu_particle_in``)
     - port registers, one holding register, range check, base indices, slot
       of the particle (two slots alternate)
   * - admission (``fgu_admit``)
     - ready pulses, armed state, read half, outstanding records
   * - front end (``fgu_front_end``)
     - one spline-tap unit shared in time by z, x and y, and the ``W`` and
       ``D`` tap registers of each coordinate and slot
   * - sequencer (``fgu_sequencer``)
     - one column per cycle, with the SRAM address and read enable of every
       bank and the half to read, and the release of a half
   * - buffer (``fgu_buffer``)
     - eight SRAMs, write from the loader, read, half select, bank capture
   * - align (``fgu_align``)
     - rotate the four banks, select six potentials
   * - z stage (``fgu_z_stage``)
     - Booth digits of the slot's z taps, ten products per column as two
       counter trees, rounding and saturation to ``cW`` and ``cD``
   * - 2-D weights (``fgu_weights_2d``)
     - ``gX``, ``gY`` and ``gZ`` of each column from the taps of the slot that
       owns it
   * - xy stage (``fgu_xy_stage``)
     - three 13 x 24 products and three accumulators, each a single-cycle loop
   * - field output (``fgu_field_out``)
     - rounding and saturation to 32 bits, a two-entry output queue, port
       registers
   * - brick loader (``fgu_brick_loader``)
     - port registers, beat count, checks, write register, loaded flags
   * - AXI registers (``fgu_axi_regs``)
     - AXI4-Lite slave and register file on ``axi_clk``
   * - clear crossing (``fgu_command_sync``)
     - the COMMAND toggle from ``axi_clk`` into ``clk``, one clear pulse per
       toggle
   * - status (``fgu_status``)
     - counters and sticky bits in the ``clk`` domain

The front end has a single exact spline-tap unit. It takes the z fraction in
the load cycle and the held x and y fractions in the two cycles after, so the
three coordinates leave it one cycle apart. Three separate units came to about
25,500 cells in synthesis and the shared one to about 9,000, and the work
happens only once per 32 cycles.

The z stage follows the multi-operand adder structures of Operational schemes
(chapter 4, sections 4.2 to 4.4). Each 13-bit tap has seven radix-4 Booth
digits, so a product gives seven rows and a row of negation bits, 32 rows for
the weight sum and 48 for the difference sum. Each sum is one counter tree
over these rows. Stage 1 registers the digits and the potentials, stages 2 and
3 take two compressor levels each, and stage 3 also adds the sign extension
constant and the rounding half. Stage 4 reduces to two rows and closes them
with a prefix adder, and stage 5 corrects a tie to even and saturates. We use
this two-row close instead of the three-operand adder stage of High-speed
multi-operand adders (thesis abstract, description of chapter 3). The way the
partial product array is covered follows Fast multipliers: the fragment and
rhombus methods (section 1).

Cycle table
-----------

Cycle 0 is the cycle in which ``part_in`` transfers the record, at ten lanes,
with the brick loaded and the output free. The latencies are the constants of
``rtl/fgu_pkg.sv`` (``FRONT_LATENCY`` 4, ``FRONT_XY_LATENCY`` 6,
``Z_LATENCY`` 5, ``W2_LATENCY`` 3, ``XY_LATENCY`` 3).

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - cycle
     - unit
     - work
   * - 0
     - particle port
     - transfer, the port registers capture the record
   * - 1
     - particle input
     - holding register, range check, base indices, slot
   * - 2 to 7
     - front end
     - load pulse in 2, spline unit takes z in 2, x in 3 and y in 4, z taps
       stable from 6, x from 7 and y from 8
   * - 3 to 34
     - sequencer
     - column issue, one per cycle (first column in 3, last in 34)
   * - 4 to 35
     - buffer
     - SRAM read, half select, bank capture
   * - 5 to 36
     - align
     - aligned potentials registered
   * - 6 to 42
     - z stage
     - columns enter in 6 to 37, ``cW`` and ``cD`` of the first column in 11
   * - 8 to 42
     - 2-D weights
     - fed in 8 to 39, weights three cycles later beside ``cW`` and ``cD``
   * - 11 to 45
     - xy stage
     - first column enters in 11, last in 42, done with the three sums in 45
   * - 45 to 46
     - field output
     - queue entry written at the end of 45 (rounding on the way in), port
       registers at the end of 46
   * - 47
     - field port
     - first ``field_out_valid``

The z taps of a particle are needed when its first column reaches the z stage
in cycle 6, and they are stable from 6. The x and y taps are needed when the
2-D weights of the first column are fed in cycle 8, which is exactly when the
y taps become stable. The 2-D weights are fed in cycle
``1 + 3 + Z_LATENCY - W2_LATENCY`` after the load, and ``fgu_front_end``
stops elaboration unless that is at least ``FRONT_XY_LATENCY``, so a change of
either latency cannot break this silently. The taps change once per particle,
so they are broadcast from registers to all ten product lanes. The column
pipeline never stalls. Backpressure stops particles at the input and never in
flight.

The next particle can transfer in cycle 32 at the earliest. Its first column
issues in 35, right after the last column of the current particle, so the
interval is 32 cycles. Its taps go into the other slot from its load in 34.
The first slot is last read in 39, when the 2-D weights of the last column are
fed, and it is not loaded again before cycle 66.

At five lanes the sequencer holds each column for two cycles (phase 0, then
phase 1). The z stage forms the four ``W`` products and ``D(0)`` in phase 0
and ``D(1)`` to ``D(5)`` in phase 1, and everything after it sees one valid
column every two cycles. A particle then takes 64 cycles, and its first record
comes 79 cycles after the transfer (the last column issues in 66, 32 cycles
later than at ten lanes). The latency limit of 53 cycles applies at ten lanes.

Admission
---------

Since ``part_in_ready`` is a flop and the engine learns of a transfer only in
the next cycle, the ready output is a one-cycle pulse. A pulse comes in cycle
``t`` exactly when all of these hold in cycle ``t-1``, judged from registers:

* ``enable`` is high and the core is armed (see `Resets`_)
* the half that the next particle reads is loaded
* the sequencer will be free in ``t+3``, that is, the previous particle's last
  column starts in ``t+2`` or earlier (at five lanes, the second of its two
  cycles)
* fewer than two particles are outstanding (accepted and their record not yet
  delivered, where a record that transfers in cycle ``d`` counts as delivered
  from cycle ``d+2``)
* there was no pulse in ``t-1`` and the core is not in reset

The particles of a brick read the current read half, and the read half toggles
after a particle with ``part_in_last`` has been accepted. A half is released
for loading in the cycle after the SRAM read of the last column of the
particle marked ``part_in_last``, two cycles after that column issues (cycle
36 at ten lanes, 68 at five). The loaded flag is clear from the next cycle, so
the loader's first write to the half comes after the last read. Because a
particle is accepted only once its brick is loaded and an output slot is free,
every accepted particle runs to completion at full speed, and the latency
bound holds for every particle and not only for one in an idle engine.


Memories and the brick stream
=============================

The buffer holds eight ``fakeram_256x64`` macros behind the ``fgu_sram``
wrapper, two halves ``h`` of four banks ``b``. Column ``c = 11x + y`` of a
brick (0 to 120) has 16 potentials in z, stored as eight pairs. Pair ``p``
holds ``z = 2p`` in bits 23:0 and ``z = 2p+1`` in bits 47:24, and bits 63:48
are written zero. Pair ``p`` lives in bank ``p mod 4`` at address
``2c + (p >= 4)``.

=====  ========  ====  =========
pair   z         bank  address
=====  ========  ====  =========
0      0, 1      0     2c
1      2, 3      1     2c
2      4, 5      2     2c
3      6, 7      3     2c
4      8, 9      0     2c + 1
5      10, 11    1     2c + 1
6      12, 13    2     2c + 1
7      14, 15    3     2c + 1
=====  ========  ====  =========

A column read at ``z0 = bz - 2`` (0 to 10) needs pairs ``p0 = floor(z0/2)``
to ``p0 + 3``, which are one per bank, so the whole column comes back in one
cycle. Align orders the four banks starting at bank ``p0 mod 4``, which gives
the eight potentials from ``z = 2*p0``, and takes six of them starting at
offset ``z0 & 1``. For example, ``bz = 7`` gives ``z0 = 5`` and ``p0 = 2``.
Banks 2, 3, 0 and 1 read pairs 2, 3, 4 and 5 at addresses ``2c``, ``2c``,
``2c+1`` and ``2c+1``, the rotation yields z = 4 to 11, and offset 1 selects
z = 5 to 10. At ``z0 = 10`` the fourth pair would be pair 8, which does not
exist, so bank 0 is not read and its data is not used.

Each bank holds 2 words for each of the 121 columns, so 242 of its 256 words
are used and 14 stay free. Only 48 of the 64 bits of a word carry data.

The brick stream carries z fastest, then y, then x. Beat ``k`` (0 to 483)
belongs to column ``c = k / 4`` and quarter ``q = k mod 4``, and its lane
``l`` (bits ``32l+31`` to ``32l``) holds the potential at ``z = 4q + l``. Bits
31:24 of a lane must repeat bit 23. Each beat writes two words into two banks
of the fill half, lanes 0 and 1 into the bank of pair ``2q`` and lanes 2 and 3
into the bank of pair ``2q+1``:

===  ===========  =========
q    banks        address
===  ===========  =========
0    0 and 1      2c
1    2 and 3      2c
2    0 and 1      2c + 1
3    2 and 3      2c + 1
===  ===========  =========

A brick is 484 beats (121 columns of 4 beats), and framing is by
count. The loader fills the halves in turn, starting with half 0 after reset.
A half counts as loaded once beat 483 has been written, and from then on its
particles may be accepted. Writes always go to a half that is not loaded, and
reads only to a loaded one, so a macro never sees a read and a write in the
same cycle. ``enable`` stops the loader only between bricks.

At one beat per cycle a brick loads in 484 cycles. A brick of 16 particles
keeps its half busy for 512 cycles, so bricks of 16 or more particles hide the
loading of the next brick and the interval stays at 32 cycles. Shorter bricks
leave the engine waiting for the next brick to finish loading.


Clocks
======

=========  ============  ===================================================
clock      period        use
=========  ============  ===================================================
clk        941.176 ps    core, streams, buffer, counters and status
axi_clk    1882.353 ps   AXI4-Lite and its register file
=========  ============  ===================================================

``axi_clk`` is divided from the same source as ``clk`` and rises with every
other ``clk`` edge. Both arrive on ports, and the constraints create them with
aligned waveforms so that paths between them are timed as synchronous. Such a
path gets one ``clk`` period in either direction, because the nearest capture
edge of the other clock is at most one ``clk`` period away. The sign-off
configuration lists the two as related clocks. The clock tree stage delays
the root of the small ``axi_clk`` tree until its registers' mean arrival at SS
is within 12 ps of the ``clk`` registers', as the constraints' own reference
measures it on the placement's wire estimate. Routing then brings the larger
``clk`` tree in further than the ``axi_clk`` one. In run full-15 the
``axi_clk`` port registers arrive 24.0 ps after the ``clk`` ones at SS
(320.7 against 296.7 ps), and over all registers the trees differ by
40.1 ps (313.1 against 273.0 ps). We leave the stage's aim where it is,
because the router's shift depends on each netlist and floorplan and an aim
set from one run would not hold for the next. The chip team should take
the offset from the clock tables of the hand-off views of the release it
integrates, which give the routed arrivals at each corner, and not from
this paragraph. Sign-off times every path between the clocks with the
routed arrivals, and only register-to-register paths cross between them.

Counters and sticky status bits live in the ``clk`` domain and the AXI side
reads them over these timed paths. ``enable`` crosses to the core as a level.
A software command (the clear) crosses from ``axi_clk`` to ``clk`` as a
toggle, which the faster core sees once. Both flops of the toggle pair are
reset by either reset, so a reset of one side alone never makes a phantom
command.


Resets
======

``rst_n`` resets the core and ``axi_rst_n`` the AXI domain. Both are active
low and asynchronous at the pin. Each passes through its own two-flop
synchronizer (``fgu_reset_sync``), which asserts at once and releases on the
second rising edge of its clock after the pin rises. Every register behind it
has a synchronous reset, because no ASAP7 scan flop has an asynchronous one.
Datapath registers carry no reset, since a cleared valid bit makes their
contents unused.

``rst_n`` must be low for at least 4 ``clk`` cycles and ``axi_rst_n`` for at
least 4 ``axi_clk`` cycles (8 ``clk`` cycles). Four cycles of ``clk`` contain
at least two ``axi_clk`` edges, so the AXI half of every toggle pair also sees
a core reset. Four cycles of either clock also cover the one-cycle-late
handshakes (the registered valid behind the ready pulse and the registered
ready behind the valid pulse). Either reset may be asserted alone at any time
and from any state.

A core reset alone empties both buffer halves, returns the fill and read
pointers to half 0, clears the queues and the pipeline, and clears the core
counters and sticky bits. Particles in flight and a brick in progress are
lost. After a core reset the core is disarmed, which means ``brick_in_ready``
and ``part_in_ready`` stay low until the core, after its reset has ended, has
sampled ``enable`` low and then high (``fgu_admit``). Without this, a core
reset in the middle of a brick with ``enable`` left at 1 would restart the
beat count in the middle of the stream and misalign every later brick.
Software restarts both streams at a brick boundary and then writes ``enable``
0 and 1.

An AXI reset alone returns the registers to their reset values, so
``enable`` falls. After the next ``clk`` edge no new particle is accepted
and the loader starts no new brick (Resets at the ports in
`interface.rst <interface.rst>`_). The loader completes the brick in
progress, and every particle already accepted completes, because it was
accepted only after its brick was loaded. Core counters and sticky bits keep
their values. Since ``enable`` is now low, the
core counts as having seen it low, and writing ``enable`` 1 resumes both
streams where they stopped.

No port accepts a transfer while the logic behind it is in reset. The ready
and valid flops are reset synchronously, so they fall at the first clock edge
after the pin falls, and a transfer that completes at that edge is dropped
with the work in flight. They can rise again at the first edge after the
release. `interface.rst <interface.rst>`_ gives the first cycle in which each
port accepts a transfer after a reset.


Modes
=====

=======  ======================================================================
mode     setting
=======  ======================================================================
func     ``clk`` at 941.176 ps, ``axi_clk`` at 1882.353 ps, ``scan_en`` low
shift    both clocks at 10 ns (100 MHz), ``scan_en`` high, chains shift
=======  ======================================================================

``scan_en`` also drives the test enable of every clock gate, so in shift mode
every gated register is clocked.


Floorplan
=========

The data flows from west to east, and the floorplan follows it. The die is 1.5
times as wide as it is tall and is sized so that the core is 53% utilized by
cells and macros (see `Area`_). The eight macros stand in the west
part in two rows against the core's north edge, half 0 in the north row and
half 1 in the south row, with bank ``b`` in column ``b``. Both halves of a bank
therefore share the channel east of that column, which holds the bank's write
register, the half select and the bank capture. Every pin of a
``fakeram_256x64`` lies on one edge of the macro on M4, so each macro is
mirrored to put its pins on the east side, facing the channel. The macros keep
room from the west edge for the brick port buffers and registers.

::

                  north: AXI4-Lite, clocks, resets, scan
     +----------------------------------------------------------------+
     | [h0 b0]: [h0 b1]: [h0 b2]: [h0 b3]:  bit       AXI registers   |
  W  |        :        :        :        :  slices    sequencer     E |
     | [h1 b0]: [h1 b1]: [h1 b2]: [h1 b3]:  -->       field output    |
     |        :        :        :        :  bit 0     port registers  |
     |      |      front end fence        | 2-D weights fence |       |
     +----------------------------------------------------------------+
        west: brick stream                 east: particles and fields
        (":" marks the channel east of each bank column)

The registers of bank capture, alignment, z stage and xy stage are placed in
bit-ordered slices. A slice is a horizontal band holding one bit position of
these register groups, and the bands run from the SRAM rows toward the east
edge with bit 0 to the south. The project's own placement script places each
slice register in its region, fixes it, and only then lets global placement
put the other logic around them. A check after routing shows every slice
register inside its slice and in bit order. The AXI register file sits under
the north pins, and the particle and field port registers against the east
edge.

The SRAM block leaves a strip 38 um tall along the south edge, which holds
two fences (``flow/fences.tcl``). The 2-D weights fence lies under the xy
stage, whose first register holds the weights, and the front end's fence west
of it, under the z stage lanes that the taps feed. A fence holds the unit's
registers and every gate whose first register downstream is one of them. It
is as tall as the strip and as wide as those cells' area at 46%, which is
about the placer's target density of 62% once it pads the cells. Global
placement runs once without the fences, then moves each unit's cells into its
fence in the order that it found, and runs again. The fences are released
before legalization, because the legalizer places fenced cells only within
their fence and failed once repair had added buffers there (run place-6).
``scripts/check_floorplan.tcl`` holds every cell of the fences' table within
2 um of its fence on the placed and final layouts.

=========  ===============================================  =====
edge       ports                                            pins
=========  ===============================================  =====
west       brick stream                                     131
east       particles and fields                             223
north      AXI4-Lite, clocks, resets, scan                  135
=========  ===============================================  =====

Signals route on M1 to M7, and the router starts at M2 because M1 carries the
cells' own wiring. M8 and M9 belong to the chip's power grid. M5 and M7 run
north to south, so wires from east to west over the macros can use M6 only.
The M6 strap pitch over the macro block is kept loose to leave about 300 free
tracks for them.

The power grid has M1 and M2 rails under the cell rows, M5 and M6 straps, and
M7 straps that are the block's supply pins for the chip's M8 and M9 grid.
Static IR drop stays within 3% on each rail. The macros carry no power data,
so each SRAM is taken at 3.5 mW (28 mW for the eight), and the IR result rests
on that figure.

Slices
------

Every register of the bank capture, the alignment, the z stage and the xy
stage is placed in a slice, 2,300 registers in all, together with the 39
output registers of the 2-D weights. A slice spans the height
of the SRAM block (y = 21.1 to 106.3 um) and is cut into bands, bit 0 in the
southmost one. A data register goes into the band of its arithmetic weight, so
the bits of one weight line up from slice to slice and only carries and Booth
shifts run north. ``flow/slices.tcl`` places and fixes the slices ahead of
global placement, from the plan in ``flow/slice_plan.tcl``, and
``scripts/check_slices.tcl`` checks the result against the same plan.

==========  =========  =====  =======  ============  ==============================================
slice       registers  bands  columns  x (um)        contents
==========  =========  =====  =======  ============  ==============================================
capture     195        24     1        bank channel  ``capture`` of each bank, ``bank_read``, ``half_read``
align       144        24     1        120.1         ``phi``, six potentials
z_stage1    330        24     4        123.7         ``stage1_phi``, ``stage1_digits``
z_stage2    706        40     4        141.8         ``stage2_first``, ``stage2_second``
z_stage3    227        40     2        151.6         ``stage3_w``, ``stage3_d``
z_stage4    58         40     1        157.0         ``stage4_w``, ``stage4_d`` (bits 39:12), ``stage4_tie_w/d``
z_sum       48         24     1        159.7         ``sum_w``, ``sum_d``
xy_stage1   252        44     2        166.2         ``stage1_x/y/z`` (two rows each), stage 1 controls, 2-D weights
xy_product  114        44     1        171.5         ``product_x/y/z``, stage 2 controls
xy_total    132        44     1        175.9         ``total_x/y/z``
xy_acc      133        44     1        178.7         ``acc_x/y/z``, ``done``
==========  =========  =====  =======  ============  ==============================================

The potentials and the column sums have 24 bands of 3.55 um (13 rows). The z
stage's counter tree and adder work on 40-bit words, so stages 2 to 4 have 40
bands of 2.13 um and a weight keeps its band from the first compressor to the
adder (stage 4 holds bits 39:12 and fills bands 12 to 39). The xy stage has
44 bands for its 44-bit accumulators, and the 37-bit products sit in bands 0
to 36 beside the same weight of the accumulator. A slice has as many columns
of 1.62 um as its fullest band needs at 75% of its sites, so a quarter of
every band is left for logic.

Capture stays in the channel east of each bank. The other slices follow the
pipeline from the channel east of bank 3 (x = 118.0 um) to 10 um short of the
east core edge (180.3 um). After the columns and a 1 um gap before each
slice, the rest of that span goes to the gaps in proportion to the cell area
of the logic that feeds the next slice: the Booth rows and first two counter
levels (1,390 um2) ahead of stage 2, 310 um2 ahead of stage 3, 145 um2 ahead
of stage 4, the three 13 x 24 Booth products (510 um2) ahead of the xy stage,
the product adders (145 um2) and the accumulator adders (230 um2). These
areas were measured on a placement with only the capture, alignment, sum and
total registers in slices. The gap ahead of stage 2 comes to 11.6 um, so much
of that logic spreads north and south of the slices, where the die has 20 um
on either side of the SRAM rows.

The Booth digits of the z taps are the widest broadcast in the slices. A
digit of lane ``k`` selects the multiple for every bit of its row, and those
selects sit beside the 24 potential bits in all 24 bands. A digit in band
``b`` therefore reaches its farthest load ``max(b, 23 - b) + 1`` bands away:
24 bands (85 um) from an edge band and 12 (43 um) from band 11 or 12. The 186
digits do not fit into one band. The controls of a slice must fit into the
central third of its bands, and the slice gets columns until they do, which
gives z_stage1 four. With four columns a band has
``int(4 x 13 x 0.75) = 39`` places, six of them taken by potentials, so the
digits fill bands 11, 12, 10, 13, 9 and 14 from the centre out and the
farthest load is 15 bands (53 um) away. Three columns would need nine bands
(7 to 15, farthest load 17 bands), and a fifth column saves half a band for
another 1.6 um of width. The 2-D weights play the same part for the xy
stage: each weight bit is a Booth multiplier bit of all 37 bits of its
product, so the 39 weight registers of ``u_weights_2d`` fill bands 16 to 26 of
xy stage 1 around its three controls. The one-bit controls follow the same
rule.

===================================  ================  =====  ===========================================
register                             slice             band   reason
===================================  ================  =====  ===========================================
``half_read``                        capture, bank 1   11     selects the captured half in all four channels
``bank_read[0]``                     capture, bank 0   11     enables the capture of bank 0
``bank_read[1]``                     capture, bank 2   11     enables banks 1 to 3, which synthesis merged
``stage1_digits``                    z_stage1          9-14   selects of all 24 potential bits of a lane
``stage4_tie_w``, ``stage4_tie_d``   z_stage4          12     clears bit 0 of the quotient (weight 12)
``stage1_valid/first/last``          xy_stage1         21     pipeline of the stage 2 controls
``weight_x/y/z`` (2-D weights)       xy_stage1         16-26  Booth multipliers of the three products
``stage2_first``                     xy_product        21     load select of all 132 accumulator bits
``stage2_valid``, ``stage2_last``    xy_product        21-22  enables of the accumulator and result gates
``done``                             xy_acc            21     result valid to the field output
===================================  ================  =====  ===========================================

A channel slice counts its band load per bank, so the three capture
controls all sit in band 11 of their channel. Every flop whose name starts
with ``u_buffer.``, ``u_align.``, ``u_z_stage.`` or ``u_xy_stage.`` must match
exactly one slice, or the placement stops. The check finds the same flops by
their clock pin, with the 2-D weight registers, and fails on any that is in
no slice, outside its region or band, not fixed, or south of a lower bit of
its word. Run place-5 gives the timing and routing cost of the slices.


Clock tree
==========

The SRAM clock pins are taken off the tree before clock tree synthesis and
hung on a branch that arrives early. Each macro has 74 inputs besides its
clock (58 of them switch, since bits 63:48 of the write data are constant),
and each has 50 ps setup and hold. The early branch covers the hold of all of
them without rows of hold buffers. The setup of the address path from the
sequencer is checked with that offset in place. The flops and the clock tree
use LVT cells.

After the tree, and ahead of its timing repair, the clock tree stage gives
useful skew (``runs/skew-1.rst``). Registers that capture with less than 25 ps
of setup slack at SS, while the paths from them have at least 40 ps more, get a
buffer of their own behind their leaf (about 20 ps at SS), if their hold at FF
keeps 10 ps. These are mostly the z stage's Booth row registers, whose own
paths out have hundreds of picoseconds to spare. A clock gate whose registers
launch short and capture with room moves ahead of the delay buffer that the
tree builder put in front of it, under the same hold rule. Registers on port
paths keep the tree's arrival, since sign-off holds their arrivals within 5%
of the period of their mean.


DFT
===

Scan uses ``SDFH`` flops in 16 chains. ``scan_replace`` fails on ASAP7, so the
project's own OpenDB script swaps the flops and stitches the chains after
placement, and ``scan_out`` is tied low in the RTL until then. Chains stay
within one clock domain. Chains 0 to 14 hold the core registers and chain 15
the AXI registers. The reset synchronizers stay out of the chains. Clock gates
are ``ICGx1`` cells behind the ``fgu_clock_gate`` wrapper and cover every
register group with a load enable, with the test enable on ``scan_en``.


Spare cells
===========

The chip carries 32 engines on the same base layers, so a functional fix
found after those layers are committed must be made in metal alone. The
layout therefore holds a pool of spare cells that an ECO can wire in. Each
group is three rows high and 3.5 um wide and holds 20 cells, all RVT:

=================================================  ======  ==========================================
cell                                               count   use
=================================================  ======  ==========================================
``SDFHx1``                                         2       a new register, scan-capable
``NAND2x1``, ``NOR2x1``                            3 each  a term added to or taken from a condition
``INVx2``                                          2       polarity
``BUFx2``                                          1       drive or delay
``NAND3x1``, ``NOR3x1``, ``AOI22x1``, ``OAI21x1``  1 each  wide conditions and selects
``XOR2x1``, ``AO22x1``                             1 each  compares, a two-way select
``TIELOx1``                                        3       one for each row's inputs
=================================================  ======  ==========================================

The groups sit on a grid of 8 by 6 points over the core, 23.7 um apart
across and 20.9 um apart up. A point that falls on a macro or on rows
without room takes the nearest place where the whole group fits, so the
groups over the SRAMs move into the channels beside them. Every site of the
core must lie within 20 um of the centre of a complete group, and a point is
added wherever one does not. That gives 48 groups, 960 cells and
118.3 um^2, 1.6% of release 1.2's standard-cell area (7,174.3 um^2).
The 20 um reach is what one cell of an ECO may be from the logic it taps
before its new wires cost more than its gate. The contents were sized on
the next ECO, a sticky saturation bit in STATUS, which took 4 registers
and 25 gates across the field output, the status and the register file,
in 9 groups (``runs/eco-1.rst``).

The groups are created after global placement and the scan stitch, and
before detailed placement. Each cell is placed at a legal site and fixed,
so the legalizer moves the logic around it and no later stage moves it. The
fences of the front end and the 2-D weights are released before
legalization, so the groups inside them stay as they are. In the slice
bands the groups take sites between the fixed slice registers.

Every input of a spare goes to its row's tie cell and every output is left
open. Its supply pins are joined to ``VDD`` and ``VSS`` as it is created,
because the flow's global connection skips a cell that carries
``dont_touch``. The gates and tie cells carry ``dont_touch``, so no repair
resizes, removes or uses them, and the power recovery leaves them at RVT. The flops
are on no scan chain but their clock pins are on the ``clk`` tree. A tied
clock pin would leave an unclocked register, which ``check_setup`` reports
and sign-off's constrained check rejects (seen on run full-15's final
database). The clock tree stage takes the spare flops off the net before
the tree is built, as it does the SRAM clock pins, and hangs each on the
leaf of its nearest ungated register afterwards. As sinks of the builder
they drew the tree out to the channels and the empty strip, and on trial
sp1 the ``clk`` registers' mean arrival at SS came 16 ps later and the port
registers spread from -41 to +54 ps around it. Each flop still costs the
clock power of its pin and wire. An ECO keeps it where it is or moves its
clock pin to the branch that its new register needs. The flops carry no
``dont_touch``, because the tree builder stops at a sink that has it. An ECO register joins the nearest chain of its clock
after the chain register nearest to it, and takes that register's scan
enable, so full scan is kept at the cost of one more shift cycle on that
chain.

Every spare is named ``spare_g<group>_<kind>_<index>``. The ECO stage finds
free spares by that prefix, and the spare check (``scripts/check_spares.tcl``)
reads the final database: it fails unless every site is within reach of a
complete group, every spare input is tied and every output unloaded, and no
spare is on a chain or on a clock net other than the flops' ``clk`` pins.

The pool is sized for these kinds of ECO:

* a new status or control bit with its set and clear, one register and two
  or three gates;
* a term added to or taken from an enable, select or condition, one to
  three gates;
* a detector over a field next to one unit, such as all ones or all zeros of
  ten bits, up to about 15 gates with the three-input gates;
* a polarity or drive fix with an inverter or buffer.

An ECO may use at most half of each kind of cell, counted over the groups
it uses, so that a second fix in the same place still fits. Counted group by
group the rule could not hold for the kinds a group has only one of.


Vt mix
======

SLVT cells are used only where timing needs them, at most 32% of the cells.
LVT is unrestricted and gives the flops and the clock tree.

The last setup margin is taken by threshold swaps on the routed database
(repair stage, ``flow/post_repair.tcl``). An RVT or LVT cell and its faster
twin share footprint and pins, so a swap changes no wire and the slack read
on the extracted parasitics after it is the routed slack. The logic cells of
the worst path at SS step one flavour faster (RVT to LVT, LVT to SLVT) until
every endpoint keeps 15 ps, 5 ps above the 10 ps setup target; a swap on a
hold path that falls short of 10 ps goes back. Buffers and sizing on the
routed database, whose estimate of the nets they change read 7 to 15 ps
optimistic (runs full-5, full-6, rep-9), run only if a path still misses.


Sizes and margins
=================

Clock and uncertainty
---------------------

The period is 1 / 1.0625 GHz = 941.176 ps and the AXI period twice that,
1882.353 ps. The 28 ps setup uncertainty is 3.0% of the period and the 8 ps
hold uncertainty applies at every corner. On-chip variation adds 5% to cell
and net delays.

Port budgets
------------

The particle store across the channel drives and samples the particle and
field ports through its own logic and a long route, and its ring has a fixed
cycle count. These ports therefore get 612 ps of input and output delay, 65%
of 941 ps, and a flop and nothing more on our side. What is left inside is
941.176 - 612 - 28 = 301 ps. It must hold the wire from the pin to the flop,
the flop's setup and the offset of the flop's clock from the mean arrival,
which the constraints use as the reference. On outputs it holds the
clock-to-output delay and the wire to the pin. We keep these flops against
the east edge and within 30 ps of the mean clock arrival.

Hold on the port paths is kept at 6 ps or more at FF, above the 8 ps
uncertainty. In the chip's flat timing, hold at a block's edge reads a few
picoseconds worse than in the block alone, because the top's clock and wires
replace the ideal port timing. The flow's repair works to a 10 ps margin
everywhere, and the ECO stage repairs again if a path from an input or to an
output falls under 6 ps at FF.

The brick stream gets 425 ps (45%), leaving 941.176 - 425 - 28 = 488 ps
inside. AXI4-Lite gets 750 ps of its 1,882 ps period, leaving 1882.353 - 750
- 28 = 1104 ps.

Latency and interval
--------------------

The count from the cycle table is 3 cycles to the first column issue, 31 more
to the last, 1 for the read, 1 for align and 1 into the z stage (cycle 37).
``Z_LATENCY`` 5 brings the last column to the xy stage in 42, and
``XY_LATENCY`` 3 to the done pulse in 45. The queue entry and the port register
add 2, so ``field_out_valid`` first rises 47 cycles after the transfer::

    latency = 3 + (32 - 1) + 3 + Z_LATENCY + XY_LATENCY + 2 = 47

The limit is 53, which leaves 6 cycles of margin for registers that timing may
still need. The testbench workload run measures 47 (``bench_latency_cycles``).
The front end is not on this path, because the taps are ready before the
first column needs them.

The interval is 32 cycles at ten lanes (one column per cycle), which the
workload run measures (``bench_particle_interval_cycles``). At five lanes the
interval is 64 cycles and the latency 79, both from the control unit's own
test.

SRAM read path
--------------

The ``fakeram_256x64`` view gives 218 ps from clock to output. The view is
characterized at the typical corner only, so it gets a 10% derate instead of
5%, which makes 240 ps. Of the period, 941.176 - 28 - 240 = 673 ps remain for
the wire into the channel, the half select and the setup of the bank capture
register. The early arrival of the SRAM clock adds to this path. The fan-out
to the ten lanes comes after alignment, in its own cycles.

SRAM input hold
---------------

Each SRAM input needs 50 ps of hold, plus the 8 ps uncertainty. With the SRAM
clock arriving early by an offset ``L`` against the flops that drive its
inputs, the hold is met when the fastest clock-to-pin delay at FF plus ``L``
is at least 58 ps. The same offset is taken from the setup of the address
path, which has 941.176 - 28 - 50 - ``L`` ps for the flop, the logic and the
wire. The offset is set by the clock tree script and checked on the timing
report after the clock tree.

Area
----

The core is sized so that cells and macros fill 53% of it, and the die adds a
margin of four rows (1.08 um) on each side at an aspect ratio of 1.5. With
``A = (cell area + macro area) / 0.53`` the core is about
``sqrt(1.5 * A)`` wide. For sizing, every ``DFFHQN`` is counted at the size of
the ``SDFH`` that replaces it at scan insertion. The first estimate took
50,000 cells at about 0.14 um^2 each, about 7,200 um^2, and the eight macros at
16.72 x 42.0 um each, 5,618 um^2, which gave about 24,100 um^2 and a die of
about 190 x 127 um. The floorplan run place-1 gives a die of about 188 x 125
um, and the two macro rows take 84 um of its height.

The outline was frozen with the RTL at the die of run full-1,
191.376 x 127.440 um (24,389 um^2, aspect 1.502), which 53% of the frozen
netlist gave. The floorplan now takes it as fixed, so later netlist fixes
change the utilization and not the die, and the floorplan stops if they would
need more than 54% of the core. The die must stay within 24,650 um^2 and an
aspect of 1.47 to 1.53.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - estimate
     - measured
   * - placed cells
     - 50,000
     - to be filled from the placement report
   * - standard cell area for sizing
     - 7,200 um^2
     - to be filled from floorplan run place-1
   * - macro area
     - 5,618 um^2
     - 5,618 um^2 (from the macro view)
   * - die, core at 53%
     - 190 x 127 um
     - about 188 x 125 um (floorplan run place-1)
   * - ``LANES``
     - 10
     - 10, as built by the flow and the testbench

Summary
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - value
     - margin or remainder
   * - core period
     - 941.176 ps
     - 28 ps setup, 8 ps hold uncertainty
   * - particle and field ports
     - 612 ps outside
     - 301 ps inside
   * - brick stream
     - 425 ps outside
     - 488 ps inside
   * - AXI4-Lite
     - 750 ps of 1882.353 ps
     - 1104 ps inside
   * - latency
     - 47 cycles (testbench workload run)
     - 6 cycles to the limit of 53
   * - interval
     - 32 cycles (testbench workload run), 64 at five lanes
     - none
   * - SRAM read
     - 240 ps with derate
     - 673 ps before the clock offset
   * - SRAM input hold
     - 50 ps + 8 ps
     - met by the early branch
   * - buffer words per bank
     - 242 of 256
     - 14 words


Special cases
=============

Out-of-range particles
----------------------

A particle out of range keeps its slot and its place in order, and its walk
takes the same cycles as any other. It makes no SRAM read, its aligned
potentials are forced to zero, and its record has zero fields and
``field_out_error`` set. It is counted in the ``RANGE`` register. An
out-of-range particle marked ``part_in_last`` releases its half like any
other, and a brick whose only particle is out of range is valid. Every brick
must carry at least one particle.

Malformed bricks
----------------

``brick_in_last`` must be high on beat 483 and low on every other beat. Any
mismatch sets the sticky length error, but the count still decides where a
brick ends. A lane whose bits 31:24 do not repeat bit 23 sets the sticky sign
error, and its low 24 bits are stored anyway. A half is loaded after beat 483
even when an error bit was set.


Verification
============

The reference model ``model/fgu_model.py`` implements the arithmetic above.
Its self-test (``python3 model/fgu_model.py --self-test``) compares the taps
with their exact values over about ten thousand fractions and checks that the
``D`` taps sum to zero. It also checks that uniform potentials give no field
in any component, that a linear potential gives minus its slope, and that the
memory image returns every column. ``model/gen_cases.py`` writes the test
inputs and expected records to ``tests/cases/``, and the unit vectors to
``tests/cases/units/``. The self-checking testbench in ``tb/`` is written from
this specification and ``interface.rst``. Its runs are selected with
``+test=NAME``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - content
   * - workload
     - sustained traffic on the workload case with the source always valid and
       the sink always ready. It measures the particle interval and the
       largest latency and gives the activity for power.
   * - edges
     - every corner and edge of the in-range box and the extreme fractions
   * - saturate
     - potentials at the extremes, with particles chosen so that ``cW``
       saturates
   * - range
     - out-of-range particles, back to back, as the last and as the only
       particle of a brick, the case ending on the brick with one particle
   * - malformed
     - early and missing ``brick_in_last`` and bad sign extension, brick by
       brick, then the clear command
   * - backpressure
     - the mixed case (bricks of 1 to 20 particles) with gaps in both sources
       and a sink that holds ready off, raises it only after valid, raises it
       late or drops it after each transfer
   * - axi
     - every register, SLVERR case, write order and ``wstrb`` pattern, and
       counter reads in traffic
   * - reset_core, reset_axi
     - each reset alone in mid-traffic at the minimum length, with an AXI
       access in the first cycle after the reset ends
   * - reset_both
     - both resets from a random start state, then the clear command with a
       core, AXI or double reset in each of the first twelve cycles of the
       write
   * - two_offers
     - two particles offered back to back to an idle engine with both halves
       loaded, then the rest of the case with a sink that raises ready late
       and holds it until the transfer
   * - reset_ports
     - each reset asserted in a cycle in which each ready or valid output
       that it governs is high, with and without a transfer completing at
       the first edge, at both ``clk`` phases of an ``axi_clk`` period;
       every such output must be low from the first edge of its clock

Status
======

The RTL is frozen. The freeze was declared on the RTL of commit b11e2c4, and
every later change to ``rtl/`` names the report, design review finding or
failing test that requires it, in its commit message and in the run record.
The changes since then are:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - required by
   * - 0314054
     - ``RANGE`` counts an out-of-range particle in the cycle after its
       acceptance, when its flag is registered
     - sign-off ``gatesim`` in run full-1: ``RANGE`` read one high from
       random and all-ones start states in every bench run
   * - c2c27f2
     - the spline unit stores only the bits of the square and the cube rows
       that can change, and puts the constant bits back in the third cycle
     - sign-off ``rtl`` in run full-1: the next states of
       ``scaled[0..3][12]`` differed from the RTL from free start states
       (design review V1)
   * - 9831635
     - each status counter increments through the prefix adder instead of
       ``value + 1``
     - placement of run ci-1: setup repair stopped at -436 ps on the
       counters, which synthesis had built as ripple chains (design review
       V8)

The outline joined the sign-off limits at freeze as a die area of at most
24,650 um^2 and an aspect of 1.47 to 1.53, and the floorplan keeps run
full-1's die. The latency and the interval
are measured by the testbench workload run. Release 1.0's timing, power and
IR drop come from the routed layout of run full-6 (``runs/full-6.rst``),
which gives ``SIGNOFF PASS`` with setup met by 0.1 ps. The floorplan
described above, with the fences, the clock tree stage's useful skew and
the repair stage's threshold swaps are release 1.1's. Its run, full-11
(``runs/full-11.rst``), gives ``SIGNOFF PASS`` with setup met by 15.1 ps and
hold by 10.0 ps, on the same layout as run full-10 (``runs/full-10.rst``),
which had failed only on a testbench fault since mended
(``runs/bench-1.rst``). Every figure that rests on the typical-only
SRAM view or on the assumed SRAM power is an estimate. Release 1.0 had the
SRAM block in the middle of the core's height and no fences.
