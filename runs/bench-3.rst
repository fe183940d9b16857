==============================================
Bench run bench-3: the reset pins at time zero
==============================================

Each reset pin reaches its domain through ``fgu_reset_sync``, two flops that
clear on the falling edge of the pin and release two clock edges after it
rises. Every register behind them has a synchronous reset. The testbench
keeps its own model of both synchronizers (``core_in_reset``,
``axi_in_reset``), which starts in reset, and its checks read that model to
know when a domain is in reset.

Run bench-2 left one fault of the testbench open (design review V26). From
random start states the RTL failed 74 of 300 seeds of ``reset_ports`` at
cycle 3, always with the same line:

.. code-block:: text

   ERROR run reset_ports cycle 3: AXI ready or response valid high while the AXI logic is in reset
   run reset_ports: 1 errors, largest latency 47 cycles
   BENCH FAIL 1 errors in run reset_ports

Every simulation below is the sign-off's own Verilator build of the bench
(``--timing --x-initial unique --x-assign unique``, ``-DFUNCTIONAL``, with
its SRAM model), taken from a ``signoff run --only bench`` and run as
``bench +verilator+seed+N +verilator+rand+reset+2 +test=RUN
+period_ns=0.941176`` from a scratch copy of the repository, unless it names
a ``signoff run``.

Cause
=====

The sequencer drove ``rst_n`` and ``axi_rst_n`` low at time zero in every
run except ``reset_both``. A pin that is low from the start never falls, so
the synchronizer's ``negedge reset_n`` never fires. From the zero start this
does no harm, because the flops already hold 0. From a random start, a
synchronizer whose second flop starts at 1 keeps its domain out of reset
until the first rising clock edge (470.6 ps, cycle 1), where its reset
branch clears it. At that edge every register behind it takes its next value
from the random state instead of its reset value. In silicon a low reset
level holds an asynchronous flop cleared from power-up, so the design is not
at fault.

Only the AXI side shows it. ``clk`` rises again at cycle 2 with the core
reset in effect, which clears the core outputs before the stream checks
first read them at cycle 3. ``axi_clk`` rises only at cycles 1 and 3. The
checks come on at the second falling ``clk`` edge (1,882 ps), so the first
``axi_clk`` edge that they judge is cycle 3, and ``awready``, ``wready`` and
``arready`` still hold what the random state gave them at cycle 1. The
bench's model has the AXI logic in reset since time zero, and the check
fails whenever one of them is high.

The failing seeds depend only on the start state. Each of the ten runs that
start this way failed at the same 23 of seeds 1 to 100 (1, 2, 4, 8, 10, 11,
14, 25, 36, 37, 40, 54, 69, 71, 73, 75, 79, 80, 84, 86, 90, 97 and 99), and
``reset_ports`` failed at these too. ``reset_both`` starts with both pins
high for its random phase and asserts them later with a real edge, and it
passed every seed.

Fix
===

We keep the check and mend the start. Both pins now start high and fall
10 ps after time zero, well ahead of the first clock edge. The fall clears
the synchronizers in the RTL and in the bench's model at the same time,
whatever their start, so every register behind them takes its reset value at
the first edge. The other way out, a model that follows the RTL from any
start, would have left the AXI outputs unjudged at cycle 3.

.. code-block:: diff

        void'($urandom(seed + 1000 * test_name.len()));
   -    rst_n = (test_name == "reset_both");
   -    axi_rst_n = (test_name == "reset_both");
   +    rst_n = 1'b1;
   +    axi_rst_n = 1'b1;
   ...
        scan_in = '0;
   +
   +    // Power-on reset
   +    // Both pins start high and fall 10 ps later, ahead of the first clock
   +    // edge, so that the synchronizers see a falling edge. From a random
   +    // start, a pin held low since time zero clears them only at their first
   +    // clock edge, one edge later than the model above.
        if (test_name != "reset_both") begin
   +      #10ps;
   +      rst_n = 1'b0;
   +      axi_rst_n = 1'b0;
          wait_cycles(2);
          checks_on = 1;
          axi_checks_on = 1;

The changed lines do the following:

- The two assignments at time zero now drive both pins high in every run.
  They gave 1 before only for ``reset_both``, which therefore starts as it
  did.
- ``#10ps`` and the two assignments of 0 give every other run its falling
  edge. They come ahead of ``wait_cycles(2)``, which waits for the falling
  ``clk`` edges at 941 ps and 1,882 ps, so the checks come on in the same
  time step as before and no draw of ``$urandom`` moves.
- The label and the comment say why the pins rise first.

No check was added, changed or removed. From the zero start, which the
sign-off's RTL bench uses, each of the twelve runs at seed 1 prints the same
lines with the old and the new bench. The only difference is the
sign-off's probe of ``rst_n``, which counts 10 ps more time high in every
run but ``reset_both`` (``SIGNOFF reset 20928.460`` becomes ``20928.470``
ns in ``reset_ports``).

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - run
     - random starts
     - bench of e72b0bd
     - this bench
   * - ``reset_ports``
     - seeds 1 to 300
     - 226 pass, 74 fail at cycle 3
     - 300 pass
   * - ``workload``, ``edges``, ``saturate``, ``range``, ``malformed``,
       ``backpressure``, ``axi``, ``reset_core``, ``reset_axi``,
       ``two_offers``
     - seeds 1 to 100 of each
     - 77 pass of each, the same 23 seeds fail at cycle 3
     - 100 pass of each
   * - ``reset_both``
     - seeds 1 to 100
     - 100 pass
     - 100 pass

The sign-off's own checks of the new bench ran as one ``signoff run
signoff/parula_fgu.toml --only design,bench,coverage,mutants,faults,gatesim
-D build=... -j 5`` from a scratch copy of e72b0bd with the new bench, the
build folder being that of run full-15 (dfb043a, whose RTL and tests are
those of e72b0bd):

.. code-block:: text

   PASS  design       14 of 14 items passed, 48 s
   PASS  bench        16 of 16 items passed, 115 s
   PASS  coverage     3 of 3 items passed, 126 s
   PASS  gatesim      24 of 24 items passed, 277 s
   PASS  mutants      2 of 2 items passed, 350 s
   PASS  faults       8 of 8 items passed, 313 s
   SIGNOFF PARTIAL parula_fgu (not signed off): 6 passed; not run: lock, ...

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - result
   * - coverage
     - lines 502 of 502, branches 156 of 156
   * - mutants
     - 30 of 30 and 20 of 20 in control logic, with the same draw and
       verdicts as the release run of run full-15
   * - faults
     - 8 of 8 caught by ``reset_ports``, each at the same first cycle and
       with the same error count as in the release run of run full-15
       (``cycle 47: reset trial 1 ... awready 1`` for the held
       ``awready``)
   * - gatesim
     - the twelve runs on run full-15's synthesized and final netlists,
       each from the random starts of seeds 1 to 3 and from all ones

What was not run
================

``.ci/run`` was not run. CI reaches the bench only through ``signoff run
--only lock,design,bench,coverage,mutants``, whose plusargs and command line
are unchanged, and every part of that step but ``lock`` was run above. The
faults were run from the zero start of seed 1 only, as the sign-off runs
them, and the netlists from no random starts beyond those of ``gatesim``.
The four-state bench in ``tests/four_state/`` has its own start and was
neither changed nor run.
