========================
Parula-FGU design review
========================

The plan was reviewed by working concrete cases through it, and every fault
that could be shown with a failing case was fixed in the plan before design
work. Rows R1 to R10 are the faults found in the architecture plan and rows S1
to S4 those found in the specification that followed. Rows A1 to A7 come
from working the same kind of cases through later changes of the
architecture (the shared front end, the adder mapping and the clock tree), rows V1 to V12
from the sign-off runs full-1 to full-6 and the work between them, rows V13
to V19 from release 1.0, its layout and its hand-off, and rows V20 to V26
from release 1.1's runs and its testbench, V27 to V31 from runs full-12 to full-15
and the trials between them, and V32 to V34 from the records of release 1.2
and the spare-cell work that followed. The last column names the testbench run, flow check
or sign-off run that covers each one.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The field port presented a record two cycles after ready was high and
       counted it as delivered. A sink that lowers ready right after a
       presenting cycle loses the record, and a sink that waits for valid
       before raising ready never gets one.
     - serious
     - ``field_out_valid`` is high for one cycle at a time, and the registered
       ready of that cycle decides whether the record is presented again or
       the next one follows.
     - testbench run backpressure
   * - R2
     - A four-entry particle queue let particles wait. With ``part_in_valid``
       held high the second particle is taken in cycle 1 and its record
       appears in cycle 78, 77 cycles against the limit of 53.
     - serious
     - ``part_in_ready`` rises only when the sequencer will take the particle
       within a few cycles and its brick is loaded. Latency is reported as the
       largest over the sustained run.
     - latency figure of the testbench run workload
   * - R3
     - An out-of-range particle marked last either never frees its half,
       which blocks the next brick, or walks outside the brick (bx = by = 15
       addresses word 433 of a 256-word macro).
     - serious
     - An out-of-range particle keeps its slot and reads no SRAM, and a half
       is released when the last particle leaves the sequencer.
     - testbench run range
   * - R4
     - An AXI reset alone lowers ``enable``, and a particle already taken for
       a brick that had not arrived then never starts.
     - serious
     - A particle is accepted only once its brick is loaded, and ``enable``
       stops the loader only between bricks.
     - testbench run reset_axi
   * - R5
     - Events crossing from ``clk`` to ``axi_clk`` as toggles are lost. Two
       out-of-range particles in consecutive ``clk`` cycles flip the toggle
       twice within one ``axi_clk`` period and the count does not move. A
       reset of one side alone makes a false event.
     - serious
     - Counters and sticky bits stay in the ``clk`` domain and are read over
       timed paths. Commands cross as toggles into the faster core only, and
       either reset clears both ends of each pair.
     - testbench runs range and reset_both
   * - R6
     - The start rule waited for the taps before the sequencer started, which
       delays the record by four cycles (cycle 51 instead of 47).
     - minor
     - The taps are needed only when the first column reaches the z stage.
     - latency figure of the testbench run workload
   * - R7
     - The plan counted 50 inputs per SRAM. Each macro has 74 (58 of them
       switching), each with 50 ps setup and hold.
     - minor
     - Corrected. The address setup from the sequencer is checked with the
       early SRAM clock offset in place.
     - run full-1 (``runs/full-1.rst``): worst SRAM input setup at SS
       +299.5 ps after the tree and +296.8 ps at sign-off (sequencer address
       +400.3 and +386.8 ps), worst hold at FF +58.3 and +57.5 ps. Estimates
       on the typical SRAM view.
   * - R8
     - The plan named M2 to M7 for routing where M1 to M7 are allowed.
     - minor
     - Routing stays within M1 to M7 and the router starts at M2.
     - floorplan check in CI on the routing layers
   * - R9
     - The chip's M8 and M9 grid adds its own drop to the block's 3%.
     - serious as raised
     - No change. The 3% per rail belongs to this block, which is the
       project's only level, and the integration notes give each rail's
       current so that the chip can budget its own grid.
     - ``signoff`` ir, run full-1: 3.47% on VDD (half 1) and 3.46% on VSS
       (half 0) at the bank 3 SRAM pins against 3%, open. Estimates, with
       3.5 mW assumed per SRAM.
       The M6 straps over the macros have since been doubled, not yet
       routed.
   * - R10
     - M5 and M7 run north to south, so wires from east to west over the
       macros have only M6, and about 220 of them cross bank 3.
     - minor
     - The plan names M6 for them and keeps its strap pitch loose over the
       macros, which leaves about 300 tracks.
     - global route congestion map over the macro block, run full-1
       (``runs/full-1-m6.png``): no overflow, 151 to 155 of 650 M6 tracks
       free at bank 3 with the derating and straps counted, 270 to 278 routed
       M6 wires across it.
   * - S1
     - A registered ``part_in_ready`` that stays high takes a particle that
       was never reserved. With an idle engine and A and B back to back, the
       engine sees A one cycle late, ready falls only in cycle 2 and B
       transfers in cycle 1. B then waits for A's columns (latency about 77),
       has no output slot, and if A was the last of its brick B is taken
       without its brick, so an AXI reset can leave B never completing.
     - serious
     - ``part_in_ready`` is a one-cycle pulse, the registered valid tells
       whether it transferred, and the source holds ``part_in_valid`` until
       the transfer.
     - testbench run two_offers
   * - S2
     - With a pulsed ``field_out_valid`` in cycles 0, 2 and 4, a sink that
       registers valid and answers with a one-cycle ready in cycles 1, 3 and
       5 never transfers, and the engine stops.
     - serious
     - The sink must keep ``field_out_ready`` high, once raised, until a
       transfer.
     - testbench runs two_offers and backpressure
   * - S3
     - A core reset in the middle of a brick with ``enable`` left at 1
       restarts the loader's beat count in the middle of the stream, so every
       later brick is misaligned.
     - serious
     - After a core reset both input readies stay low until the core has seen
       ``enable`` low and then high. Software restarts both streams at a
       brick boundary before setting ``enable``.
     - testbench run reset_core
   * - S4
     - The tap tolerance allowed a uniform potential to produce a field. With
       each tap rounded to nearest on its own, the difference taps at
       f = 5/16 sum to +1 unit.
     - serious
     - The weights are rounded once, to ``u`` at 11 fraction bits, and the
       difference taps are formed from ``u`` without further rounding, so
       they sum to zero for every fraction. The 2-D weights that carry a
       difference are differences of two rounded products of ``u``, so they
       sum to zero too, and a uniform potential gives no field in any
       component.
     - model self-test ``python3 model/fgu_model.py --self-test``
   * - A1
     - After the front end was changed to share one spline unit over z, x
       and y, the y taps become stable in cycle 8, exactly when the 2-D
       weights of the first column read them. One cycle less in the z stage
       or one more in the weights would read the previous particle's taps
       without any test of a single unit failing.
     - serious
     - ``fgu_front_end`` refuses to elaborate unless
       ``1 + 3 + Z_LATENCY - W2_LATENCY >= FRONT_XY_LATENCY``.
     - elaboration check in every build, testbench run workload
   * - A2
     - The ready outputs are flops with a synchronous reset, so a transfer
       offered in the cycle in which a reset pin falls still completes at the
       next edge and is then dropped by the logic in reset.
     - minor
     - No change in the logic, because the particle and field ports must
       come straight from flops. The interface specification counts that
       transfer as one in flight, lost like every other by the reset.
     - testbench runs reset_core, reset_axi and reset_both
   * - A3
     - A flattened synthesis rebuilt the explicit Kogge-Stone adders as
       chains of majority gates (placement run place-2, -368 ps in the front
       end's squaring stage).
     - serious
     - Every final adder is the project's prefix adder with its levels kept,
       and ABC maps to 680 ps.
     - placement run place-3
   * - A4
     - The keep on every prefix level of ``fgu_prefix_adder`` holds each bit
       through ABC and through every later clean. Bits that no sum reads
       (the last level's propagate, the top generate, the upper sums that a
       parent drops, the folded bits of an incrementer) therefore stay as
       cells with no load: 2,076 dead cells in run full-11. Dropping the
       keep before mapping lets ABC fold the trees back into chains (A3).
     - minor
     - The keep is released after ABC has mapped the design, and the clean
       that follows removes every cell from which no register, clock gate,
       macro or port can be reached. The mapping of every used carry is the
       one that ABC built with the keep in place.
     - synthesis statistics (2,076 fewer cells than 1.1), equivalence in
       every sign-off run, run full-12
   * - A5
     - The clock tree builder gave every leaf a ``BUFx8`` and 149 dummy
       loads, which took 3.10 mW of the 3.58 mW clock power in run full-11.
       With ``BUFx4`` leaves and no dummy loads, the gated branches arrive
       about 40 ps ahead of the ungated registers, and each register pair
       across the two would take hold buffers.
     - minor
     - Leaves are ``BUFx4`` (12 registers within 30 um), and the clock-gate
       step that already exists puts 20 ps buffers ahead of each early gate
       until its registers meet the ungated mean. The clock nets are still
       repaired to 60 ps of slew at SS.
     - clock tree trials c1 to c4; run full-12 (clock slew met, port
       register skew failed, V28)
   * - A6
     - The ports are timed from the core mean, so an input port register
       clocked late needs hold buffers for all of its lateness. In run
       full-11 the brick port registers hung on leaves fed over 75 um of
       wire and arrived 30 to 40 ps after the mean (736 hold buffers). A
       leaf moved to an earlier net could also leave its gate, or be fed
       from its own subtree.
     - minor
     - A leaf of the ungated ``clk`` tree whose input port registers arrive
       more than 5 ps after the mean moves to the nearest ungated tree net
       that should bring them 10 ps ahead of it. Only nets that arrive before
       the leaf's own input are taken, and a move that leaves the registers
       further from that aim is undone. The other registers of the leaf
       move with it, and the stage's setup and hold repair follows.
     - clock tree trials c2 and c4; run full-12 (port register skew
       failed, V27)
   * - A7
     - Release 1.1's repair stage only made cells faster. On run full-12's
       workload the registers, logic cells and data buffers that have a
       slower twin of the same footprint drew 0.54 mW more than those twins
       would, against 0.40 mW still to recover. A slower cell lengthens
       setup paths, and its slower edge can break a slew limit.
     - minor
     - After the setup swap, each register, logic cell and data buffer whose
       pins all keep 40 ps of setup at SS and whose outputs are at most
       200 ps of slew takes its slower twin (SLVT to LVT, LVT to RVT); clock
       tree cells and clock gates keep theirs. The recovered cells on every
       path short of 20 ps then go back, round by round; a new slew or
       capacitance violation undoes the whole recovery. In run full-13 the
       clock tree test asked every pin, so no register was recovered
       (register power unchanged at 5.843 mW); the head asks outputs only,
       not yet in a full run.
     - trials r13 and r14; run full-13 (``runs/full-13.rst``)
   * - V1
     - The sign-off ``rtl`` check of run full-1 found the next states of
       ``u_front_end.u_spline.scaled[0][12]`` to ``scaled[3][12]`` different
       from the RTL. Bit 1 of a square is always 0, and the cube's counter
       tree always gives sum bits 62:61 = 2'b11 and carry bit 62 = 0, so five
       registers of the spline unit only ever hold a constant. Synthesis
       removed ``cube_sum_second[62]`` and used the constant 1 in its place,
       and tied the inputs of ``cube_sum_second[61]``,
       ``cube_carry_second[62]`` and ``square_first[1]`` to constants. The check
       compares next states from a free register state, in which the RTL's
       bit 62 can be 0, so the top bit of every numerator differed. Only
       start states that the pipeline never reaches were affected.
     - minor
     - These bits are no longer stored, and the third cycle puts the
       constants back (an RTL change after freeze). Four flip-flops leave
       the netlist, and none in the spline unit has a tied input any more.
     - signoff rtl on the resynthesized netlist, front-end unit test over
       all 2^20 fractions, signoff bench
   * - V2
     - The slice plan held 516 registers of the four datapath units (bank
       capture, ``phi``, the two column sums and the accumulators). The
       other 1,784, the z stage's pipeline among them, were left to the
       placer and spread through the north strip and the SRAM channels
       (run place-4's picture).
     - serious
     - Every register of the buffer, align, z stage and xy stage is in a
       slice, data bits by arithmetic weight, Booth digits and controls in
       the middle bands. The slice check finds the units' registers by
       hierarchy, with no exemption list.
     - placement run place-5 (``runs/place-5.png``), slice check on the
       final layout of run full-2
   * - V3
     - Run full-1 left four checks open with their fixes committed but not
       routed: a tie cell on 146 pins and nine ``scan_out`` ports without a
       buffer, clock-pin slew at TT (121.7 ps against 60), static IR drop at
       the SRAM pins (3.47% against 3%) and the ``RANGE`` counter that
       gate-level simulation found.
     - serious
     - Tie fanout repair and port buffers at placement, smaller clock leaf
       clusters with clock-net repair to 60 ps, SRAM straps on M6 at twice
       the core pitch, the counter on the registered start pulse.
     - run full-2: electrical, IR (1.75% and 1.73%), gate-level bench and
       ``rtl`` pass. Clock-pin slew at TT was still 132.0 ps on 76 pins,
       on leaves that the tree builder spread over 100 um (row V9)
   * - V4
     - Run full-1 was put together from the scripts of three commits, so
       none of its figures comes from one commit.
     - minor
     - Sign-off is one ``make signoff`` from a clean checkout of one commit,
       at a pinned thread count.
     - run full-2 (``runs/full-2.rst``)
   * - V5
     - In the chip's flat timing, hold at the block's edge reads a few
       picoseconds worse than in the block alone, and run full-1 kept no
       margin for it on the port paths.
     - minor
     - The plan keeps 6 ps of hold at FF on every path from an input or to
       an output. The tree, route and ECO stages report it, and the ECO
       stage repairs when it falls short.
     - run full-2: the ECO took the port paths from +2.8 ps to +11.5 ps at
       FF
   * - V6
     - CI took 30 to 38 minutes on a clean clone against the aim of 20,
       most of it in the placement stage.
     - minor
     - CI's flow stops after global placement and the scan stitch, and the
       flow and function checks run side by side.
     - run ci-1: 23.4 minutes, over the aim. Synthesis and global
       placement alone take about 19 minutes on one core.
   * - V7
     - No placement picture showed the units against the data flow.
     - minor
     - ``flow/slice_image.tcl`` draws the units in colors with a legend
       and the slice regions outlined.
     - ``runs/place-5.png``
   * - V8
     - The status counters' ``value + 1`` was rebuilt by synthesis as a
       ripple chain. In one placement of the frozen netlist, setup repair
       started at -948 ps on them and stopped at -436 ps (run ci-1).
     - serious
     - The increment uses the prefix adder (an RTL change after freeze).
     - run full-2: placement repair starts at -405.9 ps in the front end and
       ends at +7.3 ps
   * - V9
     - The tree builder hung far pins on a few leaf nets (a brick loader
       flop 100 um from the rest of its leaf), and the clock wire alone gave
       132 ps at TT where the builder's estimate kept 60 (run full-2).
     - serious
     - A post-route stage gives each leaf with pins over 50 ps at TT a
       buffer among its far pins, takes up setup and hold, and routes the
       changed nets again.
     - run full-3: clock-pin slew at TT 41.4 ps, none over 60. Two scan
       chain-end port registers behind new leaf buffers missed the port
       skew limit at SS (58.4 ps against 47.1), row V11
   * - V10
     - The ECO's detailed route on the routed database stalled at 243
       violations, mostly gated clock nets with double spacing against the
       supply rails (run full-2).
     - minor
     - The post-route stage routes the nets of the last violations again
       without their non-default spacing.
     - run full-3: no router violation after the post-route and repair
       stages
   * - V11
     - The post-route stage gave two scan chain-end port registers leaf
       buffers of their own, which put them 58.4 ps after the port
       registers' mean arrival at SS (run full-3).
     - serious
     - Registers on port paths stay on their leaf. The leaf's other far
       pins still get the buffer, which takes load off their wire too.
     - run full-4: port register skew 32.8 ps at SS, clock-pin slew at TT
       44.0 ps, ``clocks`` passes
   * - V12
     - In run full-4 one spline path ended at -1.2 ps after the repair
       stage. Its register lies far from the XOR that drives it (15.5 fF,
       93 ps slew), sizing could not mend it, and the repair's estimate on
       the nets it changed was 6.7 ps better than the routed result.
     - serious
     - The repair stage buffers halfway along such a wire for every
       endpoint short of its 5 ps margin, before sizing.
     - run full-5: the buffered endpoints mended, another at -6.6 ps; with a 15 ps margin in run full-6, setup +0.1 ps and ``SIGNOFF PASS``
   * - V13
     - Release 1.0 met setup by 0.1 ps, and only after the repair stage had
       added 25 long-net buffers on the spline's ``scaled`` registers. On its
       layout the spline's 15,696 cells spread over 183 x 112 um (fan-in
       cones up to 172 um), and the 2-D weights lay under the SRAMs, west of
       the xy stage that reads them (run full-6, ``make unit-report``).
     - serious
     - The SRAM block stands against the north edge, and the front end and
       the 2-D weights are fenced in the south strip during global
       placement (run place-6).
     - run place-6 and the floorplan check on the placed and final layouts
       of runs full-7, full-9 and full-10; with the clock tree stage's
       useful skew (``runs/skew-1.rst``) run full-9 met setup by 7.3 ps,
       and with the repair stage's threshold swaps (V23) run full-10 meets
       it by 15.1 ps (``runs/full-10.rst``)
   * - V14
     - The README named release 1.0 by a tag that the repository does not
       carry.
     - minor
     - Releases are named by commit in the README's release table.
     - README, Releases
   * - V15
     - Release 1.0's figures came from two runs: run full-4 up to the
       post-route stage and run full-6 from the repair stage on, on a copy
       of full-4's build folder.
     - minor
     - Release 1.1's figures come from one ``make signoff`` of one commit
       with an empty build folder, and its release run on that build.
     - run full-11: one ``make signoff`` of 269d7ec from an empty build
       folder with ``--record``, and ``make release`` on that build
       (``runs/full-11.rst``); run full-10 before it failed only on the
       testbench fault of V22
   * - V16
     - The views session emptied the list of referenced ports inside the
       installed sign-off's SDC helper, so that it could read the chip
       constraints beside the block's.
     - minor
     - The block's and the chip constraints are timed in sessions of their
       own, each writing a table, and ``flow/views_compare.py`` compares the
       tables.
     - ``make views``; seen failing on a budget moved by 2 ps
       (``runs/checks.rst``)
   * - V17
     - In the ``shift`` mode the chip constraints held ``scan_en`` at 1, and
       OpenSTA then clocked only 2,432 of the 4,514 registers and SRAMs,
       because an ICG with SE at 1 passes no rising edge there. A chip team
       would not have seen hold on most chains.
     - serious
     - The shift chip constraints leave ``scan_en`` free with the flow's
       bound, so every register is clocked, and the integration notes say
       why. The views comparison fails on a register without both edges.
     - ``make views``; seen failing on run full-6's shift constraints with
       2,082 registers unclocked (``runs/checks.rst``)
   * - V18
     - ``flow/post_repair.tcl`` repeated the reroute code of
       ``flow/eco.tcl``, and ``flow/post_route.tcl`` kept a third copy of
       the legalization, fill and detailed-route retry.
     - minor
     - The three stages source ``flow/reroute.tcl``.
     - repair stage rerun on run full-6's post-route database: byte-identical
       result; the ECO stage ran it in run full-7 with no router violation;
       post-route stage of 42a09df rerun on a copy of run full-10's ECO
       database at 14 threads: ``5_post.odb`` byte-identical
       (``runs/full-11.rst``)
   * - V19
     - CI took about 21 minutes on the last landing, over the aim of 20.
     - minor
     - Synthesis runs beside the function checks, and the flow then takes
       all eight threads. Global placement now runs twice, for the fences.
     - open: CI on the landing of a9c2787 passed in 1,336 s, ``.ci/run`` on
       a clean clone of b5e738d in 1,317 s and of 269d7ec in 1,231 s
       beside sign-off runs; of fcd6bfb in 1,102 s on an idle machine.
       With the flow of release 1.2, every run since
       20a02a9 met the aim: 1,139 s down to 750 s on a clean clone of
       7ef22e6 on an idle machine (README, test command); none of them ran
       beside a sign-off run
   * - V20
     - The repair stage's estimate of its own result was 5.8 to 7.7 ps over
       the routed result (runs full-6 and full-7), and 14.9 ps over it in
       trial rep-9, where the routed result was worse than no repair.
     - minor
     - None in this release; the cause is written down: the placement
       estimate of a changed net misses the routed detours (about a third
       more capacitance on long nets), and the reroute changes nets that the
       stage did not touch. The stage keeps a 15 ps margin for it and runs
       only on a miss.
     - ``runs/repair-estimate.tcl`` on run full-7's databases
       (``runs/full-9.rst``)
   * - V21
     - After release 1.1's floorplan the worst paths were the spline's
       squaring stage, whose launch registers sit behind a clock gate that
       the tree builder delayed by 57 ps, and the z stage's Booth rows,
       whose registers launch with hundreds of picoseconds to spare.
     - serious
     - The clock tree stage gives useful skew: a buffer behind the leaf for
       registers that capture short and launch with room, and a clock gate
       moved ahead of its delay buffer when its registers launch short, both
       only where hold at FF keeps 10 ps. The squaring stage's gate was not
       moved, since the paths from its registers had 14.8 ps of hold at FF.
     - ``runs/skew-1.rst`` (global route after repair: -0.3 ps against
       -18.7 ps); run full-9
   * - V22
     - The bench run ``reset_both`` failed from some random start states
       with a record presented beyond the 0 expected, at the clock edge
       where the test asserts both resets (final netlists of runs full-9
       and full-10, seed 3; the RTL, seeds 366 and 597 of 1,000). The
       stream monitor can run after the test process at that edge. It then
       sees the random inputs ended but not yet the core reset, and judges
       the random phase's last record.
     - minor
     - The test process tells the monitor the cycle of that edge, and the
       monitor treats it as part of the random phase in either order; it
       judges every later edge as before. A non-blocking clear of the
       random phase was not enough in Verilator.
     - ``runs/bench-1.rst``: the RTL over seeds 1 to 1,000 and the final
       netlist of run full-10 at seed 3 pass; a copy whose
       ``field_out_valid`` rises in the core reset still fails; run full-11
       (gatesim ``reset_both`` passes on both netlists)
   * - V23
     - Run full-9 reached the post-route stage at +7.3 ps, and its worst
       paths (a z stage Booth row, the xy stage's accumulators into the
       field output's entries) ran mostly through RVT cells, while the
       repair stage's buffers and sizing made setup worse on a copy of that
       database (trial rep-9, +0.2 ps routed).
     - serious
     - The repair stage first swaps the logic cells of the worst path at SS
       to their faster twin (RVT to LVT, LVT to SLVT), which shares
       footprint and pins, until every endpoint keeps 15 ps; a swap on a
       hold path short of 10 ps goes back. No wire changes, so the slack
       read after it is the routed one.
     - trial vt-9 on run full-9's post-route database: 57 swaps, setup
       +15.1 ps in the flow and +15.053 ps in ``signoff`` (``runs/full-10.rst``)
   * - V24
     - A copy of the RTL whose ``field_out_valid`` (or ``part_in_ready``)
       stays high for one cycle into the core reset passes every bench
       run: no run asserts the core reset, with the checks on, while that
       port is high.
     - minor
     - Bench run ``reset_ports`` asserts each reset at a falling clock edge
       inside a cycle in which each handshake output that it governs is
       high (34 trials, both ``clk`` phases of an ``axi_clk`` period, 10
       points of the particle interval) and judges every such output low
       from the first edge of its clock. Eight deliberate faults, one per
       output, must fail it at every sign-off run.
     - run bench-2 (``runs/bench-2.rst``): the RTL passes, and each copy
       fails ``reset_ports`` at the trials aimed at it, the two copies above
       included; ``signoff`` faults 8 of 8
   * - V25
     - The field port's repeat check (a record presented without ready
       must be presented again two cycles later) read the presentation
       through the bench's view of the core reset. At the first edge of a
       core reset that view is low, so the check failed whenever a repeat
       was due there, whatever the design did. Run ``reset_ports`` met it at
       trials 16 to 18 on the RTL.
     - minor
     - The check reads ``field_out_valid`` itself. The two differ only at
       that edge, where the check now fails a design that does not present
       the record again.
     - run bench-2 (``runs/bench-2.rst``, the old line fails the RTL at
       cycle 3628 of ``reset_ports``)
   * - V26
     - The RTL from random start states fails 74 of 300 seeds at cycle 3
       with an AXI ready high in reset, in each run tried and with the
       bench of release 1.1 too. Both reset pins are low from time zero, so
       the RTL's synchronizers see no falling edge and clear only at their
       first clock edge, one edge later than the bench's model of them.
     - minor
     - The testbench drives both reset pins high at time zero and low
       10 ps later, ahead of the first clock edge, so the synchronizers in
       the RTL and in the bench's model are cleared by a falling edge from
       any start. ``reset_both`` keeps its start with both pins high. No
       check changed.
     - run bench-3 (``runs/bench-3.rst``): the RTL passes 300 random starts
       of ``reset_ports`` and 100 of each other run, where the old start
       failed 74 and 23 of each; faults 8 of 8, mutants 30 of 30 and 20 of
       20, lines and branches 100%
   * - V27
     - The clock tree stage of de6942d takes any buffered net of the ungated
       tree as a tap for a late input port leaf. Eleven brick leaves moved
       onto the clock buffer of SRAM ``u_half1_bank0``, whose clock came
       20 ps later (251.7 against 231.3 ps at SS), and the leaf of
       ``u_particle_in.port_data[68]`` onto a clock gate's delay buffers. In
       run full-12 that register came 55.1 ps ahead of the port registers'
       mean (at most 47.1), and a register on the SRAM branch launched a
       hold path that ended at +4.9 ps at FF.
     - serious
     - The head (3af3059) leaves the SRAM branch and the buffers ahead of
       the clock gates out of the taps. Trial c5: the brick leaves 0.5 to
       9.4 ps after the core mean, every SRAM clock as before, 1,959 hold
       buffers against 2,084.
     - run full-12, trial c5 (``runs/full-12.rst``); runs full-14
       and full-15, whose port register skew passes (32.2 ps)
   * - V28
     - With ``BUFx4`` leaves, no dummy loads and 48 gate buffers, the
       register arrivals spread over 125 ps at the clock tree stage (69 ps
       in release 1.1). The port-leaf step compared late arrivals at SS with
       the SDC's mean clock arrival, which is the mean of the early and late
       arrivals and about 15 ps lower, so it moved leaves that were on time
       and aimed them about 15 ps too early: on trial c5, read as sign-off
       reads it, the moved particle port registers were 44 ps ahead of the
       mean. It took no output port register, and no leaf behind a clock
       gate: the scan chain ends in two status counters were 39 ps after
       the mean.
     - serious
     - The step reads late arrivals against the mean late arrival of all
       ``clk`` registers, aims input-only leaves 10 ps ahead and the others
       at the mean, takes every port register, and finds taps in the leaf's
       own tree, the ungated one or its gate's branch. The tap is the net
       whose arrival, with 0.45 ps a micron of wire from its driver, comes
       nearest to the aim; up to two port registers among others move by
       their own clock pins. Each move is read at once and undone if it left
       the registers further from the aim. In run full-13 (bbebdd1) 20 such
       registers hung on trunk nets far from their drivers and saw 135.8 ps
       of clock slew at TT; the head also undoes a move that leaves a moved
       clock pin above 45 ps at SS and above its slew before (trial c12:
       -35.8 to +37.7 ps at the clock tree stage). Trial c12's moved brick
       leaves still landed 20 to 27 ps ahead of their aim, and routing took
       run full-13's moved leaves 12 ps further ahead of the mean than the
       rest (clock arrivals of its ``4_cts`` and ``6_final`` read side by
       side). The step now tries up to three nets a leaf, each chosen with
       the mean error of the moves so far, and keeps one only if it lands
       no more than 25 ps ahead of the mean late arrival (0854449). Runs
       full-14 and full-15 (release 1.2): 32.2 ps against at most 47.1,
       clock-pin slew 45.5 ps at TT.
     - trials c8 to c12, runs full-13 to full-15 (``runs/full-13.rst``,
       ``runs/full-14.rst``, ``runs/full-15.rst``)
   * - V29
     - The post-route stage repairs hold to 10 ps on its estimate, and the
       extraction after its reroute can read less (+4.9 ps at FF in run
       full-12). The repair stage then buffers only on a negative slack.
     - minor
     - Hold short of 10 ps at SS or FF is a miss of the repair stage. Its
       logic cells with 40 ps of setup to spare first take their slower
       twins, which needs no new wire; buffers and the reroute follow only
       if that leaves a miss (trials r13 and r14 on copies of run full-12's
       build).
     - run full-13 (``runs/full-13.rst``)
   * - V30
     - Run full-13 left the post-route stage with 27 slew violations at SS
       (323.8 ps against 320 at the loads of
       ``u_z_stage.stage1_phi[43]``, which drives 26 pins with no buffer;
       the ECO had ended with none). The repair stage counts setup, hold
       and port hold misses only, so it kept them, and sign-off failed
       ``electrical``. Which step removed or skipped the buffer was not
       read.
     - serious
     - The head's repair stage counts slew and capacitance violations as a
       miss and runs ``repair_design`` ahead of its timing repair. Trial
       r15 (the head's repair stage on a copy of run full-13's ``5_post``):
       2 buffers on 1 net; its reroute had not ended when this was
       written. Run full-14 passed ``electrical`` (worst slew 318.6 ps at
       SS against 320) with no repair buffer: the post-route stage left no
       violation that time.
     - runs full-13 and full-14, trial r15 (``runs/full-13.rst``,
       ``runs/full-14.rst``)
   * - V31
     - The SDC times every input from the register that ``at_mean_arrival``
       picks, when the constraints are read, as the one nearest the mean
       clock arrival. Which register that is moves with a few picoseconds
       of arrival, and its early arrival at FF moves with it: in run
       full-14 the pick on ``5_post`` arrived at 176.1 ps at FF, the pick
       on ``5_repair`` at 164.7 ps and sign-off's at 164.0 ps, against a
       mean of 175.7 ps. The repair stage read the worst input hold at FF
       as +15.5 ps against the pick it had read on ``5_post``; a new
       session on its own database read +4.3 ps, and sign-off +3.5 ps, on
       ``scan_in[2]`` to ``u_status.g_counter[1].value[30]``.
     - serious
     - The repair stage holds input paths to the hold margin plus 12 ps at
       FF (the spread of the picks above) against its own pick, and gives
       an endpoint short of that a hold buffer. Trial r16 (that repair
       stage on a copy of run full-14's build): 13 buffers, hold at FF
       +10.06 ps in sign-off. Run full-15 (dfb043a from an empty build
       folder): the same 13 buffers, hold at FF +10.06 ps in sign-off, the
       worst path inside ``u_axi_regs``; input paths at FF +11.7 ps in the
       views' timing. Closed.
     - run full-14, trial r16 (``runs/full-14.rst``), run full-15
       (``runs/full-15.rst``)
   * - V32
     - Release 1.2 holds no spare cells. A functional fix found after the
       base layers are committed would need new base layers, and the chip
       carries 32 engines on them.
     - serious
     - A pool of 48 groups of 20 spare cells is placed after global
       placement (Plan, Spare cells), kept by every later stage, and held
       to its plan on the final database by the spare check. The metal-only
       ECO stage (``make eco-metal``) maps a patch onto it. Its rehearsal on
       the next ECO, STATUS bit 6 (``runs/eco-1.rst``), on a trial's routed
       database: 4 added and 1 changed register on 29 spares in 9 groups,
       each within 19.5 um of the logic it taps, at least half of each kind
       left free over the groups used, 88 nets rerouted with every cell and
       fill cell in place. The clock tree stage hangs the spare flops on
       leaves after the tree is built (trial c14), so that they do not draw
       the tree out (``runs/spares-1.rst``).
     - spare check, rehearsal eco-1 (``runs/eco-1.rst``), trial sp1
       (``runs/spares-1.rst``)
   * - V33
     - The Clocks section of the plan said that over every register the
       two trees differ by about 30 ps at SS (run views-1). After routing,
       run full-15 has the ``axi_clk`` port registers 24.0 ps after the
       ``clk`` ones (320.7 against 296.7 ps) and 40.1 ps between the trees
       over all registers (313.1 against 273.0 ps).
     - minor
     - The section now states the routed figures and tells the chip team
       to take the offset from the views' clock tables of the release it
       integrates. The clock tree stage keeps its aim, because the router's
       shift depends on each netlist and floorplan, and sign-off times
       every path between the clocks with the routed arrivals.
     - run full-15 (``runs/full-15.rst``), the views' clock tables
   * - V34
     - The repair stage's reroute of 26 nets in run full-15 is a detailed
       route of the whole die and took 34 minutes of the stage. A
       metal-only ECO pays the same for a few nets.
     - minor
     - Measured in rehearsal eco-1: 88 changed nets took 48.4 minutes of
       detailed route at 8 threads, over four passes (578, 254, 245 and 0
       violations), and the router changed the wiring of 204 nets on M1 to
       M6. Left as it is: the router's passes cover the whole die whatever
       the number of nets, and an hour is small beside a new set of base
       layers.
     - rehearsal eco-1 (``runs/eco-1.rst``)
