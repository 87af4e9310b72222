.. ===========================================================================
.. r18_release_1_5_preparation.rst  Rebuild on a new machine, release 1.5 tests
.. ===========================================================================

==========================================================
r18 Rebuild of releases 1.3 and 1.4, release 1.5 prepared
==========================================================

1 Run
=====

The build folder was empty on a new machine (Intel Xeon at 2.0 GHz, 15
cores), so release 1.4's database, the start of release 1.5's change, had
to be rebuilt first. Commit 27da2b7, whose flow and change scripts are those
of release 1.4 (commit f32755d), was built with

.. code-block:: text

   make eco-finish NUM_CORES=10

into a new, empty ``build/`` under /var/cache. The command built release 1.3
from synthesis to GDS and then release 1.4's change. The patched RTL of
releases 1.4 and 1.5 was synthesized beside it (``make eco-synth``, ``make
eco-1.5-synth``, 2 threads each). Release 1.3 took five hours to build on this
machine, so release 1.5's change was started only at the end of the session
and was not finished, and release 1.5 has no layout, views or sign-off yet.

2 Repetition
============

Every stage database of release 1.3 but one has run r15's SHA-1. The
exception is the global-route database, which differs, while the routed
database that the detailed router makes from it is equal again. Whatever
differs in ``grt.odb`` did not reach the routing. Release 1.4's databases
equal run r16's (``6_1_fill.odb`` and ``6_final.odb`` f768055a,
``6_final.v`` 07a24164, ``6_final.def`` 09eafcb2), so release 1.5's change
starts from release 1.4 as released.

The frozen check and the goals of release 1.4 were run again with signoff
1.6d (``signoff run signoff/singaraja_pme_eco.toml --only frozen,goals``).
Frozen passed 11 of 11 items, and ``cells_added`` and ``cells_removed``
still read 1 each for the renamed spare flop, so both ``tool:`` rows stay.

.. list-table::
   :header-rows: 1

   * - Database
     - r15
     - r18
   * - synth, floorplan, placed
     - 39ce7f0a, c407d6d4, 4cc22975
     - the same
   * - cts, grt, routed
     - 77a6230b, 680fd9c3, 5d167aff
     - 77a6230b, 22d728f8, 5d167aff
   * - eco, eco_local, final
     - b958a9a2, 17fca388, 17fca388
     - the same

The table gives the time of each stage of release 1.3 at 10 threads. The
machine was shared with the synthesis runs of the patched RTL and a local
run of ``.ci/run`` during the first detailed route. Run r17 took 1 h 55 min
for the same stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis, floorplan, placement
     - 33 min
   * - Clock tree, global route
     - 27 min
   * - Detailed route
     - 1 h 43 min
   * - First ECO stage (whole block routed again)
     - 1 h 28 min
   * - Local ECO stage
     - 40 min
   * - Finishing stage and GDS
     - 8 min

3 Tests of release 1.5
======================

The patches in ``eco/release_1_5/`` add four cases to the control port's
unit bench and as ``+test=response_close`` to the top-level bench, which
also runs them inside its ``axi`` run. Each holds a read of ID or a write of
IRQ_ENABLE with its ready low across the fall of ``s_axi_aresetn``, raises
the ready before the fourth ``axi_clk`` edge or keeps it low through the
reset, and requires the valid to be low from the fourth edge until the port
opens, no stale response afterwards, and exactly one response to the next
access. The results are listed below (Verilator 5.046).

.. list-table::
   :header-rows: 1

   * - Bench
     - Release 1.4 RTL
     - Release 1.5 RTL
   * - Unit bench of the control port
     - FAIL, 8 errors, all in the new cases
     - PASS
   * - ``+test=response_close``
     - FAIL, 6 ``response_close`` lines
     - PASS
   * - ``+test=axi``
     - FAIL, the same 6 lines
     - PASS
   * - The other 11 runs of ``design.json``
     - PASS
     - PASS

Release 1.4 keeps the valid high at edges 4 and 5, and a ready raised before
edge 4 takes the response at edge 4:

.. code-block:: text

   ERROR 6052 ns: response close: R with ready raised before edge 4: RVALID high at 1 edges from edge 4 on, first at edge 4
   ERROR 6052 ns: response close: R with ready raised before edge 4: 1 transfers from edge 4 on
   ERROR 6548 ns: response close: B with ready raised before edge 4: 1 transfers from edge 4 on
   ERROR 6820 ns: response close: B with ready low through the reset: BVALID high at 2 edges from edge 4 on, first at edge 4

On release 1.5 each case shows the valid last high at edge 3 and the port
open at edge 14. With only the RVALID fix reverted, and then only the BVALID
fix, each bench failed only the reverted channel's cases. The unit bench's
own hold-rule monitor, which required a response to stay until its ready,
now ends when the port closes instead of at ``axi_rst``, since release 1.5
drops the response at that point.

``signoff run signoff/singaraja_pme_eco_1_5.toml --only
lock,design,bench,coverage,mutants -j 4`` (``make eco-1.5-test``) passed
lock, design, bench (16 of 16), coverage (3 of 3) and mutants (2 of 2) in
692 s. Mutant 108 survives there as in release 1.3.

4 Dry run of the change
=======================

Release 1.5's change script was run up to its connections on release 1.3's
routed database, which carries the same cells and nets around the two
registers as release 1.4. In that database the OA21 gates' B pins are on
``net8228``, the buffered QN of ``axi_rst$_DFF_P_``, because the flow's
repair removed the synthesized buffer ``_82268_`` and its net ``_39715_``.
The script therefore traces the pin's net through buffers to that register
rather than naming it, and requires the AND2 that drives the open net
``_17694_`` (``_56752_``) to take the same net:

.. code-block:: text

   ECO: _91431_/B from net8228 to _17694_
   ECO: _91427_/B from net8228 to _17694_
   changed net8228 _17694_

The run of the change started on release 1.4's database
(``make eco-1.5-finish NUM_CORES=10``) found the same nets and logged
``ECO: 0 spares used, 2 nets changed, wires of 2 taken off``. Its detailed
route had 8 violations after the first pass when this record was written,
and the run ended with the session.

With the register of ``_91427_`` given wrongly, and with the open net given
as ``_17693_``, the script stopped with ``_91427_ does not drive the D pin
of s_axi_bvalid$_SDFFE_PP0P_`` and ``_17693_ is driven by
INVx1_ASAP7_75t_R, not an AND2``.

5 Not done and open
===================

- Release 1.5's change was started on release 1.4's database and not
  finished, and its views, sign-off and project checks were not run.
  The goal ``nets_rerouted`` of its sign-off is set at 4 (two changed nets
  and two neighbours) before any run.
- ``grt.odb`` differs from run r15's on this machine, for a cause not
  looked into, while every later database is equal.
- Release 1.5 drops a held response only when ``s_axi_aresetn`` closes the
  port. A response held across a core reset still completes, as interface
  section 4 states for accesses during a core reset.
- The locked top-level bench's own monitor of responses during the AXI
  reset waits on the same event as its edge counter, so whether its check
  starts at edge 3 or 4 depends on the simulator's order. The new test
  counts its own edges.
- The new cases cover OKAY responses to ID and IRQ_ENABLE only, and no
  response created on the edge just before the port closes.
