=========================================
eco-1: rehearsal of a metal-only ECO
=========================================

The next functional change adds STATUS bit 6, field saturated. It is sticky,
set when a delivered field record has any component saturated at the 32-bit
rounding, cleared by the COMMAND clear and a core reset, and read over AXI
like bits 0 to 5. Rehearsal eco-1 makes that change in metal alone on a
copy of a routed database with the spare pool, to see whether the pool
covers it and what the metal-only ECO stage costs. Nothing of it is in
``rtl/``, the testbench, the model or the plan: the RTL change is the patch
``runs/eco-1/status_saturated.patch``.

The run is ``make eco-metal THREADS=8 ECO_DIR=build/eco5
ECO_PATCH=runs/eco-1/status_saturated.patch`` with the stage as committed in
afd783a, and ``BUILD`` set to a folder that gives trial sp1's routed
database (``5_route.odb``, its SPEF and chain table, ``runs/spares-1.rst``)
the final stage's file names. It ran from 23:36 to 00:41, beside the
detailed route of trial c14 at 7 threads. Sp1 was stopped after routing, so
the base is the routed database before the ECO, post-route and repair
stages, not a final one, and its setup at SS is still -26.9 ps.

RTL patch
=========

The saturation flag of each component comes out of ``fgu_saturate`` beside
the saturated value. The record queue keeps the OR of the three flags in a
register of its own beside each entry (``stored_saturated``), so that the
existing entry registers keep their names, and the port stage keeps the
presented record's flag in ``port_saturated``. A transfer with that flag set
raises ``delivered_saturated`` for one cycle, which sets
``saturate_sticky`` in ``fgu_status``. STATUS grows to 7 bits. That is four
new registers and one changed one, the AXI read data bit 6.

Patch
=====

The stage synthesizes the patched RTL with the flow's own script, and
``flow/eco_patch.py`` compares the two netlists on 16,384 random patterns of
the registers, ports and SRAM outputs, matched by name::

    ECO: 4 added and 1 changed registers
    ECO: changed u_axi_regs.s_axi_rdata[6]$_SDFF_PN0_: copy of 6 gates, 13 taps
    ECO: added u_field_out.g_entry[0].stored_saturated$_DFF_P_: copy of 5 gates, 10 taps
    ECO: added u_field_out.g_entry[1].stored_saturated$_DFF_P_: copy of 5 gates, 10 taps
    ECO: added u_field_out.port_saturated$_DFF_P_: copy of 2 gates, 4 taps
    ECO: added u_status.saturate_sticky$_SDFF_PP0_: copy of 2 gates, 4 taps
    ECO: patched next states equal the new netlist's on 16384 new patterns
    ECO: 29 spares in 9 groups, worst reach 19.5 um

Each cone is cut at every net whose values a net of the routed design
already carries, and each such tap is compared again on three fresh sets of
patterns before it is used. The two entry flags share one cone. The 26
taps are a group propagate net of one rounding adder and one of a status
counter's incrementer, a bit of the queued record and unnamed nets of the
existing logic. ABC mapped the 15 gates left between the taps and the
registers onto the spare kinds as 25 cells (8 NOR2, 7 NAND2, 4 INV, 4 OAI21,
one NOR3 and one AOI22), and the patched design's next states were compared with the new
netlist's once more on a new seed. The stage's two checks were each seen
failing: the last comparison stopped an earlier version of the script that
wired only one of two registers sharing a mapped output, and the layer
report fails on two databases whose cells differ (run full-15's
``5_post.odb`` against its ``6_final.odb``: 27,609 cells changed).

Spares used
===========

=========  ======  ============================================
kind       used    free after, in the 9 groups used
=========  ======  ============================================
flop       4       14 of 18
NOR2       8       19 of 27
NAND2      7       20 of 27
INV        4       14 of 18
OAI21      4       5 of 9
NOR3       1       8 of 9
AOI22      1       8 of 9
=========  ======  ============================================

Every kind keeps at least half of its cells free over the groups used;
OAI21 is the closest, 5 of 9. Counted group by group that rule cannot hold
for the kinds a group has only one of, and groups g31 and g39 give up both
flops and all three NAND2 respectively. The spares sit in groups g34 (7),
g31, g39 and g43 (5 each), g28 and g47 (2) and g29, g30 and g41 (1 each),
``reports/spares_used.tsv`` of the stage lists each with what it replaces.
Each is within 19.5 um of the nearest cell of the design that it connects
to; its furthest connection is up to 62.8 um away, since the patch joins the
field output, the status registers and the register file.

The four flops: the entry flags on ``spare_g31_flop_0`` and ``_1``, moved to
the leaves of their entry clock gates (5.7 and 6.7 um from the nearest
register there), the port flag on ``spare_g39_flop_1`` on the port gate's
leaf, and the sticky bit on ``spare_g29_flop_0``, which stays on its
ungated leaf. Each joined the nearest chain after the register nearest to
it (chains 5, 12 and 13, twice in 13), and the chain table grew by four.

Reroute
=======

======================================  ======================================
figure                                  value
======================================  ======================================
nets whose connections changed          88 (33 of them new)
nets whose wiring changed               204 (the router moved neighbours too)
layers changed                          M1 to M6 and their vias; M7 untouched
cells, places, fill, supply wiring      equal to the base (``eco_layers.py``)
router violations                       578, 254, 245, then 0 after 4 iterations
ECO session                             56.2 min, of which 48.4 in detailed route
stage from synthesis to layer report    62 min
======================================  ======================================

The detailed route went over the whole die, as the repair stage's does (34
minutes for 26 nets in run full-15, design review V34), and its first pass
left 578 violations around the new wires, which three more passes cleared.
The scan shift simulation of all 16 chains passed on the patched netlist
with the new chain table (4,506 flops).

Timing of the patched routed database on its extracted parasitics, as the
stage reads it::

    ECO: setup_ss_ps -26.9
    ECO: hold_ss_ps 8.1
    ECO: setup_ff_ps 140.8
    ECO: hold_ff_ps -2.9

These are the base's own figures (-26.9, +8.3 and -2.8 ps), which the
ECO, post-route and repair stages close in the flow. The paths into the
patch's registers (``reports/eco_metal_paths.rpt``) have +18.8 ps of setup at
worst (``u_xy_stage.acc_y[3]`` into the entry flags, through the rounding
adder) and +39.6 ps of hold at worst (from one entry flag into the port
flag).

Sign-off
========

``make signoff-eco`` wrote a configuration for the copy
(``flow/eco_config.py``: the block's own, with the design pointing at the
patched RTL, the synthesized netlist at the stage's synthesis and
``[frozen] keep = ["base_layers"]`` against the base database) and ran
``signoff run build/eco5/eco.toml -j 8 --only frozen,equiv,rtl,slack``,
from 00:43 to 00:47::

    PASS  equiv        6 of 6 items passed, 135 s
    PASS  frozen       1 of 1 items passed, 185 s
    FAIL  slack        34 of 42 items passed, 204 s
            fail setup/func/SS: -0.026879 ns (at least 0), u_front_end.u_spline.fraction_first[13]$_DFF_P_/QN to u_front_end.u_spline.cube_sum_second[31]$_DFF_P_/D; 12 of 9490 endpoints miss, by 0.1493 ns in all
            fail output_setup/func/SS: -0.004415 ns (at least 0), u_particle_in.part_in_ready$_SDFF_PN0_/QN to part_in_ready; 1 of 180 endpoints miss, by 0.004415 ns in all
            fail hold/func/FF: -0.00321 ns (at least 0), scan_in[3] to u_buffer.gen_capture[3].capture[47]$_DFF_P_/SI; 3 of 9490 endpoints miss, by 0.007719 ns in all
    PASS  rtl          6 of 6 items passed, 209 s
    SIGNOFF FAIL eco (not signed off): 3 passed; failed: slack

The patched layout is proved equal to the patched RTL's synthesis and
matches the patched RTL, and its base layers are the base's. The slack
check fails on the base's own misses: the same command on the base database
alone (``--only slack``) fails the same eight items, with 9 setup endpoints
missing by 140.0 ps in all, -26.857 ps at worst, and hold -4.17 ps at FF on
the same scan input. After the ECO three more endpoints of the same spline
group miss (149.3 ps in all), because the router moved neighbouring wires,
and the worst input hold is 1 ps better. The patch's own paths have room:
sign-off reads +303.8 ps from the sticky bit into the read data register.
On a final database, whose setup and hold are met, the rehearsal's slack is
still to be read.

Not run
=======

The rehearsal ran on a routed database before the ECO, post-route and
repair stages, not on a final one with its fill and repairs, and the clock
tree was sp1's, with the spare flops as sinks. It is to be repeated on the
release's final database. The patched RTL was not run through the
testbench, since the testbench does not know STATUS bit 6.
