=====================================
The project's checks on a bad input
=====================================

Each check that the project writes was run once on an input made wrong on
purpose, in a scratch copy, and failed as below. None of these inputs is kept
in the repository or run in CI. The damaged abstracts are made afresh from
the real one by ``tests/views/check_lef_test.py`` (``make check-lef-test``).

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``model/fgu_model.py --self-test``
     - taps rounded to nearest at 12 bits, one by one
     - ``self-test FAILED: 3850 failures (taps 3712, uniform 138)``
   * - ``model/fgu_model.py --self-test``
     - 2-D weights rounded once per product (the first formula)
     - ``self-test FAILED: 96 failures (uniform 96)``
   * - cases current (``scripts/ci.sh``)
     - generator seeds changed
     - ``git diff --exit-code`` reports 17 changed case files and fails
   * - ``scripts/four_state_reset.sh``
     - ``fgu_field_out`` with its counter reset removed
     - ``RESET CHECK 12 passed, 3 failed``, exit 1
   * - ``scripts/scan_shift.sh``
     - chain table with positions 10 and 11 of chain 3 swapped
     - ``FAIL chain 3``, 79 flop values wrong, exit 1
   * - ``scripts/scan_shift.sh``
     - netlist with the SI of one flop of chain 5 tied to ``scan_en``
     - ``FAIL chain 5``, exit 1
   * - ``scripts/scan_shift.sh``
     - 15 chains only, an unknown table header, no netlist, ``FLOW_HOME``
       unset, no Icarus 13
     - each stops with a message and a non-zero exit
   * - ``scripts/check_slices.tcl``
     - copy of run place-5's placed database with ``stage2_second[124]`` of the
       z stage moved 40 rows north, ``acc_x[5]`` of the xy stage unfixed and
       ``phi[7]`` of the alignment renamed ``spare[7]``
     - ``FAIL u_align.spare\[7\]$_SDFF_PP0_ is in no slice``, the moved
       register outside band 4 with bits 6 to 8 of its word south of it,
       ``acc_x[5]`` not fixed: 6 failures, exit 1
   * - ``scripts/check_floorplan.tcl``
     - ``brick_in_data[0]`` moved to the east edge
     - ``port brick_in_data[0] is not on the west edge``, exit 1
   * - ``scripts/check_floorplan.tcl``
     - placed database with bank 3 of half 1 moved 20 um west onto bank 2
     - ``FAIL u_buffer.u_half1_bank2.u_ram overlaps
       u_buffer.u_half1_bank3.u_ram``, a row in its keep-out,
       ``Floorplan: 3 failures``, exit 1
   * - ``scripts/check_floorplan.tcl``
     - chain table missing
     - stops with ``missing ... .tsv``
   * - ``scripts/check_floorplan.tcl``
     - placed database with every cell that has an SLVT twin swapped to it
     - ``FAIL SLVT share 100.0% is over 32%``, ``Floorplan: 1 failures``
   * - ``scripts/scan_shift.sh`` (netlist tracing)
     - clock-tree netlist with the SI of chain 3 positions 50 and 120
       swapped, chain 7 position 200 tied to ``1'b0``, ``scan_out[5]``
       moved one flop up, one chain buffer made an inverter, one clock
       gate's SE tied low
     - each stops before or after simulation with the chain, position and
       cause (``FAIL ... chain 7: tied to 1'b0 after 99 flops from
       scan_out``), exit 1
   * - ``flow/views_corner.tcl`` and ``flow/views.tcl``
     - SPEF and GDS removed, no typical libraries, ``part_in_last`` deleted
       from a written Liberty view, ``clock : true`` removed from
       ``axi_clk``
     - each stops with the missing file or pin named, exit 1
   * - chip constraints against the block's own (``flow/views_corner.tcl``)
     - functional SS chip constraints of run views-1 with one more line,
       ``brick_in_valid`` at 711.381 ps (``-max``), 2 ps over its budget
     - ``... differs from constraints/func.sdc on 1 of 912 port paths by
       more than 1.0 ps``, ``max -from brick_in_valid ... block 313.436 chip
       311.436 ps``, exit 1, while the worst slack from the inputs stayed
       76.998 and 76.997 ps
   * - internal names in the chip constraints (``flow/views_corner.tcl``)
     - one more line with ``-reference_pin [get_pins
       {u_particle_in.port_valid$_DFF_P_/CLK}]``, and in a second run a
       ``set_case_analysis`` on a register pin by ``get_pins``
     - ``... has a -reference_pin`` and ``... finds objects by get_pins``,
       exit 1, each before any timing
   * - fences (``scripts/check_floorplan.tcl``)
     - placed database of run place-6's trial h with the spline register
       ``cube_sum_second[4]`` moved 30 um north, out of the front end fence
     - ``FAIL u_front_end.u_spline.cube_sum_second[4]$_DFF_P_ lies outside
       the fence of front_end, at (95.675 60.135)``, ``Floorplan: 1
       failures``, exit 1
   * - chip constraints against the block's own (``flow/views_compare.py``)
     - shift SS chip constraints of run full-6 with one output budget raised
       from 340.589 to 342.589 ps, timed in the chip session
     - ``FAIL 125 of 5449 port paths differ by more than 1.0 ps``
       (``brick_in_ready block 9095.256 chip 9093.256 ps``), exit 1
   * - registers clocked by the chip constraints (``flow/views_compare.py``)
     - run full-6's shift SS chip constraints, which hold ``scan_en`` at 1
     - ``chip 2432 of 4514 registers clocked``, ``FAIL chip: 2082 registers
       unclocked``, exit 1
   * - ``flow/views_compare.py``
     - an empty table, a table without path rows, a cut line, one path
       dropped, a NaN slack, a missing file
     - each exits 1 with its reason
   * - ``scripts/check_lef.py``
     - run full-3's abstract with ``brick_in_valid`` moved to M6 and
       ``part_in_last`` deleted; with an unknown ``PROPERTY`` line; with the
       M7 obstruction moved to M8; a missing netlist
     - ``pin brick_in_valid is on M6 at line 1217, planned M4`` and ``port
       part_in_last has no PIN``; ``unparsed line 11``; ``shape on the
       chip's layer M8`` and ``OBS does not cover the die on M7``;
       ``cannot read netlist``; exit 1 each
   * - constraints that match nothing (every flow stage)
     - an extra ``set_false_path -to [get_ports field_out_dat*x]``
     - ``constraints match nothing: STA-0366 port 'field_out_dat*x' not found``
   * - unconstrained endpoints (placement)
     - SDC without the ``scan_out`` delays
     - 16 unconstrained endpoints listed, stage fails
   * - unconnected supply (power grid)
     - database with no grid
     - ``PSM-0025 VDD does not contain any terminals``, stage fails
   * - testbench reset release check
     - reset synchronizer whose first flop has no reset
     - run ``reset_core`` fails (armed one edge early)
