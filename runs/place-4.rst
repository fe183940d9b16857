=========================================
place-4: setup met at placement
=========================================

The front end now takes a particle's fractions in the accepting cycle,
straight from the port register, and registers the selected fraction before
the square. The taps appear in the same cycles as before, so latency is still
47 cycles.

.. code-block:: text

   Floorplan: standard cells 6956.7 um2 (scan flops at SDFH size), 8 macros 5617.9 um2
   Floorplan: core target 23725.7 um2 at 53%, die 191.376 x 127.440 um (aspect 1.5017), utilization 53.05%
   Scan: 4545 flops in 16 chains over 2 domains
   Place: cells 63704
   Place: slvt_pct 9.0
   Place: utilization_pct 58.6
   Place: wns_ps 9.2
   Place: tns_ps 0.0
   Slices: 516 registers inside their slices and in bit order
   Floorplan: utilization, outline, macros, pins, chains and layers as planned
   SCAN SHIFT 16 passed, 0 failed

Before setup repair the worst paths were a 32-bit status counter
(-482 ps) and the squaring stage (-451 ps); repair closed both.

.. list-table::
   :header-rows: 1

   * - figure
     - place-3
     - place-4
   * - WNS (ps)
     - -59.9
     - +9.2
   * - TNS (ps)
     - -660
     - 0
   * - placed cells
     - 64,628
     - 63,704
   * - SLVT share
     - 6.7%
     - 9.0%

What was not checked: the clock is ideal, so port budgets against the mean
clock arrival, hold and clock skew are not judged yet. The picture
(``place-4.png``) shows the z stage's pipeline registers spread through the
north strip and the SRAM channels rather than between the slices; timing met,
so they were left where the placer put them.
