.. ===========================================================================
.. r19_release_1_5_build.rst  Release 1.5, metal-only change of release 1.4
.. ===========================================================================

====================================================
r19 Release 1.5: held responses closed in metal only
====================================================

1 Run
=====

Release 1.5 closes the response channels of the control port with the port
(specification 9.2 and 10.9) without touching a base layer or a cell. The
change was applied by ``make eco-1.5-finish NUM_CORES=10`` to release 1.4's
final database of run r18 (SHA-1 f768055a, equal to run r16's), in the build
of that run, with commit 70482d6. The views, the sign-off and the project's
checks then ran on the result.

The first sign-off (``make eco-1.5-signoff-run NUM_CORES=8 RELEASE=1``)
passed 31 checks and failed only the record check, because
``runs/signoff.csv`` had no row for ``singaraja_pme-eco_1_5`` yet
(``runs/r19/signoff_first.txt``). The run with ``--record``
(``make eco-1.5-signoff-run NUM_CORES=12 RECORD=1``) ended in SIGNOFF PASS
with 31 checks passed and wrote the 14 figures of the row
(``runs/r19/signoff_record.txt``). The faults passed 6 of 6, the rebuilt
views 16 of 16, and nothing is pending. The goals on cells added, removed,
resized and moved read 0, and ``nets_rerouted`` reads 2 against its bound
of 4. The sign-off with ``--release`` on the committed row also ended in
SIGNOFF PASS (section 8).

2 Change and wiring
===================

The script found both OA21 gates from the valid registers' D pins, traced
their B input through the buffer ``place8233`` to the inverted output of
``axi_rst$_DFF_P_``, and moved each B pin to the port's open net:

.. code-block:: text

   ECO: _91431_/B from net8228 to _17694_
   ECO: _91427_/B from net8228 to _17694_
   ECO: 0 spares used, 2 nets changed, wires of 2 taken off
   ECO: changed nets _17694_ net8228

The incremental detailed route left 8 violations after its first pass and
none after the second (26 min at 10 threads). ``make eco-1.5-rerouted``
compares the DEF of both releases net by net (``runs/r19/rerouted.txt``).
Only the two changed nets were routed again. ``_17694_`` gained 9.8 um,
mostly on M5, and ``net8228`` lost 2.1 um.

.. code-block:: text

   net                  um before   um after vias before vias after  reason
   _17694_                   1.55      11.36          10         25  pins changed by the change
   net8228                  46.60      44.48         106         95  pins changed by the change
   nets rerouted 2, of which changed by the ECO 2
   wire length change (um) +7.69, vias +4
   special nets changed 0

The picture ``runs/r19/changed_nets.png`` (``make eco-1.5-images``) shows
the two nets over the cell outlines at the block's west edge, ``_17694_`` in
green and ``net8228`` in yellow.

.. image:: r19/changed_nets.png

3 Timing and sign-off figures
=============================

The table compares the sign-off of release 1.4 (r16, equal to r18) with that
of release 1.5. Setup and hold are the worst of each mode and corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Setup, ``func`` at SS, TT, FF
     - +10.89, +174.33, +229.53 ps
     - +10.89, +174.33, +229.53 ps
   * - Setup, ``shift`` at SS, TT, FF
     - +3,308.1, +3,593.0, +3,756.9 ps
     - +3,308.1, +3,593.0, +3,756.9 ps
   * - Hold, ``func`` and ``shift`` at FF, TT, SS
     - +8.80, +15.60, +25.38 ps
     - +8.80, +15.58, +25.36 ps
   * - Hold buffers
     - 329
     - 329
   * - Power on the workload at TT
     - 79.107 mW
     - 79.107 mW
   * - Static IR drop
     - 1.54%
     - 1.54%
   * - Clock skew, port skew
     - 62.97 ps, 24.41 ps
     - 62.97 ps, 24.41 ps
   * - Clock slew at TT
     - 43.94 ps
     - 43.94 ps
   * - Wire length, vias
     - 470,897 um, 643,819
     - 470,905 um, 643,823
   * - Cells added, removed, resized, moved
     - 1, 1, 0, 0 (the renamed spare flop)
     - 0, 0, 0, 0
   * - Nets rerouted
     - 27
     - 2

``runs/r19/slack_compare.txt`` lists every endpoint whose slack moved by
more than 0.5 ps between release 1.4 and release 1.5. Release 1.4's timing
came from ``signoff run signoff/singaraja_pme_eco.toml --only slack`` on the
r18 databases, in a folder of its own, so ``eco/slack_compare.py`` was run
by hand on the two folders. Eight endpoints moved in ``func`` at SS, none in
``func`` at FF, and no worst slack moved by more than 0.02 ps. The two valid
registers lost 0.54 and 0.59 ps of hold from their ready inputs, and kept
72.56 and 73.30 ps at SS.

.. code-block:: text

   func SS: 29158 endpoints, 8 changed by more than 0.5 ps or new or gone
     worst setup     10.89 ->     10.89 ps
     worst hold      25.38 ->     25.36 ps
     hold        73.10 ->     72.56 ps  s_axi_bvalid$_SDFFE_PP0P_/D  from s_axi_bready
     hold        73.89 ->     73.30 ps  s_axi_rvalid$_SDFFE_PP0P_/D  from s_axi_rready

4 Views
=======

``make eco-1.5-views`` wrote release 1.5's views, committed in
``views/eco_1_5`` and held equal by the rebuilt check of
``signoff/singaraja_pme_eco_1_5.toml``. ``make eco-1.5-views-compare``
compares them with release 1.4's (``runs/r19/views_compare.txt``). The LEF,
the pin list and both mode SDCs are equal. The models differ at 97 ports at
FF and about 250 at SS, by at most 0.22 ps at FF (``s_axi_awaddr[2]``) and
0.59 ps at SS (``s_axi_rready``), and the budget SDCs differ with them. The
top-level trial on the new views (``make eco-1.5-trial``) gave 490 port
checks in ``func`` and 492 in ``shift`` within 5 ps of the block, the worst
1.30 ps, with an access point on all 266 signal pins.

5 Function
==========

The five runs of ``+test=response_close`` (``make eco-1.5-test-runs``,
``runs/r19/response_close_runs.txt``) failed on release 1.4 and passed on
release 1.5, including its final netlist.

.. list-table::
   :header-rows: 1

   * - Design
     - Expected
     - Outcome
   * - Release 1.4 RTL
     - FAIL
     - FAIL: RVALID high at edge 4 with the ready raised before it
   * - Release 1.4 final netlist
     - FAIL
     - FAIL: the same line
   * - Patched RTL
     - PASS
     - PASS
   * - Patched RTL, synthesized netlist
     - PASS
     - PASS
   * - ECO final netlist
     - PASS
     - PASS

The locked bench ran unchanged on release 1.3's RTL, release 1.5's patched
RTL and the ECO's final netlist (``make eco-1.5-locked-bench``,
``runs/r19/locked_bench.txt``). As in release 1.4, ``test=axi`` and both
``test=reset_core`` runs fail with 7, 9 and 13 checks, each a read-back of
CORE_RESET_IRQ_EN or a ``done_irq`` raised by it, which release 1.4's change
explains. The other nine runs pass. The control port's unit bench of
release 1.5 passed (``make eco-1.5-unit``).

6 Project checks
================

Every project check passed on the changed database
(``runs/r19/project_checks.txt``), with the figures of release 1.4: 329 hold
buffers, port registers within 8.2 um of their pins with at most 0.70 fF,
SLVT 13.07%, 6,870 clocked scan flops in each mode, all 8 scan chains flushed
and the four-state reset simulation clean. The spare check read release
1.4's list of used spares, since release 1.5 uses none, and found every
other spare where release 1.3 placed it. The 812 cells beyond 30 um of a
complete spare group are those of release 1.4.

7 Run time
==========

The table gives the time of each part on the build of r18.

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - Change and incremental route (10 threads, detailed route 26 min)
     - 32 min
   * - Finishing stage and GDS
     - 8 min
   * - Views
     - 33 min
   * - Sign-off (8 threads)
     - 41 min
   * - Project checks (3 threads), top-level trial, benches (2 threads)
     - 45 min, beside the views

8 Release sign-off
==================

The sign-off with ``--release`` needs the views and the row of
``runs/signoff.csv`` committed, so it ran on commit 49c7ef5, which adds
them (``make eco-1.5-signoff-run NUM_CORES=8 RELEASE=1``,
``runs/r19/signoff_release.txt``). It ended in SIGNOFF PASS with 32 checks
passed, the record check comparing all 16 items with the committed row, and
took 46 min beside a local run of ``.ci/run``. That run, from a clean
clone of the same commit with an empty HOME and pinned to 6 cores, passed in
2,764 s with release 1.5's configuration in ``make release-test``.

.. code-block:: text

   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       6 of 6 items passed, 761 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS singaraja_pme-eco_1_5: 32 passed; not applicable: antenna, levels

9 Not done and open
===================

- Release 1.5 was built on the databases of run r18 and not from a clean
  clone. ``make eco-1.5-release NUM_CORES=10 RELEASE=1`` builds releases
  1.3, 1.4 and 1.5 in turn and takes about six hours on this machine, so it
  was not run.
- Release 1.4's timing in the slack comparison comes from a ``--only slack``
  run on the same databases, not from a full sign-off of release 1.4 on
  this machine.
- The goals ``cells_added`` and ``cells_removed`` of release 1.4 were run
  again with signoff 1.6d (``runs/r19/release_1_4_goals.txt``). Frozen
  passed 11 of 11 and both still read 1, so release 1.4's two ``tool:``
  rows stay, and release 1.4 stays OPEN.
- Release 1.5 drops a held response only when ``s_axi_aresetn`` closes the
  port. A response held across a core reset still completes, as interface
  section 4 states. The new cases cover OKAY responses to ID and
  IRQ_ENABLE only.
- The carried items of run r18 stand: the cause of the ``grt.odb``
  difference on this machine, the reach of the spares after release 1.4's
  change (812 cells beyond 30 um), mutants 7 and 108, DRC on 63 of 315
  windows, the SRAMs' typical-only view and no OCV in the models.
