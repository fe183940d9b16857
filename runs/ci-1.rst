==============================
ci-1: CI time on a clean clone
==============================

CI ran its steps one after the other, and its flow went through the whole
placement stage. Earlier CI runs took 30 to 38 minutes on a clean clone,
against the aim of 20.

We timed the flow stages at 3 threads on a copy of a build folder that
already held the synthesized netlist of the RTL of commit ab23c7e, on a
machine shared with a detailed route on 8 threads and other runs. The stages
and their logs:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - what takes it
   * - floorplan, scan swap, grid, slices
     - 23, 21, 69 and 22 s
     - ``pdngen`` and the grid check
   * - placement: global placement and scan stitch
     - 735 s
     - the two timing-driven ``repair_design`` passes inside
       ``global_placement``, on one core
   * - placement: port buffers, repair, detailed placement
     - 80 s
     -
   * - placement: setup repair, detailed placement, reports, picture
     - 379 s
     - ``repair_timing`` from -948 ps (1,658 endpoints)
   * - slice and floorplan checks
     - 12 and 14 s
     -

The first clean clone below timed the other steps: synthesis (346 s, Yosys
and ABC on one core), the function checks (373 s at 2 threads), the
four-state simulation (14 s), the scan shift simulation (58 s) and the early
sign-off (183 s at 2 threads). One after the other, with the whole placement
stage, they come to about 38 minutes.

Placement past the scan stitch gives CI nothing that the requirements ask of
it, so the stage is cut there. ``flow/global_place.tcl`` holds the commands
up to the stitch and writes ``3_global.odb`` and ``3_global.v``, and
``make ci-flow`` stops at it, with the slice and floorplan checks on that
database. ``flow/place.tcl`` sources the first part in its own session and
goes on as before, so ``make place`` runs the same commands in the same
order. CI then runs the flow and the function checks side by side, and the
shift simulation beside the early sign-off, which takes the function lane's
threads once that lane is done. The second clean clone, on the final
``scripts/ci.sh``, printed:

.. code-block:: text

   ci: signoff_function passed in 418 s
   ci: four_state passed in 17 s
   ci: flow passed in 1292 s
   ci: scan_shift passed in 52 s
   ci: signoff_early passed in 108 s
   ci: 1400 s in all
   ci: 7 passed, 0 failed

Its flow step was synthesis 386 s, floorplan to slices 116 s, global
placement and stitch 750 s, and the two checks 38 s.

.. list-table::
   :header-rows: 1

   * - CI
     - threads (flow, function)
     - ``.ci/run`` in all
   * - before the cut, one step after the other (sum of the times above)
     - 3, 2
     - about 38 min
   * - clean clone, commit 127453b (early sign-off on 2 threads, 183 s)
     - 3, 2
     - 1,436 s (23.9 min)
   * - clean clone, commit 3c1a7d9 (early sign-off on 5 threads, 108 s)
     - 4, 2
     - 1,404 s (23.4 min)
   * - clean clone, commit 3dfa359 (the RTL and slices of run full-2)
     - 5, 3
     - 1,338 s (22.3 min); flow 1,253 s

Both clean clones ran ``.ci/run`` with an empty ``HOME`` and the machine's
tool variables, beside other runs, and with no locked limits beside them,
so ``lock`` was not applicable. CI itself pins 5 and 3 threads.

The aim of 20 minutes is not met. Synthesis and global placement alone take
about 19 minutes, nearly all of it on one core, so more threads do not help.
Getting under 20 would need a faster global placement (one timing-driven
pass, say), which changes the placed database and is a flow decision that
this change does not make.

``make place`` after the cut, on a second copy of the same build folder at 3
threads, wrote a ``3_place.odb``, ``3_place.v`` and ``3_place.def`` byte-equal
to those from before the cut, and the same log (1,232 s against 1,194 s).

The placement of the timing run (RTL of commit ab23c7e) ended at WNS
-436.1 ps, TNS -16,570 ps, on the status counters (``u_status.g_counter[0].value[3]`` to ``value[31]``),
where run place-4 met setup. Synthesis had rebuilt each counter's
``value + 1`` as a ripple chain, which setup repair could not always undo.
The counters now increment through the prefix adder (commit 9831635), and
the placement of run full-2 starts its repair at -405.9 ps in the front end
instead.
