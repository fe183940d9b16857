=========================================
Bench run bench-1: the reset_both race
=========================================

Release 1.1's sign-off runs full-9 and full-10 failed one gate-level bench
run, ``reset_both`` on the final netlist from the random start state of seed
3 (cycle 41: a record presented beyond the 0 expected). This record gives
its cause, the change to the testbench and the runs that cover it. Every run
below is a Verilator build with the sign-off's own command line (``--timing
--x-initial unique --x-assign unique``, ``-DFUNCTIONAL``), from the same
sources and the same model of the SRAM, in a scratch folder outside the
repository.

Cause
=====

``test_reset_both`` drives random inputs for 40 cycles from a random start
state, then asserts ``rst_n`` and ``axi_rst_n`` at a rising edge of
``axi_clk``, which is also a rising edge of ``clk``, and clears ``chaos`` in
the same step. The stream monitor runs at that edge too. When it runs after
the test process, it takes its checking branch with the resets already low
but with the bench's model of the core reset synchronizer not yet reset, so
``core_in_reset`` is still 0. It then judges the record that the design
presents at that edge, which belongs to the random phase, against the 0
records expected after the reset.

A trace of the RTL bench, random start of seed 366, shows the order (lines
printed by a copy of the bench with a ``$display`` at the top of the
monitor):

.. code-block:: text

   DBG t=37176 cycle 40 chaos 1 rst_n 1 core_in_reset 0 fov 0 for 1 checks_on 0 record_stop 0 record_next 0
   DBG t=38118 cycle 41 chaos 0 rst_n 0 core_in_reset 0 fov 1 for 0 checks_on 0 record_stop 0 record_next 0
   ERROR run reset_both cycle 41: record presented beyond the 0 expected: 09ecb6a000000000000000000000000
   DBG t=39059 cycle 42 chaos 0 rst_n 0 core_in_reset 1 fov 0 for 1 checks_on 0 record_stop 0 record_next 0

A first change, clearing ``chaos`` with a non-blocking assignment, did not
help. Verilator ran the monitor after the test process's assignments at
that edge had taken effect, so the monitor still read ``chaos`` 0 and
``rst_n`` 0 at cycle 41, and seed 366 failed the same way. The change that
holds tells the monitor the cycle of that edge, which reads the same in
either order.

Change
======

``git diff b5e738d -- tb/`` on the commit of run full-11:

.. code-block:: diff

   @@ -142,6 +142,7 @@ module parula_fgu_tb;
      bit checks_on = 0;
      bit axi_checks_on = 0;
      bit chaos = 0;
   +  int chaos_end_cycle = -1;

      int record_error_count = 0;

   @@ -406,7 +407,7 @@ module parula_fgu_tb;
        field_transfer = field_present && field_out_ready;
        got = {field_out_error, field_out_last, field_out_data};

   -    if (chaos) begin
   +    if (chaos || cycle == chaos_end_cycle) begin
          brick_in_valid <= 1'($urandom);
          brick_in_data <= {$urandom, $urandom, $urandom, $urandom};
          brick_in_last <= 1'($urandom);
   @@ -1427,10 +1428,14 @@ module parula_fgu_tb;
        // random inputs with both resets released
        chaos = 1;
        wait_cycles(40);
   +    // The transfer at the edge that asserts the resets belongs to the random
   +    // phase. The stream monitor can run before or after this process at that
   +    // edge, so it is told the edge's cycle and judges only from the next one.
        @(posedge axi_clk);
        rst_n <= 1'b0;
        axi_rst_n <= 1'b0;
        chaos = 0;
   +    chaos_end_cycle = cycle;
        fork
          begin
            repeat (4) @(posedge clk);

At the edge that asserts the resets the monitor now always takes the random
branch, as it already did when it ran first. From the next edge on it judges
as before. The monitor draws its random numbers in that branch, so the
stimulus after the reset differs from the old bench's in the seeds where the
monitor used to run second.

Results
=======

Every run below is ``obj/bench +test=reset_both +period_ns=0.941176``
with ``+verilator+seed+N +verilator+rand+reset+2`` (the random start state
that the sign-off's gate-level runs use), on the RTL of b5e738d and on the
final netlist of run full-10, with the bench of b5e738d (before) and of
269d7ec (after).

.. list-table::
   :header-rows: 1

   * - design, seeds
     - bench of b5e738d
     - bench of 269d7ec
   * - RTL, seed 366
     - fails, cycle 41: record presented beyond the 0 expected
       (``09ecb6a0...``)
     - passes
   * - RTL, seeds 1 to 1,000
     - 998 pass; 366 and 597 fail at cycle 41 with a record beyond the 0
       expected
     - 1,000 pass
   * - final netlist of run full-10, seed 3
     - fails, cycle 41: record presented beyond the 0 expected
       (``2bc2932...``), as in the sign-off of run full-10
     - passes
   * - final netlist of run full-10, seeds 1 to 100
     - not run here; run full-9's record gives seed 3 as the only failure
       of seeds 1 to 60
     - 100 pass

Both failing seeds of the old bench are this race: the same cycle, the same
check, and a record that the design presents from its random start state.
No other seed failed, so no other fault showed.

The function checks of ``signoff run signoff/parula_fgu.toml --only
lock,design,bench,coverage,mutants`` (the CI step, on a clean checkout of
269d7ec) pass with the same figures as run full-10: every bench run passes,
lines 100% (502 of 502), branches 100% (156 of 156), mutants 30 of 30 and 20
of 20 in control logic. In the sign-off of run full-11 (``runs/full-11.rst``), gatesim's
``reset_both`` passes on the synthesized and final netlists from the random
starts of seeds 1 to 3 and from all ones.

Bad inputs
==========

The check must still fail on a design that breaks it. Two copies of the RTL,
outside the repository, hold a change in ``fgu_field_out.sv``
(``rst_before`` is ``rst`` delayed by one clock):

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - bench of b5e738d
     - bench of 269d7ec
   * - valid rises in reset
     - ``field_out_valid <= ~rst_before;`` in the reset branch: the valid
       is high for the first cycle of every core reset
     - fails: ``ERROR run reset_both cycle 771: field_out_valid high while
       the core is in reset``
     - fails: ``ERROR run reset_both cycle 757: field_out_valid high while
       the core is in reset``
   * - valid held in reset
     - ``field_out_valid <= field_out_valid & ~rst_before;``: a valid that
       is high when the core reset comes stays high for one cycle into it
     - every run of the bench passes
     - every run of the bench passes
   * - ready held in reset
     - the same on ``part_in_ready`` in ``fgu_particle_in.sv``
     - every run of the bench passes
     - every run of the bench passes

The command was ``obj/bench +verilator+seed+1 +test=reset_both
+period_ns=0.941176`` (the failing lines also show with the random start of
seed 3); for the two held copies all eleven runs were made at seed 1, as the
sign-off's RTL bench makes them. The cycle of the first failure moves from
771 to 757, because the monitor now draws its random numbers in the random
branch at the reset edge.

The two held copies survive because no run asserts the core reset, with the
checks on, in a cycle where ``field_out_valid`` or ``part_in_ready`` is high.
The first reset of ``reset_both`` comes before the checks are on, and the
later core resets of the reset runs come while that port is low. This is a weakness of the bench that
the race did not cause. It is listed in the design review (V24) and is left
for a later change of the bench, since this one is limited to the race.

What was not run
================

The held copies were run from the zero start state of seed 1 only. The
synthesized netlist was not run over new seeds here. Icarus was not used for
the main bench, which the sign-off builds with Verilator only.
