.. ===========================================================================
.. r17_release_1_4.rst  Release run of release 1.4 from a clean clone
.. ===========================================================================

============================
r17 Release 1.4 release run
============================

1 Run
=====

Commit f32755d was cloned into an empty folder beside the locked limits, with
``build/`` linked to a new, empty folder under /var/cache, and built with one
uninterrupted command and an empty HOME:

.. code-block:: text

   make eco-release NUM_CORES=10 RELEASE=1

The command built release 1.3 to GDS, made release 1.4 from its final
database, and then ran both sign-offs with every project check side by side.
Release 1.3 ended in SIGNOFF PASS ``--release`` with 31 checks (rebuilt 16
of 16, lock 3 of 3, faults 15 of 15, record 16 of 16), and every project
check passed: the floorplan and scan rules, check-layout, port-check,
spare-check, hold-buffers, clocked-registers (6,869 scan flops), scan-sim,
reset-sim and abstract-trial (490 port checks in ``func`` and 492 in
``shift``).

Release 1.4's sign-off with ``--release`` ended in SIGNOFF FAIL with 31
checks passed (rebuilt 16 of 16, lock 2 of 2, frozen 11 of 11, equiv, bench,
faults 7 of 7, record 16 of 16) and only the goals ``cells_added`` and
``cells_removed`` failed. A release allows nothing open, and both goals read
1 for the renamed spare flop, as run r16 shows, so the release of 1.4 is not
signed off. Its project checks passed: eco-cells, eco-rerouted (27 nets),
check-layout, port-check, spare-check with the change's list,
hold-buffers, clocked-registers (6,870), scan-sim (``axi_clk`` chain 136
flops), reset-sim and abstract-trial (490 and 492 port checks within 5 ps),
and the control port's unit bench of release 1.4. The five runs of ``+test=core_reset_irq`` came out as expected: it failed
on release 1.3's RTL and final netlist, at the read-back of bit 1, and passed
on the patched RTL, its synthesized netlist and the ECO's final netlist. The
locked bench on release 1.4 was still building when this record was written
at 01:45, so its outcome in this run is not recorded, and run r16's stands
for it. The run was not waited for, so its total time is not recorded
either.

2 Repetition
============

Every stage database of release 1.3 has the same SHA-1 as in run r15, so
release 1.3 repeated its release run database for database.

.. list-table::
   :header-rows: 1

   * - Database
     - r15
     - r17
   * - synth, floorplan, placed
     - 39ce7f0a, c407d6d4, 4cc22975
     - the same
   * - cts, grt, routed
     - 77a6230b, 680fd9c3, 5d167aff
     - the same
   * - eco, eco_local, final
     - b958a9a2, 17fca388, 17fca388
     - the same

Release 1.4's databases (``6_1_fill.odb`` and ``6_final.odb`` f768055a,
``6_final.v`` 07a24164, ``6_final.def`` 09eafcb2) equal those of run r16, so
every figure of the r16 record holds for the release. The synthesized
netlist of the patched RTL differs from r16's only in the source paths of
its attributes, which name the build folder.

3 Run time
==========

The table gives the parts of the command, timed from its own messages.

.. list-table::
   :header-rows: 1

   * - Part
     - From
     - Time
   * - Release 1.3, synthesis to GDS
     - 22:29:01
     - 1 h 55 min
   * - Release 1.4, synthesis of the patched RTL, change, finishing stage and GDS
     - 00:23:35
     - 16 min
   * - Release 1.3 views, sign-off and checks, beside release 1.4's
     - 00:39:53
     - 44 min (to 01:23:44)
   * - Release 1.4 views, sign-off and checks, then the benches
     - 00:39:53
     - 65 min to the five runs (01:44), locked bench not finished at 01:45
