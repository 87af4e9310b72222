.. ===========================================================================
.. r16_release_1_4_build.rst  Release 1.4, metal-only change of release 1.3
.. ===========================================================================

=====================================================
r16 Release 1.4: core-reset interrupt in metal only
=====================================================

1 Run
=====

Release 1.4 adds CORE_RESET_IRQ_EN (interface 3.2, specification 10.8) to
release 1.3 without touching a base layer. The change was applied by
``make eco-apply eco-finish NUM_CORES=10`` to the final database of run r15
(release 1.3, SHA-1 17fca388), in the build of that run, with commit 32c2496
and the routing unchanged since. The views, the sign-off and the project's
checks then ran on the result, from commits 32c2496 to f32755d.

``signoff run signoff/singaraja_pme_eco.toml --record`` ended in SIGNOFF OPEN
with 30 checks passed, the faults 7 of 7 and the rebuilt views 16 of 16.
Only the goals ``cells_added`` and ``cells_removed`` are open, with the
reasons in ``signoff/pending``. The frozen check counts cells by name, so the
spare flop that takes the register's name counts once as removed and once as
added, although ``frozen.except`` names it and the placement, base layers
and clock tree of release 1.3 all pass. ``make eco-cells`` compares every
instance's master, place and orientation, with the renamed spare matched
through the ECO's list, and finds none added, removed, resized or moved.

The release run of the same sources from a clean clone (``make eco-release
NUM_CORES=10 RELEASE=1``) is a run of its own. Its record gives whether it
ended, and what it repeated.

2 Spares used
=============

The change took 11 of the 15 cells of ``spare_control_00``, at the
south-west corner. The table gives each spare's worst distance to the nets
that it joins, measured from its centre to the nearest pin of each net as
the net was in release 1.3, or to the nearest other cell for a new net
(``runs/r16/spares_used.txt``).

.. list-table::
   :header-rows: 1

   * - Spare
     - Kind
     - Function
     - Reach
   * - ``spare_control_00_11``
     - SDFHx1
     - CORE_RESET_IRQ_EN, renamed ``u_axi.core_reset_irq_enable$_SDFFE_PP0P_``
     - 1.27 um
   * - ``spare_control_00_10``
     - XOR2x1
     - load term of IRQ_ENABLE, inverted while the AXI reset is released
     - 26.89 um
   * - ``spare_control_00_03``, ``_04``
     - NAND2x1
     - hold and clear terms of the register
     - 25.87, 8.61 um
   * - ``spare_control_00_07``
     - AOI21x1
     - next state of the register
     - 26.62 um
   * - ``spare_control_00_08``
     - OAI21x1
     - DONE_IRQ_EN or the reset term, into the AND3 before ``done_irq``
     - 27.89 um
   * - ``spare_control_00_05``, ``_06``, ``_01``
     - NOR2x1, NOR2x1, INVx2
     - reset term, and DONE or the reset term, into the same AND3
     - 16.28, 15.93, 17.39 um
   * - ``spare_control_00_09``, ``_00``
     - AOI22x1, INVx2
     - read-data bit 1 of words 2 and 3, into the OR3 of that bit
     - 22.25, 18.36 um

Every used spare lay within 30 um of the nets that it joined, the worst at
27.89 um (the OAI21x1 to ``_04998_``, the QN of DONE_IRQ_EN). The change
needs signals from 3 um to 30 um above the south die edge, and only the
west-edge groups at 3 um and 41 um lie within reach of all of them.
``spare_control_12`` at 41 um reaches the IRQ_ENABLE logic but not the
``done_irq`` register at 2.8 um, so every spare came from one group, which
the design fits with two inverters.

3 Wiring
========

The change moved 42 pins: 26 spare inputs off the tie net, 11 spare outputs
onto new nets, and 5 pins of existing cells (``hold9093``, the AND3 before
``done_irq`` and the OR3 of read-data bit 1). It destroyed the wires of the
26 nets that it changed (11 new, 14 existing and the group's tie net) and
routed them incrementally. ``make eco-rerouted`` compares the DEF of
both releases net by net (``runs/r16/rerouted.txt``).

.. code-block:: text

      1  neighbour, same pins, wires moved by the detailed router
     11  new net of the change
     15  pins changed by the change
   nets rerouted 27, of which changed by the ECO 26
   wire length change by layer (um): M2=-62.93 M3=+176.99 M4=+98.61 M5=+1.58
   wire length change (um) +214.25, vias +107
   special nets changed 0

The router moved one neighbour, ``net8647``, whose pins are unchanged. No
wire changed on M1, M6 or M7, and M1 changed only by the 24 VIA12 landings on
the pins that the change joins, as specification 10.7 allows for pin access.
Sign-off's frozen check found no change on M8, M9, V7 and V8, the layers that
must not change, nor in the placement, base layers, pins, pin order, outline
and clock tree, apart from the renamed flop and its new clock pin. Its figure
``nets_rerouted`` is 27, the goal's bound.

4 Timing and sign-off figures
=============================

The table compares the sign-off of release 1.3 (r15, equal to r14) with that
of release 1.4. Setup and hold are the worst of each mode and corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Setup, ``func`` at SS, TT, FF
     - +10.89, +174.33, +229.53 ps
     - +10.89, +174.33, +229.53 ps
   * - Setup, ``shift`` at SS, TT, FF
     - +3,308.1, +3,593.0, +3,756.9 ps
     - +3,308.1, +3,593.0, +3,756.9 ps
   * - Hold, ``func`` and ``shift`` at FF, TT, SS
     - +8.80, +15.98, +25.99 ps
     - +8.80, +15.60, +25.38 ps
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
     - 470,683 um, 643,712
     - 470,897 um, 643,819
   * - Registers, ``axi_clk`` scan chain
     - 6,869, 135 flops
     - 6,870, 136 flops
   * - Complete spare groups, worst reach
     - 31, 29.21 um
     - 30, 42.44 um

``make eco-slack-compare`` lists, path by path, every endpoint whose slack
moved by more than 0.5 ps, 270 in ``func`` at SS (``runs/r16/slack_compare.txt``
holds the first of each mode and corner). The worst hold at SS and TT moved
by 0.6 and 0.4 ps, at ``s_axi_rdata[10]``, whose wires run beside the new
ones. The new register has 14.8 ps of hold on its scan input at FF, behind
``done_irq`` on the same leaf, and 33.9 ps on its D, so no hold fix was
needed. Its setup at SS has 491 ps to spare. The D of ``done_irq`` lost
47.6 ps of setup at SS to the new gates and kept 590 ps.

.. code-block:: text

   func FF: 29158 endpoints, 84 changed by more than 0.5 ps or new or gone
     worst setup    229.53 ->    229.53 ps
     worst hold       8.80 ->      8.80 ps
     hold          new ->     14.78 ps  u_axi.core_reset_irq_enable$_SDFFE_PP0P_/SI  from done_irq$_SDFF_PP0_/QN
     hold        17.50 ->     33.85 ps  done_irq$_SDFF_PP0_/D  from done$_SDFFE_PP0P_/QN
     hold          new ->     33.92 ps  u_axi.core_reset_irq_enable$_SDFFE_PP0P_/D  from u_axi.w_data[1]$_DFFE_PP_/QN

5 Views
=======

``make eco-views`` wrote release 1.4's views, committed in ``views/eco`` and
held equal by the rebuilt check of ``signoff/singaraja_pme_eco.toml``.
``make eco-views-compare`` compares them with release 1.3's
(``runs/r16/views_compare.txt``). The LEF and the pin list are equal. The
models are not equal only where ``done_irq`` moved, as had been expected.
Every port's model differs, by 0.003 to 0.018 ps on the grid ports and by up
to 1.67 ps on the control port at SS (``s_axi_araddr[9]``). The control
port's budgets count from the flop whose clock arrival lies nearest the
mean, and the new sink on ``clknet_4_1_0_axi_clk`` and the leaf's new route
moved that reference from ``u_axi.w_data[21]`` to ``u_axi.irq_enable``.
``done_irq`` itself left the block 0.64 ps later at SS (684.05 ps against
683.40 ps into 10 fF), and its model tables moved by at most 0.70 ps.

The top-level trial on the new views gave 490 port checks in ``func`` and 492
in ``shift`` within 5 ps of the block. ``done_irq`` agrees within 0.33 ps
for hold and 0.06 ps for setup at SS.

6 Function
==========

The patched RTL and the patched bench live in ``eco/``. Synthesis of the
patched RTL with the release's own script gave the netlist that the
equivalence check compared with the ECO's final netlist, and it passed, as
did the check against the patched RTL. The bench, coverage, mutants, gate
simulation and crossings passed on the patched sources. The table gives the
five runs of ``+test=core_reset_irq`` (``make eco-test-runs``,
``runs/r16/core_reset_irq_runs.txt``).

.. list-table::
   :header-rows: 1

   * - Design
     - Expected
     - Outcome
   * - Release 1.3 RTL
     - FAIL
     - FAIL: IRQ_ENABLE reads 00000000 after a write of 00000002
   * - Release 1.3 final netlist
     - FAIL
     - FAIL: the same read-back
   * - Patched RTL
     - PASS
     - PASS
   * - Patched RTL, synthesized netlist
     - PASS
     - PASS
   * - ECO final netlist
     - PASS
     - PASS

The locked bench ran unchanged on the patched RTL and on the ECO's final
netlist (``make eco-locked-bench``, ``runs/r16/locked_bench.txt``). Nine of
its twelve runs pass as on release 1.3. ``test=axi`` and both
``test=reset_core`` runs fail with 7, 9 and 13 checks. Each failed check is a
read-back of IRQ_ENABLE that now returns bit 1, which the locked bench wrote
and expects to read as 0, or, in ``reset_core``, a ``done_irq`` that the new
term raised after the bench had set bit 1 and a core reset had set
CORE_RESET_SEEN. Every difference is one that the change explains, and the
netlist run gives the same lines as the RTL run. Sign-off takes twelve bench
runs at most, so the patched bench also runs the new test in its ``axi`` run,
after a core and an AXI reset.

7 Project checks
================

Every project check passed on the ECO's database (``runs/r16/project_checks.txt``).
The spare check read the ECO's list: 11 used spares found under their names,
with every input off the tie net and every output driving a net, 986 unused
inputs still tied, and 30 of 31 groups complete. 812 placed cells, 153 of them
function cells, lie beyond 30 um of the complete groups that remain, the
worst 42.44 um, in the south-west corner that ``spare_control_00`` served.
The check reports them and does not fail, as specification 10.7 states. The
scan simulation flushed all 8 chains, the ``axi_clk`` chain with 136 flops,
and the reset simulation and the clocked-register count (6,870 in each mode,
35 spare flops left out) passed.

8 Run time
==========

The table gives the time of each part on the build of r15, at 10 threads
unless stated.

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - Synthesis of the patched RTL
     - 2 min
   * - Change and incremental route (detailed route 9.5 min)
     - 11.5 min
   * - Finishing stage and GDS
     - 3.7 min
   * - Views
     - 15 min
   * - Sign-off
     - 18 min
   * - Project checks and the top-level trial (2 threads)
     - 4 min

9 Findings of the review of release 1.3
========================================

**Setup at SS fell from +25.3 ps (r13) to +10.9 ps (r14).** No one path lost
14.4 ps. The worst path moved. Sessions on both builds with sign-off's own
SS parasitics and constraints reproduced both slacks within 0.5 fs. The
table compares the r14 worst path (``drain_read_entry[1]`` to
``u_drain.lower_point[25]``) and the r13 worst path
(``gen_lane[0].u_lane.issue_entry_b[1]`` to ``gen_lane[0].u_lane.input_b[11]``).

.. list-table::
   :header-rows: 1

   * - Component
     - r14 path, r13 then r14
     - r13 path, r13 then r14
   * - Launch clock latency
     - 348.9, 366.0 ps
     - 350.0, 371.3 ps
   * - Data, cells
     - 620.7, 731.5 ps
     - 736.0, 735.7 ps
   * - Data, wires
     - 162.4, 127.4 ps
     - 109.1, 114.4 ps
   * - Capture clock latency
     - 300.3, 321.2 ps
     - 308.9, 324.0 ps
   * - CRPR credit
     - 17.2, 20.5 ps
     - 17.2, 20.5 ps
   * - Slack
     - +79.8, +10.9 ps
     - +25.3, +17.1 ps

The clock tree is not the cause. The clock root buffer adds 19.4 ps to every
register and CRPR takes it back, and the moved leaves gain the r14 path
7.0 ps. The loss comes from the first ECO stage (``flow/eco.tcl``). Before
it, the r14 route gave the ``place8135`` net 253 ps of slew against 192 ps in
r13, so the repair buffered that net and ``place6637``, and then judged the
path on the new nets without their wires (EST-0027) at +82 ps, above its
60 ps margin, and resized none of its cells. After the full reroute the path
stood at +6.9 ps, and the local ECO stopped at +10.9 ps, above its 10 ps
margin. In r13 the same repair had swapped or sized six cells of the path
and left it at +80 ps. Why the r14 route of ``place8135`` is slower, with its
end cells within 0.6 um of their r13 places, was not found. TT, FF, hold and
``shift`` were not compared this way.

**Spare flops are told apart by name.** The flop taken from the spares took
the register's name, so every script treats it as a function flop: the scan
chain script found it between ``done_irq`` and ``hold9093`` and the scan
simulation flushed the ``axi_clk`` chain at 136 flops, ``shift.sdc`` cases
its SE and times its scan input, the clocked-register count rose to 6,870
with 35 spare flops left out, and the spare check knows it only from the
ECO's list. The used logic spares keep their ``spare_`` names, so
``hold_buffers.tcl``, ``check_layout.tcl`` and ``check_floorplan.tcl`` still
count them as spares, which moves no result of those checks.

**The worst spare reach was 29.21 um, with one unload group.** The reach
served this change. Its used spares lay 1.3 to 27.9 um from the nets that
they joined, and the change needed no unload group. After it, 812 cells lie
beyond 30 um of a complete group, so a second change in the south-west
corner would have to share ``spare_control_00``'s remaining BUFx4, NAND3x1,
NOR3x1 and SDFHx1, or reach ``spare_control_12`` 38 um away.

10 Not done and open
====================

- The goals ``cells_added`` and ``cells_removed`` stay open (``tool:``), as
  section 1 says, so the ECO's sign-off is OPEN and not PASS.
- The models differ at every port, by up to 1.67 ps, and not only at
  ``done_irq``.
- The kit's SRAM model ORs each write into the old word. The bench runs on
  netlists use a corrected copy, as sign-off does, but ``tests/gate/gate.mk``
  still copies the kit's model for the scan and reset simulations, which do
  not read the SRAM's data.
- The new test accepts a ``done_irq`` anywhere within a 32-cycle core reset
  and within 4 ``axi_clk`` cycles elsewhere, which the interface does not
  state. It does not cover a clear of CORE_RESET_SEEN in the cycle of a core
  reset, or an AXI reset during a core reset.
- No picture shows the change legibly at the block's scale, so none is
  committed.
