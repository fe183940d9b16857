==============================================
skew-1: useful skew at the clock tree stage
==============================================

Run full-7 (the fenced floorplan of release 1.1) reached +6.4 ps of setup
at SS after its repair stage, short of the +10 ps that release 1.1 aims at
(``runs/full-7.rst``). This record reads where its slack was short, and
judges a useful-skew step in the clock tree stage on full-7's placement at
the clock tree and global route stages.

Where the slack is short
========================

``runs/full-7-skew.tcl`` reads full-7's post-route database with its
extracted parasitics and gives, for each clock leaf net, the worst setup
slack at SS at its registers' data pins (capture), of the paths from their
clock pins (launch), and the worst hold slack at FF at their data pins. The
leaves whose capture slack is under 15 ps:

.. list-table::
   :header-rows: 1

   * - leaf net (registers)
     - capture
     - launch
     - hold at FF
   * - ``clknet_3_3_0_u_front_end.u_spline.clk_square`` (11)
     - -4.4 ps
     - +15.4 ps
     - +21.8 ps
   * - ``clknet_leaf_117_clk_regs`` (12, z stage)
     - +7.8 ps
     - +442.8 ps
     - +14.6 ps
   * - ``clknet_leaf_63_clk_regs`` (12, z stage)
     - +8.7 ps
     - +288.0 ps
     - +22.9 ps
   * - ``clknet_leaf_159_clk_regs`` (12, z stage)
     - +9.2 ps
     - +459.9 ps
     - +18.7 ps
   * - ``clknet_3_6_0_u_front_end.u_spline.clk_square`` (7)
     - +11.5 ps
     - +21.8 ps
     - +20.0 ps
   * - ``clknet_leaf_176_clk_regs`` (12, z stage)
     - +11.8 ps
     - +346.1 ps
     - +22.1 ps
   * - ``clknet_3_5_0_u_front_end.u_spline.clk_square`` (6)
     - +11.9 ps
     - +27.8 ps
     - +21.6 ps
   * - ``clknet_leaf_89_clk_regs`` (12, z stage)
     - +12.3 ps
     - +269.9 ps
     - +19.0 ps
   * - ``clknet_3_7_0_u_front_end.u_spline.clk_square`` (6)
     - +14.0 ps
     - +26.6 ps
     - +20.5 ps
   * - ``clknet_leaf_92_clk_regs`` (12)
     - +14.3 ps
     - +18.7 ps
     - +22.0 ps
   * - ``clknet_leaf_96_clk_regs`` (12, z stage)
     - +14.4 ps
     - +447.1 ps
     - +22.0 ps
   * - ``clknet_4_0__leaf_u_field_out.g_entry[0].clk_entry`` (10)
     - +14.7 ps
     - +713.8 ps
     - +11.1 ps

Two kinds of leaf are short. The z stage's leaves capture the Booth rows
with under 15 ps but launch with 270 to 460 ps to spare: a later clock at
those registers gives their capture paths what their launch paths do not
need. The spline's leaves (square, cube, scaled) are short both ways, since
each of its three cycles is full. The worst of them, the squaring register,
is short because its launch clock at the ``fraction`` registers comes 57 ps
after its own (``runs/full-7.rst``); those registers capture with more than
40 ps to spare, but their paths into the squaring registers have only about
15 ps of hold at FF.

The step
========

The clock tree stage (``flow/cts.tcl``) now has a useful-skew step after
the tree, the gate balancing, the AXI delay and the SRAM branch, and ahead
of the stage's repair. On placement parasitics:

- Registers that capture with less than 25 ps at SS get a BUFx4 of their
  own behind their leaf, placed at their centre, if the paths from them
  have two buffer delays (40 ps) more than they capture with, and their hold
  at FF keeps 10 ps after the buffer's 12 ps.
- A clock gate whose registers launch with less than 25 ps and capture with
  two delays of the buffer ahead of it more moves ahead of that buffer, if
  the hold of the paths from its registers keeps 10 ps at FF after 0.6 of
  that delay.
- Registers on port paths (the same list as the post-route stage's, now in
  ``flow/setup.tcl``) are left where the tree put them, since sign-off holds
  their arrivals within 5% of the period of their mean.

The stage's summary gives the buffers, their registers and the gates moved.

Trials on full-7's placement
============================

Each trial ran the clock tree stage on full-7's ``3_place.odb`` in a build
folder of its own (4 to 8 threads), and the first also the route stage up to
its global route, repair and incremental global route, where it was stopped
before detailed routing.

.. list-table::
   :header-rows: 1

   * - figure
     - full-7 (no step)
     - trial 1
     - trial 3 (committed form)
   * - step
     - none
     - leaf buffers only, no port register list
     - leaf buffers, gates, port registers kept (447)
   * - skew buffers, registers behind them
     - 0
     - 38, 106
     - 39, 111
   * - gates moved
     - 0
     - (no such rule)
     - 0 (the input gate: hold from its registers +14.8 ps at FF against a 30.3 ps buffer)
   * - clock tree stage, setup WNS at SS
     - -0.9 ps
     - +6.0 ps
     - +6.0 ps
   * - clock tree stage, hold at SS / FF / ports at FF
     - +12.3 / +6.1 / +9.8 ps
     - +12.3 / +6.1 / +9.8 ps
     - +12.3 / +6.1 / +9.8 ps
   * - hold buffers of the stage's repair
     - 1,255
     - 1,276
     - 1,277
   * - global route after its repair, WNS / TNS at SS
     - -18.7 / -57.5 ps
     - -0.3 / -0.3 ps
     - not run (run full-9 runs it)

Trial 2 stopped with an error before its step ran (a procedure that the
script called was not yet in ``flow/setup.tcl``) and gave no figure.

After the step the worst paths at the clock tree stage are the spline's
``scaled`` registers into the slot taps' ``differences_z`` (+6.0 ps) and
``fraction`` into ``square_high_first`` again. The spline stays the limit,
as the table above foresaw: its cycles are full both ways, and the only
register with room before it, ``fraction``, has no hold to give.

What was not run
================

No trial was routed in detail: the figures above stop at global route. The
detailed route, ECO, post-route and repair stages of this step, and its
sign-off, come from run full-9 (``runs/full-9.rst``).
