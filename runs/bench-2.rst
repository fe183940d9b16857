====================================================
Bench run bench-2: resets at a high handshake output
====================================================

Release 1.1's bench never asserted the core reset, with its checks on, in a
cycle in which ``field_out_valid`` or ``part_in_ready`` was high. A copy of
the RTL that held either output high for one cycle into the core reset
passed every run (design review V24, ``runs/bench-1.rst``). The plan's
section on resets and the interface notes' section on resets at the ports
say the same thing. The ready and valid flops fall at the first clock edge
after the pin falls, a transfer that completes at that edge is lost with the
work in flight, and the outputs stay low while the logic behind them is in
reset. The two documents agree with each other and with the RTL on this
point.

This record covers the twelfth bench run, ``reset_ports``, which holds the
design to that sentence, and the deliberate faults that show it does. Every
simulation below is a Verilator build with the sign-off's command line
(``--timing --x-initial unique --x-assign unique``, ``-DFUNCTIONAL``), run
from a scratch folder outside the repository unless it names a
``signoff run``.

Cases
=====

Each reset is asserted at a falling edge of ``clk``, inside the cycle in
which the target output is high. A transfer offered in that cycle completes
at the next rising edge. From the first rising edge of its clock after the
pin falls, every ready and valid output that the reset governs is judged low
at each falling edge until the pin rises. For the core reset these are
``brick_in_ready``, ``part_in_ready`` and ``field_out_valid``, and for the
AXI reset ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
``s_axi_bvalid`` and ``s_axi_rvalid``. The bench's existing monitors stay on
through every trial as well. The core reset is held for 5 ``clk`` cycles and
the AXI reset for 5 ``axi_clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 18 52 20

   * - trials
     - reset
     - output high when the pin falls
     - also checked
   * - 1, 2
     - AXI alone
     - ``awready``, ``wready`` and ``arready``, nothing offered
     - CONTROL reads 0, STATUS keeps ``armed``
   * - 3, 4
     - AXI alone
     - ``awready`` and ``wready`` with a CONTROL write offered, so address
       and data transfer at the first edge
     - no response follows, CONTROL reads 0
   * - 5, 6
     - AXI alone
     - ``arready`` with a read offered
     - no response follows
   * - 7 to 10
     - AXI alone
     - ``bvalid``, with ``bready`` low (7, 8) and high (9, 10)
     - as above
   * - 11 to 14
     - AXI alone
     - ``rvalid``, with ``rready`` low (11, 12) and high (13, 14)
     - as above
   * - 15 to 18
     - core (15, 16), both (17, 18)
     - ``field_out_valid``, sink stalling; 15 at the first presentation,
       the others at a later one
     - the presented record equals the expected one
   * - 19 to 22
     - core, both
     - ``field_out_valid`` with ``field_out_ready`` high, so the record
       transfers at the first edge
     - as above
   * - 23 to 26
     - core, both
     - ``part_in_ready`` with no particle offered
     -
   * - 27 to 30
     - core, both
     - ``part_in_ready`` with a particle offered, which transfers at the
       first edge
     -
   * - 31 to 34
     - core, both
     - ``brick_in_ready`` between beats 100 and 400 of the second brick,
       with particles of the first in flight
     -

Each pair of trials puts the fall once where ``axi_clk`` is low and once
where it is high, which are the two ``clk`` phases of an ``axi_clk`` period.
Pulses and presentations repeat every two cycles, so a trial starts its
bricks in the cycle that brings the target to the wanted phase. If the
target shows only at the other phase, the bricks drain and start one cycle
later. A trial whose target is not reached from either start fails. After
each core reset the counters and STATUS read 0. The streams then restart at
a brick boundary, with ``enable`` written 0 and 1 after a core reset alone,
or 1 after both resets. The run ends with the whole case after a clear.

The core resets fall at 10 of the 32 points of the particle interval,
counted from the last particle transfer and taken modulo 32: 1, 5, 7, 12,
14, 16, 18 and 20 cycles after it, and 33, 35, 37, 39 and 41 cycles after it
where the source held the next particle back. The run fails if they meet
fewer than 4.

.. code-block:: text

   reset trial 15 (core reset, record presented, sink stalling, axi_clk 0) at cycle 2932: 14 cycles after the last particle transfer, brick_in_valid 1, part_in_valid 1, field_out_ready 0
   reset trial 27 (core reset, part_in_ready high, particle offered, axi_clk 0) at cycle 12884: 41 cycles after the last particle transfer, brick_in_valid 1, part_in_valid 1, field_out_ready 1
   core resets met 10 of the 32 points of the particle interval
   run reset_ports: 0 errors, largest latency 47 cycles
   BENCH PASS

Change to an existing check
===========================

``git diff 269d7ec -- tb/`` adds the run, its tasks, a stalling sink mode
and a fixed ``bready`` and ``rready`` delay for the AXI master. The draw of
random numbers in the other runs is unchanged. Three old lines change. Two
of them are a comma added to an enumeration and the master's random delay
placed in an ``else``. The third is in a check:

.. code-block:: diff

   +      // The port itself is read here, because the cycle ending at the first
   +      // edge of a core reset still presents what the flops held before it.
          if (repeat_pending && cycle == repeat_due) begin
   -        if (!field_present) begin
   +        if (!field_out_valid) begin
              fail($sformatf("record %0d not presented again two cycles after a presentation without ready", record_next));

``field_present`` is ``field_out_valid`` masked by the bench's model of the
core reset synchronizer. The two differ only at the first edge of a core
reset, since the monitor clears every pending repeat at the end of that
edge. At that edge the old form failed whenever a repeat was due, whatever
the design presented. With the old line, the RTL fails the new run at
trials 16 to 18, which stall the sink past a first presentation, even
though it presents the record again as the interface notes require:

.. code-block:: text

   reset trial 16 (core reset, record presented, sink stalling, axi_clk 1) at cycle 3627: 16 cycles after the last particle transfer, ...
   ERROR run reset_ports cycle 3628: record 65 not presented again two cycles after a presentation without ready

At every other edge the check reads the same as before. At the first edge of
a core reset it now fails a design that does not present the record again
(or changes it), where before it failed every design. No check is removed.
The runs of release 1.1 never met that edge with a repeat due, so every
earlier run gives the same verdict.

Deliberate faults
=================

Each patch in ``tests/faults/`` adds a flop that delays the reset by one
clock in the output's module, and ANDs the output with its inverse in the
reset branch. The output thus keeps its value at the first edge of the reset
and falls at the second. The faults are listed in
``signoff/parula_fgu.toml``, and each must make ``bench`` item
``run/test=reset_ports`` fail. All runs below use seed 1, as the sign-off's
RTL bench does.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - output held
     - bench of 269d7ec
     - bench of this change, run ``reset_ports``
   * - ``field_out_valid``
     - every run passes
     - fails at trials 15 to 22; first line ``cycle 2933: reset trial 15
       (core reset, record presented, sink stalling, axi_clk 0):
       brick_in_ready 0, part_in_ready 0, field_out_valid 1 after clk edge
       1 of the core reset``
   * - ``part_in_ready``
     - every run passes
     - fails at trials 23 to 30; first line ``cycle 10063: reset trial 23
       (core reset, part_in_ready high, no particle offered, axi_clk 0):
       ... part_in_ready 1 ...``
   * - ``brick_in_ready``
     - ``reset_core`` (cycle 1157) and ``reset_both`` (cycle 757) fail:
       ``brick_in_ready high while the core is in reset``
     - fails at trials 15 to 34, since ``brick_in_ready`` is high at each
       of them; first line ``cycle 2933: reset trial 15 ... brick_in_ready 1
       ...``
   * - ``s_axi_awready``
     - ``reset_axi`` (cycle 1183) and ``reset_both`` (cycle 2097) fail:
       ``AXI ready or response valid high while the AXI logic is in reset``
     - fails at trials 1 to 6, 11 to 14 and the AXI side of every both
       trial; first line ``cycle 47: reset trial 1 (AXI reset, awready,
       wready and arready high, nothing offered, axi_clk 0): awready 1 ...``
   * - ``s_axi_wready``
     - ``reset_axi`` (cycle 1183) and ``reset_both`` (cycle 45) fail
     - as ``awready``, first line ``cycle 47: reset trial 1 ... wready 1
       ...``
   * - ``s_axi_arready``
     - ``reset_axi`` (cycle 1183) and ``reset_both`` (cycle 2097) fail
     - fails at trials 1 to 10 and the AXI side of every both trial; first
       line ``cycle 47: reset trial 1 ... arready 1 ...``
   * - ``s_axi_bvalid``
     - ``reset_both`` fails (cycle 12695, a clear command meeting the AXI
       reset)
     - fails at trials 7 to 10; first line ``cycle 367: reset trial 7 (AXI
       reset, bvalid high, bready low, axi_clk 0): ... bvalid 1 ...``
   * - ``s_axi_rvalid``
     - ``reset_both`` fails at cycle 45 only because ``rvalid`` is high
       when its random phase ends, which holds at seeds 1 and 4 of 1 to 8
     - fails at trials 11 to 14; first line ``cycle 591: reset trial 11
       (AXI reset, rvalid high, rready low, axi_clk 0): ... rvalid 1 ...``

The run prints the trials at which an output stayed high after the first
edge, so a fault is seen at the trial aimed at it even past the bench's
limit of 40 printed errors:

.. code-block:: text

   reset trials with an output high after the first edge of its reset: 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31 32 33 34

The new checks also fail on these bad inputs, each in a scratch copy:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - copy
     - first line
   * - the bench with the target of trials 23 to 26 made impossible
     - ``cycle 19385: reset trial 23 (core reset, part_in_ready high, no
       particle offered, axi_clk 0): the target was not reached from either
       start``
   * - the bench with only the sink-ready trials, which all fall 14 cycles
       after a particle transfer
     - ``cycle 5213: core resets met only 1 of the 32 points of the particle
       interval``
   * - RTL that loads the field record with bit 0 inverted while the sink
       is not ready
     - ``cycle 2932: reset trial 15 (core reset, record presented, sink
       stalling, axi_clk 0): record 33 presented as ...6d3, expected
       ...6d2``

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - run
     - verdict
     - time
   * - RTL bench, all twelve runs, seed 1
     - pass; ``reset_ports`` 22,348 ``clk`` cycles
     - 0.8 s for ``reset_ports``
   * - ``reset_ports`` on the RTL, seeds 1 to 300 from the zero start
     - 300 pass
     -
   * - ``reset_ports`` on the synthesized and final netlists of run
       full-11, random starts of seeds 1 to 3 and all ones
     - 8 pass
     - 0.6 to 2.7 s each
   * - ``.ci/run`` with an empty HOME on a clean clone of a3c2b22, whose
       step ``signoff run --only lock,design,bench,coverage,mutants``
       judges the bench
     - 9 of 9 steps pass; bench 16 of 16, lines 502 of 502, branches 156
       of 156, mutants 30 of 30 and 20 of 20 in control logic, as in run
       full-11
     - 1,113 s in all; bench 63 s, ``rtl_simulation_s`` 6.2 (3.6 in run
       full-11)
   * - ``signoff run --only faults`` on a3c2b22
     - 8 of 8 faults caught
     - 201 s
   * - ``signoff run signoff/parula_fgu.toml -D build=build/flow -j 14`` on
       a clean clone of a3c2b22 whose ``build`` is run full-11's build
       folder (the sign-off of run bench-2)
     - ``SIGNOFF PASS``, 30 checks passed with ``faults`` and ``record``
     - 17 min

Sign-off on release 1.1's layout
================================

Run bench-2's sign-off is release 1.1's layout and views (run full-11's
build folder, made from 269d7ec) judged with this bench. gatesim runs the
twelve runs on the synthesized and the final netlist from the random starts
of seeds 1 to 3 and from all ones, and every one passes:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 177 s
   PASS  coverage     3 of 3 items passed, 208 s
   PASS  gatesim      24 of 24 items passed, 686 s
   PASS  mutants      2 of 2 items passed, 826 s
   PASS  faults       8 of 8 items passed, 154 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS parula_fgu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Of its 95 figures, 94 equal run full-11's. The RTL simulation time
(``rtl_simulation_s``) went from 3.6 s to 6.3 s, with the new run and the
machine's load, and is not a recorded figure. The record check passed, so
the run was not made with ``--record`` and ``runs/signoff.csv`` is
unchanged.

What was not run
================

The RTL from random start states (``+verilator+rand+reset+2``) fails 74 of
300 seeds at cycle 3 with ``AXI ready or response valid high while the AXI
logic is in reset``, in every run that starts in reset and with the bench of
269d7ec as well (runs ``workload``, ``axi`` and ``reset_core`` of this
bench and ``workload`` of the old one were tried at seed 277). Read from the
RTL and the bench, the cause is the start. Both reset pins are low from time
zero, so the RTL's synchronizers, which start at random values, see no
falling edge and are cleared only at their first clock edge. The AXI outputs
then take the reset one ``axi_clk`` edge later than the bench's own model of
the synchronizer expects. The sign-off runs the RTL from the zero start only, and the
synthesized and final netlists of run full-11 pass the ``axi`` run from 100
random starts each. The bench's start is left as it is (design review V26).

The faults were run at seed 1 only. Icarus was not used for the main bench.
