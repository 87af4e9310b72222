.. ===========================================================================
.. integration.rst  Conditions for placing the block in the chip
.. ===========================================================================

================================
SINGARAJA-PME Integration Notes
================================

1 Placement
===========

The block is a strip four times as wide as it is tall, placed between the
charge-spreading array on its north edge and the force-interpolation array on
its south edge. Grid-in pins are centred on the north edge, grid-out pins on
the south edge, and the control port, interrupt, clocks, resets and scan ports
on the west edge. The chip carries four copies, one per replica.

2 Conditions
============

The chip must meet the conditions below, because the block's own sign-off
assumes them.

.. list-table::
   :header-rows: 1

   * - Item
     - Condition
     - Reason
   * - ``clk`` and ``axi_clk`` at the pins
     - rising edges of ``axi_clk`` aligned with every other rising edge of
       ``clk``, skew at most 20 ps at every corner
     - paths between the two clocks are timed with 20 ps added to their
       uncertainty; the block's Liberty model does not show them
   * - ``rst_n``
     - low for at least 8 ``clk`` cycles
     - synchronizer, pipeline and port registers (specification 9.2)
   * - ``s_axi_aresetn``
     - low for at least 8 ``axi_clk`` cycles
     - same, and one full AXI handshake
   * - Reset pins, timing
     - the input delay of the budget file plus the path to the first
       synchronizer stage stays within 1,458.6 ps for ``rst_n`` and
       2,917.1 ps for ``s_axi_aresetn``, counted without clock latency
     - the budget files carry this bound, but the timing models cannot,
       because their setup arcs hold the clock latency
   * - ``scan_en``
     - 0 in mission mode, 1 while shifting, timed with the ``shift`` models
     - it is the test enable of every clock gate
   * - Supply
     - the chip's grid ties into the block's M8 and M9 straps
     - the block has no other supply pins
   * - Static IR drop
     - the chip's own drop adds to the block's; the block is held within 2%
       of the supply, and the share left to the chip's grid is the chip's to
       set
     - drops of the two levels add

3 Views
=======

The views that the chip takes are committed in ``views/``. Each is written by
``make views`` from the finished database and carries a first line that says
so, and sign-off holds every committed view equal to the one that the flow
builds (``[[rebuilt]]`` in the sign-off configuration). The netlist, the
parasitics and the GDS stay build products in ``build/views/`` and
``build/flow/final.gds``. The views of the metal-only releases are written
in the same way from their changed databases, release 1.4's into
``views/eco/`` and release 1.5's into ``views/eco_1_5/``. Their LEF and pin
file equal release 1.3's. The committed views are listed below.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``singaraja_pme.lef``
     - abstract, the die with the signal pins on M4 and M5 at its edge,
       ``VDD`` and ``VSS`` as their M8 and M9 straps, and every metal, cut and
       implant layer that carries a shape obstructed over the whole die
   * - ``singaraja_pme.pins``
     - signal pins with direction, edge, layer and centre in um, by edge and
       position
   * - ``singaraja_pme_MODE_CORNER.lib``
     - timing model for max paths, modes ``func`` and ``shift``, corners SS
       (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - ``singaraja_pme_MODE_CORNER_min.lib``
     - timing model for min paths of the same mode and corner
   * - ``singaraja_pme_MODE_CORNER_budget.sdc``
     - port budgets against the clock at the block's clock pins
   * - ``singaraja_pme_MODE.sdc``
     - the mode's constraints as read on the routed block, for timing the
       netlist with its parasitics

3.1 Timing models
-----------------

Each model is written from one mode and one corner alone, with the extracted
parasitics and propagated clocks, because with several corners loaded the FF
model takes the SS clock-to-output delays. In ``func`` the scan enable is held
at 0 and has no arcs. In ``shift`` the block holds the SE pin of every scan
flop at 1 (specification 9.3), so ``scan_en`` carries setup and hold arcs to
the test enables of the clock gates, and the scan inputs and outputs carry the
shift arcs. The chip may hold ``scan_en`` at 1 in shift, which only drops
those two arcs. A corner is read as a pair, the max model with
``read_liberty -max`` and the min model with ``read_liberty -min``. The max
model holds the latest change of each output and the min model the earliest,
because a Liberty arc has one delay.

Every setup and hold value is a table against the transition at the input
pin, from 5 to 160 ps. Every clock-to-output delay and output transition is a
table against the load, starting at the pin's own capacitance, which is the
block's wire on that port, and running to 80 fF beyond it. The load tables
hold the block's own timing at each load. ``write_timing_model`` scales only
the port driver's delay with the load and keeps the port wire's delay at no
load, which made the long grid-out nets up to 21 ps fast in the release 1.0
views. Every port register now lies beside its pin (specification 11), so no
output carries more than 0.82 fF of its own wire and no output transition at
the first load exceeds 15 ps at SS (release 1.2, run r13). The chip's
receiver may be placed anywhere that its own budget allows.

The clock pins are modelled with the transition that the block's own
constraints give them through the BUFx4 driving cell, and without that cell's
delay. The table below gives the transitions. A buffer beside the ``clk`` pin
drives the block's clock tree (specification 10.4), so the pin carries
2.94 fF in the SS models and 3.39 fF in the FF models, against 12.6 fF in
release 1.2. A chip clock with a different
transition at the pin shifts every arc by the change in the block's clock tree
delay, which the models do not hold.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` rise, fall (ps)
     - ``axi_clk`` rise, fall (ps)
   * - SS, max model
     - 21.1, 20.6
     - 15.0, 16.1
   * - SS, min model
     - 19.1, 19.0
     - 14.5, 15.8
   * - FF, max model
     - 10.7, 10.2
     - 7.3, 7.2
   * - FF, min model
     - 9.9, 9.4
     - 7.2, 7.1

The arcs start at the pins. The models hold no input driver, no port delay,
no clock uncertainty and no on-chip variation, because ``write_timing_model``
ignores derates. The chip applies its own derates to the block's arcs, which
does not reproduce the 5% that the block's own sign-off puts on every cell and
wire inside the block. The models leave out every path between ``clk`` and
``axi_clk`` inside the block and the bound on each reset pin, which the block
times against its own clock latency. The SRAMs have a typical view only, so
every arc through an SRAM is an estimate at both corners.

3.2 Port budgets
----------------

The block's constraints count each port delay from the clock pin of a
register near the mean clock arrival inside the block. The budget files move
that pin's clock latency at the file's corner into each port delay, so that
the chip can time its side against the clock at the block's ``clk`` and
``axi_clk`` pins. A chip path into the block meets the block's budget when it
arrives no later than the file's ``-max`` input delay after the clock edge at
the block pin, and no earlier than its ``-min`` delay. The files also hold the
clocks, their uncertainty, the output loads, the input drivers and the case
analysis of the mode, and no derates.

3.3 Model accuracy and top-level trial
--------------------------------------

The tolerance of the models is 5 ps on every port slack, setup and hold, at
both corners and in both modes. ``make abstract-trial`` reads the technology
LEF, the block LEF and both models of a mode and corner into OpenROAD, with
the block as the only instance of an otherwise empty top. It runs the
router's pin access on every signal pin, reads the budget file, so that the
chip side spends exactly the block's budgets, and compares the slack of every
port with the block's own slack of the routed netlist with its parasitics
under the same constraints and without derates. The clock pins, the resets
and ports held by case analysis are left out. ``make signoff`` runs the trial
after the views.

``make views`` also reads the views back: the LEF is checked against the
final database and the pin file (pin names, layers, shapes and positions, the
size, the obstructions on every layer that carries a shape, and the supply
straps), and every model must name the LEF's pins at its corner's supply.

The trial compares 490 port checks in ``func`` and 492 in ``shift`` at each
corner. In ``shift`` these include every scan port of the eight chains and the
setup and hold of ``scan_en``. An input that drives nothing
(``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``) and an output tied to a
constant have no check at either side, and the trial lists them.

In run r14 pin access found an access point on all 266 signal pins, and every
port check agreed with the block within 1.30 ps at SS and 0.57 ps at FF, in
both modes. In release 1.2 (run r13) the largest differences were 4.7 to
4.8 ps at SS on the grid and scan ports. Their cause was the ``clk`` pin,
whose first buffer lay 96 um inside the block, so that the pin carried
12.6 fF and a 60 ps rising transition at SS. With the buffer beside the pin
(2.94 fF, 21.1 ps) the differences of every port group fell to about a
quarter. No other change of r14 touches the clock paths to the port
registers. A further run of the budget, model and trial steps at SS on the
first build of r14, with 9.7 fF added at the ``clk`` pin in ``func.sdc``, raised the
differences of every ``clk`` port to 19.3 ps and left the ``axi_clk`` ports
at 1.0 ps. The block's own timing counts the delay of the constraints' BUFx4
into the pin's load in the clock latency that the budget files move into the
port delays, while the model's arcs start at the pin. A lumped load weighs
more than the 96 um wire of release 1.2, whose resistance shielded part of its
12.6 fF, so release 1.2 showed 4.8 ps. The chip can take the model's port slack as the
block's within the 5 ps tolerance. A model with one output 11 ps early, the
error of the release 1.0 models, fails the trial (fault
``model_output_early``).
