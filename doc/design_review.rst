.. ===========================================================================
.. design_review.rst  Findings of the design review and their coverage
.. ===========================================================================

=============================
SINGARAJA-PME Design Review
=============================

1 Findings
==========

The plan was reviewed by reading it against the requirements, once for each
kind of failure (ordinary operation, limits, errors and mode changes, budgets)
and once in general, and later a second time for clocks, resets and the table
guard. Finding 15 came from reading the timing models of release 1.1. Every
finding below was fixed in the specification. The table gives the
failing case, its severity, the fix and the test or run that covers it. Bench
runs are named by their plusargs (``test=NAME``) in ``tb/pme_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The influence multiply was not free. The last forward Z butterfly
       needed four real products, Re and Im of (a+b) g1 and (a-b) g2, while a
       lane gives one complex-by-real product a cycle, so 1,024 cycles were
       missing from the count.
     - High
     - g1 multiplies a+b in the last forward Z stage and g2 multiplies b in
       the first inverse Z stage. Both stages have unit twiddles, so no cycle
       is added (specification 2.4).
     - Every bench run bit-exact against the model on Z-pass data;
       ``test=workload`` prints ``convolution_cycles``, bound 30,000
   * - 2
     - The multiplier's point input was one bit short. With a = 32,767 and
       b = -32,768, a-b = 65,535 wraps in 16 bits. A forward Y line with
       components just under 2^14 at y = 1, 5, 9, 13 forms a-b = 42,811 in
       stage 2.
     - High
     - 17-bit point input and 19-bit coefficient. The shift rule bounds every
       pass input to 2^14, so a-b stays below 46,354 (specification 2.5).
     - Cases ``fullscale`` and ``headroom`` in ``tests/cases``; the model's
       overflow assertion on every value
   * - 3
     - A registered ready input loses or repeats a transfer. With
       ``grid_out_ready`` low for one cycle, a registered copy still reads 1
       and a beat is dropped. With ``s_axi_bready`` registered, a held BVALID
       is taken twice.
     - High
     - The ready inputs of outgoing channels drive only the hold enable of
       their output register. Grid-out is fed from a FIFO that throttles the
       unload.
     - ``test=backpressure``: random and single-cycle drops on all three,
       checked beat by beat
   * - 4
     - A port accepted a transfer in the first cycle of its reset, and a write
       accepted just before a core reset got OKAY and was dropped.
     - High
     - Two-flop synchronizer and two-flop pipeline per reset. Ports close from
       the synchronizer output, the logic resets from the pipeline end, and an
       access performed while the core is in reset answers SLVERR.
     - ``test=reset_core``, ``test=reset_axi``, ``test=reset_both``: resets at
       every phase with valid held high, no handshake while in reset, and an
       access in the first cycle after each reset
   * - 5
     - An AXI reset alone changed a running convolution: a cleared auto-start
       bit left a loaded grid waiting forever, and a done event during that
       reset was lost.
     - High
     - Start, auto-start, table update and the sticky done flag live in the
       core domain. The AXI reset clears only channel state, the interrupt
       enable and CORE_RESET_SEEN.
     - ``test=reset_axi``: AXI reset during load, compute, unload and at done
   * - 6
     - A table update raced auto-start. A grid finished loading after 170 of
       486 half-word writes, and compute read old and new words.
     - Medium
     - TABLE_UPDATE blocks every start, and table writes are accepted only
       while it is set and the engine is not computing.
     - ``test=table``
   * - 7
     - One crossbar bus per side could not carry both words of a load beat.
       Beat x = 0 to 3 of row y = 0, z = 0 needs banks 0 and 1, both on the
       west side, and a grid took about 1,792 cycles.
     - Medium
     - Even banks west, odd banks east, so banks b and b+1 are always on
       opposite sides.
     - ``test=workload`` asserts 1,024-cycle loads and unloads;
       ``scripts/check_floorplan.tcl`` checks the bank sides
   * - 8
     - The SRAM pins were placed on a short edge. They lie on the 42 um west
       edge on M4, so registers under the macros would sit 20 to 42 um from
       them.
     - Medium
     - Pin edges face the centre (MY west, R0 east) with an 8 um channel for
       each bank's registers and hold buffers.
     - ``scripts/check_floorplan.tcl``: orientation and channel width
   * - 9
     - The 60 um rule did not hold by construction. A register file spread
       over 106 x 85 um with a lane input register at one end sits 109 um from
       the far flops.
     - Medium
     - Vertical bit slices through the full height, with each lane input
       register bit at its slice's mid-height.
     - ``scripts/check_floorplan.tcl`` after placement, and
       ``scripts/check_layout.tcl`` on the routed database (runs/)
   * - 10
     - Stage M1 was estimated 50 ps short of 941 ps in LVT at SS with
       uncertainty and OCV.
     - Low
     - SLVT cells are allowed in the compression trees, within the 32% share.
     - Placed timing at SS of the trial netlist, SLVT share in ``runs/``
   * - 11
     - The clock pins had no skew budget. With ``axi_clk`` 15 ps behind
       ``clk`` at the pins, a core-to-AXI path signed off at zero hold slack
       misses by 7 ps in the chip, and the Liberty model hides it.
     - High
     - A pin skew of at most 20 ps is specified, added to the uncertainty of
       every path between the two clocks, and listed as a condition of
       integration (specification 9.1).
     - Sign-off timing of ``func`` at SS and FF with the inter-clock
       uncertainty in ``constraints/func.sdc``
   * - 12
     - Ports reopened before the logic behind them left reset. Ready rose one
       edge after the synchronizer released and one edge before the pipeline
       end, so a beat or a write could be taken and lost.
     - High
     - A port stays closed while the synchronizer output or the pipeline end
       is in reset (specification 9.2).
     - ``test=reset_core``, ``test=reset_axi``: transfer presented in the
       first cycle after each reset
   * - 13
     - TABLE_UPDATE had no domain. Placed in the AXI domain and cleared by an
       AXI reset in the middle of a table update, it let a convolution run on
       a half-written table.
     - High
     - The bit lives in the core domain, is set by ``rst_n`` and is not
       touched by ``s_axi_aresetn``.
     - ``test=reset_axi`` and ``test=table``
   * - 14
     - An auto-start blocked by TABLE_UPDATE was neither kept nor dropped by
       rule, so a driver could wait forever or send a second start.
     - Medium
     - A blocked start stays pending and begins once when the bit clears. A
       START written in COMPUTE or UNLOAD answers SLVERR (interface 3.3).
     - ``test=table`` and ``test=axi``
   * - 15
     - The release 1.1 timing model showed port registers far from their
       pins. 37 of 110 outputs carried over 5 fF of the block's own wire,
       ``grid_out_exponent[4]`` rose in 420 ps into 20 fF at SS, and
       ``grid_in_ready`` left 676 ps after the clock pin.
     - Medium
     - Every port register is fixed beside its pin before global placement,
       within 20 um, with under 5 fF on each port net (specification 11).
     - ``make port-check`` on the final database, and the fault
       ``port_register_far``
   * - 16
     - In ``shift`` no clock passed a clock gate, because the constraints
       held ``scan_en`` at 1 and the timer then passes only the falling edge
       through the ICG. 2,049 scan flops had no timing check in that mode, and
       the scan ports of chains 5 and 6 had none at the block or in the model.
     - Medium
     - The ``shift`` constraints hold the scan flops' SE pins instead of the
       port (specification 9.3).
     - ``make clocked-registers`` in both modes, the fault
       ``shift_case_on_port``, and the port checks of the top-level trial
   * - 17
     - The first buffer of the ``clk`` tree lay 96 um from the pin, so the
       chip's clock driver saw 12.6 fF and a 60 ps rising transition at SS.
     - Low
     - A buffer beside the pin drives the tree (specification 10.4).
     - The ``clk`` pin capacitance in every model and the trial's port
       differences (integration notes 3.1 and 3.3)

2 Checked and found sound
=========================

The reviews also worked through the bank map (one-to-one, an X line in 8
banks, Y and Z lines in two words a bank), the stall-free issue order at five
cycles of lane latency (none exists at six), the influence addresses 0 to 242,
the 340 x 85 um outline, the west-edge pin count and the port budgets (537 ps
left on the grid ports, 819 ps on the control port). The static IR drop was
not computed by the review, because the plan gave no strap pitch. It is
measured by sign-off.

3 Review of release 1.3
=======================

Release 1.3 (runs r14 and r15) was reviewed against release 1.2 before the
metal-only change of release 1.4. Each finding was worked through on the
databases of both releases, and run r16 records the result. No change to the
release 1.3 base was made for them.

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 30 23

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 18
     - Setup in ``func`` at SS fell from +25.3 ps (r13) to +10.9 ps (r14),
       while the r14 record named only the register-file read path into
       ``u_drain``. The worst path moved. The r14 route left 253 ps of slew on
       one net of that path, the first ECO stage buffered it and judged the
       path on unrouted new nets at +82 ps, above its 60 ps margin, and
       resized nothing. The reroute left the path at +6.9 ps.
     - Low
     - None in release 1.3, which meets its targets. The repair's view of
       unrouted nets is a weakness of the first ECO stage, listed as open.
     - Run r16, section 9, on the sign-off parasitics of r13 and r14
   * - 19
     - Spare flops are told apart by name, so a flop taken from the spares
       could stay outside scan and the layout checks.
     - Medium
     - A used spare flop takes the register's synthesized name, and the
       spare check knows it from the change's list (specification 10.7).
     - Run r16: ``axi_clk`` chain 136 flops in ``make scan-sim``,
       6,870 clocked registers, and the faults ``eco_unlisted_spare_input``
       and ``eco_used_spare_retied``
   * - 20
     - The worst spare reach was 29.21 um of 30, with one ``unload`` group,
       so a change could find no spare within reach.
     - Low
     - None. The spares of release 1.4 lay 1.3 to 27.9 um from their nets.
       A used group is no longer complete, and the reach after a change is
       reported, not failed (specification 10.7).
     - Run r16, sections 2 and 7, ``runs/r16/spares_used.txt``

4 Fault found in release 1.4
============================

The fault below was found in release 1.4 after its release, by working a
response held across an AXI reset through the RTL. Release 1.5 fixes it.

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 30 23

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 21
     - A read or write response is held with its ready low when
       ``s_axi_aresetn`` falls, and the master raises the ready before the
       fourth ``axi_clk`` edge. The transfer completes on the fourth edge,
       and the valid stays high up to the fifth, against specification 9.2,
       because ``bvalid_q`` and ``rvalid_q`` were cleared only by their ready
       or by ``axi_rst``.
     - Medium
     - Both valids clear while the port is closed (specification 10.9).
     - ``+test=response_close`` in the top-level bench, inside the axi run,
       and four cases in the control port's unit bench; both fail on
       release 1.4. Run r19, ``runs/r19/response_close_runs.txt``
