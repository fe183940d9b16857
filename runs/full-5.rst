================================
full-5: long-net buffers, routed
================================

Run full-5 is ``make signoff THREADS=14 SIGNOFF_RECORD=--record`` in a
clean clone of c6f7b90, on a copy of run full-4's build folder without its
views. Only the repair stage had changed, so the stages from synthesis to
the post-route stage were not run again. The run was stopped in the views
stage, once the repair stage's figures showed that sign-off would fail.

The repair stage put buffers halfway along the register inputs of the ten
endpoints that were short of the 5 ps margin and 30 um or more from their
drivers, all ``scaled`` registers of the spline unit. On estimated wires
the repair started from -39.0 ps and ended at +5.3 ps after sizing 38 cells.
After routing and extraction:

.. code-block:: text

   Repair: wns_ss_ps -10.6 -6.6
   Repair: hold_ss_ps 9.1 11.6
   Repair: hold_ff_ps 4.7 10.2
   Repair: long_net_buffers 10
   Repair: router_violations 0

The buffered endpoints were mended (``scaled[2][5]`` from -1.2 ps in run
full-4 to +7.6 ps), but ``scaled[2][12]``, which had more than 5 ps before
the stage and got no buffer, ended at -6.6 ps. Its last net also carries a
long wire (14.2 fF, 88 ps slew). The repair had changed cells in its cone,
and it reads the nets that it changes on estimated wires, which came out
11.9 ps better than the routed result here (6.7 ps in run full-4).

Commit 4abb766 raises the stage's setup margin to 15 ps, both for choosing
the endpoints that get a long-net buffer and for the sizing. Run full-6
takes it through sign-off. Estimating the changed nets from the global
route instead (``est::set_parasitics_src global_routing``) crashed
OpenROAD in ``insert_buffer`` (SIGFPE in ``dpl::Opendp::pointOffMacro``),
so the stage keeps the placement estimate.
