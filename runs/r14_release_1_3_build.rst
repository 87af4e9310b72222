.. ===========================================================================
.. r14_release_1_3_build.rst  Spare cells, clock root and shift timing
.. ===========================================================================

=====================================================================
r14 Spare cells, a buffer at the clk pin and shift timing, release 1.3
=====================================================================

Release 1.2 (run r13) is signed off. This run builds the sources of release
1.3, which add spare-cell groups for metal-only changes, put a buffer at the
``clk`` pin and let the ``shift`` constraints time every register behind a
clock gate. The block was built twice. The first build showed two faults of
the new code, which were fixed before the second, whose figures are given
here. The release run of commit cfccc0f, one ``make signoff`` from a clean
clone, is run r15 (``runs/r15_release_1_3.rst``). It repeated this build
database for database, so these figures are release 1.3's.

Shift timing through the clock gates
====================================

The kit's ICG model gives CLK to GCLK three arcs. The unconditional one
carries the rising and the falling edge, and two arcs with ``when``
conditions (ENA + !ENA * SE, and !ENA * !SE) carry the falling edge alone.
OpenSTA disables the unconditional arc once case analysis makes one of the
conditions true. With ``set_case_analysis 1`` on ``scan_en``, SE was 1 at
every gate, so only the falling edge reached GCLK and no register behind a
gate had a clock in ``shift``. On a netlist of two SDFHx1 and one
ICGx1_ASAP7_75t_L, ``report_edges`` shows it:

.. code-block:: text

   CLK -> GCLK combinational
     Disabled by constant
     ^ -> ^ 11.21:11.86
     v -> v 11.05:11.57
   CLK -> GCLK combinational
     Condition: ENA+(!ENA*SE)
     v -> v 11.05:11.57

``constraints/shift.sdc`` now sets the case on the SE pin of every scan flop
and leaves the gates' SE pins on ``scan_en``, which is timed from its input
delay. ``make clocked-registers`` counts the scan flops whose SI pin has no
setup or hold check.

.. list-table::
   :header-rows: 1

   * - Database, constraints
     - ``func``
     - ``shift``
   * - r13, case on ``scan_en``
     - 0 of 6,869
     - 2,049 of 6,869
   * - r13, case on the SE pins
     - 0 of 6,869
     - 0 of 6,869
   * - r14, case on the SE pins
     - 0 of 6,869 (36 spare flops left out)
     - 0 of 6,869 (36 spare flops left out)

The 2,049 are the 2,048 register-file flops and ``cycles[13]``. The fault
``shift_case_on_port`` puts the case back on the port and makes the count
fail. In the trial, ``shift`` now has 492 port checks at each corner, against
482 in r13: the scan ports of chains 5 and 6 and the setup and hold of
``scan_en``. Setup in ``shift`` at SS fell from +4,005 to +3,308.1 ps,
because the path from ``scan_en`` to the gates' test enables is now timed.
Hold in ``shift`` equals hold in ``func`` at every corner, and no hold buffer
was added for it.

A buffer at the clk pin
=======================

The tree builder of release 1.2 put the first ``clk`` buffer at x = 95.8 um,
so the pin carried 12.6 fF in the models. ``flow/cts_post.tcl`` now inserts
a BUFx12f beside the pin, found from the port, once the tree is built, and
the ``axi_clk`` balance follows it. The table gives the figures of the
``func`` models at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - r14
   * - ``clk`` pin capacitance, every model
     - 12.6 fF
     - 2.94 fF
   * - Rising transition at the pin through the BUFx4, SS max model
     - 60.0 ps
     - 21.1 ps
   * - Worst port difference of the trial, SS, FF
     - 4.76 ps, 3.31 ps
     - 1.30 ps, 0.57 ps

A run of the budget, model and trial steps of ``func`` at SS on the first
r14 build, with ``set_load 9.7 [get_ports clk]`` appended to ``func.sdc``,
raised every ``clk`` port's difference to 19.3 ps and left the ``axi_clk``
ports at 1.0 ps. The block's timing counts the delay of the constraints'
BUFx4 into the pin's load in the clock latency that the budget files move
into the port delays, and the model's arcs start at the pin. The 96 um wire
of release 1.2 showed 4.8 ps, less than the lumped load, because its
resistance shielded part of its capacitance.

Spare cells
===========

``flow/spares.tcl`` creates the groups after global placement, from the
macros' and pins' positions: five rows of centres stepping 64 um, one group
in each channel between two SRAMs and none needed for reach beyond them
(specification 10.6). Each group's inputs are tied to its own TIELOx1 and its
outputs are open.

.. list-table::
   :header-rows: 1

   * - Kind
     - Groups
     - Cells a group
   * - ``control``
     - 4
     - 16
   * - ``crossbar``
     - 15
     - 15
   * - ``lane``
     - 11
     - 15
   * - ``unload``
     - 1
     - 15

``make spare-check`` on the final database:

.. code-block:: text

   pass  31 groups in the database, each exactly its kind's contents and a
         TIELOx1_ASAP7_75t_L, all placed
   pass  every spare and tie cell on VDD and VSS
   pass  1012 spare inputs on their group's tie net, flop clocks included,
         every output open
   pass  dont_touch on every logic spare, tie cell and tie net, on none of
         the 36 spare flops
   pass  144155 placed standard cells within 30 um of 31 complete groups:
         function cells worst 29.21 um (_51419_, from spare_lane_15)
   pass  spare area 56.88 um2 in 469 cells, 0.771% of 7376.63 um2 in 50353
         standard cells without spares, at most 1%

The first build showed two faults of the new code.

- The spares were made dont_touch at creation, and the later global
  connections of the flow skip dont_touch cells, so the supply pins of the
  433 logic spares and ties stayed on no net. Sign-off failed ``grid`` and
  could not run ``ir``, and ``make spare-check`` did not look at supplies.
  The script now connects the supplies before it sets dont_touch, and the
  check fails on that database (866 supply pins on no net).
- One routed leaf of the register-file clock (``gen_entry[26]``) left two
  far flops at 72.4 ps of clock slew at TT against the limit of 60 ps, where
  the tree's estimate had given 36 ps at SS. No other clock pin was over
  50 ps. The local ECO now counts clock pins over 55 ps at SS (75.4 ps
  there) and moves them behind a BUFx4 of their own on the same leaf, as it
  did in the second build.

Hold margin
===========

``make hold-loss`` timed every endpoint at the clock tree stage and after
global routing, with the flow's constraints and estimates, and at sign-off
with the final SPEF, the worse of ``func`` and ``shift``. The endpoints that
a stage repaired to within 10 ps of the 6 ps margin, with no cell added or
resized after it in their fan-in, lost this much hold slack at FF.

.. code-block:: text

   stage corner compared repaired strict   mean    p99    max | fails
   cts   FF        14640      992    871    0.2    3.9    5.2 |     0
   grt   FF        14640      852    752   -0.2    4.0    6.1 |     0
   endpoints that would fail sign-off (loss above the 6 ps margin and
   sign-off slack below 0): 0

At SS no endpoint was within the band. Two endpoints repaired at global
routing lost a little more than the margin, ``u_regfile.gen_entry[29].value[14]``
(SI, 6.12 ps) and ``u_influence.arriving_valid`` (D, 6.04 ps), and end at
+9.05 and +8.88 ps at sign-off, because the ECO stage repairs hold to 10 ps
on extracted parasitics. No endpoint that lost more than 6 ps fails, so the
margin stays at 6 ps. The first build gave a maximum of 6.5 ps from the clock
tree stage, also with +7.0 ps left at sign-off. The final database was timed
with the flow's extraction (``6_final.spef``), which the sign-off run's SPEF
of r13 equalled. The figures understate the loss before the ECO stage, whose
repair takes out the endpoints that lost most.

Skew and IR drop against release 1.2
====================================

The clock skew, the port skew and the IR drop rose within their limits. They
were traced after the build, in OpenROAD sessions with one corner each that
read the sign-off run's libraries, constraints and SPEF of r13 and r14. These sessions gave the
latency of all 6,869 register clock pins within 0.001 ps of the sign-off
run's, and the sign-off figure to the same 0.001 ps. The scripts were
scratch work and are not kept in the repository.

The clock skew is the largest spread of the register clock-pin latencies
over the corners of ``func``. It comes from FF in r13 and from SS in r14,
where it rose by 15.2 ps. The ``clk`` root buffer adds 16.7 ps ahead of every
``clk`` pin alike and enters no spread. The rise splits as follows:

.. list-table::
   :header-rows: 1

   * - Share at SS
     - Cause
   * - 8.6 ps
     - The tree builder hung eight bank 4 write-data registers on
       ``clkbuf_leaf_58_clk_regs``, a BUFx24 20 um west of them, where r13
       had two leaf buffers beside them. ``write_data[42]`` is 15.8 ps later.
       This leaf also sets the maximum at TT and FF.
   * - 3.6 ps
     - The local ECO moved ``u_regfile.gen_entry[26].value[17]`` and
       ``value[18]`` behind a BUFx4 split, on a leaf whose driver lies
       48.6 um from them. They are the latest pins at SS.
   * - 2.9 ps
     - The register-file subtree that holds the earliest pin is slightly
       earlier.

No spare cell lies within 11 um of either leaf buffer, so the spares did not
displace them. Why the tree builder grouped the bank 4 registers
differently was not found.

The port skew is the largest distance of a port register's latency from the
mean of every ``clk`` register, over the corners of ``func``. In both builds
it is set by ``u_load.beat_data[17]``, on ``clkbuf_leaf_96_clk_regs``, and its
offset at TT rose from 16.7 to 24.4 ps. The register became 9.2 ps later and
the mean 1.5 ps later. The extra delay is spread over the four buffers above
the leaf. The tree builder placed ``clkbuf_1_1_1_clk_regs`` 5.9 um lower,
4.4 um further from the next stage, and gave ``clknet_5_26_0_clk_regs`` one
more leaf (72.1 to 79.3 um, 32.3 to 35.2 fF). The differences are already in
the clock tree stage's database, where the tree saw the same 4,686 sinks as
in r13, and no register below that branch had moved.

The IR drop figure is the worse rail, VSS in both builds. Its worst node
moved from ``sram_clock_buffer_5`` (10.04 mV, x = 297.6 um) to
``clkbuf_leaf_55_clk_regs`` (10.79 mV, x = 49.1 um), and the old point rose
only to 10.13 mV. The buffer draws 23.06 uW in both builds and its
neighbours draw the same power within 0.1 uW, and every spare and tie
together draws 0.53 uW. What changed is its row. Legalisation put it one row
higher and flipped (y = 81.81 um, MX), so its VSS pin is on the rail at
y = 82.08 um instead of 81.54 um. In the solver's resistor list, the rail at
y = 82.08 um drops 0.026 mV per uA x um of load between the via stack at
x = 44.6 um and the row end, and the rail at y = 81.54 um 0.021 mV, although both databases hold the
same follow-pins and via stacks on both rails. Why the solver models the two
rails differently was not found, and no IR run of our own was made.

Figures
=======

The table compares the second build with release 1.2. Timing, power, skew,
clock slew and IR drop are the sign-off run's, the rest the project's checks
on the final database.

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - r14
   * - Standard cells without spares, with spares
     - 50,388, none
     - 50,353, 50,822
   * - Cell area without spares, with spares
     - 7,377.4 um2
     - 7,376.6 um2, 7,433.5 um2
   * - Spare cells, area, share, worst reach
     - none
     - 469 in 31 groups, 56.88 um2, 0.77%, 29.21 um
   * - Hold buffers, total
     - 347
     - 329
   * - Hold buffers ending only on scan inputs, SRAM pins, flop D pins, other pins
     - 30, 0, 67, 250
     - 30, 0, 64, 235
   * - Hold buffers at the clock tree stage, global route
     - 213, 22
     - 219, 22
   * - Power on the workload at TT (macros, clock)
     - 79.01 mW (53.95, 7.87)
     - 79.11 mW (53.95, 7.98)
   * - Setup, ``func`` at SS, TT, FF
     - +25.3, +159.5, +216.6 ps
     - +10.9, +174.3, +229.5 ps
   * - Setup, ``shift`` at SS, TT, FF
     - +4,005 ps at SS
     - +3,308.1, +3,593.0, +3,756.9 ps
   * - Hold, ``func`` at FF, TT, SS
     - +8.6, +17.2, +32.4 ps
     - +8.8, +16.0, +26.0 ps
   * - Hold, ``shift`` at FF, TT, SS
     - +8.6, +17.2, +32.4 ps
     - +8.8, +16.0, +26.0 ps
   * - Clock skew, skew at port registers
     - 48.5 ps, 17.0 ps
     - 63.0 ps, 24.4 ps
   * - Clock slew at TT
     - 42.3 ps
     - 43.9 ps
   * - SLVT share without spares, with spares
     - 13.14%
     - 13.07%, 12.95%
   * - Static IR drop
     - 1.43%
     - 1.54%
   * - Register-file distance
     - 40.2 um
     - 40.2 um
   * - Wire length, vias
     - 470,831 um, 642,185
     - 470,683 um, 643,712
   * - Port registers, worst distance
     - 9.0 um (``s_axi_wdata[7]``)
     - 8.2 um (``s_axi_wdata[7]``)
   * - Port nets, worst wire
     - 0.82 fF (``s_axi_wready``)
     - 0.67 fF (``s_axi_wready``)
   * - ``clk`` pin capacitance, SS and FF models
     - 12.6 fF
     - 2.94 fF, 3.39 fF
   * - ``clk`` rising transition at the pin, SS max model
     - 60.0 ps
     - 21.1 ps
   * - Scan flops without a clock in ``shift``
     - 2,049
     - 0
   * - Trial port checks, ``func``, ``shift``
     - 490, 482
     - 490, 492
   * - Trial worst difference, SS, FF
     - 4.76 ps, 3.31 ps
     - 1.30 ps, 0.57 ps
   * - Flow from synthesis to GDS
     - 2 h 29 min
     - 2 h 24 min, from floorplan, see below
   * - Release run, one ``make signoff``
     - 36 min, on the database already built
     - 2 h 40 min from an empty ``build/`` (r15)

Build
=====

The first build started from the floorplan of r13, which it rebuilt byte for
byte, and reached GDS at commit 53be723 after a restart in placement (the
spare settings were not global) and one in the clock tree stage (a
parasitics estimate was needed before the ``clk`` root buffer). Its sign-off run
failed ``grid``, ``ir`` and ``clocks`` for the two faults above, and its own
checks passed. The second build ran from the floorplan at commit 391c9cc,
with ``flow/eco_local.tcl`` of commit 9bc8c88 taken in during placement,
with ``make gds NUM_CORES=10`` in ``/var/cache/dev16b``. It took 2 h 24 min
from the floorplan to GDS, with other runs sharing the machine. Its clock
tree stage inserted 219 hold buffers and global routing 22, with no overflow,
setup +0.57 ps and hold +6.11 ps at the global route. The local ECO found the
same two clock pins over the limit, split them and four slow signal nets off,
and ended with no violation after one round.

``make views`` wrote the views of this build, which are committed. The LEF
and the pin file are unchanged from release 1.2. ``make signoff-run
RECORD=1`` on the build wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  rebuilt      16 of 16 items passed, 1 s
   PASS  grid         7 of 7 items passed, 48 s
   PASS  clocks       16 of 16 items passed, 497 s
   PASS  ir           2 of 2 items passed, 576 s
   PASS  faults       15 of 15 items passed, 481 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS singaraja_pme: 30 passed; not applicable: frozen, antenna, levels, record

``make spare-check``, ``make clocked-registers``, ``make check-layout``,
``make port-check``, ``make hold-buffers``, ``make check``, ``make
scan-sim``, ``make reset-sim``, ``make abstract-trial`` and ``make
hold-loss`` all passed on this build. Pin access in the trial found an access
point on all 266 signal pins.

The release run, ``make signoff NUM_CORES=10 RELEASE=1`` from a clean clone
of the release commit, is run r15. It rebuilt every stage database of this
second build with the same SHA-1. The two builds of r14 differ in
every database from placement on, because the spares' supply connections
changed the placed database.

Weaknesses and what was not checked
===================================

- This build was not made from one clean command. It started from the r13
  floorplan, and the local ECO script changed during its placement. The
  release run r15 made it again from an empty ``build/`` with the same
  result.
- The worst cell lies 29.21 um from its group, 2.2 um beyond the 27 um of
  the layout and 0.8 um inside the 30 um limit.
- Only one ``unload`` group lies within 15 um of the south edge over the
  grid-out pins. The lane groups beside it cover the rest of the unload path
  with their base cells.
- Spare flops are told apart by the ``spare_`` name prefix in the scan
  scripts, the chain check, ``shift.sdc`` and the layout checks. A spare flop
  that an ECO joins to a chain must be renamed or these must learn it.
- Setup at SS in ``func`` is lower than in r13 (see the table), through the
  register-file read path into ``u_drain``. It passes.
- Clock skew rose from 48.5 to 63.0 ps and static IR drop from 1.43% to
  1.54% against r13, both within their limits. Their causes are traced
  above, apart from why the tree builder and the legaliser made the choices
  they made. The port skew rose from 17.0 to 24.4 ps, traced above to the
same kind of change in the tree.
- The clock slew repair acts after routing, in the local ECO. The tree is
  still built on estimated wires, which gave 36 ps where the route gave
  75 ps at SS on one leaf.
- The hold-loss figures are taken after the ECO stage's own hold repair to
  10 ps, which removes the endpoints that lost most, and were timed against
  the flow's extraction, not against the sign-off run's SPEF.
- The routing picture rendered the rails only at the end of the build. Drawn
  again afterwards from the final database (SHA-1 17fca388) by
  ``flow/images.tcl``, it shows the wiring, and is ``runs/r14/routing.png``.
  The cause of the first picture was not found.
- The ``clk`` budget carries the BUFx4's delay into the pin's load, which the
  model leaves out. With 2.94 fF that is about 1.3 ps at SS.
- Carried over: mutants 7 and 108 survive the sign-off mutants check, DRC
  covers 63 of 315 windows, the SRAMs have a typical-only view and are black
  boxes, the models have no on-chip variation, and the first ECO routes the
  whole block again.
