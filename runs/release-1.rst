==================
release-1: 1.0
==================

The release run is ``signoff run signoff/parula_fgu.toml --release -j 14``
in the clean clone of 4abb766 that made run full-6, on run full-6's build
and with the sign-off record that run wrote (``runs/signoff.csv``). It took
12 minutes.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 186 s
   PASS  clocks       16 of 16 items passed, 576 s
   PASS  drc          3 of 3 items passed, 687 s
   PASS  record       18 of 18 items passed, 0 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   figures: ... setup_slack_ns=0.000135 hold_slack_ns=0.010205 power_mw=73.761
   SIGNOFF PASS parula_fgu: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

Beside the 28 checks of run full-6, the release run judged ``record``: its
main figures lie within 2% of run full-6's. ``frozen``, ``rebuilt``,
``levels`` and ``faults`` have nothing to judge in this configuration, and
the kit has no antenna rules. Nothing is pending.

The hand-off views of this build were written by run full-6's ``make
views`` with the scripts of 4abb766: the GDS, LEF, netlist, SPEF, Liberty at
SS, TT and FF, the chip constraints and clock tables of both modes at each
corner. The LEF check passed on them, and each views session found the
block's and the chip's constraints within 0.001 ps on every port path.
