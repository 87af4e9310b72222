.. ===========================================================================
.. runs.rst  Table of flow runs
.. ===========================================================================

==========
Flow runs
==========

The runs that decided something are listed below. Timing is at the SS corner
with 5% OCV and the full uncertainty; a dash marks a figure that the stage
does not give. From r06 on, timing, DRC and area are the sign-off run's.
``runs/signoff.csv`` holds the main figures of r14, written by ``signoff run
--record``; later runs are compared with it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - SLVT
   * - r01 RTL bench
     - b709885
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - r02 first placement
     - c2f398b
     - detailed placement
     - -43.6
     - -147.5
     - +15.5 (ideal clocks)
     - 
     - 
     - 7,030 cells, 6,320 SRAM
     - 13.1%
   * - r04 first global route
     - 4b8e876
     - global route
     - -14.9
     - -14.9
     - +11.3 (FF)
     - 0
     - 
     - 55,567 cells
     - 11.6%
   * - r05 scan enable, synchronizer fence, clock balance
     - 1667f2c
     - clock tree (three trials)
     - -39.1
     - -360.3
     - +2.3 (FF, after 3,952 hold buffers)
     - 
     - 
     - 53,743 cells
     - 11.9%
   * - r06 first detailed route, full sign-off
     - b05189d (sign-off fd3514e)
     - GDS, sign-off FAIL (3 checks)
     - -52.6
     - -782.9
     - -0.6 (FF)
     - 0
     - 0
     - 7,645 cells, 6,320 SRAM
     - 11.74%
   * - r07 first ECO
     - bd07df8
     - GDS, sign-off FAIL (5 checks)
     - -38.1
     - -97.2
     - +0.2 (FF)
     - 0
     - 17,187
     - 7,660 cells, 6,320 SRAM
     - 11.86%
   * - r08 ECO with route margins
     - 9e7b09e
     - GDS, sign-off FAIL (electrical only)
     - +5.2
     - 0
     - +0.8 (FF)
     - 0
     - 0
     - 7,710 cells, 6,320 SRAM
     - 12.04%
   * - r09 clean build with the local ECO
     - 1f074cb to e56b82e (sign-off 4b09818)
     - GDS, SIGNOFF PASS (29 checks)
     - +15.9
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - 7,717 cells, 6,320 SRAM
     - 12.04%
   * - r10 uninterrupted clean ``make signoff``
     - e56b82e (pending at 4b09818)
     - GDS, SIGNOFF PASS (29 checks); databases equal to r09's
     - +15.9
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - 7,717 cells, 6,320 SRAM
     - 12.04%
   * - r11 release 1.0
     - 4a04a8f build, 4df2a2b sign-off
     - GDS, SIGNOFF PASS with ``--release`` (31 checks); stage logs equal
       to r09's
     - +15.9
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - 7,717 cells, 6,320 SRAM
     - 12.04%
   * - r12 timing models mended
     - ab70487 on the r11 build
     - views and SIGNOFF PASS with ``--release`` (31 checks) on the r11
       build; trial within 2.2 ps
     - +15.9
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - 7,717 cells, 6,320 SRAM
     - 12.04%
   * - r13 hold recovery, port registers, release 1.2
     - 0c8fa79 build, 68e26e4 sign-off
     - GDS, SIGNOFF PASS with ``--release`` (31 checks); 347 hold buffers
     - +25.3
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 7,377 cells, 6,320 SRAM
     - 13.14%
   * - r14 spare cells, clk root buffer, shift timing, release 1.3 build
     - 391c9cc build
     - GDS, views and ``runs/signoff.csv``
     - +10.9
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 7,434 cells with 57 spare, 6,320 SRAM
     - 13.07%
   * - r15 release 1.3
     - cfccc0f
     - GDS, SIGNOFF PASS with ``--release`` (31 checks); every database as r14
     - +10.9
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 7,434 cells with 57 spare, 6,320 SRAM
     - 13.07%
   * - r16 release 1.4 build, metal-only change of r15's database
     - 32c2496 change, f32755d sign-off
     - GDS, views, SIGNOFF OPEN (30 checks, two ``tool:`` goals); 27 nets rerouted
     - +10.9
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 7,434 cells with 57 spare, 11 of them used, 6,320 SRAM
     - 13.07%
   * - r17 release run of release 1.4 and again of release 1.3
     - f32755d
     - 1.3: SIGNOFF PASS with ``--release`` (31 checks), databases as r15; 1.4: databases as r16, SIGNOFF FAIL with ``--release`` on two ``tool:`` goals (31 checks passed); five runs as expected, locked bench not finished when recorded
     - +10.9
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 7,434 cells with 57 spare, 11 of them used, 6,320 SRAM
     - 13.07%
   * - r18 rebuild of releases 1.3 and 1.4 on a new machine, release 1.5 tests
     - 27da2b7 build, ede715b release 1.5 scripts
     - 1.3: databases as r15 but ``grt.odb``; 1.4: databases as r16, frozen goals still 1 and 1 with signoff 1.6d; 1.5: tests and a dry run of the change, no layout
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - r19 release 1.5 build, metal-only change of r18's release 1.4 database
     - 70482d6 change, 49c7ef5 views and sign-off
     - GDS, views, SIGNOFF PASS with ``--release`` (32 checks, nothing pending); 2 nets rerouted, no cell changed
     - +10.9
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 7,434 cells with 57 spare, 11 of them used, 6,320 SRAM
     - 13.07%
