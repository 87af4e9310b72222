.. ===========================================================================
.. r11_release.rst  Release 1.0, clean build and release sign-off
.. ===========================================================================

=========================================
r11 Release 1.0: clean build and sign-off
=========================================

This run built the release from a clean checkout and signed it off with
``signoff run --release``. It also made the first full set of hand-off views
of both modes and ran the top-level trial of them.

How it was run
==============

.. list-table::
   :header-rows: 1

   * - Commit
     - Where
     - Stages run
     - Time
   * - 4a04a8f
     - new clone in ``/var/cache/release``, ``make signoff NUM_CORES=10``
     - ``synth`` to ``gds``
     - 14:12 to 16:33
   * - 6b900de, 4df2a2b
     - pulled into that clone during the ECO
     - none of their files is an input of a flow stage
     - 15:32, 15:48
   * - 4df2a2b
     - new clone in ``/work/release`` beside the locked limits, ``build/``
       linked to the clone's build, ``make signoff NUM_CORES=10 RELEASE=1``
     - ``views``, ``signoff run --release``, ``check``, ``check-layout``,
       ``hold-buffers``, ``scan-sim``, ``reset-sim``, ``abstract-trial``
     - 16:33 to 17:09

The first make started with the recipe of 4a04a8f, which runs the sign-off
before the views, so it was stopped when the GDS was written and the second
make ran the part after the GDS with the recipe of the release commit. The
content stamps found every stage up to date. The sign-off ran from a
checkout beside the locked limits, so the lock was compared.

Every stage log of the release build equals r09's line for line, apart from
the folder names and run times, and the GDS has r09's size (89,590,564
bytes). The databases differ in bytes only where they hold the build folder's
path, which is longer here than in r09 and r10. The release database is
therefore r09's design, and every figure below equals r09's.

Release sign-off
================

The sign-off ran with ``--release``, the lock compared and nothing pending.
Its last lines:

.. code-block:: text

   PASS  rebuilt      16 of 16 items passed, 1 s
   PASS  faults       10 of 10 items passed, 531 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS singaraja_pme: 31 passed; not applicable: frozen, antenna, levels

Every check of r09 passed again, and ``rebuilt`` and ``record`` had something
to judge this time. ``frozen`` (nothing is frozen), ``antenna`` (the kit has
no antenna rules) and ``levels`` (no hardened macro) had nothing to judge.
The figures of ``runs/signoff.csv`` are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r11
   * - Verdict
     - PASS, 29 checks
     - PASS with ``--release``, 31 checks
   * - Setup at SS, ``func`` and ``shift``
     - +15.9 ps, +3,994 ps
     - +15.9 ps, +3,994 ps
   * - Hold at FF, SS
     - +3.9 ps, +11.4 ps
     - +3.9 ps, +11.4 ps
   * - Line and branch coverage
     - 99.65%, 99.28%
     - 100%, 100%
   * - Mutants caught (all, control)
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Committed views equal to built ones (``rebuilt``)
     - nothing to judge
     - 16 of 16
   * - ``die_area_um2`` against the locked outline (28,900 to 29,120 um2)
     - 29,118 (own goal)
     - 29,118

Mutant 24 is now caught. The six reset runs start every register and SRAM
word from a random value chosen by the run's seed, and with the mutant the
run ``test=reset_axi`` with seed 4 ends in "BENCH FAIL done_irq is low with
DONE and DONE_IRQ_EN set". Two of the six reset runs catch it, so a change of
the random values could lose it again. Mutants 7 and 108 stay survivors of
the sign-off check, which runs only the top-level bench, because no port of
the block shows them in any reachable state. The new unit benches of
``pme_control`` and ``pme_load`` state each hidden invariant at the unit's
ports, and the faults ``mutant_7_load_open`` and ``mutant_108_request_hold``
plant each mutant and fail ``make unit`` ("load_open is 1 in state FULL",
"request changed while request_ready was low").

Project checks
==============

The make ran every project check on the release database. All passed except
the top-level trial:

.. code-block:: text

   views: lef_check   19 s
   views: check   0 s
   check_floorplan: all checks passed
   pass  2048 of 2048 register-file flops behind 64 clock gates (100.00%), at least 90%
   pass  SLVT 12.04% (6635 of 55101 standard cells, taps, fillers, decaps and macros left out), at most 32%
   check_layout: all checks passed
   chain 7  axi_clk   135 flops  0 inverters  inverting  1954 bits compared     0 mismatches  PASS
   scan_shift_tb: PASS
   reset_x_tb: PASS
   pin access: all 266 signal pins have an access point
   make[1]: *** [flow/views.mk:74: abstract-trial] Error 2

The register-file distance is 41.6 um, as in r09. ``make unit`` and the
lane-count check ran in CI on 6b900de (``make ci NUM_CORES=4`` on a clean
clone with an empty home, exit 0) and in the faults of the sign-off run.

Hold buffers
------------

``make hold-buffers`` counts the cells that the hold repair inserted (named
``hold<N>``) and follows each chain to the first other load:

.. list-table::
   :header-rows: 1

   * - Endpoint kind
     - Buffers
     - Endpoints
   * - Scan input (SI) only
     - 2,923
     - 2,645
   * - SRAM pin only
     - 159
     - 158
   * - Flop data pin (D) only
     - 148
     - 119
   * - Clock-gate enable only
     - 0
     - 0
   * - Other pin or port only
     - 1,187
     - 1,097
   * - More than one kind
     - 452
     - 372
   * - Total
     - 4,869
     - 4,019

Hold buffers are 8.84% of the 55,101 standard cells and 76.8% of the 6,338
cells added after placement. The stages inserted 3,952 (clock tree), 713
(global route), 183 (ECO) and 21 (local ECO). Many chains in the last rows
end on an inverter or a buffer of the scan-enable tree or of an SRAM input,
so the SRAM share in the table is lower than the true one.

Hand-off views
==============

``make views`` wrote the LEF, the pin order, a max and a min model and a
budget file for each mode and corner, and the constraints of each mode. The
LEF check passed ("266 signal pins, 2 supply pins and OBS on 23 layers match
the layout"), and so did the read-back of the eight models.

Three defects of the first views were found on the way and fixed in the view
scripts:

.. list-table::
   :header-rows: 1

   * - Seen
     - Cause
     - Fix
   * - Outputs 25 ps slow in the SS model against the block
     - ``write_timing_model`` adds each table load to the constraints' own
       10 fF
     - the model's session ignores ``set_load`` as it ignores
       ``set_driving_cell``
   * - Output hold up to 29 ps better in the model than in the block
     - a Liberty arc has one delay, filled from the latest path
     - a second model for min paths, its clock-to-output tables lowered by
       the block's own spread of each output
   * - LEF obstructions ended at 340.2 um, 1.08 um short of the east edge,
       and left out every cut layer
     - ``write_abstract_lef`` draws the bounding box of the shapes
     - the obstructions are written again over the die, cut layers included

``make abstract-trial`` read the technology LEF, the block LEF and both models
of a mode and corner into an empty top with the block as its only instance.
Pin access found an access point on all 266 signal pins. The boundary timing
with the budget files gave these worst differences of port slack, model
minus block, by port group (a positive figure means that the model is
optimistic):

.. list-table::
   :header-rows: 1

   * - Port group
     - ``func`` SS setup, hold
     - ``func`` FF setup, hold
     - ``shift`` SS setup, hold
     - ``shift`` FF setup, hold
   * - grid in
     - +8.4, -6.9
     - +4.8, -4.9
     - +9.0, -8.8
     - +7.9, -8.2
   * - grid out
     - +11.1, -12.1
     - +11.3, -11.7
     - +17.6, -20.1
     - +21.1, -21.8
   * - AXI
     - +6.1, -5.8
     - +3.6, -3.3
     - +6.1, -5.8
     - +3.6, -3.3
   * - ``done_irq``
     - +4.8, -4.8
     - +2.5, -2.5
     - +4.8, -4.8
     - +2.5, -2.5
   * - scan in
     - +2.0, -0.4
     - +1.1, -0.5
     - +2.0, -0.4
     - +1.1, -0.5
   * - scan out
     - +5.0, -5.0
     - +2.4, -2.4
     - +5.0, -5.0
     - +2.4, -2.4

The tolerance is 5 ps, so the trial fails at every mode and corner: 131
port checks in ``func`` at SS, 34 at FF, 169 in ``shift`` at SS and 64 at
FF. Where the model is optimistic (setup), the ports have at least 180 ps of
slack in ``func`` at SS. Eight of the misses in each mode are the unread
address bits ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]``: the block's port
slack of an input that drives nothing reads -1,390 ps at setup in OpenSTA,
where the model has no arc, so the trial should leave such ports out. That
fix is not made. The
differences are largest on the long port nets: ``grid_out_exponent[4]`` is
driven across 100 um (65 ps of wire delay and 244 ps of slew at the pin at
SS), and the model gives 11 ps less than the block. The differences at inputs
and outputs of one port have opposite signs and nearly equal size, so the
model places the port's change early by that amount at both edges. An
attempt to add the block's whole wire delay of each pin to the tables
overcorrected (74 ps the other way), so ``write_timing_model`` already holds
part of it. The cause is not found, and the models stay outside the
tolerance. About 4 ps of each figure is the trial's own clock driver: the
BUFx4 that the budget files put on ``clk`` drives only the model's pin, and
the block's clock tree starts with a slower edge behind the same cell.

Not run
=======

The views have not been used by a chip. The trial times the boundary only,
and its block figures carry no on-chip variation, which the models cannot
hold. Paths between ``clk`` and ``axi_clk`` inside the block and the reset
bounds are not in the models. The DRC deck ran on 63 of the die's 315
windows, the SRAMs are black boxes to DRC and LVS, and every figure through
an SRAM rests on its typical-only view.

.. image:: r09/routing.png
