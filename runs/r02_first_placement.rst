.. ===========================================================================
.. r02_first_placement.rst  First synthesis and placement at 941 ps
.. ===========================================================================

==============================
r02 First synthesis and placement
==============================

The full RTL (two lanes) was taken through the flow's own synthesis script,
floorplan, power grid, scan insertion, global and detailed placement with
``make place NUM_CORES=8`` (15 minutes on 8 threads), then held to the
floorplan rules by ``make check`` and to the constraints by
``signoff run --early`` on the placed database.

Synthesis counted 50,188 cells (9 of them SRAMs, 64 clock gates, 6,869
flip-flops) and 12,690 um2 including the SRAMs. With two lanes the placed
design holds 48,201 standard cells besides taps, against the estimate of
48,000. One lane would remove about 13,800 cells, so ``LANES`` stays at 2.
The outline that 46% utilization gives from the synthesized area is
341.28 x 85.32 um (4.000:1).

The figures are below. Timing is at the slow corner with ideal clocks, the
scan flip-flops and clock gates in place, 5% OCV and the full uncertainty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed standard cells (no taps or fill)
     - 48,201
   * - LVT, RVT, SLVT cells
     - 10,561, 31,347, 6,293
   * - SLVT share (limit 32%)
     - 13.1%
   * - Utilization, cells and macros over the core
     - 47.96% placed (46.05% from synthesis)
   * - Setup WNS, TNS after global placement
     - -39.4 ps, -147.5 ps
   * - Setup WNS after detailed placement
     - -43.6 ps (goal: no worse than -47 ps)
   * - Hold WNS after detailed placement, ideal clocks
     - +15.5 ps
   * - Register-file distance, worst of 128 lane input bits (limit 60 um)
     - 41.6 um
   * - Scan chains
     - 8, seven on ``clk`` (962 flops each) and one on ``axi_clk`` (135)

The worst path runs from the sequencer's pass register through a chain of
placement buffers (fan-out 11) into the peak-length register of the shift
logic, at 933.9 ps against a required 890.3 ps::

   u_sequencer.pass[0]$_SDFFE_PP1P_/QN (SDFHx1_ASAP7_75t_L)   78.26   78.26
   place5834/Y (BUFx2_ASAP7_75t_L)                            153.15  399.46
   _64411_/Y (AND3x1_ASAP7_75t_R)                             209.88  609.34
   u_sequencer.peak_length[1]$_SDFFCE_PP0P_/D                          933.89
   slack (VIOLATED)                                                    -43.58

It is control logic with a slow AND3 behind a long buffered net, not a
datapath stage. The lanes, which the plan expected to be critical, met their
stage budgets. Timing repair after the clock tree has not been run yet.

The layout picture after detailed placement is ``r02/placement.png``. The
register file's 32 bit slices stand as vertical fences in the centre, the
even banks and the influence SRAM on the west, the odd banks on the east.

``signoff run --early`` passed lock, placement (taps), exceptions,
constrained (19 items) and sdc (21 items). It notes that ``rst_n`` and
``s_axi_aresetn`` are timed by ``set_max_delay`` alone.

Not run: clock tree, routing and every sign-off check after placement.
