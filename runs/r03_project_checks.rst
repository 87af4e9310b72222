.. ===========================================================================
.. r03_project_checks.rst  Project checks shown to fail on bad inputs
.. ===========================================================================

=================================
r03 Project checks on bad inputs
=================================

Every check that the project writes was run once on a deliberately broken
copy, made in a scratch folder outside the repository and deleted after the
run. Each broke as listed below and passes on the committed files.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``model/make_cases.py --check``
     - one zeroed line in ``grid_out.hex``; an extra stale file
     - "differs", exit 1; "extra", exit 1
   * - ``model/pme_model.py --selftest``
     - unconjugated DIT twiddle; e = 3 imaginary sign flipped; g2 taken from
       bitrev4(j); DIT spans reversed; numpy hidden; cases folder empty
     - floating-point check 65 to 4,659 sigma over its bound; "FAIL twiddle
       3"; exact-pass errors of 0.85 and 3.97; "numpy is needed"; "case random
       missing"; each exit 1
   * - Model overflow assertions
     - shift rule 15 - L in place of 14 - L
     - "shifted value -28233 above 2^14", then with that assertion off
       "a-b 47232 not below 46354"
   * - Testbench ``tb/pme_tb.sv``
     - twelve faults in a behavioural stand-in of the top: a wrong output
       bit, a wrong exponent on one beat, beats accepted in reset, a table
       write accepted with TABLE_UPDATE clear, START accepted in COMPUTE,
       ``done_irq`` kept through an AXI reset, data changing while stalled, a
       30,500-cycle compute, auto-start ignoring TABLE_UPDATE, a one-cycle drop
       of ``grid_in_ready``, DONE never set, a repeated write response
     - each run fails with its own message
   * - Lane unit bench ``tests/unit/pme_lane_tb.sv``
     - ten wrong RTL copies (rounding ties, conjugate, Booth digit, sign bias,
       peak clear, alignment, twiddle entry, prefix carry, tie bit)
     - 881 to 34,838 errors each, exit 1; the in-flight assertion fires on a
       conflicting issue
   * - Control-port unit bench ``tests/unit/pme_axi_tb.sv``
     - six broken copies (read hold-off, B without ``bready``, START in
       UNLOAD, readies open in core reset, AW kept through AXI reset, ports
       closed from the pipeline only)
     - 2 to 21 errors each, exit 1
   * - ``scripts/check_floorplan.tcl``
     - bank 1 moved 5 um; bank 2 moved 24 nm down; bank 0 set to R0, a lane
       input bit moved and one scan input disconnected
     - channel, flush-north and track, orientation, distance and chain
       failures, exit 1
   * - ``flow/checks.tcl`` after global placement
     - a ``get_ports`` that matches nothing; grid outputs with only a
       ``-min`` delay; two overlapping SRAMs; an SRAM VDD pin disconnected
     - the flow stops at that stage
   * - ``flow/detail_place_post.tcl``
     - an overlapping cell
     - the flow stops
   * - ``flow/synth.tcl``
     - DFFHQx4 left out of the don't-use list
     - synthesis stops (6,869 flops mapped to a cell with no scan twin)

The scan shift simulation and the four-state reset simulation are not
written yet, so they have not been run.
