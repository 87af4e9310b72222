.. ===========================================================================
.. specification.rst  SINGARAJA-PME block specification
.. ===========================================================================

==============================
SINGARAJA-PME Specification
==============================

1 Design
========

SINGARAJA-PME is the particle-mesh Ewald convolution engine of the molecular
dynamics accelerator. It takes a 16 x 16 x 16 grid of real charges, transforms
it forward along X, Y and Z, multiplies every frequency point by the tabulated
influence function of an orthorhombic box, transforms back along Z, Y and X,
and returns the potentials. The chip carries four engines, one per replica of
an ensemble run, so the block is hardened once as a flat ASAP7 macro and placed
four times.

A convolution has three phases. The grid is loaded in 1,024 beats on grid-in,
computed in five passes, and unloaded in 1,024 beats on grid-out. The eight
grid banks hold exactly one grid, so a load can start only after the previous
unload has ended.

The block is clocked at 1.0625 GHz (941 ps) at the SS corner (0.63 V, 100 C)
with 5% on-chip variation. The control port runs at half that rate from a
clock that the chip derives from the core clock.

2 Function
==========

2.1 Result
----------

Let q(r) be the charge at grid point r = (x, y, z), each coordinate 0 to 15,
and let W = exp(-2 pi i / 16). The block computes

.. code-block:: text

   Q(k)   = sum over r of q(r) W^(k.r)
   phi(r) = (1/4096) sum over k of G(k) Q(k) W^(-k.r)

where G(k) = g(f(kx), f(ky), f(kz)) / 2^18, f(k) = min(k, 16 - k), and g is
the 18-bit unsigned influence table written over the control port (section 8).
Each potential leaves the block as a 16-bit value o(r) with one 6-bit block
exponent E per grid, so that phi(r) is approximately o(r) 2^(12 - E). Only the
real part of the last pass is sent.

The output must equal the reference model (``model/pme_model.py``) bit for
bit. The model defines every rounding and is the authority where this text is
read two ways.

2.2 Passes
----------

The five passes are listed below. Each pass processes 128 line pairs. A line
of 16 points is held in the register file for all stages of its pass.

.. list-table::
   :header-rows: 1

   * - Pass
     - Lines
     - Stages per line
     - Stored order after the pass
   * - 1 Forward X
     - along x, for each (y, z)
     - 4 DIF
     - x digit-reversed
   * - 2 Forward Y
     - along y, for each (x, z)
     - 4 DIF
     - y digit-reversed
   * - 3 Z
     - along z, for each (x, y)
     - 4 DIF, influence, 4 DIT
     - z natural
   * - 4 Inverse Y
     - along y
     - 4 DIT
     - y natural
   * - 5 Inverse X
     - along x
     - 4 DIT
     - x natural

Forward stages are decimation-in-frequency and take natural order to
digit-reversed order. Inverse stages are decimation-in-time and take
digit-reversed order to natural order. Every point is written back to the slot
that it was read from, so no reorder pass exists. Stored position n of an axis
holds frequency index bitrev4(n) between the forward and inverse passes of
that axis.

A Z line goes from its last forward stage through the influence multiply into
its first inverse stage without leaving the register file.

2.3 Number formats
------------------

The formats are listed below.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Charge in, potential out
     - 16-bit two's complement
   * - Grid point
     - complex, 16-bit real and 16-bit imaginary, two's complement
   * - Twiddle
     - Q1.15 real and imaginary parts; 1.0 is held as 32,768 in the 19-bit coefficient
   * - Influence value g
     - 18-bit unsigned, read as g / 2^18
   * - Block exponent E
     - 6-bit two's complement

rne(v, n) is v / 2^n rounded to the nearest integer, ties to even. Every
rounding in the block is rne.

2.4 Butterflies
---------------

A stage of span h pairs positions j and j + h of a line, for every j whose bit
h is clear. The butterfly's inputs are a (position j) and b (position j + h).
All sums and products are exact integers before the single rounding of each
output. Complex products use the coefficient c = (cr, ci) and follow
(pr + i pi)(cr + i ci).

The four butterfly kinds are listed below.

.. list-table::
   :header-rows: 1

   * - Kind
     - Output to position j
     - Output to position j + h
   * - DIF
     - rne(a + b, 1)
     - rne((a - b) w, 16)
   * - DIF with influence
     - rne((a + b) g1, 19)
     - rne(a - b, 1)
   * - DIT
     - rne(a 2^15 + b w, 16)
     - rne(a 2^15 - b w, 16)
   * - DIT with influence
     - rne(a 2^18 + b g2, 19)
     - rne(a 2^18 - b g2, 19)

In DIF stage t (t = 1 to 4) the span is h = 16 / 2^t and the twiddle of
butterfly j is w = W^e, e = (j mod h)(8 / h). In DIT stage t the span is
h = 2^(t-1) and w = W^(-e) with the same e. Stage 4 of the forward Z pass is
DIF with influence and stage 1 of the inverse Z pass is DIT with influence.
Both have unit twiddles, so the multiplier is free for the influence value.
g1 is the value of the frequency at position j of the last forward stage and
g2 that of position j + 1 (section 8).

The twiddle table is below. The imaginary parts shown are those of the forward
W^e; DIT uses the conjugate.

.. list-table::
   :header-rows: 1

   * - e
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - real
     - 32768
     - 30274
     - 23170
     - 12540
     - 0
     - -12540
     - -23170
     - -30274
   * - imaginary
     - 0
     - -12540
     - -23170
     - -30274
     - -32768
     - -30274
     - -23170
     - -12540

2.5 Block exponent
------------------

Each pass scales its input by 2^s, applied as the point is written into the
register file. The shift is chosen from the peak P of the data that the pass
reads: the largest absolute value of any real or imaginary part (32,768 for
-32,768). For pass 1, P is taken over the charges as they are loaded. For
passes 2 to 5 it is taken over the results of the last stage of the previous
pass.

.. code-block:: text

   L   = number of bits of P (0 for P = 0)
   s_p = min(14 - L, 31 - S_(p-1))       S_0 = 0,  S_p = S_(p-1) + s_p

A left shift is exact. A right shift by 1 or 2 rounds with rne. Only the bit
length L of the peak is used, so the hardware keeps the OR of the magnitudes
rather than their maximum. E = S_5 leaves
with the potentials. s_p lies between -2 and 14, so E lies between -10 and 31.
The upper end is reached only for a nearly empty grid, where the limit on s_p
gives up left shifts that would have added no information.

After the shift every component is at most 2^14 in magnitude, so a complex
point is at most 23,170.5 in magnitude. Neither a halving butterfly nor a
rotation increases the largest magnitude, and each rounding adds at most
0.71 to it, so after the eight stages of the Z pass every stored component is
below 23,177 and every a - b or a + b below 46,354. The multiplier's 17-bit
point input and the 16-bit stored format therefore cannot overflow. g / 2^18
is below 1. The model asserts these bounds on every value that it forms.

2.6 Accuracy
------------

The model's floating-point check (``model/pme_model.py --selftest``) compares
o(r) 2^(12 - E) with phi(r) computed in double precision. The error relative
to the largest |phi| is listed below for the stored cases.

.. list-table::
   :header-rows: 1

   * - Case
     - E
     - Error / max |phi|
   * - impulse
     - 11
     - 2.0e-4
   * - headroom
     - 8
     - 7.9e-3
   * - fullscale
     - 9
     - 1.6e-2
   * - sparse
     - 13
     - 2.4e-2
   * - small
     - 25
     - 2.7e-2
   * - random
     - 11
     - 3.1e-2

Most of the error arises in the Z pass. Its eight halving stages and the
influence values, which are far below 1 at high frequencies, leave the peak of
random data at about 8 bits before the shift of pass 4 restores the range. A
different Z-pass scaling would change the architecture and has not been made.

3 Grid layout
=============

A 64-bit bank word holds the two points (x = 2u, y, z) and (x = 2u + 1, y, z),
with u = 0 to 7. The lower point sits in bits 31:0 and the upper point in bits
63:32. Within a point the real part sits in the lower 16 bits.

.. code-block:: text

   bank    = (u + y + z) mod 8
   address = 16 y + z

An X line occupies 8 words in 8 different banks. A Y or Z line occupies 16
words, two in each bank, and every word also holds one point of the partner
line x xor 1. Y and Z lines are therefore processed in partner pairs, and X
lines are paired as well so that every pass follows one schedule. The pairs
of each pass are numbered p = 0 to 127 and processed in that order.

.. list-table::
   :header-rows: 1

   * - Pass
     - Line 0 of pair p
     - Line 1 of pair p
   * - X (1, 5)
     - y = 2 (p mod 8), z = p div 8
     - y + 1, same z
   * - Y (2, 4)
     - x = 2 (p mod 8), z = p div 8
     - x + 1, same z
   * - Z (3)
     - x = 2 (p mod 8), y = p div 8
     - x + 1, same y

A grid-in beat carries four charges with x fastest. Beat i (0 to 1,023) holds
x = 4 (i mod 4) + m in bits 16m + 15 : 16m, with y = (i div 4) mod 16 and
z = i div 64. Its two words have u = 2 (i mod 4) and u + 1, so they lie in
banks b and b + 1 (mod 8). Even banks sit on the west side of the block and
odd banks on the east side, so every beat writes one word on each side. The
imaginary parts are loaded as zero. Grid-out beats follow the same order and
carry the real parts.

4 Register file
===============

The register file holds 64 entries of one complex point in flip-flops beside
the lanes. Entry 16 r + n holds position n of the line in region r. Regions 0
and 1 belong to lanes 0 and 1 in even pair periods, regions 2 and 3 in odd
ones. The other two regions are drained to the banks and refilled in lockstep
during the same period: in each cycle the drain reads an entry and the fill
writes the same entry.

The ports are listed below.

.. list-table::
   :header-rows: 1

   * - Port
     - Count
     - Reach
   * - Lane read
     - 2 per lane
     - the lane's own two regions (r mod 2 = lane)
   * - Lane write
     - 2 per lane
     - the lane's own two regions
   * - Fill write
     - 1
     - every entry
   * - Drain read
     - 1
     - every entry

Fill and drain each move one point per cycle. In X passes a word holds
positions 2u and 2u + 1 of one line, so the order is line 0 positions 0 to
15, then line 1. In Y and Z passes a word holds one position of both lines,
so the order alternates line 0 and line 1 at each position. The drain
assembles a word from its two points before writing it to its bank. Every
entry has its own clock gate, enabled in any cycle that writes the entry, so
all of the register file's flip-flops are gated. At least 90% of them must be.

Each lane input register bit must lie within 60 um (Manhattan distance
between cell centres) of every register-file flip-flop in its fan-in.

5 Butterfly lane
================

5.1 Pipeline
------------

Two lanes are built (parameter ``LANES`` = 2). A lane completes one butterfly
per cycle. It reads two points in cycle 1 and writes two results at the end
of cycle 5, so a butterfly issued in cycle 6 reads them. The stages are
listed below.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - DIF
     - DIT
   * - 1
     - R
     - register-file read into the lane input registers
     - same
   * - 2
     - A
     - a + b and a - b, coefficient lookup
     - pass a and b, coefficient lookup
   * - 3
     - M1
     - partial products and carry-save compression of (a - b) w
     - same for b w
   * - 4
     - M2
     - carry-propagate add
     - same
   * - 5
     - W
     - round, peak, write back
     - a 2^15 +- b w, round, peak, write back

The multiplier takes a 17-bit signed point and a 19-bit signed coefficient,
which holds both the Q1.15 twiddles (1.0 included) and the 18-bit unsigned
influence values. Each of the real and imaginary parts is one compression tree
over both of its partial products. In the influence stages the point input is
steered from a + b (DIF) or b (DIT) and the result is taken at 2^-19 instead
of 2^-16.

5.2 Issue order
---------------

Each stage of a line has 8 butterflies. They are issued in the order below,
named by j, in which every butterfly reads only results that were written at
least five cycles earlier. The same order serves every pass. No order exists
for a latency of six cycles.

.. list-table::
   :header-rows: 1

   * - Stage
     - Span
     - Butterfly order
   * - DIF 1
     - 8
     - 0 1 2 4 3 5 6 7
   * - DIF 2
     - 4
     - 0 8 1 2 3 9 10 11
   * - DIF 3
     - 2
     - 0 1 4 5 8 9 12 13
   * - DIF 4
     - 1
     - 0 2 4 6 8 10 12 14
   * - DIT 1
     - 1
     - 0 2 4 6 8 10 12 14
   * - DIT 2
     - 2
     - 0 1 4 5 8 9 12 13
   * - DIT 3
     - 4
     - 0 1 2 8 3 9 10 11
   * - DIT 4
     - 8
     - 0 4 1 2 3 5 6 7

Both lanes issue the same butterfly of their own line in the same cycle. The
testbench asserts that no lane reads an entry whose write is still in flight.

6 Pass sequencer
================

6.1 Schedule
------------

A pair period is 36 cycles in X and Y passes (32 issue cycles and 4 cycles for
the last write-backs) and 68 cycles in the Z pass. At the end of a period the
lanes and the fill and drain swap regions. A pass begins by filling its first
pair and ends by draining its last. Between passes the sequencer drains the
last pair, forms the next shift from the peak and fills the first pair of the
next pass. The planned cycle count is below.

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles
   * - X and Y passes, 4 x 128 periods of 36
     - 18,432
   * - Z pass, 128 periods of 68
     - 8,704
   * - First fill, four turnarounds of 38, last drain
     - 223
   * - Total
     - 27,359

The bound is 30,000 cycles from the first fill of pass 1 to the last drain of
pass 5. A turnaround overlaps the drain of the last pair with the fill of the
next pass's first pair, which uses the other two regions, and forms the shift
while the first filled point is still in the bank pipeline. The total is the
CYCLES register as read by the workload run of the testbench (runs/).

6.2 Engine states
-----------------

The engine is in one of the states below. STATUS reports the state.

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - Meaning
   * - 0
     - EMPTY
     - the banks hold no grid; grid-in is open
   * - 1
     - LOADING
     - at least one beat of a grid has been accepted
   * - 2
     - FULL
     - 1,024 beats loaded, waiting for a start
   * - 3
     - COMPUTE
     - the five passes run
   * - 4
     - UNLOAD
     - the potentials leave on grid-out

A convolution begins in the first cycle in which the state is FULL,
TABLE_UPDATE is clear, and AUTO_START or START_PENDING is set. Beginning
clears START_PENDING. A start that is blocked by TABLE_UPDATE therefore stays
pending and begins once when the bit clears. DONE is set, and the state returns
to EMPTY, in the cycle after the last grid-out beat is accepted. The state
becomes FULL when the last beat of a load has been written to its banks, two or
three cycles after its handshake, so a convolution never reads ahead of the
load. STATE turns to UNLOAD at most eight cycles before the first
``grid_out_valid``.

7 Memories
==========

The nine SRAMs are the kit's ``fakeram_256x64`` (16.72 x 42.0 um, single port,
no write mask), each behind the wrapper ``pme_sram_256x64``. The macro has one
typical timing view, which is timed with a 10% derate. Its read data appears
218 ps after the clock and is valid only in the cycle after a read, so every
read is captured in a register beside the bank. Eight SRAMs hold the grid
(section 3). The ninth holds the influence table.

In COMPUTE the fill reads one word every two cycles and the drain writes one
word every two cycles, on opposite cycles, so a bank never sees two requests in
one cycle. In LOADING and UNLOAD each beat writes or reads one even and one odd
bank. The bank scheduler grants each bank to load, unload, fill or drain and
steers addresses and data through a registered crossbar along the SRAM row.

8 Influence table
=================

Stored position n of a Z line holds frequency k = bitrev4(n), and
f = min(k, 16 - k) folds it to 0 to 8. Value g(fx, fy, fz) lies in word
27 fx + 3 fy + (fz div 3) of the influence SRAM, slot fz mod 3, at bits 18s + 17
: 18s. Words 0 to 242 are used. Bits 63:54 are stored and never read.

For pair p of the Z pass, line 0 has fx = f(bitrev4(2 (p mod 8))), line 1 has
fx = f(bitrev4(2 (p mod 8) + 1)), and both have fy = f(bitrev4(p div 8)). Each
line needs nine values in three words, so a pair needs six words. They are read
during the previous pair's period into a second buffer. In the last forward
stage, butterfly j (even) uses g1 = g(fx, fy, f(bitrev4(j))). In the first
inverse stage, butterfly j uses g2 = g(fx, fy, f(bitrev4(j + 1))).

The control port writes the table as two 32-bit halves per word
(doc/interface.rst). TABLE_UPDATE guards it. While the bit is set no
convolution begins, and table writes are accepted only while it is set and the
engine is not in COMPUTE.

9 Clocks, resets and modes
==========================

9.1 Clocks
----------

The clocks are listed below. All registers use rising edges.

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Source
   * - ``clk``
     - 941 ps
     - core clock
   * - ``axi_clk``
     - 1,882 ps
     - divided from the core clock by the chip's clock generator; each rising
       edge is aligned with a rising edge of ``clk`` at the pins

The two clocks are timed together and paths between them are ordinary
synchronous paths with no synchronizer. A core-to-AXI event is a level that is
held until the control port acknowledges it. An AXI-to-core command is a level
that is held for one ``axi_clk`` cycle, turned into a single-``clk`` pulse by
the core's edge detector. The skew between the two clock pins at the block's
boundary must stay within 20 ps at every corner. The SDC adds that skew to the
setup and hold uncertainty of every path between the two clocks, and the chip
must meet it (doc/integration.rst).

9.2 Resets
----------

Each reset pin is active low and asynchronous at the pin. It feeds a two-flop
synchronizer and then a two-flop pipeline in its own domain. Every other
register has a synchronous reset or none.

.. list-table::
   :header-rows: 1

   * - Pin
     - Domain
     - Minimum low time
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
   * - ``s_axi_aresetn``
     - ``axi_clk``
     - 8 ``axi_clk`` cycles

The ports of a domain are closed while the synchronizer's output or the end of
the pipeline is in reset. The rest of the domain is reset from the end of the
pipeline. A port therefore closes two cycles before the logic behind it enters
reset and opens one cycle after that logic has left it. Because the pin is
sampled, a port may still complete a transfer on the first three rising edges
of its clock after the pin falls. Such a transfer is discarded by the reset
that follows. From the fourth edge on, no transfer completes until the port
opens again. Eight cycles cover the
synchronizer, the pipeline, the port registers and one full AXI handshake. A
reset shorter than the minimum may not be seen.

The control port also closes while the core is in reset, because the core-in-
reset level crosses to it. Its own reset never reaches the core, so an AXI
reset alone leaves a load, convolution or unload running. The outcomes of each
reset are tabulated in doc/interface.rst. From release 1.4 a core reset raises
``done_irq`` when software has set CORE_RESET_IRQ_EN (IRQ_ENABLE bit 1),
through CORE_RESET_SEEN in the AXI domain; release 1.3 raises no interrupt on
a core reset.

9.3 Modes and scan
------------------

In mode ``func``, ``scan_en`` is 0. In mode ``shift``, ``scan_en`` is 1 and
both clocks run at 100 MHz from the tester. Scan is full scan, inserted on the
database by the flow's own script. The kit's scan flip-flop has only an
inverted output, so each chain inverts the data. There are eight chains on
``scan_in[7:0]`` and ``scan_out[7:0]``. They are stitched by location after
global placement and stitched again in clock-tree order once the tree is
built, so that neighbours in a chain share a leaf or a branch of the tree.
Each clock's flops are then cut into chains of equal length, 7 chains of 962
on ``clk`` and 1 of 135 on ``axi_clk``. No chain mixes the two clocks and no
chain ends on a synchronizer's first stage. The RTL declares the scan ports and ties ``scan_out`` low. Every clock gate is a
``pme_clock_gate`` around the kit's ICG cell, with its test enable on
``scan_en``.

The ``shift`` constraints hold the SE pin of every scan flip-flop at 1, not
the ``scan_en`` port. The kit's ICG model carries the rising edge from CLK to
GCLK only on its unconditional arc, and the timer disables that arc once a
case makes the condition of the conditional arc (ENA + !ENA * SE) true, which
leaves the falling edge alone. With the case on ``scan_en``, the 2,048
register-file flip-flops and the other registers behind a gate had no clock in
``shift``. The gates' SE pins stay on ``scan_en`` and are timed from its input
delay. ``make clocked-registers`` counts the scan flip-flops without a timing
check on SI in each mode, and the limit is none.

10 Physical plan
================

10.1 Outline
------------

The outline is a rectangle four times as wide as it is tall, sized for 46%
utilization, counted as standard cells and macros over the core area. The
first estimate is 7,000 um2 of cells and 9 x 702 = 6,320 um2 of SRAM, which
gives a core of about 29,000 um2, near 340 x 85 um.

The synthesized netlist of the frozen RTL holds 6,498 um2 of standard cells
and the SRAMs 6,320 um2. The outline that gives 46% utilization with them is
stated below, and the flow builds it from the synthesized netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 341.28 x 85.32 um, 29,118 um2
   * - Core
     - 339.12 x 82.08 um, 27,835 um2
   * - Aspect ratio
     - 4.00
   * - Utilization from synthesis
     - 46.05%

10.2 Floorplan
--------------

The block follows the data flow along the strip, as sketched below.

.. code-block:: text

   north  ............................ grid_in pins ............................
         | B0 B2 B4 B6 INF  |  lane 0 | register file | lane 1  |  B1 B3 B5 B7  |
         | west crossbar,   |   bit-sliced, lane input         |  east crossbar |
   west  | control, sequencer|  registers at mid-height         |                |
          ............................ grid_out pins ...........................  south

All nine SRAMs stand against the north core edge with their 42 um pin edges
facing the centre, mirrored (MY) on the west side and unrotated (R0) on the
east side. Each pin edge faces an 8 um channel that holds that bank's address,
data and output registers and its hold buffers. The band under the SRAMs holds
the registered crossbar. The influence SRAM sits next to lane 0, and the
control port and the sequencer at the west end. With nine macros and channels
taking 9 x 24.72 = 222 um, the centre is about 120 um wide.

The register file is bit-sliced. Each slice holds bit k of all 64 entries and
its read multiplexers and runs vertically through the full height, apart from
the six outermost rows at each edge, which hold the grid port registers, with the
lane input register bits that it feeds at its mid-height. A slice of 85 um
then places no flop more than about 45 um from them, under the 60 um limit.
The centre is the most congested region, so the placement script holds its
local density down.

10.3 Power grid
---------------

M1 and M2 carry the rails. M5 and M7 carry vertical straps, M6 and M8
horizontal straps and M9 vertical straps, with M5 straps over every SRAM for
its M4 supply pins. The block's supply pins are its M8 and M9 straps, where the
chip's grid ties in. Signals stay on M1 to M7. Static IR drop is held within
2% per rail with each SRAM taken at 3 mW. The chip's own grid adds its drop to
this figure (doc/integration.rst).

10.4 Clock tree
---------------

The tree is built by the flow's own script, with clock wires estimated on M5.
Once it is built, a BUFx12f placed beside the ``clk`` pin drives it, so that
the chip's clock driver sees the pin's short wire and one buffer input, at
most 5 fF, with a rising transition of at most 25 ps at SS through the BUFx4
of the constraints.
The SRAM clock pins are taken off the tree before it is built. Each is then
driven by a buffer of its own from the register tree, three levels above the
leaf nearest to it, so that the SRAM clocks early enough to meet the 50 ps
hold time of its inputs without hold buffers. ``axi_clk`` drives only the control port at the west
end, and its registers that exchange data with the core are balanced against
the core tree.

10.5 Threshold voltages
-----------------------

Cells are drawn from the LVT, RVT and SLVT libraries. At most 32% of the
standard cells may be SLVT, counted by instance with taps, fillers and decaps
left out. LVT is unrestricted.

10.6 Spare cells
----------------

Groups of spare cells allow a late logic fix by a metal-only change (section
10.7). The flow creates them after global placement. Each group holds one
TIELOx1 that ties every input of the group, and every output is left open.
The logic spares, the tie cells and the tie nets are dont_touch, so repair
leaves them as created. The spare flip-flops carry no dont_touch, because the
clock tree builder refuses a dont_touch flop, and stay off every clock tree
with CLK tied low. They are outside the scan chains and have no clock in
either mode.

A late fix is most likely where the control decodes and sequences, where
the bank scheduler and crossbar select, where the lanes round, and on the
unload path to grid-out, so each group adds cells for the region that it
serves to a common base. The base is listed below. The x1 and x2 drives
carry a net across the group's reach (30 um of wire, about 6 fF, and a few
pins) well inside the 320 ps slew limit.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Use
   * - INVx2, BUFx4
     - 2, 1
     - inversion, a long or loaded net
   * - NAND2x1, NOR2x1
     - 2, 2
     - gating and decode
   * - AOI21x1, OAI21x1, AOI22x1
     - 1, 1, 1
     - enables and, with an inverter, a 2:1 multiplexer
   * - XOR2x1
     - 1
     - parity, comparison, rounding
   * - SDFHx1
     - 1
     - a register, which a scan flop keeps testable, since metal alone can
       join it to a chain (SI and SE)
   * - TIELOx1
     - 1
     - ties every input of the group

Each group takes the additions of the region in which its centre lies, as
listed below.

.. list-table::
   :header-rows: 1

   * - Kind
     - Region
     - Added
   * - ``control``
     - within 45 um of the west core edge (control port, sequencer)
     - NAND3x1, NOR3x1, SDFHx1
   * - ``unload``
     - within 15 um of the south core edge, over the span of the grid-out pins
     - BUFx4, SDFHx1
   * - ``lane``
     - the centre between the two SRAM rows (lanes, register file)
     - XNOR2x1, MAJx2
   * - ``crossbar``
     - everything else (bank scheduler, crossbar, bank registers)
     - AO22x1, INVx2

Every placed standard cell must lie within 30 um, Manhattan, of the centre of
a complete group in the layout that the flow builds, and the spares may take
at most 1% of the standard-cell area. The groups are laid out for 27 um, so that legalization can move them by
3 um. Their centres lie in five rows, one 1 um inside the south core edge, one
halfway to the SRAMs, one 1 um under the SRAMs, one at the SRAMs' mid-height
and one 1 um inside the north core edge. Along each row the centres step
through the stretches free of macros, by twice the difference between 54 um
and the largest row spacing (64 um here), staggered by half a step from the
row below, with a group at any stretch end that no step reaches. Each 8 um
channel between two SRAMs takes one group, at mid-height. A cell still beyond
27 um gets a group of its own. ``make spare-check`` counts the groups, their
contents, their tied inputs and open outputs, and their reach on the final
database, against the list that the flow writes.

10.7 Metal-only changes
-----------------------

A metal-only change keeps every base layer and every cell where it is. On this
block it may change the signal wiring on M2 to M7 and the vias V1 to V6. The
cell layouts, M1 apart from pin access, the rails on M1 and M2 and the grid on
M5 to M9 stay as they are.

1. The fix is mapped to spare cells within 30 um of the nets that it changes.
   The spares' inputs are disconnected from their tie net, and their pins are
   connected to the fix's nets in the routed database (``dbITerm`` connect and
   disconnect). No cell is added, moved, resized or removed. A spare flip-flop
   takes CLK from the nearest leaf net of its clock and keeps SE and SI tied,
   unless the fix also joins it to a chain.
2. Global routing is opened with ``global_route -start_incremental``, the
   wires of every changed net, tie nets included, are destroyed
   (``odb::dbWire_destroy``), and ``global_route -end_incremental`` routes
   them. ``detailed_route`` then routes the changed nets and keeps the rest,
   although the router can move a neighbour's wire on the same layers.
3. The result is written as a new flow variant and takes the full sign-off
   run, with the netlist and the function checks of the fix, and the base
   layers compared with the released GDS.

The change writes the list of the spares that it used, with the distance from
each to the nets that it joins, and ``make spare-check`` reads that list. A
used spare must be found under its listed name and master, in its place, with
no input on a tie net and every output driving a net, and within 30 um of each
net that it joins. The unused spares keep every rule of section 10.6. A group
with a used spare no longer counts as complete. The reach of every placed
cell to the groups that remain complete is reported with its worst figure and
every cell beyond 30 um, and it does not fail the check, because a metal-only
change can neither add nor move a spare.

10.8 Release 1.4
----------------

Release 1.4 adds CORE_RESET_IRQ_EN (interface 3.2) to release 1.3 by a
metal-only change, with the 11 spares of ``spare_control_00`` listed below.
The spare SDFHx1 becomes the register under its synthesized name
(``u_axi.core_reset_irq_enable$_SDFFE_PP0P_``). It takes its clock from
``clknet_4_1_0_axi_clk`` and joins the ``axi_clk`` chain after ``done_irq``,
which is on the same leaf, so that chain grows from 135 to 136 flops.

.. list-table::
   :header-rows: 1

   * - Function
     - Spares
     - Joins
   * - CORE_RESET_IRQ_EN, loaded by a write of IRQ_ENABLE under strobe 0
     - SDFHx1, XOR2x1, two NAND2x1, AOI21x1
     - the IRQ_ENABLE load term, ``w_data[1]``, the AXI-domain reset
   * - ``done_irq`` term of CORE_RESET_SEEN
     - OAI21x1, two NOR2x1, INVx2
     - the two inputs of the AND3 before the ``done_irq`` register
   * - read-back of bit 1 of IRQ_ENABLE
     - AOI22x1, INVx2
     - two inputs of the OR3 that selects read-data bit 1 of words 2 and 3

The XOR2x1 gives the complement of the load term while the AXI-domain reset
is released, which is the only time the register loads, so that no inverter
is spent on it. The AND3 before ``done_irq`` takes (DONE_IRQ_EN or the reset
term) and (DONE or the reset term), which is the new function once it is
ANDed with the reset.

10.9 Release 1.5
----------------

Release 1.5 closes the response channels of the control port with the port
(section 9.2), by a metal-only change of release 1.4 that uses no spare. A
response that is still held when the port closes is dropped, so that no
transfer completes from the fourth ``axi_clk`` edge after ``s_axi_aresetn``
falls. In release 1.4 BVALID and RVALID were cleared only by their ready or
by the end of the reset pipeline, and a held response stayed up to the fifth
edge.

The next state of each valid is formed by an OA21 whose B input was the
inverse of the AXI-domain reset. The change moves that pin, on both OA21s,
to the net that is high while the port is open, which the same inverse and
the synchronizer's output drive through an AND2. A new response needs an
open port in any case, so only a held one is affected. The two connections
are listed below.

.. list-table::
   :header-rows: 1

   * - Register
     - OA21
     - B input before
     - B input after
   * - ``s_axi_bvalid$_SDFFE_PP0P_``
     - ``_91431_``
     - ``net8228``
     - ``_17694_``
   * - ``s_axi_rvalid$_SDFFE_PP0P_``
     - ``_91427_``
     - ``net8228``
     - ``_17694_``

11 Timing budgets
=================

The targets are those of the SS corner with 5% OCV, with hold also at FF. The
port budgets count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Path
     - Period
     - Outside
     - Uncertainty
     - Left inside
   * - grid-in, grid-out
     - 941
     - 376
     - 28
     - 537 ps
   * - AXI4-Lite, ``done_irq``
     - 1,882
     - 1,035
     - 28
     - 819 ps
   * - ``clk`` to ``axi_clk`` and back
     - 941
     - 0
     - 48
     - 893 ps
   * - scan shift
     - 10,000
     - 5,500
     - 28
     - 4,472 ps

Every input and output is registered beside its pin, except the ready inputs
of the outgoing channels (``grid_out_ready``, ``s_axi_bready``,
``s_axi_rready``). Each of these drives only the hold enable of its output
register, because a registered ready would lose or repeat a transfer.

The port registers are placed beside their pins before global placement, in
the outermost rows of the north and south edges for the grid ports and along
the west edge for the control port. ``make port-check`` checks the final
database and its extracted parasitics. The port register of an output drives
the pin through buffers and inverters only. The port registers of an input are
the flip-flops whose D pin it reaches through buffers, inverters and at most
three gates of their enable logic, because synthesis builds an enable
multiplexer from one or two gates and a valid reaches the multiplexers of its
bus through the AND with its ready. Any other path fails as not registered.
The limits and the ports left out are listed below.

.. list-table::
   :header-rows: 1

   * - Rule
     - Limit or ports
     - Reason
   * - Port register to pin, Manhattan, from the centre of the pin shape
     - at most 20 um, to each port register
     - registered beside the pin
   * - Wire of the net on the pin, ground and coupling, no pin capacitance
     - under 5 fF
     - registered beside the pin
   * - Left out: clocks and resets
     - ``clk``, ``axi_clk``, ``rst_n``, ``s_axi_aresetn``
     - clock pins, and each reset goes to a synchronizer (section 9.2)
   * - Left out: test ports
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - test ports, with the scan shift budget above (section 9.3)
   * - Left out: ready inputs
     - ``grid_out_ready``, ``s_axi_bready``, ``s_axi_rready``
     - each drives only the hold enable of its output register
   * - Left out: constant outputs
     - outputs driven by a tie cell, found in the netlist
     - no register to place
   * - Left out: unread inputs
     - inputs with no load, found in the netlist
     - no register to place

12 Verification
===============

The self-checking testbench (``tb/pme_tb.sv``) drives the ports only and
compares every grid-out beat with the reference model's vectors in
``tests/cases/``. Its runs are listed in doc/design_review.rst beside the
findings that they cover. The sustained-workload run streams two grids back to
back and prints ``FIGURE convolution_cycles N``, the cycles from the handshake
of the last grid-in beat to the first ``grid_out_valid``.

The gate-level netlist is checked by two simulations of the project's own. A
scan shift simulation flushes a pattern through all eight chains with
``scan_en`` at 1 (``make scan-sim``). A four-state simulation starts with every
register unknown, holds both resets for their minimum length and requires each
control output to be 0 or 1 from then on (``make reset-sim``).

12.1 RTL freeze
---------------

The RTL is frozen at commit b709885, the last commit that changed ``rtl/``.
From then on an RTL change needs a reason from a report, a review finding or a
failing test, recorded in runs/.
