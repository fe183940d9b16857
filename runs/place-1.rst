=====================================
place-1: first placement of the RTL
=====================================

The first complete RTL (shared front end, z stage in four cycles) went through
synthesis, floorplan, scan swap, power grid, slices and global placement. The
flow's own SDC still gave ``scan_en`` a 470 ps input delay at the functional
period, and ABC mapped at the full 941 ps target.

.. code-block:: text

   Floorplan: core target 21763.8 um2 at 53%, die 183.384 x 122.310 um (aspect 1.4993)
   Scan: 3893 flops in 16 chains over 2 domains
   Place: cells 52092
   Place: slvt_pct 7.3
   Place: wns_ps -1038.3
   Place: tns_ps -1542579.6

Every one of the worst paths started at ``scan_en``. ``repair_design`` had
buffered its 3,900 loads as a string of 21 BUFx16f in series, so the enable
arrived at the last SE pin after 1,905 ps. Behind it, the worst register path
was the front end's squaring stage at about -80 ps.

The fix for the next run was gain buffering (``repair_design -buffer_gain``)
for wide nets, ``scan_en`` with no outside budget, and setup repair at
placement.
