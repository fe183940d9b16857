=======================================
full-16: spare supply pins on the rails
=======================================

Run full-16 is ``make signoff THREADS=14`` in the repository at 41752c6
with an empty build folder, from 18:04 to 20:19 (109 minutes of flow by
``runs/full-12/stage_times.py``, then the sign-off steps). It was run
without ``SIGNOFF_RECORD``, so ``runs/signoff.csv`` stays run full-15's,
and ``make release`` was not run on it.

Against dd58ded one flow script changed: ``flow/spares.tcl`` joins each
spare's ``VDD`` and ``VSS`` pins to the block's supply nets as the spare is
created, before the gates and tie cells get ``dont_touch``. OpenROAD's
``global_connect`` skips a ``dont_touch`` cell (ODB-0383), so on dd58ded
the 864 gates and tie cells of the 48 groups had their 1,728 supply pins
on no net, and ``signoff``'s ``grid:pins`` and ``ir:run`` failed.

Outcome
=======

::

    PASS  grid         7 of 7 items passed, 39 s
    PASS  power        4 of 4 items passed, 368 s
    PASS  ir           2 of 2 items passed, 440 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS parula_fgu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: 8 passed, 0 failed

The grid and IR items (``report.json``)::

    grid:pins      0 supply pins are on no net of their kind (global_connect ties cells that were added late)
    grid:nets      0 kinds of supply net are missing
    ir:drop/VDD    1.7481 % (at most 3), 12.2 mV at u_buffer.u_half1_bank3.u_ram (99.62, 62.208)
    ir:drop/VSS    1.7341 % (at most 3), 12.1 mV at u_buffer.u_half0_bank3.u_ram (99.62, 105.024)

No flow log of the run holds an ODB-0383 warning (``grep`` over
``build/flow/logs``). On ``3_global.odb``, where the groups are created,
all 960 spares have both supply pins on a net (a probe script over the
database's instances, not committed).

The spare insertion stops with an error when a supply net is missing or
cannot take a connection. On ``3_slices.odb`` with ``VSS`` renamed it
stopped with ``spares: no GROUND net for the supply pins``; with ``VDD``
marked ``dont_touch`` the connection itself stopped with
``[ERROR ODB-0373] Attempt to connect iterm to dont_touch net VDD``. Its
check for a supply pin left open after the connection was not seen to
fail, since no input found here reaches it.

.. image:: full-16.png
   :width: 700

The routed layout of run full-16 on M2 to M7 (``final.png`` of the flow's
final stage).

Figures
=======

Sign-off figures against run full-15 (release 1.2, ``runs/full-15.rst``),
which had no spare pool:

.. code-block:: text

    figure                              full-15      full-16
    sign-off cells                       53,561       54,389
    cell area (um2)                     7,174.3      7,282.3
    setup slack (ps)                      +15.4        +15.7
    hold slack SS (ps)                    +31.7        +29.4
    hold slack FF (ps)                   +10.06        +9.53
    port register skew SS (ps)             32.2         30.0
    clock skew (ps)                       120.5        107.7
    clock pin slew TT (ps)                 45.5         53.9
    wire length (mm)                      324.2        324.5
    combinational power (mW)              9.542        9.497
    register power (mW)                   5.667        5.777
    clock power (mW)                      2.927        2.987
    logic, register, clock (mW)          18.136       18.261
    leakage (mW)                          1.079        1.078
    total power (mW)                      70.27        70.40
    IR drop (%)                            1.75         1.75

Hold at FF, +9.53 ps, is below release 1.2's aim of +10 ps (the flow's
repair stage reported +10.3 ps at FF on its own view). Logic, register and
clock power is 0.125 mW above run full-15's; how much of that is the pool
was not separated from the run-to-run change of placement and repair.

Flow summaries: repair stage setup at SS -30.6 to +15.7 ps, hold at FF
+7.4 to +10.3 ps, 9 port hold buffers, 20 nets rerouted, no router
violations.

Run time per stage (``runs/full-12/stage_times.py``), minutes::

    synth 4.1, floorplan 0.2, scan_swap 0.2, pdn 0.9, slices 0.3,
    place 7.2, cts 19.3, route 24.2, eco 25.8, post_route 10.5,
    post_repair 10.7, final 0.4, views 5.5; total 109.1

Not run
=======

- ``make release`` and a run with the record, from a clean clone.
- The ECO rehearsal (``runs/eco-1.rst``) on this final database.
