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

The hand-off views (GDS, LEF, Liberty for SS and FF, netlist, SPEF, SDC and
the pin order) are built by the flow once the block is routed. They do not
exist yet, because the block has been taken only through placement.
