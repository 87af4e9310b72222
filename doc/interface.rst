.. ===========================================================================
.. interface.rst  SINGARAJA-PME ports, registers and outcomes
.. ===========================================================================

===============================
SINGARAJA-PME Interface
===============================

1 Ports
=======

The ports are listed below by interface. Every output comes from a register,
and every input is registered beside its pin except the three ready inputs of
outgoing channels.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - west
     - core clock, 941 ps
   * - ``axi_clk``
     - in
     - 1
     - 
     - west
     - control port clock, 1,882 ps, rising edges aligned with ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``s_axi_aresetn``
     - in
     - 1
     - async
     - west
     - control port reset, active low
   * - ``grid_in_valid``
     - in
     - 1
     - ``clk``
     - north
     - charge beat valid
   * - ``grid_in_ready``
     - out
     - 1
     - ``clk``
     - north
     - charge beat accepted when high with valid
   * - ``grid_in_data``
     - in
     - 64
     - ``clk``
     - north
     - four charges, x fastest, charge m in bits 16m+15:16m
   * - ``grid_out_valid``
     - out
     - 1
     - ``clk``
     - south
     - potential beat valid
   * - ``grid_out_ready``
     - in
     - 1
     - ``clk``
     - south
     - potential beat taken when high with valid
   * - ``grid_out_data``
     - out
     - 64
     - ``clk``
     - south
     - four potentials, x fastest
   * - ``grid_out_exponent``
     - out
     - 6
     - ``clk``
     - south
     - block exponent E of the grid, valid with every beat
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - 
     - 
     - ``axi_clk``
     - west
     - AXI4-Lite write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - 
     - 
     - ``axi_clk``
     - west
     - AXI4-Lite write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - 
     - 
     - ``axi_clk``
     - west
     - AXI4-Lite write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - 
     - 
     - ``axi_clk``
     - west
     - AXI4-Lite read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - 
     - 
     - ``axi_clk``
     - west
     - AXI4-Lite read data
   * - ``done_irq``
     - out
     - 1
     - ``axi_clk``
     - west
     - DONE masked by DONE_IRQ_EN, or CORE_RESET_SEEN masked by
       CORE_RESET_IRQ_EN (release 1.4; release 1.3: DONE masked by DONE_IRQ_EN)
   * - ``scan_en``
     - in
     - 1
     - 
     - west
     - scan shift enable, 0 in mission mode
   * - ``scan_in``
     - in
     - 8
     - ``clk``, ``axi_clk``
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``, ``axi_clk``
     - west
     - scan chain outputs, tied low in the RTL

2 Grid streams
==============

Both streams follow the valid/ready rule: a beat moves on a rising ``clk`` edge
at which valid and ready are both high. A source must hold valid and data until
the beat moves.

Grid-in accepts exactly 1,024 beats per grid in the order of the specification
(section 3). ``grid_in_ready`` is high only in the states EMPTY and LOADING,
with the core out of reset. It also falls for one cycle when the last beat of
a grid does not follow the beat before it at once, so a source waits for it.
After the 1,024th beat, ``grid_in_ready`` stays low
until the unload of that grid has ended. With no back-pressure a grid loads in
1,024 consecutive cycles.

Grid-out sends 1,024 beats in the same order once the convolution ends.
``grid_out_exponent`` holds E of the grid during every beat. ``grid_out_ready``
may fall in any cycle, also for a single cycle, and no beat is lost or
repeated. With ``grid_out_ready`` held high a grid unloads in 1,024 consecutive
cycles.

3 Control port
==============

3.1 Protocol
------------

The control port is an AXI4-Lite slave with 12-bit addresses and 32-bit data,
without PROT signals. Its reset departs from the AXI rule that BVALID and
RVALID are low during reset: a response may still complete on the first three
``axi_clk`` edges after ``s_axi_aresetn`` falls (specification 9.2). It captures write address and write data independently,
performs one access at a time, and answers with OKAY (0) or SLVERR (2). When a
write and a read are both captured, the write is performed first, so a read of
the register that a write just changed returns the new value. Every access gets
exactly one response. Address bits 1:0 are ignored, so every access reaches a
whole 32-bit register. The time from capture to response is free.

3.2 Registers
-------------

The registers are listed below. Offsets not listed, and reads of the table
window, answer SLVERR with read data 0 and change nothing. Writes to read-only
registers answer SLVERR. A write to STATUS answers OKAY, whether or not it
clears a bit.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Domain
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 
     - 0x504D0102
     - 31:16 0x504D, 15:8 version 1, 7:0 lane count
   * - 0x004
     - CONTROL
     - RW
     - core
     - 0x00000004
     - 0 START (write 1 to start, reads 0), 1 AUTO_START, 2 TABLE_UPDATE
   * - 0x008
     - IRQ_ENABLE
     - RW
     - AXI
     - 0x00000000
     - 0 DONE_IRQ_EN, 1 CORE_RESET_IRQ_EN (release 1.4; release 1.3 reads 0)
   * - 0x00C
     - STATUS
     - RO, W1C
     - core, AXI
     - see below
     - 2:0 STATE, 4 START_PENDING, 5 TABLE_UPDATE, 8 DONE (W1C), 9 CORE_RESET_SEEN (W1C)
   * - 0x010
     - EXPONENT
     - RO
     - core
     - 0
     - 5:0 E of the last grid computed
   * - 0x014
     - CYCLES
     - RO
     - core
     - 0
     - 15:0 cycles from the first fill to the last drain of the last
       convolution, held at 65,535 if longer
   * - 0x800 + 8w
     - TABLE_LO
     - WO
     - core
     - 
     - bits 31:0 of influence word w (w = 0 to 242)
   * - 0x804 + 8w
     - TABLE_HI
     - WO
     - core
     - 
     - bits 63:32 of influence word w

CONTROL, STATUS and the table are kept in the core domain and are reset only by
``rst_n``. TABLE_UPDATE is set by ``rst_n``, so software must write the table,
or confirm it, and clear the bit before the first convolution. The SRAM keeps
its contents through every reset. IRQ_ENABLE and CORE_RESET_SEEN are kept in
the AXI domain and are reset only by ``s_axi_aresetn``. CORE_RESET_SEEN is set
in every ``axi_clk`` cycle in which the core is in reset, and resets to 0.
Software tells release 1.4 from release 1.3 by writing 1 to CORE_RESET_IRQ_EN
and reading it back: release 1.3 reads 0.

A write applies only the bytes whose strobe is set, for CONTROL, IRQ_ENABLE and
STATUS. A table write needs all four strobes.

A write to TABLE_LO keeps its data in a staging register. A write to TABLE_HI
of word w writes the whole word, the staged low half with the new high half,
to the SRAM. Software writes the low half first. The staging register has no
reset, so both resets keep it and it is undefined after power-up.

3.3 Collisions and errors
-------------------------

The outcomes wherever requests meet on one register or resource are listed
below.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - START written in COMPUTE or UNLOAD
     - SLVERR, and no field of that write changes
   * - START written in EMPTY, LOADING or FULL
     - OKAY, START_PENDING is set; the convolution begins when the state is
       FULL and TABLE_UPDATE is clear
   * - START written while TABLE_UPDATE is set
     - OKAY if the state allows it; the start stays pending until the bit clears
   * - START and a clear of TABLE_UPDATE in one write, state FULL
     - the convolution begins
   * - START written in the cycle in which an auto-start begins the convolution
     - OKAY, and exactly one convolution begins; the START is dropped, and the
       AUTO_START and TABLE_UPDATE fields of that write still apply
   * - AUTO_START set while the grid is FULL
     - the convolution begins if TABLE_UPDATE is clear
   * - Load ends with AUTO_START set and TABLE_UPDATE set
     - the start waits and begins once when TABLE_UPDATE clears
   * - Table write with TABLE_UPDATE clear, or in COMPUTE
     - SLVERR, the table and the staging register are unchanged
   * - Table write with a strobe missing, or to w above 242
     - SLVERR, nothing changes
   * - TABLE_UPDATE set during COMPUTE
     - OKAY; the running convolution finishes with the table it has
   * - DONE set and cleared in one cycle
     - DONE stays set
   * - Read and write captured together, same address
     - the write is performed first and the read returns the new value
   * - Any access performed while the core is in reset
     - SLVERR, nothing changes, read data 0

``done_irq`` is (DONE and DONE_IRQ_EN) or (CORE_RESET_SEEN and
CORE_RESET_IRQ_EN), registered in the AXI domain, so a core reset raises it
while CORE_RESET_IRQ_EN is set (release 1.4). In release 1.3 it is DONE and
DONE_IRQ_EN, registered in the AXI domain, and a core reset raises no
interrupt.

4 Resets
========

Each reset alone has the outcomes below. Minimum lengths are in the
specification (section 9.2).

.. list-table::
   :header-rows: 1

   * - Event
     - ``rst_n`` alone
     - ``s_axi_aresetn`` alone
   * - Ports that close
     - grid-in, grid-out, and the control port while the core is in reset
     - the control port
   * - Grid load, convolution or unload in progress
     - abandoned, state EMPTY; the next grid starts at beat 0
     - continues
   * - CONTROL, STATUS (but CORE_RESET_SEEN), EXPONENT, CYCLES
     - reset values, TABLE_UPDATE set
     - unchanged
   * - IRQ_ENABLE, ``done_irq``, CORE_RESET_SEEN
     - IRQ_ENABLE unchanged. CORE_RESET_SEEN is set. ``done_irq`` follows its
       formula (section 3.3), so the DONE term falls, and CORE_RESET_SEEN
       raises it if CORE_RESET_IRQ_EN is set (release 1.4)
     - cleared
   * - AXI access in progress
     - answered SLVERR if performed from the third ``clk`` edge after the pin
       falls to the fourth after it rises
     - dropped, no response; a write may still take effect. A response not
       yet taken is dropped when the port closes (release 1.5)
   * - Grid beat presented in the reset
     - not accepted from the fourth ``clk`` edge after the pin falls; a beat
       taken on the first three edges is discarded
     - accepted as usual
   * - Influence table and bank contents
     - kept
     - kept

An access presented in the first cycle after a reset ends completes normally
once it has waited for the port to open, which takes at most five cycles of the
port's own clock.
