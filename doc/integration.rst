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
   * - ``scan_en``
     - 0 in mission mode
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

The hand-off views are written by ``make views`` from the finished database
(``build/flow/final.odb``) into ``build/views``. The target does not run the
flow, and it stops at the first view that cannot be written. The LEF and both
Liberty models are read back at the end and must name the same pins. The GDS
is the one the flow writes (``build/flow/final.gds``). The views of the r09
database, which passed sign-off, were written and read back without error by
``make signoff`` (runs/r09_clean_build.rst).
They are not signed off, and no top-level run has used them yet.

The views are listed below.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Corner
   * - ``singaraja_pme.lef``
     - abstract with the signal pins on M4 and M5 at the die edge, ``VDD``
       and ``VSS`` as their M8 and M9 straps, and every layer that carries a
       shape obstructed over the whole block
     - 
   * - ``singaraja_pme_ss.lib``
     - timing model
     - SS, 0.63 V, 100 C
   * - ``singaraja_pme_ff.lib``
     - timing model
     - FF, 0.77 V, 0 C
   * - ``singaraja_pme.v``
     - netlist without taps, fillers and decaps
     - 
   * - ``singaraja_pme.spef``
     - extracted parasitics
     - both
   * - ``singaraja_pme.sdc``
     - mission-mode constraints as read on the routed block
     - both
   * - ``singaraja_pme.pins``
     - signal pins with direction, edge, layer and centre in um, ordered by
       edge and position
     - 

One SPEF serves both corners, because the ASAP7 extraction rules hold a single
process corner.

The SDC is not a copy of the project's constraint files. Those take the port
budgets from the mean clock arrival at the registers through procedures of the
sign-off tool, so the constraints are written out as read on the routed block
instead. The clocks are propagated, the scan enable is held at 0, and every
port delay refers to the clock pin of the register nearest the mean arrival at
both corners (``-reference_pin``). The file names no units, and its times and
loads are in ps and fF, the units of the ASAP7 libraries.

Each model is written from its own corner alone, with the extracted parasitics
and propagated clocks. Its arcs start at the pins. The buffer that the block's
constraints place in front of every input is left out, because the chip times
its own driver into the pin, and every input switches with an ideal edge. The
arcs hold no on-chip variation derates, clock uncertainty or port delays,
which are the chip's to apply. The capacitance of an output pin holds the
block's own wire on that pin, and the clock-to-output tables assume that the
chip's timer adds it to the load of the net, as OpenSTA does. ``scan_en`` has no
arcs, and ``VDD`` and ``VSS`` appear as inputs without arcs. The SRAMs have a
typical view only, so every arc through an SRAM is an estimate at both
corners.

Note that the obstructions on M4 and M5 also cover the pins, which must
therefore be reached from outside the block edge.
