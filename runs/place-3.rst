==================================================
place-3: prefix adders in the front end, ABC at 680
==================================================

The front end's three final adders became the project's kept prefix adder,
ABC mapped to a 680 ps target, and placement was timed with
``constraints/func.sdc``.

.. code-block:: text

   Floorplan: core target 23692.1 um2 at 53%, die 191.214 x 127.440 um (aspect 1.5004)
   Place: cells 64628
   Place: slvt_pct 6.7
   Place: utilization_pct 59.0
   Place: wns_ps -59.9
   Place: tns_ps -659.8

Before setup repair the worst path was still -550 ps, and it stayed in the
same place after repair: the first stage of the shared spline unit.

.. code-block:: text

   Startpoint: u_front_end.stage_valid[2]$_SDFF_PN0_
   Endpoint: u_front_end.u_spline.square_first[38]$_DFF_P_
                               -59.9   slack (VIOLATED)

The path runs from the unit's input select (z, x or y, chosen by the load
pipeline) through a fanout of about 35 per fraction bit into the Booth rows,
the counter tree and the 40-bit adder of the square, all in one cycle. Every
other stage of the design met. The squaring stage gets a cycle of its own
input: the front end now loads in the accepting cycle, straight from the
particle port register, and registers the selected fraction before the
square. The taps are stable in the same cycles as before, so the latency
stays at 47 cycles.
