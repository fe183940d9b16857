=================
Parula-FGU design
=================

Parula-FGU is the particle-mesh field gather engine of one compute tile, a
flat ASAP7 macro closed at 1.0625 GHz.

* `Plan <plan.rst>`_ is the specification, with the arithmetic, pipeline,
  memories, clocks, resets, floorplan and the derived sizes and margins.
* `Interface <interface.rst>`_ gives every port, protocol and register, with
  the outcome wherever requests meet.
* `Integration <integration.rst>`_ has the notes for the chip team.
* `Design review <design_review.rst>`_ keeps the failing cases found in review
  and what covers each.
