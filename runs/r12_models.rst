.. ===========================================================================
.. r12_models.rst  Timing models mended, release sign-off repeated
.. ===========================================================================

================================================
r12 Timing models mended, release sign-off again
================================================

Release 1.0 (r11) signed off, but its timing models missed their tolerance
of 5 ps in the top-level trial by up to 21 ps. This run found the cause,
rewrote the model step and repeated the release sign-off on the same
database.

Cause
=====

``write_timing_model`` builds each clock-to-output table from the block's
arrival at the port with no external load, and adds only the change in the
port driver's own delay with the load. The port wire keeps its delay at no
load. Most port nets are short, but some grid-out nets are long and
resistive. ``grid_out_exponent[4]`` is driven by a BUFx2 through 18.4 fF of
wire, and the block's own timing at SS shows what the model leaves out:

.. code-block:: text

    Cap    Slew   Delay    Time   Description           (5 fF, no derates)
   23.41  157.97   46.53  461.14 ^ output221/Y (BUFx2_ASAP7_75t_L)
          243.95   65.08  526.22 ^ grid_out_exponent[4] (out)

    Cap    Slew   Delay    Time   Description           (20 fF, 5% derates)
   38.41  256.53   53.20  488.45 ^ output221/Y (BUFx2_ASAP7_75t_L)
          420.42  124.79  613.24 ^ grid_out_exponent[4] (out)

The wire delay nearly doubles from 5 to 20 fF, and the model held none of
that. At the 5 fF of ``func`` the model was 11 ps early, and at the 10 fF of
``shift`` 21 ps. The min model, lowered from the max model by a fixed spread,
carried the same error into hold.

Finding it took one more trap. OpenSTA keeps each net's reduced parasitics,
with the port loads of the first timing, until the net's parasitics are read
again. A later ``set_load`` then changes nothing, even after
``delays_invalid``, so the block's arrival has to be timed with the
parasitics read again for each load. The r11 finding that the model "adds
its table load to the constraints' 10 fF" fits the same effect, since the
writer sets the constraints' loads aside after the first timing. That was
not tested.

The other ports had smaller errors, up to 8.4 ps at grid-in setup, from two
sources. The model's setup and hold values were scalars taken with an ideal
edge at the pin, and the clock pins switched with an ideal edge, while the
block is timed with the BUFx4 transition at every input.

Fix
===

``flow/views_model.tcl`` now writes each model from the block's own timing:

.. list-table::
   :header-rows: 1

   * - Arc
     - r11
     - r12
   * - Clock to output, output transition
     - ``write_timing_model``, driver delay scaled by the load
     - block arrival and transition at 0, 1.25, 2.5, 5, 10, 20, 40 and 80 fF
       beyond the pin capacitance, parasitics read again for each
   * - Min model clock to output
     - max model lowered by the block's spread at the constraints' load
     - block's earliest arrival at each load
   * - Setup and hold
     - scalar, ideal edge at the pin
     - tables over input transitions of 5 to 160 ps, one
       ``write_timing_model`` at each
   * - Clock pins
     - ideal edge
     - the BUFx4 transition of the block (``clk`` 21.1 ps at SS, 10.8 ps at
       FF), from the budget step
   * - Unread inputs in the block's port slacks
     - -1,390 ps at ``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``
     - INF, no check

The model step takes about 4 minutes per mode and corner, mostly reading the
parasitics eight times.

How it was run
==============

A new clone of ab70487 in ``/work/release``, beside the locked limits, with
``build/`` linked to the r11 build, ran ``make signoff NUM_CORES=10
RELEASE=1`` from 20:06 to 20:50. A first run of the same command on 8833b4d,
the model fix without the new fault, had passed in the same way from 18:55
to 19:42. The content stamps found every flow stage up to date, since no
stage input has changed since r11, so the make wrote the views, ran the
sign-off with ``--release`` and then the project checks.

The views other than the eight models came out equal to release 1.0's.
Each model changed only in its table templates and arc tables.

Top-level trial
===============

``make abstract-trial`` passed at every mode and corner:

.. code-block:: text

   pin access: all 266 signal pins have an access point
   func ss: 490 port checks agree with the block within 5.0 ps
   func ff: 490 port checks agree with the block within 5.0 ps
   shift ss: 490 port checks agree with the block within 5.0 ps
   shift ff: 490 port checks agree with the block within 5.0 ps

The table gives the worst difference of port slack, model minus block, by
port group, setup first and hold second. A positive figure means that the
model is optimistic. The r11 figures are in its own record.

.. list-table::
   :header-rows: 1

   * - Port group
     - ``func`` SS
     - ``func`` FF
     - ``shift`` SS
     - ``shift`` FF
   * - grid in
     - +1.1, +2.2
     - -1.5, +2.2
     - +1.1, +2.2
     - -1.5, +2.2
   * - grid out
     - +1.1, +1.2
     - +0.5, +0.5
     - +1.1, +1.2
     - +0.5, +0.5
   * - AXI
     - +0.3, +0.5
     - +0.1, +0.2
     - +0.3, +0.5
     - +0.1, +0.2
   * - ``done_irq``
     - -0.1, +0.3
     - -0.1, +0.2
     - -0.1, +0.3
     - -0.1, +0.2
   * - scan in
     - +1.1, +0.4
     - +0.5, +0.1
     - +1.1, +0.4
     - +0.5, +0.1
   * - scan out
     - -0.2, +1.2
     - -0.2, +0.5
     - -0.2, +1.2
     - -0.2, +0.5

Against r11, the worst difference fell from 21.8 ps to 2.2 ps. The largest
one left is at ``grid_in_data[25]``, whose pin carries 8.3 fF of wire. The
trial's BUFx4 drives that pin as a lumped load, while the block's own timing
drives the distributed wire. Its cause was not traced further. The two modes
give the same worst figures, since the same arcs bind in both. Sixteen ports
have no check at either side and are listed by the trial: the four unread
address bits and twelve outputs tied to a constant (``s_axi_bresp[0]``,
``s_axi_rresp[0]`` and ten bits of ``s_axi_rdata``).

The fault ``model_output_early`` takes 11 ps off the clock-to-output tables
of ``grid_out_exponent[4]`` in the ``func`` SS model, the error that release
1.0 had there, and the trial then fails.

Release sign-off
================

The sign-off ran with ``--release``, the lock compared and nothing pending.
Its last lines:

.. code-block:: text

   PASS  rebuilt      16 of 16 items passed, 1 s
   PASS  faults       11 of 11 items passed, 399 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS singaraja_pme: 31 passed; not applicable: frozen, antenna, levels

``rebuilt`` held the eight new models, the LEF, the pin order and the six
SDC files equal to the ones that the run built, and ``record`` found every
figure of ``runs/signoff.csv`` unchanged. ``faults`` ran eleven faults,
``model_output_early`` among them.

Project checks
==============

Every project check passed on the release database, with the figures of
r11:

.. code-block:: text

   check_floorplan: all checks passed
   check_layout: all checks passed
   total                      4869       4019
   scan_shift_tb: PASS
   reset_x_tb: PASS
   views: lef_check   15 s
   views: check   0 s

Continuous integration (``make ci NUM_CORES=4``) passed on a clean clone of
8833b4d with an empty home, in about 23 minutes. On ab70487 it ran
as ``.ci/run`` (``make ci NUM_CORES=8``) on a clean clone and passed in
about 20 minutes.

Mutants 7 and 108
=================

Both stay survivors of the sign-off mutants check. A branch that was not
merged put each invariant into the RTL as a design assertion, in the form of
the block's existing assertions. The mutants check still listed both as
survivors, because it reads the RTL without assertions, and synthesis mapped
the logic differently (50,093 cells against 50,188, registers and macros
unchanged), so the frozen RTL stays as it is. Mutant 108 changes a load
request only while it waits after the last beat of a row, because the
address holds the row and the beat index moves on at the take. A probe of
the top-level bench found load requests waiting one cycle at most, and never
after the last beat of a row. The unit benches of ``pme_control`` and
``pme_load`` remain the tests of both invariants.

Not run
=======

The views have not been used by a chip. The trial drives every input pin as
a lumped load and times the boundary only. The models hold no on-chip
variation, and assume the clock pin transitions of the block's own
constraints. Paths between ``clk`` and ``axi_clk`` inside the block and the
reset bounds are not in the models. The DRC deck ran on 63 of the die's 315
windows, the SRAMs are black boxes to DRC and LVS, and every figure through
an SRAM rests on its typical-only view.
