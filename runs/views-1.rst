=================================================
views-1: chip constraints and clock arrival
=================================================

The block's own constraints count every port budget from the clock arrival
at the register nearest the mean arrival (``-reference_pin``). The chip
integrator sees only the Liberty model and the LEF, so run views-1 writes
the same budgets against the clock edge at the block's clock ports, one file
per mode and corner, and checks them against the block's own timing.

Run views-1 is ``flow/views_corner.tcl`` of commit 8f1525e in six sessions
(``func`` and ``shift`` at SS, FF and TT, 2 threads each, about 2 minutes
a session), then ``flow/views.tcl`` and ``scripts/check_lef.py``, each run
directly with the Makefile's environment on the routed layout of run full-3
(``6_final``, whose stage hashes match the flow of bf2afcc). No ``make``
stage ran. Timing is on the flow's own SPEF (``6_final.spef``), so the
figures differ from sign-off's, which extracts afresh (sign-off put the
mean ``clk`` arrival at SS at 285.4 ps, this run at 264.8 ps).

Translation
===========

OpenSTA takes the reference register's late arrival for a ``-max`` delay and
its early arrival for a ``-min`` delay, on inputs and outputs alike, so the
delays move by those and not by the mean. On ``clk`` at SS in ``func`` the
reference arrives at 245.3 ps early and 284.4 ps late (mean 264.8). The
particle input budget of 612 ps becomes an input delay of 896.4 ps
(``-max``) and 245.3 ps (``-min``), and the field output budget of 612 ps an
output delay of 327.6 ps (``-max``) and -245.3 ps (``-min``). Moving by the
mean instead would put every port path 19 to 20 ps off at SS on either
clock, as follows from the figures below (not run).

The first version held both modes in one session. With ``func.sdc`` read
first, OpenSTA 26Q2 found no path from ``part_in_valid`` or ``scan_in`` in
the shift mode, both of which a session of ``shift.sdc`` alone times. Each
session now holds one mode, and the functional one also writes the corner's
Liberty model, which has run full-3's size at every corner.

Clock arrival
=============

Times in ps from the clock edge at the port, a register's arrival midway
between early and late. Port registers are those on paths from inputs and
to outputs with a clocked budget.

.. list-table:: Functional mode
   :header-rows: 1

   * - corner
     - clock
     - registers
     - insertion delay (mean)
     - port registers
     - earliest
     - latest
     - reference early / late
   * - SS
     - ``clk``
     - 4,442
     - 264.8
     - 383
     - 247.2
     - 323.4
     - 245.3 / 284.4
   * - SS
     - ``axi_clk``
     - 64
     - 295.7
     - 60
     - 290.8
     - 298.6
     - 277.0 / 315.5
   * - TT
     - ``clk``
     - 4,442
     - 199.4
     - 383
     - 187.4
     - 241.9
     - 185.6 / 213.1
   * - TT
     - ``axi_clk``
     - 64
     - 218.2
     - 60
     - 215.1
     - 220.1
     - 204.4 / 232.1
   * - FF
     - ``clk``
     - 4,442
     - 161.9
     - 383
     - 153.1
     - 194.7
     - 150.6 / 173.2
   * - FF
     - ``axi_clk``
     - 64
     - 172.9
     - 60
     - 170.9
     - 174.3
     - 162.3 / 183.6

In the shift mode OpenSTA clocks only 2,408 of the ``clk`` registers and 16
of the ``axi_clk`` registers, and the means over those are 254.2 and 291.3 ps
at SS, 192.9 and 215.6 ps at TT, and 157.9 and 171.4 ps at FF.

Agreement
=========

Worst slack in ps with the block's own constraints and with the chip
constraints. Every path from an input or to an output is compared by start
and end (912 in ``func``, 532 in ``shift``), and the largest difference
was 0.001 ps in every session.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup from inputs
     - setup to outputs
     - hold from inputs
     - hold to outputs
   * - func, SS
     - 76.998 / 76.997
     - 64.166 / 64.166
     - 17.953 / 17.954
     - 103.408 / 103.408
   * - func, TT
     - 149.921 / 149.921
     - 137.464 / 137.464
     - 16.889 / 16.889
     - 70.223 / 70.224
   * - func, FF
     - 188.307 / 188.306
     - 172.590 / 172.590
     - 10.531 / 10.530
     - 51.049 / 51.050
   * - shift, SS
     - 941.157 / 941.157
     - 5681.557 / 5681.557
     - 37.110 / 37.111
     - 106.595 / 106.595
   * - shift, TT
     - 941.367 / 941.367
     - 5761.962 / 5761.962
     - 18.759 / 18.759
     - 71.777 / 71.777
   * - shift, FF
     - 941.022 / 941.022
     - 5803.747 / 5803.747
     - 8.463 / 8.463
     - 51.864 / 51.864

The LEF check passed on the abstract (489 signal pins for 489 ports, VDD and
VSS on M7, 191.376 x 127.44 um). How each check was seen failing is in
``checks.rst``.

Open
====

- The ``clk`` port registers reach 323.4 ps at SS, 58.6 ps after the mean.
  These are the scan chain ends of run full-3's open ``clocks`` finding.
- The two clock trees differ in insertion delay by 30.9 ps at SS (264.8 and
  295.7 ps), where the plan balances them to one.
- In a session of ``shift.sdc`` alone, ``check_setup`` reports 3,666
  unconstrained endpoints, among them most outputs. The shift-mode figures
  above cover only the registers that OpenSTA clocks there. This was not
  looked into further.
- ``make views`` itself did not run, because the stages before it would
  have been rebuilt. The Makefile's view variables were only expanded.
