.. ===========================================================================
.. r15_release_1_3.rst  Release 1.3 from a clean clone
.. ===========================================================================

==================================
r15 Release 1.3 from a clean clone
==================================

Release 1.3 is commit cfccc0f. Its sources, their build and every figure
against release 1.2 are recorded in run r14 (``runs/r14_release_1_3_build.rst``).
This run is the release run of that commit.

Command
=======

A clean clone of cfccc0f was made beside the locked limits, with ``build/``
linked to a new, empty folder, and one command was run without a stop:

.. code-block:: text

   make signoff NUM_CORES=10 RELEASE=1

It started at 15:59:56 and ended at 18:40:09 with exit status 0, so it took
2 h 40 min. The table gives its steps, timed from the files they wrote. Two
analysis sessions of two threads each shared the machine for part of it.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis to GDS
     - 2 h 06 min
   * - Views of both modes at SS and FF
     - 14 min
   * - ``signoff run --release``
     - 17 min
   * - Project checks and the top-level trial
     - 4 min

Sign-off
========

The sign-off run ended as follows. ``rebuilt`` compares the views that the
run wrote with the committed ones, and ``record`` compares the run's figures
with ``runs/signoff.csv`` of r14 within 2%.

.. code-block:: text

   PASS  rebuilt      16 of 16 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  clocks       16 of 16 items passed, 423 s
   PASS  ir           2 of 2 items passed, 545 s
   PASS  faults       15 of 15 items passed, 356 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS singaraja_pme: 31 passed; not applicable: frozen, antenna, levels

``frozen`` freezes nothing in this configuration, the kit has no antenna
rules, and ``levels`` has no hardened block to judge. The pending list is
empty.

Every project check that ``make signoff`` runs passed: the floorplan and
scan rules, ``check-layout``, ``port-check``, ``spare-check``,
``hold-buffers``, ``clocked-registers``, ``scan-sim``, ``reset-sim`` and
``abstract-trial``.

.. code-block:: text

   pass  144155 placed standard cells within 30 um of 31 complete groups: function cells worst 29.21 um (_51419_, from spare_lane_15); ...
   PASS  shift: 6869 scan flops, 0 without a clock, 36 spare flops left out
   Standard cells 50353 without the 469 spare cells (50822 with them), of which hold buffers 329 (0.65%).
   func ss: 490 port checks agree with the block within 5.0 ps
   shift ss: 492 port checks agree with the block within 5.0 ps

Determinism
===========

The run repeated r14. Every stage database of the flow has the same SHA-1 as
that of r14's second build, which was made from the r13 floorplan with 10
threads as well.

.. list-table::
   :header-rows: 1

   * - Database
     - SHA-1, r14 and r15
   * - ``floorplan.odb``
     - c407d6d4
   * - ``placed.odb``
     - 4cc22975
   * - ``cts.odb``
     - 77a6230b
   * - ``grt.odb``
     - 680fd9c3
   * - ``routed.odb``
     - 5d167aff
   * - ``eco.odb``
     - b958a9a2
   * - ``final.odb``
     - 17fca388

The two GDS files have the same length and differ in 1,308 bytes. Every
difference lies in the date fields of the library and structure headers (218
records). With those fields set to zero, both files hash to the same SHA-1
(00a28b27). This comparison was made with a scratch script that is not kept
in the repository.

``make signoff-run NUM_CORES=10 RECORD=1`` was run once afterwards on this
build. It ended in SIGNOFF PASS with 30 checks and wrote a
``runs/signoff.csv`` equal byte for byte to the committed one of r14, which
therefore stays. Of the 91 figures in the release run's sign-off report, 90
are equal to r14's. The one that
differs is the RTL simulation time (12.8 s against 22.7 s). The figures of
the r14 record therefore stand for release 1.3 unchanged, and
``runs/r14/routing.png`` shows this layout, and ``doc/layout.png`` is
the same picture at a smaller size, both drawn by ``flow/images.tcl`` from
the final database.

What was not checked
====================

- The run started from an empty ``build/`` but not on an empty machine. Its
  times are wall-clock times with the analysis sessions above running.
- Determinism was shown at 10 threads only. A build at another thread count
  was not made.
- The open items of release 1.3 are listed in the README and in the r14
  record. None of them is a sign-off item.
