=====================================================
full-13: port register skew, hold margin and power
=====================================================

Run full-13 is ``make signoff THREADS=14 SIGNOFF_RECORD=--record`` in a
clean clone of COMMIT with an empty build folder. The RTL, the constraints,
the limits and the testbench are run full-12's. Three flow scripts changed,
each at a miss of run full-12 (``runs/full-12.rst``): the port register
skew, the hold margin at FF and the power target.

RESULTS

Changes and their causes
========================

Port register leaves (design review V28)
----------------------------------------

Sign-off measures each register's clock arrival as the mean of its early
and late arrival, and holds every port register to 47.1 ps of the mean of
those over all registers of the clock. The port-leaf step of run full-12
read late arrivals at SS (``arrival_max_rise``) against that mean, which is
about 15 ps below the mean late arrival at the clock tree stage (5% early
and late derates on some 320 ps). It therefore moved leaves that were on
time and aimed every moved leaf about 15 ps ahead of where it meant to.
Read the same way (``runs/full-13/port_skew.tcl``: each register's early
and late arrival at SS averaged, against the mean over all the clock's
registers, on the placement estimate), trial c5's clock tree stage left the
moved particle port registers 44 ps ahead of the mean and the scan chain
ends in the status counters 39 ps after it:

.. code-block:: text

    PSKEW clk mean 317.1 registers 4442 ports 384 earliest -44.3 u_particle_in.port_data[21]$_DFF_P_ latest +39.3 u_status.g_counter[0].value[30]$_SDFF_PP0_ over_47.06 0

The step now reads late arrivals against the mean late arrival of all
``clk`` registers, takes output port registers and registers behind clock
gates too, and looks for a tap only in the leaf's own tree. Each move is
read at once and undone if it left its registers further from the aim.

Two attempts on the way failed and show why the tap is chosen as it is:

- Trial c8 moved all leaves together to the nearest net in a 20 ps window
  of the aim. Several brick leaves took the same net, whose driver then
  slowed, and every brick move came out 40 to 55 ps later than aimed and
  was undone.
- Trial c10 read each move at once but still chose by place alone. The
  brick leaves came out 11 to 15 ps later than before (the wire from a far
  tap), and single registers moved by their clock pins came 20 to 49 ps
  early, because the aim was reckoned from the leaf buffer's input, one
  buffer earlier than the register.

Trial c11, the committed step, reckons 0.45 ps a micron of wire from the
tap's driver (run full-11's brick leaves: 30 to 40 ps over 75 um) and aims
single registers from their own clock pins.

TRIAL_C11

Late gated branches (trial c6, not kept)
----------------------------------------

Most clock gates' branches arrived 10 to 26 ps after the ungated registers
at the start of the clock tree stage. Trial c6 moved each such gate to an
earlier ungated net where the setup slack into its branch allowed (8 of 35
gates). It gave 2,061 hold buffers against c5's 1,959 and +2.4 ps of hold at
FF against +3.9, and it left the status counters alone, since their enable
paths had no slack to give. It was taken out again.

Trunk buffers (trial c7, not kept)
----------------------------------

``-tree_buf BUFx8_ASAP7_75t_L`` on c6's script cut the clock power of the
clock tree stage's report (SS, default activity) from 3.07 to 2.96 mW, and
raised the mean insertion delay from 318 to 329 ps and the register arrival
spread from 128 to 136 ps. With the port register window as tight as it
was, it was not kept.

Hold margin and power recovery in the repair stage (V29, A7)
------------------------------------------------------------

The repair stage of run full-12 read +4.9 ps of hold at FF and did nothing,
since it treated only a negative slack as a miss. It now treats hold short
of 10 ps at SS or FF as a miss.

On run full-12's sign-off workload (``power/instances.tsv`` of its sign-off
run, TT), the registers, logic cells and data buffers that have a slower
twin drew 0.54 mW more than the twins would (every ``SDFHx1`` LVT to RVT:
-0.22 mW; every other LVT or SLVT cell off the clock network one step
slower: -0.32 mW). The repair stage now gives each such cell whose pins all
keep 40 ps of setup at SS, and whose outputs are at most 200 ps of slew,
its slower twin, then puts back the recovered cells of every path short of
20 ps round by round. A hold path short of the margin takes the slower twin
of one of its logic cells at a time before any buffer is added.

Trial r14 (the repair stage alone on a copy of run full-12's ``5_post``,
4 threads):

.. code-block:: text

    Repair: threshold_swaps 94 restored_for_hold 0 setup_goal_ps 15.0
    Repair: power recovery swapped 10150 cells
    Repair: power recovery round 0 restored 867
    ...
    Repair: power recovery round 10 restored 0
    Repair: hold_threshold_swaps 0
    Repair: power_recovery_swaps 8714 of 10150 restored 1436 undone_for_slew_or_cap 0 recover_slack_ps 40.0 recover_goal_ps 20.0

TRIAL_R

The flow's figure
-----------------

The post-route stage's ``port_register_skew_slow_ps`` was the latest port
register over the port registers' own mean, 35.0 ps in run full-12 where
sign-off read 55.1. It is now the port register furthest from the SDC's
mean clock arrival, as sign-off reads it.
