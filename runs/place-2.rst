==============================================
place-2: gain buffering and setup repair
==============================================

RTL as of the five-stage z stage and three-stage 2-D weights. Placement now
runs ``repair_design -buffer_gain 4`` and ``repair_timing -setup`` before the
clock tree. ABC still mapped at 941 ps, and the flow still timed ``scan_en``
at the functional period with no outside budget.

.. code-block:: text

   Place: cells 62483
   Place: slvt_pct 3.9
   Place: utilization_pct 59.5
   Place: wns_ps -367.9
   Place: tns_ps -130433.7
   [WARNING RSZ-0062] Unable to repair all setup violations.

Of the 1,431 failing endpoints, 1,150 were SE pins fed by the ``scan_en``
tree, which now arrives at about 1,060 ps. The remaining 281 were D pins.
The worst of those (-368 ps) was the squaring stage of the front end, where
the ``+`` of the sum and carry rows had been mapped by ABC as a chain of
majority gates, and ABC's 941 ps target left the datapath stages with no
room for wires, derates and scan flops.

The fixes for place-3:

- the front end's three final adders use the project's kept prefix adder,
  like the datapath;
- ABC maps to a 680 ps target;
- placement is timed with ``constraints/func.sdc``, where ``scan_en`` is held
  low as in sign-off's functional mode. The enable is quasi-static and
  sign-off times neither mode through it.
