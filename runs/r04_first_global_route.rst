.. ===========================================================================
.. r04_first_global_route.rst  First clock tree and global route
.. ===========================================================================

================================
r04 First clock tree and global route
================================

The placed design of r02 was taken through the clock tree and global routing
with the flow's own hooks (``flow/cts_pre.tcl``, ``flow/cts_post.tcl``) by
calling the flow's ``route`` target directly on the r02 configuration at 6
threads. flow.mk has no target for these stages yet, so this run is not
rebuilt by ``make``.

The figures are below. Setup is at SS with 5% OCV, hold at FF, both with
propagated clocks and estimated parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - r02, placed, ideal clocks
     - r04, after global route
   * - Setup WNS, TNS
     - -43.6, -147.5 ps
     - -14.9, -14.9 ps
   * - Hold WNS at FF
     - +15.5 ps
     - +11.3 ps
   * - Hold buffers inserted after the tree
     - 
     - 5,892 for 3,029 endpoints, then 204 more after global route
   * - Global-route overflow
     - 
     - 0 (usage 21.6%, M2 37.1%)
   * - Antenna violations
     - 
     - 0 nets, 0 pins
   * - Standard cells, SLVT share
     - 48,201, 13.1%
     - 55,567, 11.6%

The only setup miss is the path bound on the reset pin, which the SDC gives a
maximum delay::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_core_reset.sync_stage1$_DFF_P_
   Path Group: path delay
                                -14.91   slack (VIOLATED)

Every register-to-register path meets setup after the tree's repair. The
worst reported one runs from ``state[0]`` into the control port's command
register with 35.7 ps to spare.

The report also lists 6,936 maximum-slew violations, all on the SE pins of
the scan flip-flops. The scan enable is held constant by case analysis in
the flow, so repair leaves its net of about 6,900 loads unbuffered. It must
get a buffer tree of its own (insert_buffer, since buffering skips inputs
under case analysis) before the shift mode can be signed off.

Two causes for the next run follow from these reports. The hold repair after
the tree added 5,892 buffers, most on scan inputs and SRAM data pins, and the
tree builder put the 64 register-file clock gates on the macro tree. Both
point at the clock-tree hook.

Not run: detailed routing results, extraction and every sign-off check on the
routed database.
