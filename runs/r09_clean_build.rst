.. ===========================================================================
.. r09_clean_build.rst  Clean build to GDS with the local ECO, sign-off pass
.. ===========================================================================

==============================================
r09 Clean build with the local ECO: sign-off PASS
==============================================

This run built the block from a clean checkout with ``make signoff
NUM_CORES=10`` and added the stage ``eco-local`` (``flow/eco_local.tcl``)
after the whole-block ECO. The last ``signoff run`` on its database ended in
SIGNOFF PASS with 29 checks passed.

How it was run
==============

The make was started in a new clone of commit 1f074cb and was restarted twice
while the new stage was written. Each restart ran in the same checkout, so
the content stamps kept the stages that were already built:

.. list-table::
   :header-rows: 1

   * - Commit
     - Stages run
     - Time
   * - 1f074cb
     - ``synth``, ``floorplan``, ``place``, ``cts``, ``grt``, ``route``,
       ``eco``; stopped when ``finish`` began
     - 04:23 to 06:18 (synthesis 2 min, floorplan 2, placement 10, clock
       tree 8, global route 8, detailed route 38, ECO 46)
   * - 575b3d9
     - ``eco-local`` with repair_design alone; stopped in its second round
       (see below)
     - 06:18 to 06:45
   * - e56b82e
     - ``eco-local`` (one round, 20 min), ``finish``, ``gds``, ``signoff
       run``, ``check``, ``check-layout``, ``scan-sim``, ``reset-sim``,
       ``views``
     - 06:47 to 07:42

Between 1f074cb and e56b82e no input of ``synth`` to ``eco`` changed (only
``flow/flow.mk``'s recipes for the new stage, ``flow/eco_local.tcl``, the
Makefile, the unit benches and the README), so every database matches what
a clean ``make signoff`` at e56b82e builds at 10 threads. A second clean
clone of e56b82e ran ``make signoff NUM_CORES=10`` as one uninterrupted
command from 07:11 to 09:41 (r10, below).

The ``signoff run`` of the e56b82e make failed one check, ``electrical``,
and only on its pending row: "nothing fails under the pending row
singaraja_pme:electrical:slew/*: remove the row". With the row removed
(4b09818), ``make signoff-run RECORD=1 NUM_CORES=5`` on the same database, in
the main checkout where the lock is compared, gave SIGNOFF PASS and wrote
``runs/signoff.csv``.

Whole-block ECO
===============

The ECO (``flow/eco.tcl``, unchanged since r08) found 237 slew violations
within its margins, 144 setup and 179 hold endpoints (183 hold buffers), and
routed the block again in 39 minutes. Its own extraction then read -0.47 ps
of setup, +1.95 ps of hold and 15 pins over the slew limit, the worst
350.7 ps at ``place6941/A``, all of them loads of ``net6936``, a BUFx10 with
33 loads spread over 40 um.

Local ECO
=========

The new stage repairs with the parasitics of the last route, locks every
cell it does not touch during legalisation, and takes the wires off only
the nets whose pins were added, moved or resized. The global route of its
own session serves the incremental global route, and the detailed router
keeps the wires that stand. Rounds repeat, at most three, until one leaves
no slew, capacitance, setup or hold violation.

Three trials led to its present form:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - One round on the r08 database, repair_design with a 15% margin
       (618dbd1's first draft, 5 threads)
     - 17 buffers in 15 nets and 5 hold buffers; wires of 26 nets taken
       off; the incremental detailed route took 22.7 minutes and ended with
       0 violations. The misses of ``net7050`` were gone, but 13 pins stood
       at up to 342 ps on a net that repair_design had added without
       parasitics (EST-0027), and one hold endpoint read -4.2 ps.
   * - Rounds on the r09 ECO database, repair_design with a 20% margin
       (575b3d9)
     - The first round added 42 buffers in 32 nets and met setup (+9.0 ps)
       and hold (+0.5 ps), but left the 15 slew pins as they were (350.6 ps
       at ``place6941/A``). The second round's repair_design found only 6
       violations: it judges the slew of a load through its own wire
       estimate and did not see ``net6936`` at all. The run was stopped.
   * - Rounds with a split of slow nets first (e56b82e)
     - see below

Before repair_design, each net with a load above 85% of the slew limit
(272 ps) now puts the slower half of its loads behind a new buffer at their
centroid (BUFx6f_ASAP7_75t_L for more than 8 loads, BUFx4_ASAP7_75t_L
otherwise). In r09 the first round split 15 nets (worst loads 351, 315, 312
and 302 ps), repair_design added 32 buffers in 23 nets and the hold repair
21 buffers. 85 cells were added, moved or resized and 170 nets changed; the
wires of 102 of them were taken off. The incremental detailed route took 15.4
minutes at 10 threads and ended with 0 violations. The stage's own
extraction then read +15.9 ps of setup, +3.9 ps of hold and no slew or
capacitance violation, so the loop ended after one round.

A weakness stays: for a net with one slow load the split places the buffer
at that load, which adds a pin and does not shorten the wire. Five such nets
were split in r09, all with the load under the limit (275 to 305 ps), and
none was over the limit after the route.

Sign-off figures
================

From ``make signoff-run RECORD=1`` at 4b09818 (``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - Verdict
     - FAIL (electrical)
     - PASS, 29 checks
   * - Setup at SS, ``func`` and ``shift``
     - +5.2 ps, +3,991 ps
     - +15.9 ps, +3,994 ps
   * - Hold at FF, SS
     - +0.8 ps, +4.8 ps
     - +3.9 ps, +11.4 ps
   * - Worst slew, capacitance
     - 359 ps at SS (29 pins over 320 ps)
     - 275 ps, 18.4 fF (limits 320 ps, 23.04 fF)
   * - Clock slew (TT), clock skew, port skew
     - 49.8 ps, 92.8 ps, 30.6 ps
     - 35.9 ps, 94.9 ps, 33.1 ps (limit 47.05 ps)
   * - Static IR drop
     - 1.89%
     - 1.85% VDD, 1.90% VSS
   * - Routing, DRC, LVS
     - pass
     - 0 opens and shorts; 0 DRC on 63 of 315 windows; pass
   * - Placed cells, cell area, utilization
     - 55,039, 7,710 um2, 50.8%
     - 55,101, 7,716.6 um2, 50.87%
   * - Wire length, vias
     - 497,953 um
     - 498,863 um, 677,310
   * - Power on the workload (TT)
     - 79.4 mW
     - 79.4 mW
   * - Global-route overflow
     - 0
     - 0

Checks that passed besides: lock, placement, size, structure, design, grid,
equiv (scan_en = 0), crossings, coverage (99.65% lines, 99.28% branches),
parasitics, slack, corners, macros, bench, power, exceptions, clocks,
constrained, sdc, gatesim (24 items), ir, drc, rtl, mutants (93.3%, 95.0%),
routing, goals and faults (7 of 7). ``frozen``, ``antenna``, ``rebuilt``,
``levels`` and ``record`` had nothing to judge. The notes of the run stand:
paths through the SRAMs are estimates from their typical-only view, the
SRAMs are black boxes to DRC and LVS, and the DRC deck ran on 63 of the
die's 315 windows.

The project's checks, run by the e56b82e make on the same database, all
passed: ``check_floorplan.tcl`` on the placed database (52,943 cells, eight
chains of 962 and 135 flops, none ending on a synchronizer's first stage),
``make check-layout`` (register-file distance 41.6 um, 2,048 of 2,048 flops
gated, SLVT 12.04% of 55,101 cells, utilization 50.43% without physical-only
cells), ``make scan-sim`` (every chain flushed, 0 mismatches), ``make
reset-sim`` (no unknown control output) and ``make views``.

r10: one uninterrupted clean run
================================

A new clone of e56b82e ran ``make signoff NUM_CORES=10`` from 07:11 to
09:41 without a stop; at 07:43, during placement, the checkout took in
4b09818, whose only change is the emptied ``signoff/pending``. The make
exited 0. Its databases ``synth``, ``placed``, ``cts``, ``grt``, ``routed``,
``eco``, ``eco_local`` and ``final`` are byte for byte those of r09, and its
GDS differs from r09's only in the 218 date records (BGNLIB and BGNSTR) of
its 89,590,564 bytes. Its ``signoff run`` ended in SIGNOFF PASS with 29
checks and the same figures (setup 0.015907 ns, hold 0.003931 ns; the lock is
not compared outside the main checkout), and check_floorplan, check-layout,
scan-sim, reset-sim and views all passed.

.. image:: r09/routing.png
