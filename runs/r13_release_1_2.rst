.. ===========================================================================
.. r13_release_1_2.rst  Hold-buffer recovery, port registers, release 1.2
.. ===========================================================================

============================================================
r13 Hold-buffer recovery and port registers, release 1.2
============================================================

Release 1.1 spent 4,869 cells, 8.8% of the block, on hold repair, and its
timing model showed port registers far from their pins. This run found the
cause of each class of hold buffer, fixed the port registers beside their
pins and built the block again from a clean checkout.

Cause
=====

The hold buffers of the release 1.1 database were traced from each chain of
buffers to the cell that launches it and the pins that it ends on
(``make hold-buffers``, and a trace of each chain's driver).

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers, final (r11)
     - Cause
   * - Scan inputs
     - 2,906 from a flop, 48 from ``scan_in``
     - Neighbours in a chain sat on different leaves of the tree
   * - SRAM inputs
     - 1,105, ending on SRAM pins alone or with the register's own D and SI
     - The SRAM's 50 ps hold time, with its clock one buffer ahead only
   * - Input ports
     - 289 from ``grid_in_data``, 125 from the control port
     - A minimum input delay of 0 at the mean clock arrival
   * - Functional D pins
     - 142 from a flop, about 150 from logic
     - Skew between leaves, mostly repaired after global routing
   * - Scan enable
     - 1
     - The layout's own timing of ``scan_en``

The chains were stitched by location at global placement, before the tree
existed. Only 35% of neighbours shared a leaf at the clock tree stage, and
every pair that needed a buffer was on two leaves. Their clock arrivals
differed by less than 10 ps at FF, but the early derate on the launch clock
and the late derate on the capture clock apply below the branch point, where
clock reconvergence pessimism removal gives nothing back. With the 8 ps
uncertainty, the SI hold time and the flow's 10 ps margin, that exceeded the
28 ps clock-to-QN of a direct QN to SI connection. A typical pair at the
clock tree stage, sibling leaves under one branch:

.. code-block:: text

   220.83 ^ cycles[9]$_SDFFE_PP0P_/CLK      launch, clkbuf_leaf_0 (early)
   249.48 v cycles[9]$_SDFFE_PP0P_/QN
   263.81 v cycles[2]$_SDFFE_PP0P_/SI       after hold11733 (BUFx2, 14.3 ps)
   256.06 ^ cycles[2]$_SDFFE_PP0P_/CLK      capture, clkbuf_leaf_1 (late)
    8.00    clock uncertainty
  -27.98    clock reconvergence pessimism
    5.99    library hold time
   21.74    slack (MET), 7.4 ps without the buffer

Every SRAM input needs 50 ps of hold at every corner, 55 ps with the SRAM's
10% derate. The SRAM clock pin sat on the input net of the nearest leaf
buffer, about 30 ps ahead of the registers that drive it, which left each
input a few picoseconds short before the margin. Each input port register
clocks after the mean arrival from which its budget counts, and the port
path's early and late derates apply over the whole clock path with no common
part to remove, so a grid input needs about 40 ps of delay at FF. Moving the
port registers to their pins removes the wire that supplied part of it.

The scan enable drives no hold buffer that either sign-off mode asks for.
Layout times ``scan_en`` as a free input of the mission clock, and both
sign-off modes hold it constant by case analysis. One buffer in release 1.1,
and one in this build, serve that layout check alone, so the timing of
``scan_en`` was left as it is.

The release 1.1 database was also timed per endpoint at the clock tree stage
and at sign-off. Endpoints that the tree stage repaired to its 10 ps margin
lost at most 5.0 ps by sign-off, 4.2 ps at the 99th percentile. From global
routing, with the later hold buffers set to zero delay, the 99th percentile
was 5.7 ps.

Fix
===

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - Scan chains stitched again in clock-tree order once the tree is built,
       depth first with later branches first, cut into 7 chains of 962 on
       ``clk`` and 1 of 135 on ``axi_clk``. The two westmost flops within
       15 ps of the mean arrival start and end each chain, because they are
       port registers of ``scan_in`` and ``scan_out``.
     - ``flow/scan_tree.tcl``, ``flow/cts_post.tcl``
   * - Each SRAM clock pin on a BUFx12f of its own, fed three levels above its
       nearest leaf
     - ``flow/cts_post.tcl``
   * - Hold repair at the clock tree stage may use the kit's HB*xp67 delay
       cells, which the platform bars to ease congestion
     - ``flow/cts_post.tcl``
   * - ``HOLD_SLACK_MARGIN`` 6 ps in place of 10, from the measured loss
     - ``flow/config_cts.mk``
   * - The 221 port registers, and the inverter behind each output register,
       fixed on the free sites nearest their pins before global placement and
       released after it. The register-file fences leave six rows free at the
       north and south edges for them.
     - ``flow/ports.tcl``, ``flow/slices.tcl``
   * - ``make port-check`` measures each port register's distance from its
       pin and the wire of each port net, with the fault
       ``port_register_far``
     - ``scripts/check_ports.tcl``

Trials at the clock tree stage
==============================

Each change was judged at the clock tree stage first. Trials 1 and 2 ran the
new clock tree hook on the release 1.1 placement, the rest on the new
placement with the port registers fixed. The buffers on scan inputs are
those that end only on SI pins (``make hold-buffers``). Setup and hold are
the flow's own figures after the stage's repair, at SS and FF with placement
parasitics.

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold buffers
     - On scan inputs
     - On SRAM pins
     - Setup, hold (ps)
   * - r11 tree stage
     - 3,952
     - 2,480
     - 159
     - -39.1, +2.3
   * - 1: chains by tree, SRAM clocks two levels up on the tree net itself
     - 51, repair stopped (RSZ-0064) with 872 endpoints failing
     - 
     - 
     - , -22.4
   * - 2: chains by tree, SRAM clocks on own buffers three levels up, 10 ps
       margin
     - 240
     - 19
     - 0
     - +3.7, +9.9
   * - 3: port registers at their pins, 6 ps margin
     - 535
     - 7
     - 0
     - -1.8, +6.0
   * - 4: as 3, input port registers one stage ahead of their leaf
     - 561
     - 20
     - 0
     - 
   * - 5: as 3, with HB delay cells
     - 213
     - 7
     - 0
     - -1.8, +6.0

In trial 1 the nine 25 fF SRAM clock pins on upper tree nets slowed a branch
by 130 ps (``clkbuf_5_11_0_clk_regs`` 160 ps), so hold repair gave up. In
trial 3 the input ports took 463 of the 535 buffers, about five BUFx2 each.
Trial 4 clocked those registers earlier, but through 69 ps of clock slew at
FF, which raised their hold time and would break the 60 ps clock slew limit,
so it was dropped. Trial 5 went on to global routing with no overflow, setup
+1.9 ps and hold +6.3 ps, and 22 more hold buffers (release 1.1: 713).

Build and sign-off
==================

Commit 0c8fa79 was built with ``make signoff NUM_CORES=10 RELEASE=1`` from a
clean clone beside the locked limits, with ``build/`` empty. The flow from
synthesis to GDS took 2 h 29 min, with other runs sharing the machine, and
the views 17 min. That make was stopped once the views were written, because
the committed views were still release 1.1's. The views were committed
(838a68f), ``make signoff-run RECORD=1`` on the same build ended in SIGNOFF
PASS with 30 checks and wrote ``runs/signoff.csv`` (68e26e4), and the
project's checks ran on the build. ``make signoff NUM_CORES=10 RELEASE=1``
then ran on the same build at 68e26e4, whose stage stamps found every flow
stage up to date. It wrote the views again, signed off and ran every project
check in 36 min, and ended with exit status 0.

.. code-block:: text

   PASS  rebuilt      16 of 16 items passed, 1 s
   PASS  faults       12 of 12 items passed, 376 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS singaraja_pme: 31 passed; not applicable: frozen, antenna, levels
   check_ports: all checks passed
   func ss: 490 port checks agree with the block within 5.0 ps
   shift ss: 482 port checks agree with the block within 5.0 ps

The table compares the figures with release 1.0 and 1.1 (r11 and r12, one
database). Timing, power, skew and IR drop are the sign-off run's, the
rest the project's checks on the final database.

.. list-table::
   :header-rows: 1

   * - Figure
     - r11, r12
     - r13
   * - Hold buffers, total
     - 4,869
     - 347
   * - Hold buffers ending only on scan inputs
     - 2,923
     - 30
   * - Hold buffers ending only on SRAM pins, flop D pins, other pins
     - 159, 148, 1,187
     - 0, 67, 250
   * - Hold buffers ending on more than one kind
     - 452
     - 0
   * - Standard cells, cell area
     - 55,101, 7,716.6 um2
     - 50,388, 7,377.4 um2
   * - Utilization, routed
     - 50.9%
     - 49.6%
   * - Power on the workload at TT (macros, clock)
     - 79.41 mW (53.94, 7.90)
     - 79.01 mW (53.95, 7.87)
   * - Setup, ``func`` at SS, TT, FF
     - +15.9, +173.7, +233.3 ps
     - +25.3, +159.5, +216.6 ps
   * - Setup, ``shift`` at SS
     - +3,994 ps
     - +4,005 ps
   * - Hold at FF, TT, SS (both modes)
     - +3.9, +11.1, +11.4 ps
     - +8.6, +17.2, +32.4 ps
   * - Clock skew, skew at port registers
     - 94.9 ps, 33.1 ps
     - 48.5 ps, 17.0 ps
   * - Clock slew at TT, mean latency at SS
     - 35.9 ps, 350 ps
     - 42.3 ps, 367 ps
   * - SLVT share
     - 12.04%
     - 13.14%
   * - Static IR drop
     - 1.90%
     - 1.43%
   * - Register-file distance
     - 41.6 um
     - 40.2 um
   * - Wire length, vias
     - 498,863 um, 677,310
     - 470,831 um, 642,185
   * - Port registers over 20 um from their pins, worst
     - 89, 270.3 um (``grid_in_ready``)
     - 0, 9.0 um (``s_axi_wdata[7]``)
   * - Port nets at or over 5 fF of wire, worst
     - 46, 24.08 fF (``grid_out_data[50]``)
     - 0, 0.82 fF (``s_axi_wready``)
   * - Worst output transition at the model's first load, func SS
     - 249 ps (``grid_out_exponent[3]``)
     - 15 ps (``scan_out[3]``)
   * - Model against block, worst port check (trial)
     - 2.2 ps (r12)
     - 4.8 ps
   * - Pin access in the trial
     - 266 of 266
     - 266 of 266

The worst grid-in port register lies 2.7 um from its pin and the worst
grid-out register 3.4 um. The hold buffers by kind come from ``make
hold-buffers``, the port figures from ``make port-check`` and the output
transitions from the ``func`` SS model. ``make check-layout``, ``make
port-check``, ``make hold-buffers``, ``make scan-sim``, ``make reset-sim``,
the floorplan and scan rules and ``make abstract-trial`` all passed.

Paths behind the port registers
===============================

With ``func.sdc`` and the sign-off SS parasitics, the paths into the
output port registers and out of the input port registers were timed on both
databases. None lost slack, so the registers at the pins cost no setup
margin elsewhere.

.. list-table::
   :header-rows: 1

   * - Paths (SS, 5% OCV)
     - r11
     - r13
   * - Into the grid-out registers, worst
     - +59.5 ps (``grid_out_data[41]``)
     - +67.3 ps (``grid_out_data[36]``)
   * - Into the AXI output registers, worst
     - +396.2 ps (``s_axi_rdata[14]``)
     - +339.1 ps (``s_axi_rdata[6]``)
   * - Out of the input port registers, worst
     - +117.8 ps (``u_load.beat_bits[14]``)
     - +152.4 ps (``u_load.beat_bits[14]``)
   * - Every path
     - +15.9 ps
     - +25.3 ps

Targets
=======

The hold-buffer targets are met: 30 buffers end only on scan inputs (at most
300) and 347 in all (at most 2,000). Workload power is 79.01 mW, below
r09's 79.41 mW by 0.39 mW. The saving is small because the nine SRAMs take
53.95 mW of it and are unchanged. The port targets are met: every port
register within 20 um of its pin, every port net under 5 fF, and no output
transition at the first load above 60 ps at SS.

Weaknesses and what was not checked
===================================

- The first buffer of the ``clk`` tree now lies at x = 95.8 um, against
  5.9 um in release 1.1, so the ``clk`` pin has 12.6 fF in its models
  (2.9 fF) and 60 ps of rising transition at SS through the BUFx4 driver
  (21 ps). The trial's worst differences, 4.7 to 4.8 ps at SS on the grid
  ports, are within the 5 ps tolerance with little to spare and are thought
  to come from this pin; that was not traced. A buffer at the ``clk`` pin,
  as ``axi_clk`` has, would restore the old figure.
- Chains 5 and 6 start and end on register-file flops, which clock through
  the register-file gates. In ``shift`` the timer passes no clock through a
  gate whose test enable is held at 1, so ``scan_in[5:6]`` and
  ``scan_out[5:6]`` have no check in ``shift`` at the block or in the model.
  The scan shift simulation flushes both chains. Choosing the chain ends
  among flops outside the gated register file would restore the checks.
- The hold margin was set from the release 1.1 build's losses. The new
  build's loss was not measured.
- Trial 4 was judged from its hold buffers and its clock slew only.
