====================
Parula-FGU interface
====================

Parula-FGU takes bricks of potentials on a 128-bit stream from the west, takes
particle records and returns field records on two streams on the east, and is
controlled over AXI4-Lite from the north. This document gives everything that
can be seen at the ports and registers. The arithmetic that fills the field
records, and the reasons behind the rules, are in `plan.rst <plan.rst>`_.


Ports
=====

All three streams transfer in a cycle in which valid and ready are both high.
Budgets are the input and output delay outside the block, as a part of the
clock period of the port. Port registers are clocked by ``clk`` unless the
table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 14 8 38

   * - port
     - dir
     - width
     - clock
     - edge
     - budget
   * - ``clk``
     - in
     - 1
     - 941.176 ps
     - north
     -
   * - ``axi_clk``
     - in
     - 1
     - 1882.353 ps
     - north
     -
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - north
     -
   * - ``axi_rst_n``
     - in
     - 1
     - asynchronous
     - north
     -
   * - ``brick_in_valid``
     - in
     - 1
     - ``clk``
     - west
     - 425 ps
   * - ``brick_in_ready``
     - out
     - 1
     - ``clk``
     - west
     - 425 ps
   * - ``brick_in_data``
     - in
     - 128
     - ``clk``
     - west
     - 425 ps
   * - ``brick_in_last``
     - in
     - 1
     - ``clk``
     - west
     - 425 ps
   * - ``part_in_valid``
     - in
     - 1
     - ``clk``
     - east
     - 612 ps
   * - ``part_in_ready``
     - out
     - 1
     - ``clk``
     - east
     - 612 ps
   * - ``part_in_data``
     - in
     - 96
     - ``clk``
     - east
     - 612 ps
   * - ``part_in_last``
     - in
     - 1
     - ``clk``
     - east
     - 612 ps
   * - ``field_out_valid``
     - out
     - 1
     - ``clk``
     - east
     - 612 ps
   * - ``field_out_ready``
     - in
     - 1
     - ``clk``
     - east
     - 612 ps
   * - ``field_out_data``
     - out
     - 120
     - ``clk``
     - east
     - 612 ps
   * - ``field_out_last``
     - out
     - 1
     - ``clk``
     - east
     - 612 ps
   * - ``field_out_error``
     - out
     - 1
     - ``clk``
     - east
     - 612 ps
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_bready``,
       ``s_axi_arvalid``, ``s_axi_rready``
     - in
     - 1 each
     - ``axi_clk``
     - north
     - 750 ps
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
       ``s_axi_arready``, ``s_axi_rvalid``
     - out
     - 1 each
     - ``axi_clk``
     - north
     - 750 ps
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 8 each
     - ``axi_clk``
     - north
     - 750 ps
   * - ``s_axi_wdata``
     - in
     - 32
     - ``axi_clk``
     - north
     - 750 ps
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - north
     - 750 ps
   * - ``s_axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - north
     - 750 ps
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - out
     - 2 each
     - ``axi_clk``
     - north
     - 750 ps
   * - ``scan_en``
     - in
     - 1
     - both
     - north
     - 4 ns in shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - bit 15 on ``axi_clk``, the others on ``clk``
     - north
     - 4 ns in shift

On the particle and field ports the block has a flop and nothing more. The
data, last and valid inputs go straight into port registers, ``part_in_ready``
and every output come straight from flops, and ``field_out_ready`` goes only
into a flop. The brick inputs also go straight into port registers and
``brick_in_ready`` is a flop output. Every AXI4-Lite output also comes
straight from a flop.


Particle stream
===============

A particle record has this format:

========  ==========  ====================================================
bits      field       format
========  ==========  ====================================================
23:0      x           integer part ``bx`` in 23:20, fraction in 19:0
47:24     y           integer part ``by`` in 47:44, fraction in 43:24
71:48     z           integer part ``bz`` in 71:68, fraction in 67:48
95:72     tag         returned unchanged in the field record
========  ==========  ====================================================

``part_in_last`` marks the last particle of a brick. Particles are taken in
order against bricks in order, so the particles of brick ``k`` follow those of
brick ``k-1``. Every brick must carry at least one particle.

``part_in_ready`` is pulsed. It is high for at most one cycle and then low for
at least the next cycle. In the cycle after a pulse the engine sees its own
registered copy of ``part_in_valid``, which tells it whether the pulse
transferred a record. If it did not, the engine may pulse again from the
following cycle, so an idle engine that can take a particle pulses every other
cycle. The source follows the ordinary rule. It may raise ``part_in_valid`` at
any time, and once it has, it must hold valid, data and last stable until the
transfer.

In this example the engine is idle with its brick loaded, and the source
offers particles A and B back to back.

==================  ===  ===  ===  ===  ===  ===  ===
cycle               0    1    2    3    ...  33   34
==================  ===  ===  ===  ===  ===  ===  ===
``part_in_valid``   1    1    1    1    1    1    0
``part_in_data``    A    A    B    B    B    B    .
``part_in_ready``   0    1    0    0    0    1    0
transfer            .    A    .    .    .    B    .
==================  ===  ===  ===  ===  ===  ===  ===

A transfers in cycle 1. The engine learns of it in cycle 2 and pulses again
only when its sequencer is free for B, 32 cycles after A. In the next example
the source is late. The pulses in cycles 1 and 3 find valid low and transfer
nothing, and the record offered from cycle 4 transfers in cycle 5.

==================  ===  ===  ===  ===  ===  ===  ===
cycle               0    1    2    3    4    5    6
==================  ===  ===  ===  ===  ===  ===  ===
``part_in_valid``   0    0    0    0    1    1    0
``part_in_ready``   0    1    0    1    0    1    0
transfer            .    .    .    .    .    A    .
==================  ===  ===  ===  ===  ===  ===  ===

The engine pulses only when the particle can start within three cycles, its
brick is loaded and an output slot is free for its record. The full rule is
given under Admission in `plan.rst <plan.rst>`_. The first particle of a brick
can transfer at the earliest 4 cycles after beat 483 of that brick transfers,
because the half counts as loaded only once that beat is written.


Field stream
============

A field record has this format. Each field is 32-bit two's complement with 8
fraction bits, in potential units per cell.

========  ==========  ====================================================
bits      field       content
========  ==========  ====================================================
31:0      Ex          x component
63:32     Ey          y component
95:64     Ez          z component
119:96    tag         the tag of the particle
========  ==========  ====================================================

``field_out_last`` repeats the particle's ``part_in_last`` and
``field_out_error`` is set for a particle out of range, whose three fields
are zero. Every accepted particle gives exactly one record, and records leave
in the order in which particles were accepted. Data, last and error are
meaningful only in a cycle with ``field_out_valid`` high.

``field_out_valid`` is pulsed. It is high for one cycle and low in the next.
The registered ready of the presenting cycle decides what follows. If ready
was low, the same record is presented again exactly two cycles later. If ready
was high, the record has transferred, and the next record is presented two
cycles after that presentation or 47 cycles after its particle's transfer (79
at five lanes), whichever is later. The sink may raise
``field_out_ready`` at any time, also in answer to valid, but once it is high
it must stay high until a transfer has taken place.

=====================  ===  ===  ===  ===  ===  ===  ===  ===
cycle                  0    1    2    3    4    5    6    7
=====================  ===  ===  ===  ===  ===  ===  ===  ===
``field_out_valid``    1    0    1    0    1    0    1    0
``field_out_data``     A    .    A    .    B    .    B    .
``field_out_ready``    0    1    1    0    0    1    1    0
transfer               .    .    A    .    .    .    B    .
=====================  ===  ===  ===  ===  ===  ===  ===  ===

Here the sink answers valid in cycle 0 by raising ready in cycle 1 and holds it
until A transfers in cycle 2. It may then drop ready, and B is presented in
cycle 4 and again in 6. A sink that raised ready only in cycles 1, 3 and 5
would break the rule and would never receive a record.


Brick stream
============

The brick stream is an ordinary valid/ready stream, and the source must hold
valid, data and last until the transfer. Every transferred beat is stored.
Within a brick, ``brick_in_ready`` is low only in the case described below
while beat 483 is next, and for one cycle after beat 0 when that beat
transferred in a cycle in which ``enable`` was already low. Between bricks it
is low only while the next half is loaded, ``enable`` is low or the core is
disarmed, and until the loader has seen the change (see below and `Resets at
the ports`_), so with the next half free, beat 0 of the next brick can
transfer in the cycle after beat 483.

A brick is exactly 484 beats, z fastest, then y, then x. Beat ``k`` belongs to
column ``c = k / 4`` (``c = 11x + y``) and quarter ``q = k mod 4``, and lane
``l`` of the beat (bits ``32l+31`` to ``32l``) holds the potential at
``z = 4q + l`` as a 24-bit two's complement number sign-extended to 32 bits.
Framing is by count. Beat 483 ends the brick, and the next beat is beat 0 of
the next brick. ``brick_in_last`` must be high on beat 483 and low on every
other beat. A mismatch sets the sticky length error and does not change the
framing. A lane whose bits 31:24 differ from bit 23 sets the sticky sign error,
and its bits 23:0 are stored anyway. For example, a lane of ``0x00FFFFFF``
sets the sign error and stores -1.

The loader learns of a transfer one cycle late, so it lowers
``brick_in_ready`` before any beat that it could not store. While beat 483 is
the next beat and the other half is still loaded (or ``enable`` is low),
``brick_in_ready`` is low in every cycle after a cycle in which it was high,
since beat 0 of the next brick could follow at once. With a source that holds
valid, the ready therefore drops right after beat 483. Once beat 483 has
transferred, the ready stays low until the next half is free and ``enable``
is high. A half is released in cycle 36 after the transfer of the last
particle of its brick (68 at five lanes), and a waiting ``brick_in_ready``
is high again from cycle 38 (70).

In this example the other half is still loaded when a brick ends, so beat 0 of
the next brick waits until ``brick_in_ready`` rises again in cycle ``u``, two
cycles after the half is released.

===================  ====  ====  ====  ===  ====  ====
cycle                t     t+1   t+2   ...  u     u+1
===================  ====  ====  ====  ===  ====  ====
``brick_in_valid``   1     1     1     1    1     1
``brick_in_data``    482   483   0'    0'   0'    1'
``brick_in_last``    0     1     0     0    0     0
``brick_in_ready``   1     1     0     0    1     1
transfer             482   483   .     .    0'    1'
===================  ====  ====  ====  ===  ====  ====

The loader fills the halves in turn, starting with half 0 after a core reset.
It starts a brick only when, in the cycle before beat 0 transfers, ``enable``
is high, the core is armed and the next half is empty. A brick whose first
beat has transferred is always completed.


AXI4-Lite
=========

The slave has 8-bit byte addresses and 32-bit data, and it takes one write and
one read at a time. A second write address is not accepted before the response
of the first has transferred, and likewise for reads. Reads and writes proceed
independently of each other. Write address and write data may be accepted in
either order or in the same cycle. ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` are high whenever their channel holds no request and no
response is pending. ``s_axi_bvalid`` rises at the first ``axi_clk`` edge
after the edge at which both address and data have been taken, and
``s_axi_rvalid`` at the first ``axi_clk`` edge after the edge at which the
read address was taken. A write takes effect at the ``axi_clk``
edge at which ``s_axi_bvalid`` rises. A read returns the value of the register
at the edge at which ``s_axi_rvalid`` rises. ``wstrb`` is honored byte by
byte.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 12 54

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - CONTROL
     - RW
     - 0
     - bit 0 is ``enable``, the other bits read 0 and ignore writes
   * - 0x04
     - COMMAND
     - WO
     - 0
     - writing 1 to bit 0 clears the sticky status bits and the four
       counters, and the register reads 0
   * - 0x08
     - STATUS
     - RO
     - 0
     - see below
   * - 0x0C
     - PARTICLES
     - RO
     - 0
     - particles accepted, 32 bits, wraps
   * - 0x10
     - FIELDS
     - RO
     - 0
     - field records delivered, 32 bits, wraps
   * - 0x14
     - RANGE
     - RO
     - 0
     - out-of-range particles accepted, 32 bits, wraps
   * - 0x18
     - BRICKS
     - RO
     - 0
     - bricks loaded, 32 bits, wraps
   * - 0x1C
     - ID
     - RO
     - 0x4647000A
     - 0x46470000 + ``LANES`` (0x46470005 at five lanes)

=====  ================  =========================================================
bit    name              meaning
=====  ================  =========================================================
0      length error      sticky, a brick had ``brick_in_last`` on a beat other
                         than 483 or not on beat 483
1      sign error        sticky, a lane failed the sign extension check
2      half 0 loaded     half 0 holds a loaded brick that is not yet released
3      half 1 loaded     the same for half 1
4      armed             set once the core, after its last reset, has
                         sampled ``enable`` low and then high, and cleared
                         only by a core reset (an AXI reset or a falling
                         ``enable`` leaves it set)
5      busy              at least one particle accepted and its record not yet
                         delivered
31:6   none              read 0
=====  ================  =========================================================

Responses
---------

================================================  ========  ========================
access                                            response  effect
================================================  ========  ========================
any address with bits 1:0 not zero                SLVERR    none, read data 0
address 0x20 to 0xFC                              SLVERR    none, read data 0
write to STATUS, a counter or ID                  SLVERR    none
read of COMMAND                                   OKAY      read data 0
write to CONTROL or COMMAND with ``wstrb[0]`` 0   OKAY      bit 0 not written
any other access to a register of the map         OKAY      as described above
================================================  ========  ========================

Counters and status
-------------------

Counters and sticky bits live in the core domain. Each counter counts one
event, and an event whose port transfer is in cycle ``t`` is included in every
read that samples the register at the end of cycle ``t+4`` or later.

===========  ==========================================================
register     event
===========  ==========================================================
PARTICLES    a particle transfers on ``part_in``
RANGE        an out-of-range particle transfers on ``part_in``
FIELDS       a record transfers on ``field_out``
BRICKS       beat 483 of a brick transfers on ``brick_in``
===========  ==========================================================

Every STATUS bit follows the same bound, counted from the transfer or release
that changes it, and for bit 4 from the ``clk`` edge at which the core samples
``enable`` high. The delay from a transfer to its count is fixed for each
counter and sticky bit. A COMMAND clear takes effect at the
third ``clk`` edge after the ``axi_clk`` edge at which the write takes effect
(the edge at which ``s_axi_bvalid`` rises). A read whose ``s_axi_rvalid``
rises at the next ``axi_clk`` edge still returns the values from before the
clear, and every later read returns the cleared values plus any events
counted since. An event counted in the same cycle as the clear is lost,
because the clear wins.

A reset can meet a clear that is still crossing into the core. A core reset
clears the counters itself, and no clear appears after it. For an AXI reset,
take ``B`` as the ``clk`` edge at which ``s_axi_bvalid`` rises. If
``axi_rst_n`` falls before ``clk`` edge ``B+2``, the clear is dropped and the
counters keep their values. If it falls later, the clear takes effect at
``B+3`` as usual. The pin is asynchronous, so a fall near edge ``B+2`` can go
either way, and software must accept either outcome for an AXI reset that
falls within two ``clk`` cycles after ``s_axi_bvalid`` rises.


Resets at the ports
===================

``rst_n`` must stay low for at least 4 ``clk`` cycles and ``axi_rst_n`` for at
least 4 ``axi_clk`` cycles. Each reset is taken at once when its pin falls. We
number the rising edges of its clock from the rise of the pin, so the reset
ends at edge 2 (``fgu_reset_sync``) and edge 3 is the first edge at which the
logic behind it runs again. No port accepts a transfer while the logic behind
it is in reset.

The ready and valid flops have a synchronous reset behind a synchronizer with
asynchronous assertion. A ready that is high when the pin falls therefore
stays high until the next clock edge, and a transfer can still complete at
that first edge of the reset. It is lost like any work in flight. The loader
drops that beat, the particle input drops that record, and the AXI slave drops
the address or data without a response. Likewise a sink with
``field_out_ready`` high can take a record presented in the cycle in which
``rst_n`` falls.

An AXI reset clears ``enable`` at the first ``axi_clk`` edge ``E`` after
``axi_rst_n`` falls. As after a write that clears ``enable``, a particle and
beat 0 of a new brick can still transfer at ``clk`` edge ``E+1``, and neither
transfers later.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - ports
     - core reset alone (``rst_n``)
     - AXI reset alone (``axi_rst_n``)
   * - ``brick_in_ready``
     - low in reset, then low until the core is armed
     - the brick in progress completes, then low after ``clk`` edge ``E+1``
       until ``enable`` is written 1
   * - ``part_in_ready``
     - low in reset, then low until the core is armed
     - low after ``clk`` edge ``E+1`` until ``enable`` is written 1
   * - ``field_out_valid``
     - low, and the records of particles in flight are lost
     - every accepted particle delivers its record
   * - AXI4-Lite
     - works on, and the counters and STATUS read 0 while the core is in
       reset, except in a read whose ``s_axi_rvalid`` rises at the first
       ``clk`` edge after ``rst_n`` falls, which returns the values from
       before the reset
     - every ready and valid output low in reset, a transaction in progress is
       dropped without a response
   * - CONTROL
     - keeps its value
     - returns to 0
   * - counters, sticky bits
     - cleared
     - keep their values

After a core reset the core is disarmed. Both input readies stay low until
the core has sampled ``enable`` low at ``clk`` edge 3 or later and then
sampled it high, so software restarts both streams at a brick boundary and
writes ``enable`` 0 and then 1. A 0 and 1 written while the core is still in
reset do not count. After both resets, ``enable`` is already 0 and writing 1
arms the core. After an AXI reset alone, writing ``enable`` 1 resumes both
streams where they stopped.

The first transfer after a reset is given below. ``W`` is the ``axi_clk``
edge at which ``s_axi_bvalid`` of the CONTROL write that sets ``enable``
rises, which is also a ``clk`` edge, and ``W+n`` is the ``n``-th ``clk`` edge
after it. ``T`` is the ``clk`` edge at which beat 483 of the first brick
transfers. A transfer at edge ``N`` means that valid and ready are both high
in the cycle that ends at ``N``. After an AXI reset alone, the table gives the
first transfer after ``clk`` edge ``E+1``.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - port
     - after a core reset
     - after an AXI reset alone
   * - ``brick_in``
     - ``clk`` edge ``W+3`` (armed at ``W+1``, ready high from ``W+2``), at
       the earliest ``clk`` edge 6 when ``enable`` is 0 at edge 3 and the
       write takes effect at edge 3
     - ``clk`` edge ``W+2`` for a new brick, and the brick in progress goes
       on without waiting for the write
   * - ``part_in``
     - ``clk`` edge ``T+4``, since no half is loaded before
     - ``clk`` edge ``W+2`` if the particle's half is loaded, else ``T+4``
       for its brick
   * - AXI4-Lite
     - not affected by the core reset
     - ``axi_clk`` edge 4, since ``s_axi_awready``, ``s_axi_wready`` and
       ``s_axi_arready`` rise at edge 3

An AXI request presented earlier than that waits, because every AXI ready is
low in reset, and it is taken at edge 4.


Latency and interval
====================

=====================  ===============================================================
guarantee              condition
=====================  ===============================================================
latency <= 53 cycles   at ten lanes, for every particle, while the sink takes every
                       record within 30 cycles of its first presentation
latency 79 cycles      at five lanes, under the same condition
interval 32 cycles     at ten lanes, while the source offers each next particle in
                       time, bricks of at least 16 particles arrive at one beat per
                       cycle, and the sink holds ``field_out_ready`` high
interval 64 cycles     the same at five lanes
=====================  ===============================================================

Latency counts from the cycle in which ``part_in`` transfers a particle to the
first cycle in which ``field_out_valid`` presents its record. The testbench
workload run measures 47 cycles as the largest latency over its particles and
an interval of 32 cycles.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - COMMAND clear in the same cycle as a counter increment or a sticky bit
       being set
     - the clear wins, the register reads 0 and the event is lost
   * - AXI write and AXI read of the same register, with the write taking
       effect at the edge at which ``s_axi_rvalid`` rises
     - the read returns the value from before the write
   * - write address and write data offered in the same cycle
     - both are accepted and the write takes effect once, order between them
       is free
   * - a read of a counter or STATUS close to a COMMAND clear
     - the read returns the values from before the clear if its
       ``s_axi_rvalid`` rises at the first ``axi_clk`` edge after the write
       or earlier, and the cleared values from the second edge on
   * - brick writes and column reads
     - never share a half in one cycle, because writes go only to a half that
       is not loaded and reads only to a loaded one
   * - a particle whose brick is not yet loaded
     - ``part_in_ready`` does not pulse, and the particle waits with valid high
       until its brick is loaded
   * - the next brick offered while both halves are loaded
     - ``brick_in_ready`` stays low until a half is released and rises two
       cycles after the release
   * - ``enable`` falls during a brick
     - the brick is completed and every accepted particle completes. With
       ``B`` the edge at which ``s_axi_bvalid`` of the write that cleared
       ``enable`` rises, a particle, and beat 0 of a new brick, can still
       transfer at ``clk`` edge ``B+1``, and neither transfers at a later
       edge
   * - an out-of-range particle as the last of a brick
     - it releases its half like any last particle, in cycle 36 after its
       transfer, although its columns read nothing
   * - core reset during a COMMAND clear, or AXI reset during one
     - both ends of the command are reset, so no clear appears later. After a
       core reset the counters read 0. An AXI reset keeps the counters when
       it falls before ``clk`` edge ``B+2`` and clears them otherwise, and
       either outcome is allowed within two ``clk`` cycles after
       ``s_axi_bvalid`` rises (see `Counters and status`_)
   * - two records ready at the field output
     - they leave in particle order, and admission keeps at most two
       particles outstanding so no record waits for space
