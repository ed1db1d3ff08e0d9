=======================
rle_slice specification
=======================

rle_slice encodes a stream of 64-bit integers in the integer run-length
encoding version 2 of the ORC file format (ORC specification, section Run
Length Encoding version 2). For every stripe its output is byte for byte the
output of the reference writer, which is the integer RLE v2 encoder of the
Apache ORC writer with the compression strategy (closest fixed widths, no
aligned bit-packing). The reference model was compared with the C++ ORC
library's writer through pyarrow (see the rle_slice verification document).
The columnar ingest accelerator writes ORC stripes
from DDR5-fed buffers and carries eight of these slices.

The slice is one flat block, ``rle_slice``, in ASAP7 on the approved cell
list. Values arrive on a 256-bit AXI4-Stream port, four a beat, and encoded
bytes leave on a 256-bit AXI4-Stream port, up to 32 a beat. An AXI4-Lite port
on a clock of half the rate selects signed or unsigned mode and reads run
statistics and interrupt status. The ports, stream rules and registers are
specified in the rle_slice interface document.

.. list-table:: Main figures
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Core clock ``clk``
     - 800 MHz (1.25 ns), the quarter-rate clock of the DDR5-6400
       controller; 900 MHz (1.111 ns) in the 900 MHz grade, for the
       DDR5-7200 controller
   * - Register clock ``clk_lite``
     - ``clk`` divided by two: 400 MHz (2.5 ns), or 450 MHz (2.222 ns)
   * - Planned size, as corrected by synthesis
     - About 57,400 standard-cell instances placed and routed at
       LANES = 2, with taps, scan, clock trees and hold repair (57,419 in
       run final-signoff), from 49,321 synthesized. The plan's 50,000
       was an estimate made before synthesis, and LANES = 2 came nearest to it.
   * - Outline
     - 195.966 x 122.580 um, fixed at RTL freeze (204.984 x 128.250 um in
       the four-lane derivative)
   * - Macros
     - eight ``fakeram7_128x64`` (window store), two ``fakeregfile_64x64``
       (gap list)
   * - Run length
     - 1 to 512 values
   * - Read-side lanes ``LANES``
     - 2 in both speed grades, 4 in the four-lane derivative
   * - Cost of a full 512-value window
     - Budget 1,024/LANES + 32 cycles (544 at LANES = 2, 288 at
       LANES = 4); 522 measured at LANES = 2 (run final-signoff)
   * - Throughput at LANES = 2, full windows
     - Budget 0.94 values a cycle (753 million values a second at 800 MHz,
       847 million at 900 MHz); 0.98 measured (785 and 883 million a
       second, runs final-signoff and closure-900)
   * - Latency cap without contention
     - Budget 512/LANES + 24 cycles (280 at LANES = 2, 152 at
       LANES = 4); 277 measured at LANES = 2 (run final-signoff)

Design
======

The front end splits each stripe into runs as the values arrive. A repeat run
travels on as a descriptor holding its value and count. The values of a
variable run are written into one of two ping-pong windows of 512 values,
while fill analyzers collect its minimum, maximum, order and deltas. The run
queue passes the descriptors to the back end in stream order.

The back end reads a variable run's window up to twice. The first pass
(reduction) counts the values at or above each width code, from which the
percentile search and the selector choose the sub-encoding and its widths.
The second pass (packing) feeds the values to the packer at the chosen
width. The packer places header bytes, varints, packed values and the patch
list into one bit stream, and the output funnel cuts it into 32-byte beats.

Every value is 64 bits wide throughout. The mode of a stripe (signed or
unsigned) is sampled at its first beat and travels with every beat, run
descriptor and window record, so a mode written in mid-stripe never reaches
a run of the stripe in progress.

Units
-----

The units are listed in the order of the data flow.

**in_stage.** A two-entry buffer takes the input stream, and
``s_axis_tready`` comes from a flop. At each ``clk`` edge the flop is set
when the buffer will have a free entry and either a stripe is open or the
enable bit is 1. The first beat of a stripe is therefore accepted only if
enable was 1 at the ``clk`` edge before the one that takes it, while the
mode is sampled at the edge that takes it. A beat with lane count 0 without
``tlast``, or with a lane count over 4, is malformed. Its values are
discarded and it sets the protocol error bit IRQ_STATUS[1]. Its ``tlast``
still ends the stripe, and a malformed beat that opens a stripe is that
stripe's first beat. The sampled mode travels with the stripe. No later
unit reads the mode register.

**run_splitter.** The splitter applies the splitting rules below to four
values a beat. A value that does not extend a repeat run in progress is
decided only when two later values of the stripe, or its ``tlast``, have
arrived, so no value is folded into a run that it would leave. The
look-ahead is counted in values, not beats, because beats may be short. The
one exception is the 512th value of a variable run, which is decided at once
(see Splitting). Repeat runs are emitted as (value, count), and the values
of a variable run as records of up to four values in run order, with the
run's window and count at its end. A beat can end up to three runs and takes
one cycle for each run that it ends (one cycle if it ends none). An end of
stripe that no run carries (an empty stripe, or a ``tlast`` beat with no
values after a run that closed at 512 values) travels through the run queue
as its own marker.

**window_writer.** In signed mode each value is zigzagged before it is
written. The writer rotates each record so that value *i* of a run in
window *w* is written into macro 4\ *w* + (*i* mod 4) at address *i* div 4.
The instances are ``u_window_ram_w<w>_l<l>`` for window *w* (0, 1) and lane
*l* (0 to 3).
Windows are taken in order, 0, 1, 0, 1, for successive variable runs, and
the back end releases each one once the run no longer needs it. A variable
run needs a free window before its first value is written, and the window
writer stalls the input only when both are busy at that point.

**fill_analyzers.** For each variable run the analyzers collect, on the
splitter's records in run order, the running minimum and maximum, the first
value and first delta, whether the run is increasing, decreasing or of fixed
delta, the OR of the absolute deltas from the second delta on (whose bit
length is that of the largest), whether max - min can be formed without
overflow, and the bit length of the OR of all stored values. A record is
folded in during the cycle in which it arrives: each of its values is
compared with the running minimum and maximum and with the record's other
values, and a one-hot select takes the new minimum and maximum. The run's
descriptor carries the final results into the run queue in the cycle of its
last record.

**run_queue.** The queue holds descriptors and analyzer results in stream
order. It has 8 entries and keeps the analyzer results of at most two
variable runs, one for each window. The input stalls when it is full, so a
long stream of short repeat runs behind a long variable run cannot overflow
it.

**read_datapath.** One read port takes LANES consecutive values a cycle
from the active window, at LANES = 2 from the two macros of the addressed
lane pair (lanes 0 and 1, or 2 and 3) and at LANES = 4 from all four. The
read latency from request flop through macro to read register is 3 cycles.
Pass 1 computes for each value the width code of its stored value and of
its base-reduced value (the value less the run's minimum), LANES values a
cycle, and hands them to the percentile search and the patch builder. Pass 1
runs only for variable runs that reach the percentile step. Pass 2 feeds the
packer with stored values, base-reduced values or deltas through a queue of
five entries, and a pass-2 read is issued only when the queue has room for
it. A run control sequences the passes, and a fixed-delta run needs no read
and releases its window at once.

**percentile_search.** For each width code 1 to 31 the search counts the
values whose code is that code or above, for stored and for base-reduced
values, LANES values a cycle. The counts saturate above the largest
allowances (51 and 25). After the last pass-1 codes one registered stage
compares the counts with the allowances, and the next picks the highest code
over each, so the 90th, 95th and 100th percentile widths are ready three
cycles after the last codes. Together with the selector and header it has
10 cycles of the latency budget.

**patch_builder.** During pass 1 the builder tracks, for each of the 31
candidate data widths (codes 0 to 30), the bit length of the largest gap
between values above it and whether a gap of 511 occurred. The number of
values above it comes from the percentile search's counts, so the list
length and gap width are known as soon as the 95th percentile is. During
pass 2 it forms up to LANES entries a cycle, and filler entries enter a
cycle ahead of their beat. The entries are written alternately into the two
``fakeregfile_64x64`` macros (``u_gap_ram_0``, ``u_gap_ram_1``), two a
cycle, behind an 8-entry FIFO, and pass 2 holds a beat while the FIFO has no
room for its entries. After the data blob the run control reads the list
back, two entries at a time, and sends it to the packer, while the next
run's pass 1 proceeds.

**selector.** The selector applies the encoding choice, builds the 1 to 4
byte header, the base and delta varints (up to 10 bytes each) and the
patched-base base value.

**packer.** The packer places LANES values a cycle at the run's width (1 to
64 bits), most significant bit first, into the bit stream. Header bytes take
the same path as four 64-bit values, up to 24 bytes a cycle, and start on a
byte boundary because every blob is padded. Behind its input register the
packer has two registered stages. The first left-aligns the values and
registers each value's bit offset in one copy for each of the eight 33-bit
slices of the 264-bit shifter, so that no control bit fans out across the
whole array. The second shifts the values into place and merges the bits
left over from the previous segment. A padded segment that fills 33 bytes
leaves as 32 bytes and then its last byte alone.

**out_funnel.** The funnel merges header bytes, data bits and patch lists
into 32-byte beats with a byte count, sets ``tlast`` on a stripe's last beat
and drives ``m_axis`` through a skid buffer. A run's header leaves as soon
as it is complete, and in any cycle in which no new bytes arrive the funnel
sends what it holds, except the last byte of a stripe that has not ended.
That byte waits for more bytes or the stripe's end, so a ``tlast`` beat
always carries a byte unless the stripe is empty. Other beats are full.

**csr.** The AXI4-Lite slave and its registers run on ``clk_lite``. The
statistics counters run on ``clk`` and are copied into ``clk_lite`` snapshot
registers every ``clk_lite`` cycle. Transfers between the two clocks are
ordinary synchronous paths timed at one ``clk`` period. Events from ``clk`` are held
for two ``clk`` cycles, so exactly one ``clk_lite`` edge samples each. The
counter clear is a ``clk_lite`` level held for one ``clk_lite`` cycle, which
is two ``clk`` cycles. In the ECO configurations the csr also holds the
stripe length queue (see Stripe length queue (ECO configurations)).

**resets.** Each reset is registered once at its pin and clears only its
own domain (see Resets).

Run rules
=========

The rules below are those of the reference writer. Runs never cross a
stripe, and the bytes of each stripe form a complete RLE v2 stream that
decodes with the stripe's mode.

Splitting
---------

The splitter keeps the current run and takes the values of a stripe in
order.

1. Each value is appended to the current run. When the last three values
   of a run that is not a repeat run are equal, the values before them, if
   any, close as a variable run, and the three become a repeat run.
2. A repeat run grows while the next value equals its value. It closes at
   the first different value, which starts a new run, at 512 values, or at
   the end of stripe.
3. Any other run is a variable run. It closes when it holds 512 values, or
   at the end of stripe.

The equality test looks only inside the current run. A variable run
therefore closes at its 512th value unless values 510 to 512 are equal, in
which case 509 values close and the three start a repeat run. Look-ahead
never crosses the limit. A triple at values 511 to 513, with no earlier
triple, leaves 511 and 512 in the closed run, and value 513 starts a new
run. A source pause after value 512 does not hold the run back.

Encoding choice
---------------

A repeat run of 3 to 10 values is a short repeat. A repeat run of 11 to 512
values is a delta run with fixed delta 0.

For a variable run of *n* values the raw values are *raw[i]*, and the stored
values *s[i]* are zigzag(*raw[i]*) in signed mode and *raw[i]* in unsigned
mode. Its full width *zz_bits* is the closest fixed width of the bit length
of the largest stored value. The first rule that applies, in this order,
sets the encoding.

1. *n* is at most 3: direct at *zz_bits*.
2. max - min overflows in signed 64-bit arithmetic: direct at *zz_bits*.
3. Every delta *raw[i]* - *raw[i-1]* equals the first: delta, fixed.
4. The first delta is not 0 and the run is increasing (*raw[i-1]* <=
   *raw[i]* for all *i*) or decreasing: delta, variable. The width is the
   closest fixed width of the largest absolute delta from the second delta
   on (0 counts as width 1), and a width of 1 is raised to 2.
5. *zz_bits* less the 90th percentile width of the stored values is over 1,
   the 100th and 95th percentile widths of the base-reduced values
   *br[i]* = *raw[i]* - min differ, and \|min\| < 2\ :sup:`56`: patched base.
6. Otherwise: direct at *zz_bits*.

Percentiles
-----------

Each value is counted in a histogram over the 32 width codes, by the
code of the closest fixed width of its bit length. A value of 0 counts as
width 1. The percentile for an allowance *perLen* is the width of the
highest code *c* for which the count of values with codes *c* and above
exceeds *perLen*.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Percentile
     - Values
     - *perLen*
   * - 100th
     - stored or base-reduced
     - 0
   * - 95th
     - base-reduced
     - floor(*n*/20)
   * - 90th
     - stored
     - floor((*n* - 1)/10)

The reference writer computes *perLen* as the integer part of
*n* x (1.0 - *p*) in double arithmetic. Because 1.0 - 0.9 is slightly below
0.1 and 1.0 - 0.95 slightly above 0.05 as doubles, the two formulas above
give exactly its results for every *n* from 1 to 512.

Fixed widths and width codes
----------------------------

Every packed width is a closest fixed width, coded in 5 bits.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Bit length
     - Closest fixed width
     - Width code
   * - 0
     - 1
     - 0
   * - 1 to 24
     - the bit length
     - width - 1 (0 to 23)
   * - 25, 26
     - 26
     - 24
   * - 27, 28
     - 28
     - 25
   * - 29, 30
     - 30
     - 26
   * - 31, 32
     - 32
     - 27
   * - 33 to 40
     - 40
     - 28
   * - 41 to 48
     - 48
     - 29
   * - 49 to 56
     - 56
     - 30
   * - 57 to 64
     - 64
     - 31

Patched base
------------

The data width *br95* and the largest width *br100* are the 95th and 100th
percentile widths of the base-reduced values. The patch width *pw* is the
closest fixed width of *br100* - *br95*. When *pw* is 64, it becomes 56 and
*br95* becomes 8, so that a gap and a patch still fit one 64-bit entry.
This only happens with *br95* below 8, so it never adds outliers.

A value whose base-reduced value exceeds 2\ :sup:`br95` - 1 is an outlier.
Its entry holds its gap, which is its index less the previous outlier's
index (the first is counted from index 0), and its patch, which is the
value shifted right by *br95*. Only the low *br95* bits of the value stay in
the data blob.

The gap width *gw* is the closest fixed width of the bit length of the
largest gap, or 1 when the largest gap is 0 (a single outlier at index
0). A gap of 256 or more would need
9 bits, so *gw* is then limited to 8 and the gap is written as filler
entries (gap 255, patch 0) followed by the outlier's entry with the rest of
the gap. A gap of 256 to 510 takes one filler and a gap of 511 takes two.

The list never exceeds the format's 31 entries. At most floor(*n*/20)
values have codes above the 95th percentile width, which is 25 at
*n* = 512. The gaps add up to the last outlier's index, at most 511, so at
most one gap exceeds 255 and it takes at most two fillers. The list holds at
most 27 entries.

Byte layouts
------------

Bit 7 is the most significant bit of a byte. *n* - 1 is written in 9 bits,
bit 8 in the first byte and bits 7 to 0 in the second.

.. list-table:: Headers
   :header-rows: 1
   :widths: 16 12 72

   * - Sub-encoding
     - Byte
     - Contents
   * - Short repeat
     - 0
     - [7:6] 00, [5:3] value bytes - 1, [2:0] count - 3
   * - Direct
     - 0
     - [7:6] 01, [5:1] width code, [0] (*n* - 1)[8]
   * -
     - 1
     - (*n* - 1)[7:0]
   * - Patched base
     - 0
     - [7:6] 10, [5:1] code of *br95*, [0] (*n* - 1)[8]
   * -
     - 1
     - (*n* - 1)[7:0]
   * -
     - 2
     - [7:5] base bytes - 1, [4:0] code of *pw*
   * -
     - 3
     - [7:5] *gw* - 1, [4:0] list length
   * - Delta
     - 0
     - [7:6] 11, [5:1] width code (0 for fixed delta), [0] (*n* - 1)[8]
   * -
     - 1
     - (*n* - 1)[7:0]

.. list-table:: Fields after the header
   :header-rows: 1
   :widths: 16 84

   * - Sub-encoding
     - Fields in order
   * - Short repeat
     - The stored value, big endian, in max(1, ceil(bit length/8)) bytes.
   * - Direct
     - The *n* stored values packed at *zz_bits*.
   * - Patched base
     - \|min\| big endian in base bytes = ceil((closest fixed width of
       bit length of \|min\| + 1)/8), with the top bit set when min < 0.
       Then the *n* base-reduced values, masked, packed at *br95*. Then
       the entries (gap shifted left by *pw*, OR patch) packed at the
       closest fixed width of *gw* + *pw*.
   * - Delta
     - The first value as a varint, zigzagged in signed mode and unsigned in
       unsigned mode. Then the delta as a zigzagged varint (the fixed delta,
       0 for a repeat run, or the first delta of a variable delta run). A
       variable delta run then packs \|*raw[i]* - *raw[i-1]*\| for *i* = 2
       to *n* - 1 at its width.

A varint holds 7 bits a byte, least significant group first, with bit 7 set
on every byte but the last (1 to 10 bytes). Packed values are written most
significant bit first, value 0 first. Every packed blob starts on a byte
boundary and is padded with zero bits to the next one.

Arithmetic and unsigned mode
----------------------------

Minimum, maximum, order, deltas and the overflow test of max - min use
signed 64-bit two's complement arithmetic in both modes, because the
reference writer holds values as signed longs. Deltas wrap. Unsigned mode
differs from signed mode only in that it skips zigzag. Stored values and
the short-repeat value are then the raw 64-bit patterns, and a delta run's
first value is an unsigned varint.

For example, the unsigned values 0, 2\ :sup:`63`, 2\ :sup:`63` + 1 and
2\ :sup:`63` + 3 are 0, -2\ :sup:`63`, -2\ :sup:`63` + 1 and -2\ :sup:`63` +
3 as signed values. Max - min is 2\ :sup:`63`, which overflows, so the run is
direct at width 64 (header ``7E 03``). Compared as unsigned values the run
would be an increasing delta run that decodes wrongly.

Throughput and latency
======================

A full window of 512 values costs at most 1,024/LANES + 32 cycles of the
back end. The budget below is derived stage by stage. The front end fills
the other window at four values a beat (128 cycles), which is less than the
back end's time at either value of LANES, so the front end does not set the
rate.

.. list-table:: Window cost, budget (the ``workload`` run
   measures ``window_cycles``)
   :header-rows: 1
   :widths: 52 24 24

   * - Step
     - Cycles
     - At LANES = 2
   * - Pass 1 reads
     - 512/LANES
     - 256
   * - Turnaround to pass 2 (read latency 3, width codes and counts 2,
       percentile search and selector 10)
     - 15
     - 15
   * - Pass 2 reads
     - 512/LANES
     - 256
   * - Gap-list stalls, at most (27 entries less the 8 the FIFO holds,
       written two a cycle)
     - 10
     - 10
   * - Handover between runs and margin
     - 7
     - 7
   * - Total
     - 1,024/LANES + 32
     - 544

At LANES = 2 this is 0.94 values a cycle (288 cycles and 1.78 values a
cycle at LANES = 4). The workload run of run final-signoff measured 522
cycles a window at LANES = 2. Faster input is held back by
``s_axis_tready``.

Without contention, the first output beat of a variable run leaves at most
512/LANES + 24 cycles after the input beat that decides the run's end. The
24 cycles are the whole path outside the window read, budgeted end to end.
A run's descriptor enters the run queue with its final minimum and maximum
in the cycle of its last values, so pass 1 starts as soon as the back end
takes the descriptor. The latency run of run final-signoff measured 277
cycles at LANES = 2.

.. list-table:: Latency, budget (the ``latency`` run measures
   ``latency_cycles``)
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Cycles
   * - Deciding input beat to the first pass-1 read
     - 4
   * - Pass-1 reads
     - 512/LANES
   * - Read latency
     - 3
   * - Width codes and counts
     - 2
   * - Percentile search, selector and header
     - 10
   * - Packer, funnel, skid buffer and output flop
     - 4
   * - Spare
     - 1
   * - Total
     - 512/LANES + 24 (280 at LANES = 2, 152 at LANES = 4)

Sizing
======

``LANES`` sets the lanes of the reduction pass, the patch builder and the
packer, which move the area most. The front end always takes four values a
beat. ``LANES`` is 2 or 4. A value of 3 is not supported, because the read side
takes lanes in whole fractions of the four window lanes. With 4 lanes,
output *j* of a read always comes from window lane *j*, and with 2 lanes
from lane *j* or *j* + 2. With 3 lanes the rotation would change from read
to read and reads would straddle address rows, and 512 is not a multiple
of 3.

``LANES`` is set to the supported value whose placed design comes nearest
the plan's 50,000 standard-cell instances. Both values were synthesized and
placed on the approved list, the four-lane netlist three times while the RTL
settled (run record *Choice of LANES*):

.. list-table::
   :header-rows: 1

   * - LANES
     - Synthesized cells
     - Placed instances
     - Placed setup slack at SS
   * - 4
     - 56,204
     - 62,670 to 63,091
     - +69 to +78 ps
   * - 2
     - 49,316
     - 55,330
     - +59 ps

``LANES`` is therefore 2 in both speed grades. A full window then costs
1,024/2 + 32 = 544 cycles (0.94 values a cycle), and the latency cap is
512/2 + 24 = 280 cycles. The frozen RTL synthesizes to 49,233 cells and,
after the reset-valid change, 49,321; run final-signoff placed and routed
57,419, with the scan, tap, clock-tree and repair cells. The four-lane
derivative builds the same RTL at LANES = 4 for the higher rate and accepts
the larger size. Its first synthesis gave 56,431 cells (see Four-lane
derivative).

The sign-off size check compares the synthesized cell count with ``cells``
of the locked limits, which is 100,000 in every configuration, twice the
planned 50,000. The check fails only above 1.5 times ``cells``, so the
effective bar is 150,000 synthesized cells. ``cells`` is not lowered,
because synthesis settings alone move the count by half (design review,
X4-2).

Clocks and timing
=================

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 1.25 ns (1.111 ns)
     - Pin ``clk``, the core clock.
   * - ``clk_lite``
     - 2.5 ns (2.222 ns)
     - Pin ``clk_lite``, ``clk`` divided by two at the chip's clock
       generator, rising edges aligned with those of ``clk`` at the pins.
   * - Test clock
     - 10 ns
     - One 100 MHz clock on both pins in scan shift.

Periods in parentheses are those of the 900 MHz grade (see Speed grades).
The modes are functional (``scan_en`` = 0) and scan shift (``scan_en`` = 1).
No clock is asynchronous. The ``clk_lite`` tree is balanced to the mean
insertion delay of the ``clk`` tree at the registers, so paths between the
domains see no skew from two roots inside the block. These paths are
ordinary synchronous paths timed at one ``clk`` period, the shortest setup relation
between a ``clk`` edge and a later ``clk_lite`` edge or the reverse. They
carry no timing exception, and the design has no synchronizers.

The chip drives the two pins from separate branches of about 400 ps each.
At 5% OCV these can differ by 2 x 5% x 400 ps = 40 ps. Chip integration must
hold the skew between the ``clk`` and ``clk_lite`` pins to at most 40 ps in
both modes. The constraints add the 40 ps to the setup and hold uncertainty
between the two clocks in both modes, for repair and for sign-off, because
paths between the domains and the scan chains join flops of both. Between
the clocks the setup figure is the capturing clock's own uncertainty plus
40 ps.

.. list-table:: Uncertainty (ps)
   :header-rows: 1
   :widths: 60 20 20

   * - Relation
     - Setup
     - Hold
   * - ``clk`` to ``clk``
     - 40
     - 8
   * - ``clk_lite`` to ``clk_lite``
     - 80
     - 8
   * - ``clk`` to ``clk_lite``
     - 120
     - 48
   * - ``clk_lite`` to ``clk``
     - 80
     - 48
   * - Shift, between flops on one pin's tree
     - 80
     - 8
   * - Shift, between flops on the two pins' trees
     - 120
     - 48

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with
extracted parasitics and 5% OCV, early and late, on cells and nets. The
kit's macros have a typical view only, which is derated by 10%, and every
figure that rests on it is an estimate. Every macro input is driven by a
flop in the lane channel and every macro output lands in one, and the macro
paths keep 25% of the period free at SS. Inputs land in flops beside their
pins and outputs leave from flops beside theirs. The port budgets are given
in the rle_slice interface document, section Port timing.

Clock trees
-----------

A ``BUFx12f_ASAP7_75t_L`` beside the ``clk`` pin drives the root of the
``clk`` tree, so the chip's driver sees the pin's load alone. Without it,
the long net from the south edge to the root buffer was shared between the
port's driver and the tree differently by the sign-off timer and by the
layout's timer, which writes the timing models without a driver, and the
models' early ``clk`` arcs at FF lay up to 2.7% from sign-off (run record
*Four-lane derivative*). The ``clk_lite`` tree gets delay buffers beside
its pin until its mean register arrival at SS meets that of ``clk``.

The register trees are built with a bound on skew. Each memory's clock pins
hang on a buffer of their own beside the nearest register leaf, fed from
the tree two levels above that leaf. The memory clock then comes 20 to
30 ps before the registers' at FF, so the memories' 50 ps hold at their
inputs (est.) needs few buffers. The memory paths still keep more than 25%
of the period free at SS, as set above.

Speed grades
============

The block is built in two speed grades from the same RTL at LANES = 2, in
the same outline, with the same pins, macros, keep-out, approved list and
port budgets in ps. The chip's paths to the ports are wires and logic whose
delay does not shrink with the clock, so the budgets stay as they are and
the block's share of each port path shrinks by the 139 ps of period.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 800 MHz grade
     - 900 MHz grade
   * - ``clk``, ``clk_lite``
     - 1.25 ns, 2.5 ns
     - 1.111 ns, 2.222 ns
   * - Threshold voltages in layout
     - RVT and LVT
     - RVT, LVT and SLVT, for repair's swap of critical cells
   * - Repair after routing
     - setup and hold on the extracted routes, and power recovery above
       the setup margin, which finds no room here (see below)
     - the same, with room for recovery
   * - Build folder, sign-off configuration
     - ``build/rle_slice``, ``signoff/rle_slice.toml``
     - ``build/rle_slice-900``, ``signoff/rle_slice-900.toml``

Flops, latches and clock gates stay RVT or LVT in both grades. The repair
after routing sizes cells until the worst setup slack meets the released
worst slack less 10 ps (57 ps at 800 MHz and 33 ps at 900 MHz in the
layout's timing). Power recovery then gives the slack that paths hold above
that margin plus 5 ps to smaller cells and higher threshold voltages. At
900 MHz it changes some 2,950 cells. At 800 MHz, and in the four-lane
derivative, sizing cannot lift the worst path to the recovery margin, so
recovery leaves the layout as it is. The make
variable ``GRADE`` (800 by default) selects the grade, and the functional
mode's variable ``CLK_PERIOD_PS`` of its sign-off configuration sets the
period in the constraints, in synthesis and in layout. Cycle counts are the
same in both grades. Beside the two grades, a four-lane derivative of the
800 MHz grade is built from the same RTL in an outline of its own.

Four-lane derivative
====================

``rle_slice-x4`` is the released RTL built at LANES = 4. It serves
accelerators that need the full rate of the size requirement, a full window
in at most 288 cycles (about 1.8 values a cycle) against 544 at two lanes.
The RTL in ``rtl/`` is unchanged. The build copies it into the derivative's
build folder and patches the top's default LANES to 4 there
(``variants/x4/lanes.patch``), so the bench, coverage, mutants and the
four-state check, which instantiate the top with its default, see four
lanes as synthesis and the equivalence proof do.

The derivative shares with the 800 MHz grade the clocks (``clk`` at
800 MHz, ``clk_lite`` at 400 MHz, the 100 MHz test clock in shift), modes,
resets, ports, port budgets, macros (eight window and two gap-list), pin
sides, keep-out proportions, threshold voltages, approved list and targets.
It differs in these items:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - 800 MHz grade
     - Four-lane derivative
   * - ``LANES``
     - 2
     - 4
   * - Outline
     - 195.966 x 122.580 um
     - 204.984 x 128.250 um
   * - Keep-out
     - From (146.934, 81.540) um to the northeast corner
     - From (153.738, 85.320) um to the northeast corner, 51.246 x
       42.930 um
   * - Window band
     - 15% to 40% of the die width
     - The same band in microns, 15% to 40% of 195.966 um
   * - Build folder, sign-off configuration
     - ``build/rle_slice``, ``signoff/rle_slice.toml``
     - ``build/rle_slice-x4``, ``signoff/rle_slice-x4.toml`` (design file
       ``design-x4.json``)
   * - Throughput bar, full window
     - 1,024/2 + 32 = 544 cycles
     - 1,024/4 + 32 = 288 cycles
   * - Latency cap
     - 512/2 + 24 = 280 cycles
     - 512/4 + 24 = 152 cycles

``make`` selects the derivative with ``LANES=4``, and ``GRADE`` stays at
800. LANES = 4 with ``GRADE=900`` is refused by the makefile and by the
layout settings, which read the derivative's own settings after the common
ones. Each configuration includes exactly one locked limits file, its own,
and the common file (design review, X4-1). The derivative's locked limits
are those of ``rle_slice`` without the outline goal, with ``bench_lanes``
fixed at 4 and ``cells`` at 100,000. Its outline goal is in its sign-off
configuration.

The chain order by clock gate and the buffer beside the ``clk`` pin (see
Clock trees) were first built in the derivative and then taken into both
grades.

Outline
-------

The floorplan script's sizing rule, unchanged from the grades, was applied
to the derivative's first synthesis (commit debaf33), which had 11,896
registers and 1,387 clock gates among its cells and a synthesized area of
11,578.8 um\ :sup:`2` with the macros.

.. list-table:: Outline of the derivative
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Synthesized cells
     - 56,431
   * - Standard-cell area counted by the sizing rule
     - 8,368.3 um\ :sup:`2`
   * - Macro area
     - 3,357.4 um\ :sup:`2`
   * - Core less the keep-out at 50%
     - 23,451.3 um\ :sup:`2`
   * - Outline (aspect 1.598), on the site and row grid, core margin
       1.08 um
     - 204.984 x 128.250 um
   * - Keep-out
     - (153.738, 85.320) to (204.984, 128.250) um

The derivative's floorplan settings hold this outline, and its sign-off
configuration holds it with a die-area goal of 26,289 to 26,290
um\ :sup:`2`. The design review's estimate was about 204 x 127 um (design
review, X4-4). The keep-out is closed to cells (no rows, a hard placement
blockage) and to M1 to M4, as in the grades.

Macros and pins
---------------

The front end takes four values a beat at either lane count, so the west
band keeps the grades' width in microns (29.4 um, 15% of 195.966 um) and
not 15% of the wider die. The width that the outline gained goes to the
read side, which doubles at four lanes. The read pass takes one 64-bit
value a cycle from each of the four macros of the active window, so 256
bits a cycle leave the four channels for the reduction pass, against 128 at
two lanes. The stack stays centred in height, because all four channels
deliver every cycle. Two placements of the same netlist compared the two
bands. The band as a share of the die gave setup +53.2 ps with 62,650
instances, and the band in microns +63.2 ps with 62,948 instances. The
comparison was made at placement only.

.. list-table:: Macros of the derivative
   :header-rows: 1
   :widths: 30 70

   * - Macros
     - Placement
   * - Window store
     - Four lane pairs, each 43.44 um wide (two 16.72 um macros and a 10 um
       channel), from x = 32.184 um, in a stack 104.40 um tall from
       y = 11.880 um with 6 um between pairs. Window-0 macros are mirrored
       (pins east) and window-1 macros unmirrored (pins west), so each
       lane's channel holds its write drivers, address and enable flops,
       read multiplexer and read register.
   * - Gap list
     - At (153.738, 57.264) and (172.098, 57.264) um against the keep-out's
       south edge, mirrored so that their pins face east toward the packer

.. list-table:: Pins of the derivative
   :header-rows: 1
   :widths: 20 50 30

   * - Edge
     - Ports
     - Pins
   * - West
     - ``s_axis_``
     - 262
   * - East, below y = 84.0 um
     - ``m_axis_``
     - 265
   * - South
     - ``s_axil_``, ``irq``, ``scan_``, ``clk``, ``clk_lite``, ``rst_n``
     - 136

Each group of pins is spread along its edge. The ``m_axis_`` pins keep the
grades' rule of at least 1 um below the keep-out's south edge.

Scan order
----------

Each chain is ordered by clock gate. Inside each of the 16 fixed regions
the flops of one clock gate follow each other, the gates in the order of
their centroids along the chain's path and the flops of a gate by place.
Release 1.2 ordered the grades' chains by place. A link between flops of
two clock gates sees the skew between their branches, so the order by place
left many links for hold repair. At 800 MHz the order by clock gate cut the
links across clock gates from 7,689 to 1,503 of 10,786 and the scan wire
from 81.1 to 46.4 mm (run record *Hold, area and power recovery for
release 1.3*). At four lanes both orders were taken
from the same synthesis and global placement through the clock tree and
its repair, with the ordering code of commit 7e6af0b:

.. list-table:: Scan order at four lanes, at the clock tree
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - By place
     - By clock gate
   * - Links across clock gates, of 11,880
     - 8,708
     - 1,681
   * - Scan link length
     - 88,305 um
     - 48,949 um
   * - Hold buffers inserted by the repair after the tree
     - 3,302
     - 2,361
   * - Of these, driving an SI pin
     - 924
     - 79
   * - FF hold on scan links before repair
     - -56.2 ps
     - -41.6 ps
   * - SS setup after the tree's repair
     - +4.4 ps
     - +0.4 ps

Both orders reach the 10 ps hold margin after repair. The order by clock
gate leaves less setup slack after the tree's repair. Scan shift passes
through all 16 chains on the new order (run x4-record).

Layout
------

The derivative was first signed off at commit 37538bd in run x4-record,
with the floorplan above, the chains ordered by clock gate and the ``clk``
pin buffer (run record *Four-lane derivative*). With the flow of release
1.3 it was signed off again in run release-1.3-x4 at commit 05a8e7b. Its
figures are listed beside those of the two grades in rle_slice release
notes, section Release 1.3, and the run record *Hold, area and power
recovery for release 1.3* gives the hold buffers and the margins by class.

Stripe length queue (ECO configurations)
========================================

Release 1.4 adds the stripe length queue as the block's first functional
ECO. It is built in three ECO configurations, each made on the released
routed database of its base:

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - ECO configuration
     - Base
     - Build folder, sign-off configuration
   * - ``rle_slice-eco1``
     - ``rle_slice``
     - ``build/rle_slice-eco1``, ``signoff/rle_slice-eco1.toml``
   * - ``rle_slice-900-eco1``
     - ``rle_slice-900``
     - ``build/rle_slice-900-eco1``, ``signoff/rle_slice-900-eco1.toml``
   * - ``rle_slice-x4-eco1``
     - ``rle_slice-x4``
     - ``build/rle_slice-x4-eco1``, ``signoff/rle_slice-x4-eco1.toml``

The base configurations are unchanged, and their RTL and layout scripts
stay as released so that ``make`` rebuilds their databases. ``make``
selects an ECO configuration with ``ECO=eco1`` beside ``GRADE`` and
``LANES``. The RTL change is a patch of the register block
(``eco/eco1_rtl.patch``) and the bench change a patch of the testbench
(``eco/eco1_bench.patch``). The build applies both to copies in the
configuration's build folder, after the lanes patch at four lanes. The
registers, their timing and their resets are specified in the rle_slice
interface document, section Stripe length queue.

Reason
------

BYTES_OUT is a running total, and a read returns it as it was up to two
``clk_lite`` cycles earlier. Software reads it after the stripe-done
interrupt, and by then the next stripe's bytes can already be going out
and counted. There was therefore no race-free way to read the length of one
stripe. The queue takes each stripe's length at the edge at which
STRIPES_DONE counts the stripe and holds it until software removes it. Four
entries cover a burst of short stripes, such as one-beat short repeats a
few ``clk`` cycles apart, while an interrupt handler runs (design review,
E1-2).

Register block
--------------

The queue is part of ``rle_csr``. Its storage on ``clk`` sits beside the
statistics counters, and its snapshots on ``clk_lite`` beside theirs.

.. list-table:: Storage of the stripe length queue
   :header-rows: 1
   :widths: 40 14 14 32

   * - Storage
     - Clock
     - Bits
     - Cleared by
   * - Running length
     - ``clk``
     - 32
     - ``rst_n``, and restarts from 0 at the end of each stripe
   * - Upper 26 bits of the running length plus one
     - ``clk``
     - 26
     - ``rst_n``, and restarts from 1 at the end of each stripe
   * - Entries
     - ``clk``
     - 4 x 32
     - none, the count marks them empty
   * - Head pointer and count
     - ``clk``
     - 2 and 3
     - ``rst_n``
   * - Removal edge detection
     - ``clk``
     - 1
     - ``rst_n``
   * - Lost-length event and its hold
     - ``clk``
     - 2
     - ``rst_n``
   * - Removal request
     - ``clk_lite``
     - 1
     - ``s_axil_aresetn``
   * - Snapshots of the oldest entry and of the count
     - ``clk_lite``
     - 32 and 3
     - ``s_axil_aresetn``
   * - IRQ_ENABLE[2] and IRQ_STATUS[2]
     - ``clk_lite``
     - 2
     - ``s_axil_aresetn``

The running length adds the registered byte count of every transferred
beat, the same count that BYTES_OUT adds. Only its low six bits take the
add. The upper 26 bits take its carry by selecting their own value plus
one, which is kept in a register of its own and incremented with each
carry, so that no long carry chain follows the byte count or the length.
At the edge at which STRIPES_DONE counts a
stripe, the running length with that beat's count is written into the entry
after the newest (head pointer plus count, modulo 4), and the running
length restarts from 0. CONTROL.clear does not reach the running length or
the queue.

A removing write sets the removal request for one ``clk_lite`` cycle, from
its handshake edge. On ``clk`` one flop delays the request, and the request
high with the delayed copy low gives a removal for one ``clk`` cycle, which
advances the head pointer at the first ``clk`` edge after the handshake
edge. A removal with no length held changes nothing. The count changes by
the push less the removal, so a push and a removal at one edge leave it as
it was, and a push into a full queue is taken whenever a removal happens at
the same edge. A push into a full queue without a removal raises the
lost-length event, which is held for two ``clk`` cycles as the stripe-done
and protocol-error events are, so that exactly one ``clk_lite`` edge samples
it into IRQ_STATUS[2].

On ``clk_lite`` the snapshots take the oldest entry (0 when the queue is
empty) and the count every cycle, as the counters' snapshots do. The read
data gain a leg for STRIPE_BYTES and STATUS[10:8], the address decode
answers OKAY up to 0x2C, and IRQ_ENABLE, IRQ_STATUS and ``irq`` gain bit 2.

The paths between the two clocks are synchronous paths timed at one
``clk`` period (1.25 ns, 1.111 ns in the 900 MHz grade), as those of the
counters, and carry no timing exception. They are the removal request from
``clk_lite`` to the head pointer, count and entries, and the oldest entry,
count and lost-length hold from ``clk`` to ``clk_lite``.

ECO flow
--------

``make`` builds the base configuration under its own name, as released, and
the ECO starts from the base's routed database after its repair, before
fill. The steps are these.

1. **Reference.** The patched RTL is synthesized in full. This netlist is
   the reference for the patch, and sign-off proves the final netlist equal
   to it.
2. **Netlist patch.** Registers keep their names through synthesis and
   layout, while gates and nets do not. The patch script compares each
   register's next state, with the enable of its clock gate folded in,
   between the reference and the netlist of the routed base. Both netlists
   are simulated over random cycles in which each register output, input
   port and macro output has the same values in both. The cycles come in
   segments in which a leaf is 1 with probability 1/2, 1/4, 3/4, 1/8, 7/8,
   1/16 and 15/16, because two syntheses of one RTL can differ where it
   leaves a value open, and only rare input patterns show that.
3. **Cones.** A register that is new, whose next state differs, or whose
   reference logic reads a new register gets its fan-in cone from the
   reference. The last condition catches a change that an enable which is
   seldom on hides in random cycles. Inside a copied cone, a net whose
   values match those of a base net, other than a constant, reuses that
   net. A new register that the reference puts behind a clock gate that the
   base lacks is built without the gate, its enable folded into its next
   state, so the clock tree gains no gate. A register whose clock would
   change stops the patch.
4. **Patch and placement.** New flops become the scan flops of the same
   drive and threshold voltage. A start net that gains new loads and lies
   on a path with less than 400 ps of setup slack drives them through a
   buffer beside its driver, so that its own paths keep their delay. The
   slack is estimated from placement before the patch and reads about
   100 ps above the extracted one. The cells that then drive nothing are
   removed. Only the cones that the patch cut off are followed, and
   registers, macros and clock cells stay. New cells start at the mean
   place of the placed cells on their nets and are legalized with every
   start cell locked.
5. **Clocks.** New ``clk_lite`` flops hang on the snapshots' leaves, up to
   the tree's cluster size of 24 sinks. New ``clk`` flops belong on the
   counters' leaves, but these hold 24 sinks each, so the ``clk`` flops get
   new leaf buffers of up to 24 sinks on a branch buffer of their own. The
   branch buffer, of the tree's smaller leaf buffer type, hangs beside the
   counters' parent buffer of the earliest arrival, on the same net. Each
   net of the existing tree thus gains at most one small buffer input, and
   the new leaves are as deep in the tree as the counters' leaves.
6. **Scan.** The new flops are spread over the 16 chains so that the chains
   stay balanced within one flop. Runs of new flops on one leaf, in order of
   place, are inserted whole ahead of a chain flop at the link where they
   add the least wire, and never after a chain's last flop. A chain that
   gains an odd count gets an inverter after its run, so it keeps the
   polarity from ``scan_in`` to ``scan_out`` that it had. The chain list is
   rewritten by walking each chain from its scan input.
7. **Repair.** The changed nets are routed incrementally and extracted.
   Slew and load limits are repaired first, for the new nets of many
   loads. Setup and hold are then repaired on the extracted wires wherever
   they fail, and not only on new paths, because new sinks slow the clock
   at the old sinks of their leaves. Start cells and every clock net and
   clock cell are held. The margins are those of the base's repair after
   routing, without power recovery. The changed nets are then routed
   again. In ``rle_slice-900-eco1`` the repair reads the patched layout's
   wires as the open extractor gives them from its DEF, with the kit's RC
   rules and via resistances, which is the extraction that sign-off times.
   The layout tool's own extraction reads some of the paths of this ECO
   into the length queue over 20 ps faster, above the repair's margin
   where sign-off finds them under it. Once the changed nets are routed,
   hold is repaired again at the same margin on the layout tool's own
   extraction, on which the hand-off models are timed, and the nets that
   this changes are routed again. ``rle_slice-eco1`` and
   ``rle_slice-x4-eco1`` repair on the layout tool's extraction alone.
8. **Finish.** Fill, the final database and the GDS are made as for the
   base.

Sign-off
--------

Each ECO configuration has its own sign-off configuration, with the locked
limits of its base under the new name. Its synthesis netlist is the
reference above, and its bench is the patched bench, which adds the run
``lengths`` and checks every stripe length in the other runs. The cell check
also covers the patched database before repair.

The sign-off configuration's ``[frozen]`` table starts from the base's final
DEF and keeps the outline, pins, pin order, ports, placement and clock tree
(``outline``, ``pins``, ``pin_order``, ``ports``, ``placement``,
``clock_tree``). Its exceptions are the start cells that the patch removes
and the new flops and clock buffers, which add cells and sinks to the tree.
The patch step writes them to a file, which must equal the exceptions file
committed beside the sign-off configuration (``make check-except``).

The table below holds the ECO's own targets. Its counts of new flops,
copied cells, clock, scan and isolating buffers and removed start cells
are not a plan made ahead of the work: they were read from the first run of
the patch step and written down after it, and the removal targets equal
those measured counts exactly. Only the limit of 1,500 added cells, which
allows about 300 cells of repair after the patch, and the target of no
moved cell were set before that run. The patch step gives the same counts
on every rebuild of a base. The sign-off configurations hold the targets as goals on
the frozen check's figures ``cells_added``, ``cells_removed`` and
``cells_moved``. The columns of ``rle_slice-900-eco1`` and
``rle_slice-x4-eco1`` are those of their patch with the event hold (section
RTL freeze), read from its first run in release 1.10. Their new clock
leaves are cut from the waiting flops by place, at the widest gap across
the longer side, until each leaf holds at most a cluster within 30 um of
half perimeter. A new flop takes a counters' leaf only within 40 um of its
buffer. Each new leaf buffer hangs on the parent net of the nearest leaf
of an ungated start flop of its clock, so its flops sit as deep in the
tree as the start's. ``rle_slice-eco1`` keeps its leaves in
rows of 20 um under one branch buffer beside the counters' parent buffer,
since its database is the start of ``rle_slice-eco2``.

.. list-table:: Planned figures of the ECO configurations
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``rle_slice-eco1``
     - ``rle_slice-900-eco1``
     - ``rle_slice-x4-eco1``
   * - New flops, every one a scan flop
     - 232
     - 232
     - 232
   * - Logic cells copied from the reference
     - 860
     - 913
     - 914
   * - Clock buffers (eco1: one branch and its leaves; the others: leaves)
     - 10
     - 18
     - 14
   * - Inverters in new scan links, isolating buffers
     - 8, 7
     - 8, 7
     - 8, 7
   * - Target ``cells_added`` (at most)
     - 1,500
     - 1,500
     - 1,500
   * - Target ``cells_removed`` (at most)
     - 114
     - 146
     - 177
   * - Target ``cells_moved`` (at most)
     - 0
     - 0
     - 0

Spare cells and the metal-only ECO (release 1.5)
================================================

The chip carries eight slices of the 800 MHz grade, so the base layers of
``rle_slice-eco1`` go to fabrication. A change found after that can be
made in metal only if the base layers already hold unused cells. Release
1.5 therefore adds spare cells to ``rle_slice-eco1`` as a base-layer
revision, ``rle_slice-eco2``, with eco1's function, and makes its first
metal-only change on them, ``rle_slice-eco3``, which adds the
queue-not-empty interrupt (rle_slice interface document, section
Queue-not-empty interrupt). ``make`` selects them with ``ECO=eco2`` and
``ECO=eco3``, and builds each start as released: ``rle_slice``, then
``rle_slice-eco1``, then ``rle_slice-eco2``, each in its own folder. The
900 MHz grade and the four-lane derivative stay as in release 1.4. The
scripts find every object by query, so they can serve those two unchanged.

Spare clusters
--------------

A cluster holds 15 cells of the approved list, all RVT:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Inputs
   * - ``SDFHx1``
     - 1
     - D from the cluster's TIELO, clock, SI and SE as below
   * - ``INVx1``, ``BUFx2``, ``NOR2x1``
     - 2 each
     - the cluster's TIELO
   * - ``NAND2x1``
     - 2
     - the cluster's TIEHI
   * - ``AOI22x1``, ``OAI22x1``, ``AO22x1``, ``XOR2x1``
     - 1 each
     - the cluster's TIELO, except the AOI22x1 from its TIEHI
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - none

Every spare input is tied through its own cluster's tie cells, never to a
rail, so a metal change cuts one tie connection and joins the logic, and
every output is open. The names are ``spare_<cluster>_<cell>``, for
example ``spare_07_nand2_1``. They are kept from here on, because the
frozen checks match cells by instance name.

Placement
---------

Spares go in free sites in place of fill, outside the keep-out, the macros
and their halos, and no start cell is moved or removed. The reach of a
cluster is the Manhattan distance from a standard-cell site to the centre
of the cluster's farthest cell, so that every cell of the cluster lies
within it. The largest distance from a site to its nearest cluster, over
every site outside the keep-out and the macros with their halos, must be at
most 25 um (``make check-spare-reach``). Clusters therefore also go into the lane channels
between the window memories and between the lane pairs. Around the
register block and near the AXI4-Lite pins on the south edge the pitch is
halved, since a change there takes two or three clusters.

Spare flops
-----------

Each spare flop is clocked and scanned from the start, so that a metal
change leaves the clock tree and the chains as they are. A ``clk_lite``
spare goes only in clusters within 16 um of the register block's
``clk_lite`` leaves, at least eight in all, and every other spare flop is
on ``clk``. Each is stitched into a chain only between two flops of its own
clock. It takes its clock from their leaf where that leaf has room under the
tree's cluster size of 24 sinks, and otherwise from the nearest leaf of its
clock with room, within 12 um of the cluster for ``clk`` and 16 um for
``clk_lite`` where the floorplan has one. The leaf must be ungated, with no
clock gate between it and the clock port. A spare behind a clock gate would
capture only while the gate is enabled, and its next state, the enable
choosing between 0 and its own output, is one that the equivalence check
cannot decide against a netlist without the spare. Leaves of the start's
own ECO branch take no spare, since its registers have about 1 ps of port
skew margin left. The chains stay balanced within one flop. A chain that
gains an odd count gets one inverter in a new link, so it keeps its
polarity from ``scan_in`` to ``scan_out``. The new scan links are routed
at twice the normal spacing, because a link that ran beside the trunk of
the start ECO's clock branch at the normal spacing raised its port skew
past the limit. Scan enable comes from the nearest ``scan_en`` net with
room under the fanout limit of 32.

A link from a ``clk`` flop to a ``clk_lite`` flop has 48 ps of hold
uncertainty in shift against about 40 ps of clock-to-output at FF, and
links across leaves need hold buffers (design review, E2-1). Keeping each
spare flop between flops of its own clock and leaf keeps these buffers few,
and hold is repaired at FF in both modes under the planned ceiling.

Setup recovery
--------------

Release 1.4 missed its setup aim at 800 MHz, +63.6 ps at SS, by 2.8 ps,
limited by start cells that the ECO held unsized. ``rle_slice-eco2`` may
size start cells in place: a new master must fit in the cell's own sites
and the free sites beside it at the same origin, so no neighbour moves,
and no cell of the clock tree is sized. The frozen check reports the count
as ``cells_resized``.

Metal-only change
-----------------

``rle_slice-eco3`` starts from the final database of ``rle_slice-eco2``,
fill included. The steps are these.

1. **Patch.** The patch script of eco1 compares the synthesis of the RTL
   with both patches (eco1, then eco3) with the netlist of
   ``rle_slice-eco2``, and finds the new register and the registers whose
   next state changed. Copying their cones as eco1 does would take about
   60 spare gates, so the metal-only ECO builds a correction instead.
2. **Corrections.** Each changed register keeps its old data net and takes
   it through one correction, an OR, AND or XOR with a small function of
   nets that the layout already has. The new register gets its whole next
   state. The inputs of each function are chosen from nets near the
   register block whose values, over the random cycles of the patch script,
   determine it, and each truth table is checked again on further random
   cycles. Rows that the random cycles never show are left to synthesis, so
   only the equivalence proof against the reference settles the result.
3. **Mapping.** Synthesis maps the corrections onto the spare gate types
   alone, every other cell barred. Each gate then takes a free spare of its
   type in the nearest cluster, and the new register the nearest free
   ``clk_lite`` spare flop, whose scan link also feeds the new logic.
   Constants come from the cluster's own tie cells.
4. **Metal.** The ECO cuts the tie connections of the spares used and
   joins their inputs and outputs, and the data pins of the changed
   registers, to the logic. It adds, removes, moves and resizes no cell,
   and fill stays.
5. **Routing.** The router moves neighbouring wires, clock leaves among
   them, when it routes a few nets in a full layout. The changed nets are
   therefore routed in a copy of the layout in which every other net is a
   special net with the same shapes, and their wiring is spliced back into
   the patched layout, which must hold the start's cells exactly. The
   result is checked for routing faults and antennas, extracted and timed.
   Timing would be repaired only with spare buffers and routing.

Planned figures
---------------

These figures were set before the first run of either ECO, from the
estimates of the architecture plan, and are the ECOs' own targets. The
sign-off configurations hold the targets as goals of the frozen check.

.. list-table:: Planned figures of release 1.5
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Plan
   * - ``rle_slice-eco2``: clusters
     - 40 to 50
   * - ``rle_slice-eco2``: spare cells
     - 15 a cluster, 600 to 750
   * - ``rle_slice-eco2``: ``clk_lite`` spare flops
     - at least 8
   * - ``rle_slice-eco2``: hold buffers on the spare flops' links (ceiling)
     - 2 a spare flop, at most 100
   * - ``rle_slice-eco2``: inverters in new scan links
     - at most 16, one a chain
   * - ``rle_slice-eco2``: target ``cells_added`` (at most)
     - 870
   * - ``rle_slice-eco2``: targets ``cells_removed``, ``cells_moved``
     - 0, 0
   * - ``rle_slice-eco3``: spare gates used (at most)
     - 36, the 12 gates of three clusters
   * - ``rle_slice-eco3``: spare flops used
     - 1
   * - ``rle_slice-eco3``: target ``nets_rerouted`` (at most)
     - 120
   * - ``rle_slice-eco3``: targets ``cells_added``, ``cells_removed``,
       ``cells_moved``, ``cells_resized``
     - 0 each

The count of rerouted nets allows for one output net and up to two input
nets a gate, the data inputs of the changed registers, and the tie nets of
the clusters used.

The plan of three clusters for eco3 counted the twelve gates of a cluster
alike. The mapping takes mostly NAND2, NOR2 and INV gates, of which a
cluster holds two each, so the gates spread over more clusters than three
while their count stays within the plan.

Measured on the layout
----------------------

The figures below are from the builds of commit e0b8e46 (record runs
record-1.5-eco2 and record-1.5-eco3), whose final DEFs the release runs
rebuilt byte for byte.

.. list-table:: Planned and measured figures of release 1.5
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Plan
     - Measured
   * - ``rle_slice-eco2``: clusters, spare cells
     - 40 to 50; 600 to 750
     - 49; 735
   * - ``rle_slice-eco2``: ``clk_lite`` spare flops
     - at least 8
     - 9 (three each in chains 0, 1 and 4)
   * - ``rle_slice-eco2``: hold buffers on the spare flops' links
     - at most 98 (2 a spare flop)
     - 37
   * - ``rle_slice-eco2``: inverters in new scan links
     - at most 16
     - 11
   * - ``rle_slice-eco2``: ``cells_added``, ``cells_removed``,
       ``cells_moved``
     - at most 870; 0; 0
     - 783; 0; 0
   * - ``rle_slice-eco2``: ``cells_resized`` (setup recovery)
     - not planned
     - 16
   * - ``rle_slice-eco3``: spare gates, spare flops used
     - at most 36; 1
     - 31 (9 INVx1, 12 NAND2x1, 10 NOR2x1) in 7 clusters; 1
   * - ``rle_slice-eco3``: ``nets_rerouted``
     - at most 120
     - 63
   * - ``rle_slice-eco3``: ``cells_added``, ``cells_removed``,
       ``cells_moved``, ``cells_resized``
     - 0 each
     - 0 each

The largest distance from a standard-cell site to the farthest cell of its
nearest cluster is 22.41 um, at (173.9, 40.4) um in the east of the core
(``make check-spare-reach``), against the limit of 25 um. Around the
register block and the AXI4-Lite pins it is 21.6 um, so the halved pitch
adds clusters there but does not halve the distance. Every spare flop
sits on an ungated leaf, 6.4 um from a sink or the driver of its leaf on
average.

A spare costs about as much as the plan feared. ``make spare-cost`` puts
the farthest spare NAND2 within 25 um in front of the data pin of 24
``clk`` flops, on wires estimated from placement, which read about 15 ps
slower than the extracted ones. The delay grew by 76.2 ps on average and
by 120.9 ps at most at SS. The 627 of 10,595 ``clk`` endpoints whose
setup slack is below 120.9 ps cannot take a spare in a metal change without
a closer cluster or a timing fix. Most of them are in the front end's run
splitter, run queue and fill analyzer, and in the register block the
counters (25 endpoints) and the length queue's entries (18). A change at
these registers must use a spare within a few microns, or be made as a
base-layer ECO. ``clk_lite`` paths have a period of 2.5 ns and take spares
freely: the eco3 corrections have at least 476 ps of setup slack at SS.

Register-file derivative (rle_slice-rf, release 1.6)
====================================================

The chip's gap-list memories come from the register-file compiler, and
``rle_slice-rf`` takes its window store from the same compiler, so the
slice holds one memory type and the chip tests and characterizes one kind.
The compiler's 128x64 two-port file ``fakeregfile_128x64`` is 8.36 x
33.6 um (280.9 um2) against 16.72 x 21.6 um (361.2 um2) for
``fakeram7_128x64``, which is 642 um2 less macro area a slice. The
requirements' function holds as written: two 512-value windows in eight
128x64 macros, one lane a macro, and the gap list in two 64x64 two-port
macros.

The derivative is a new layout with the function of the 800 MHz product as
released in 1.5: the RTL with eco1's and then eco3's patch, so its register
map is ``rle_slice-eco3``'s (rle_slice interface document, section
Queue-not-empty interrupt). It carries spare cells from placement on,
rather than as a revision. ``make MEMORY=rf`` selects it, at 800 MHz and
two lanes, in its own build folder. make assembles its sources in a copy:
the released RTL with both ECO patches, and the register-file form of the
window-macro wrapper and its clock gate from ``variants/rf/``. Its bench is
the locked bench with eco1's and eco3's bench patches and a simulation
model of the file in ``variants/rf/models/``. Every released configuration
builds as before.

Window files and their wrapper
------------------------------

The register-file form of ``rle_window_ram`` keeps the ports and the read
latency of the single-port form, so the window store and the read datapath
are unchanged.

.. list-table:: File pins in the wrapper
   :header-rows: 1
   :widths: 25 75

   * - Pin
     - Driven by
   * - ``wclk``
     - ``clk`` through the write port's clock gate, enabled by the
       registered write enable
   * - ``wen_in``, ``waddr_in``, ``wdata_in``
     - flops of the write enable, write address and write data, loaded
       every cycle from the window writer's lane
   * - ``wmask_in``
     - held at all ones
   * - ``rclk``
     - ``clk`` through the read port's clock gate, enabled by the registered
       read enable
   * - ``ren_in``, ``raddr_in``
     - flops of the read enable and read address
   * - ``rdata_out``
     - the read register, loaded every cycle

The clock gates are ``ICGx4_ASAP7_75t_R`` cells of the approved list in
their own wrapper, ``rle_clock_gate``. Each file clock pin draws 1.345 pJ an
edge in the kit's Liberty, 2.15 mW at 800 MHz, so sixteen ungated pins
would add about 17 mW over the product, whose single-port macros have one
clock pin each. A port is therefore clocked only in the cycles that use it.
The RTL ties the gates' test enables low, and the scan step joins them to
``scan_en`` with every other clock gate, so that the files are clocked in
shift.

A request at clk edge *T* is registered at *T*, and the file captures it at
*T* + 1 on its gated clock. Read data leave the file after *T* + 1 and are
registered at *T* + 2, as with the single-port macro. A window is written
only while it is not being read (ping-pong), so the lane never asks for a
write and a read in one cycle. The read enable flop nevertheless takes a
read only when no write is asked, as the single-port form gives the port
to the write, so that a file never sees a write and a read in one cycle,
even from the flops' state before the first reset. The wrapper keeps the
single-port form's assertion that write and read are never asked
together, and the file's simulation model reports a read and a write of
one row at one clock edge after its first edge.

Floorplan
---------

The outline is 1.6:1 and comes from 50% starting utilization at the first
synthesis of the derivative's RTL: the synthesized standard cells, the
planned spare clusters and the macros, in the core less the keep-out. The
keep-out is a quarter of the width by a third of the height, northeast, as
in the product.

.. list-table:: Outline at the first synthesis
   :header-rows: 1
   :widths: 55 45

   * - Figure
     - Value
   * - Synthesized standard cells
     - 7,497.3 um2 (50,330 instances)
   * - Planned spare clusters, 70 of 19 cells
     - 136.8 um2
   * - Macros, 8 ``fakeregfile_128x64`` and 2 ``fakeregfile_64x64``
     - 2,715.3 um2
   * - Core less the keep-out at 50%
     - 20,698.8 um2
   * - Die
     - 192.726 x 120.690 um, 23,260.1 um2
   * - Keep-out
     - from (144.504, 80.460) um to the northeast corner
   * - The same netlist with ``fakeram7_128x64`` in the window store
     - about 198.5 x 124.1 um, 24,630.7 um2

The files alone take 1,370 um2 off the outline of the same netlist. The
product, ``rle_slice-eco3``, has the outline frozen for ``rle_slice`` at
24,021.5 um2, which did not size in eco1's and eco3's logic or the spares,
so the derivative is 761 um2 (3.2%) smaller than the product on each of
the chip's eight slices.

Four lane pairs of 33.6 um files do not stack in the core's height (152 um
against 118.5 um), so the window store is two columns of two lane pairs. A
pair is a window-0 file mirrored (pins east), a lane channel of 10 um with
the lane's write-data drivers, address and enable flops, clock gates, read
mux and read register, and a window-1 file (pins west), 26.72 um in all.
The columns are 6.112 um apart, and each is 73.2 um tall with 6 um between
its pairs, centred in the core's height. The east column starts 32.832 um
east of the west one, a multiple of the site width and the M5 track pitch
(76 x 0.432 um), so that the files of both columns meet the M5 tracks
alike. At 32.724 um, 6 um apart on the site grid alone, the router reached
the pins of the east column's window-1 files only across their M4 supply
stripes and ended with 684 violations at their edge.

.. list-table:: Bands of the derivative's floorplan
   :header-rows: 1
   :widths: 40 30 30

   * - Band
     - x (um)
     - Share of the width
   * - West band: in_stage, run splitter, run queue, fill analyzers
     - 0 to 28.9
     - 0 to 15%
   * - Window store, two columns
     - 28.9 to 88.4
     - 15 to 45.9%
   * - Centre: reduction pass, histograms, percentile search, patch
       builder, selector
     - 88.4 to 144.5
     - 45.9 to 75%
   * - East below the keep-out: packer, output funnel, gap-list files
     - 144.5 to 192.7
     - 75 to 100%

The store starts at the west band's edge and takes its extra width from
the centre band, because the west band holds most of the tight ``clk``
endpoints. The lanes of each column are chosen from the read data's way
east to the reduction pass and packer (section Window store trials below).
The gap-list files sit against the keep-out's south edge with their pins
east, toward the packer, as in the product. Channel taps, macro halos and
pin sides are the product's. The window files take the gap-list files'
grid: M5 straps of 0.216 um at 2.16 um onto their M4 supply stripes, and
M6 straps at 2.7 um that take the current to the core's M7 within a few
microns, since a file is as narrow as a gap-list file and 5.6 um taller.

Window store trials
-------------------

Read data leave each file at its lane channel, are registered there, and
go east to the read datapath. The lanes of the two columns were chosen by
placing both ways from the same synthesis, floorplan settings and spare
clusters, with the column order given to the floorplan in
``WINDOW_COLUMNS``. Each placement was measured for the wire of the read
path (``scripts/read_path_wire.tcl``, half-perimeter of the nets from the
files to the read registers and from these to their loads), globally
routed as placed (``scripts/place_congestion.tcl``), and drawn.

.. list-table:: Store trials at placement, columns 6 um apart, the floorplan and placement scripts of 84d10b9
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Lanes 0, 1 west, 2, 3 east
     - Lanes 0, 2 west, 1, 3 east
   * - Read path, file to register
     - 8,571 um
     - 11,901 um
   * - Read path, register to loads
     - 4,513 um
     - 5,830 um
   * - Global placement wire
     - 311,024 um
     - 319,821 um
   * - Setup WNS after placement repair, ideal clocks
     - +105.8 ps
     - +61.9 ps
   * - Global route wire
     - 519,332 um
     - 529,290 um
   * - Die above 100% of routable tracks
     - 0.9%
     - 1.6%
   * - Overflow after the router's passes
     - none
     - 2 tracks

The west column's read registers sit farther from their files in both
trials, because their loads lie east of the store. With lanes 0 and 1 west,
every figure is better, so the floorplan keeps that order. The tightest
routing lies over the west column's upper files in both trials (117% and
118% at one gcell), where wires to the west band cross the store.

File clocks
-----------

The clock-tree step of the product takes every macro clock pin off the tree
and hangs each macro on a buffer fed two levels above its nearest register
leaf, so that the memory clock leads the registers' by 20 to 30 ps and the
memories' 50 ps of input hold needs few buffers. In the derivative the
sixteen port clock gates take the lead buffers' place. The step takes the
gates' clock inputs off the tree, builds the tree, and hangs the gates on
one trunk buffer (``clkbuf_file_trunk``, ``BUFx12f_ASAP7_75t_L``) at their
centre, fed from the ``clk`` pin's net ahead of the tree's root buffer. The
file clocks then lead the registers by about one tree level, which covers
the gates' own delay and the files' 50 ps input hold. The files' pins stay
on their gates, so the layout has exactly the gates of the RTL and
equivalence sees them. The gap lists keep their lead buffers. The clock
report gives each file port's clock arrival against the mean of the ``clk``
registers.

The feed was chosen at the clock tree of one placement, by the hold buffers
that the repair after the tree inserted. The tree is built without the
product's skew bound: with the trunk buffer the bound made the ``clk``
tree 34 ps later at SS (258.9 ps), and the repair took 1,245 buffers.

.. list-table:: Port clock gate feeds, clock tree and its repair on one placement
   :header-rows: 1
   :widths: 46 18 18 18

   * - Feed of the gates
     - Hold buffers
     - At file pins
     - ``clk`` mean arrival at SS
   * - Two levels above the nearest register leaf, as a lead buffer
     - 2,365
     - 1,047
     - 220.1 ps
   * - Three levels above, the root net itself
     - 1,835
     - 283
     - 243.6 ps
   * - One trunk buffer on the root net
     - 1,747
     - 781
     - 223.5 ps
   * - One trunk buffer on the ``clk`` pin's net
     - 1,005
     - 60
     - 225.2 ps

Sixteen gates with their wire on the root net made every register's clock
about 23 ps later. One buffer on the pin's net is a single load ahead of
the root buffer and leaves the tree as it was.

Spare cells from placement
--------------------------

The spares are placed as fixed clusters at the floorplan, before global
placement, so the placer, the clock tree and the scan step see them. The
mix follows what the metal-only changes used, mostly NAND2, NOR2 and
inverters.

.. list-table:: A cluster of the derivative, all RVT
   :header-rows: 1
   :widths: 45 10 45

   * - Cell
     - Count
     - Inputs
   * - ``NAND2x1``
     - 4
     - the cluster's TIEHI
   * - ``NOR2x1``
     - 4
     - the cluster's TIELO
   * - ``INVx1``
     - 3
     - the cluster's TIELO
   * - ``BUFx2``, ``OAI22x1``, ``AO22x1``, ``XOR2x1``
     - 1 each
     - the cluster's TIELO
   * - ``AOI22x1``
     - 1
     - the cluster's TIEHI
   * - ``SDFHx1``
     - 1
     - D from the cluster's TIELO, SE on ``scan_en``, SI from its chain
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - none

Every output is open. The names follow eco2's, ``spare_<cluster>_<cell>``
with two-digit cluster numbers in a fixed order, so they are the same from
build to build. The floorplan script lays the cluster sites on a staggered
lattice derived from the core, with a pitch that holds the farthest spare
cell of the nearest cluster within 20 um of every standard-cell site, and
moves a site that falls on a macro, its halo or the keep-out to the nearest
free row span. It then adds clusters at the worst sites until the reach
holds with 0.5 um to spare, and drops every cluster that the rest make
redundant. The 4 um row pieces between the two store columns are removed
at the floorplan: they face the files' pinless sides, would need taps of
their own, and no cluster fits in them, so a site there could only be
reached from outside the store at about 19.5 um. A spare at 20 um adds about 40 um of wire, less
than at eco2's 25 um, where a spare cost up to 121 ps at SS.

Each spare flop is a sink of its cluster's clock from the first clock-tree
run: its clock pin is on the root net of ``clk``, or of ``clk_lite`` in the
clusters nearest the AXI4-Lite pins, beside the register block, so the tree
puts it on an ungated branch and balances it with the registers. The scan
step stitches each spare flop into its chain between two flops of its own
clock, and the chains stay balanced within one flop. A spare flop whose
region's chain has no link of its clock moves to the chain with the nearest
such link, and a flop of that chain comes back in exchange.

Planned figures
---------------

These figures were set before the first placement of the derivative.

.. list-table:: Planned figures of rle_slice-rf and the figures of run record-1.6-rf at d8917a6
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Plan
     - Run record-1.6-rf
   * - Spare clusters
     - 55 to 75
     - 71
   * - Spare cells
     - 19 a cluster, 1,045 to 1,425
     - 1,349
   * - Spare flops
     - one a cluster: at least 8 on ``clk_lite``, the rest on ``clk``
     - 8 on ``clk_lite``, 63 on ``clk``
   * - Spare reach
     - at most 20 um
     - 19.23 um
   * - ``clk`` endpoints with setup slack below a spare's cost
     - under 3%
     - 302 of 10,651 (2.84%) below 101.5 ps
   * - Hold buffers
     - about 1,500, at most 1,617 (``rle_slice-eco3``)
     - 1,536
   * - Die area
     - 23,260.1 um2, below 24,021.5 um2
     - 23,260.1 um2
   * - Power at TT on the workload
     - about 52 mW, at most 57.52 mW (``rle_slice-eco3``)
     - 46.275 mW (estimate, 34.193 mW of it the files')

The hold buffers allow for the product's 1,617 less the 40 that eco2 added
on spare links, plus one a spare flop. The power allows for the files'
clock pins gated to their ports' duty on the workload, about a quarter for
writes and half for reads, which saves about 5 mW, and for the file's
Liberty, which gives it no leakage where the single-port macro has 129 uW.

The power came out 6 mW under the plan. Of the files' 34.193 mW, 18.0 mW
is the power that the sign-off limits assume for the files beside their
Liberty (2.0 mW a window file, 1.0 mW a gap-list file), so the figure is
an estimate like the product's. The setup aim beside the product, +63.6
ps, is missed: the worst path at SS is an ``s_axis`` input into the input
stage at +51.7 ps, and the worst register path has +68.0 ps.

Release 1.7: the derivative at its setup aim and its metal-only ECO
===================================================================

Release 1.6 signed off ``rle_slice-rf`` with setup at SS of +51.7 ps,
against the product's aim of +63.6 ps. Release 1.7 lays it out again, from
the same RTL, floorplan, placement and clock tree, with the two repair
rules below, and then makes its first metal-only change on its spare
cells, ``rle_slice-rf-eco4``. The other released configurations are built
as in release 1.6, and the rules are taken only where the derivative's
settings (``flow/settings_rf.tcl``) ask for them.

Hold delay at the input ports
-----------------------------

Each ``s_axis`` input has one input buffer beside its pin, which drives the
flops that take the beat directly and the input stage's head comparator
(XOR, AO221, OR5, OR4, OR5, INV, OA222, about 440 ps at SS into
``u_in_stage.head_equal_q``). Hold repair pads a path at its first driver
that has the slack, and for a port that is the port itself, whose only
load is the input buffer. In release 1.6 the hold delay of the
direct-capture flops therefore went onto the port's net, ahead of the
branch, and landed on the comparator's setup path: three buffers, 99.7 ps,
on the worst path at SS.

In the derivative every hold repair (after the clock tree, on the global
routes and after routing) leaves the nets from the input ports to their
input buffers as they are, so hold delay goes after the buffer, on the
branches of the flops that need it. A branch with less setup slack than
the delay that it would take is never padded, which the repair checks for
each branch. The repair after routing also holds the input buffers, since
a resized buffer sends its port's net back to the router after hold repair
has timed it.

Setup repair margins
--------------------

In release 1.6 the repair after routing repaired setup to +57 ps, recovered
power above +62 ps and then repaired hold at FF with no setup floor, and
the flow's setup fell from +53.3 to +36.6 ps. The derivative's settings
now keep every margin above the aim and above a spare's cost. A spare gate
within 20 um costs 104 to 113 ps at SS in this layout (section Spare cells
from placement), so every setup repair, after the tree, on the global
routes and after routing, aims at +120 ps. Power recovery after routing
leaves every path under +125 ps as it is. Hold repair after routing may
take no path below +64 ps, and a setup pass to +120 ps follows it. With the
product's margins of +10 ps before routing, 366 to 729 of the derivative's
``clk`` endpoints, in the run splitter, run queue and fill analyzer of the
west band, kept between about +76 and +113 ps, below a spare's cost. With
+120 ps the flow's worst setup slack was +149.0 ps after routing, and no
``clk`` endpoint lies below a spare's cost.

Setup attempts
--------------

Each attempt was written in the run record with its expected figures
before it ran (run record, The register-file derivative at its setup aim,
section Setup attempts). The RTL, floorplan, lane order and clock tree are
release 1.6's in every attempt. Attempt 1 met the setup aim and attempt 2
the hold aim. Attempts 3 and 4 were made for the spare cost, which
attempt 2 missed.

.. list-table:: Setup attempts on rle_slice-rf, sign-off figures of the working build
   :header-rows: 1
   :widths: 22 26 26 26

   * - Attempt
     - Change
     - Expected
     - Measured
   * - 1 (66b6ce4)
     - Port nets held in every hold repair; margins of +64 ps after
       routing
     - setup at SS at least +63.6 ps, limited by register paths; FF hold
       at least +10 ps
     - setup +76.2 ps (a register path into the run splitter); FF hold
       +6.6 ps at ``scan_in[10]``, the other classes +12.1 ps and above
   * - 2 (1fa2c66)
     - Attempt 1, with the port nets and input buffers held through the
       repair after routing
     - setup within a few ps of +76.2 ps; FF hold at least +10 ps in
       every class
     - setup +81.3 ps (a register path into the run queue); FF hold
       +12.2 ps at ``s_axis_tdata[29]``; 1,570 hold buffers; 366 ``clk``
       endpoints (3.44%) below a spare's cost of 110.9 ps
   * - 3 (14697f9)
     - Attempt 2, with power recovery after routing above +120 ps
     - under 3% of ``clk`` endpoints below a spare's cost
     - 729 (6.84%) below 112.8 ps; setup +76.2 ps, FF hold +12.9 ps
   * - 4 (384b5d9)
     - Attempt 3, with every setup repair aimed at +120 ps and power
       recovery above +125 ps
     - under 3% below a spare's cost; setup at least +81 ps; FF hold at
       least +10 ps
     - none below 104.1 ps; setup +163.2 ps; FF hold +12.7 ps at
       ``s_axis_tdata[40]``; 1,596 hold buffers; 46.275 mW

Queue-full interrupt (rle_slice-rf-eco4)
----------------------------------------

The queue-not-empty level makes ``irq`` follow every held length. A driver
that drains the length queue in batches wants ``irq`` only while the queue
is full, before a length is lost. ``rle_slice-rf-eco4`` adds QUEUE_FULL_IRQ
at 0x34 (rle_slice interface document, section Queue-full interrupt):
bit 0 the enable, bit 1 the level, 1 while the count snapshot is 4. 0x34
answers SLVERR in ``rle_slice-rf``, so no driver of its interface can have
set a bit there, and QUEUE_IRQ keeps its unused bits, since a driver that
wrote them as ones and later clears bit 0 by read-modify-write would set a
new enable there.

The change is ``eco/eco4_rtl.patch``, applied to the register block after
eco1's and eco3's, all in the ``clk_lite`` domain: one flop for the enable
with its write decode at word 0x0d and its synchronous reset by
``s_axil_aresetn``, bit 2 of the count snapshot as the level (the snapshot
holds 0 to 4, as an assertion holds), the read leg at 0x34, the SLVERR
bound of both responses moved from above 0x30 to above 0x34, and the term
into ``irq``. The bench patch ``eco/eco4_bench.patch`` keeps every run of
eco3's and adds the new register's cases.

Metal-only change of rle_slice-rf-eco4
--------------------------------------

``make MEMORY=rf ECO=eco4`` builds ``rle_slice-rf`` as released in 1.7 and
starts from its final database, fill included. The steps are those of
``rle_slice-eco3`` (section Metal-only change): the patch script compares
the synthesis of the derivative's RTL with the three patches with the
netlist of ``rle_slice-rf``, corrections are built for the changed
registers and the new register takes its whole next state, synthesis maps
them onto the spare gate types alone, and each gate takes a free spare of
its type in the nearest cluster. The new register takes the nearest free
``clk_lite`` spare flop, which is already a sink of the tree and in its
chain, so only its D pin moves from the tie net to the logic. The changed
nets are routed in a copy of the layout in which every other net is held,
and spliced into the patched layout. No cell is added, removed, moved or
resized, and fill stays.

The scripts of release 1.5 serve, since they find the spares, the changed
registers and the clocks by query. Three things changed. The metal-only
stages are taken for ``eco4`` as for ``eco3``, and the patch scripts read
the LEF of the configuration's own window macro, which for the derivative
is ``fakeregfile_128x64``. The patch step also releases a spare or tie net
that is held before it cuts a pin, because the derivative's spares are held
against repair from the floorplan on, where eco2's were not.

Planned figures of rle_slice-rf-eco4
------------------------------------

These figures were set before the ECO's first run. The eight ``clk_lite``
spare flops of ``rle_slice-rf`` are in clusters 02, 03, 06, 09, 10, 14, 18
and 23, nearest the AXI4-Lite pins. The register block's cells lie about
(146, 9) um on average, and the clusters nearest it are 11 (12 um from
that centre), 03 (19 um), 04 (29 um), 19 (32 um) and 10 (33 um).

.. list-table:: Planned figures of rle_slice-rf-eco4
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Plan
   * - Spare flops used
     - 1, on ``clk_lite``, the nearest free one (cluster 03 or 10)
   * - Spare gates used (at most)
     - 40, about eco3's 31
   * - Clusters used
     - three to five of 11, 03, 04, 19 and 10, beside the register block
   * - Target ``nets_rerouted`` (at most)
     - 120, as for eco3, which rerouted 63
   * - Targets ``cells_added``, ``cells_removed``, ``cells_moved``,
       ``cells_resized``
     - 0 each
   * - Spare cost, before and after
     - under 3% of ``clk`` endpoints below a spare's cost on both; the
       clusters used are beside the ``clk_lite`` register block, so the
       ``clk`` endpoints' count moves by a few at most
   * - Power at TT
     - within 0.1 mW of ``rle_slice-rf``'s
   * - Setup at SS, hold at FF
     - ``rle_slice-rf``'s within 1 ps, since the new paths are
       ``clk_lite`` paths with over 400 ps to spare

The count of rerouted nets allows for one output net and up to two input
nets a gate, the D pin of the spare flop, the data pins of the changed
registers, and the tie nets of the clusters used.

.. list-table:: Planned figures of rle_slice-rf-eco4 and the figures of runs record-1.7-rf and record-1.7-rf-eco4 at 384b5d9
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Plan
     - Measured
   * - Spare flops used
     - 1, on ``clk_lite`` (cluster 03 or 10)
     - 1, ``spare_03_flop``
   * - Spare gates used
     - at most 40
     - 29 (9 ``INVx1``, 11 ``NAND2x1``, 9 ``NOR2x1``)
   * - Clusters used
     - three to five of 11, 03, 04, 19 and 10
     - 03, 06, 10 and 19
   * - ``nets_rerouted``
     - at most 120
     - 52
   * - ``cells_added``, ``cells_removed``, ``cells_moved``,
       ``cells_resized``
     - 0 each
     - 0 each
   * - ``clk`` endpoints below a spare's cost, before and after
     - under 3% on both
     - none below 104.1 ps before, none below 104.9 ps after
   * - Power at TT
     - within 0.1 mW of ``rle_slice-rf``'s
     - 46.276 mW against 46.275 mW
   * - Setup at SS, hold at FF
     - ``rle_slice-rf``'s within 1 ps
     - +163.2 ps and +12.7 ps, as ``rle_slice-rf``'s

The assignment gives each gate the nearest free spare of its type to the
pins that it joins, which put six gates in cluster 06, outside the planned
list, and none in cluster 11. Every other figure is within the plan.

Event hold in the ECOs (release 1.10)
=====================================

``eco/event_hold_rtl.patch`` makes the three interrupt holds take their
event flop's value in reset (section RTL freeze). Synthesis then infers
each hold as a plain flop and names it by that type, so the patch script
matches a register to the start's by its name without the inferred type
when exactly one register of either netlist has that stem. The holds are
changed registers. The functional ECOs copy their new data cones, and the
metal-only changes keep each hold's data net through an OR correction over
one net of the layout, two spare gates a hold.

.. list-table:: Metal-only changes with the event hold, runs record-1.10-eco3 and record-1.10-rf-eco4
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``rle_slice-eco3`` (plan of release 1.5)
     - ``rle_slice-rf-eco4`` (plan of release 1.7)
   * - Spare gates used
     - 37 (12 ``INVx1``, 13 ``NAND2x1``, 12 ``NOR2x1``), plan at most 36
     - 32 (11 ``INVx1``, 12 ``NAND2x1``, 8 ``NOR2x1``, one ``OAI22x1``),
       plan at most 40
   * - Spare flops used
     - 1
     - 1, ``spare_03_flop``
   * - Clusters used
     - 14, 18, 21, 22, 26, 27 and 30
     - 03, 06, 10, 11 and 19
   * - ``nets_rerouted``
     - 76, target at most 120
     - 62, target at most 120
   * - ``cells_added``, ``cells_removed``, ``cells_moved``,
       ``cells_resized``
     - 0 each
     - 0 each

The plan of release 1.5 was made for the queue-not-empty interrupt alone,
and the six gates of the holds take ``rle_slice-eco3`` one gate past it.

Resets
======

Both resets are active low and synchronous to their own clocks. Each is
registered once at its pin by a single flop, and its domain resets from
that register through a buffer tree. A reset clears only its own domain.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Item
     - ``rst_n``
     - ``s_axil_aresetn``
   * - Domain
     - ``clk``, with the whole data path and the statistics counters
     - ``clk_lite``, with the AXI4-Lite slave, CONTROL, IRQ_ENABLE,
       IRQ_STATUS, the snapshots and ``irq``
   * - Alone
     - All data in flight is lost and the counters read 0. STATUS[1] reads
       1 while the reset is held. CONTROL, IRQ_ENABLE and IRQ_STATUS keep
       their values, and AXI4-Lite keeps working.
     - CONTROL, the interrupt registers and snapshots take their reset
       values, and a register transfer in progress is dropped. The data
       path keeps running with enable 0 and signed 1, so a stripe already
       started completes and new stripes wait.
   * - Minimum length
     - 4 ``clk`` cycles
     - 2 ``clk_lite`` cycles

Both resets together clear the whole block. The ports then show the reset
state of both domains, and no stripe is accepted until enable is written
to 1.

With the minimum of ``rst_n`` the pin register holds every ``clk`` flop in
reset at four ``clk`` edges, the second to the fifth after the first edge
that samples the pin low. These include two ``clk_lite`` edges, and the
counters are 0 from the first of the four, so STATUS[1] is set and the
snapshots read 0 at least once. The minimum of ``s_axil_aresetn`` covers one
edge for the pin register and one for the registers behind it. The data path
reads the control levels directly and needs no further time.

No port accepts a transfer while the logic behind it is in reset. The ready
and valid outputs of a domain are cleared by the raw pin at the same edge
at which the pin register first samples it low, so no valid is high while a
reset is low. These are ``s_axis_tready`` and ``m_axis_tvalid`` for
``rst_n``, and ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
``s_axil_bvalid`` and ``s_axil_rvalid`` for ``s_axil_aresetn``. A transfer
that completes at that first edge is discarded by the reset that follows,
and a register transfer taken there gets no response. A register write
taken there is undone one ``clk_lite`` edge later, but a counter clear that
it carries reaches the counters.

After ``rst_n`` is released, ``s_axis_tready`` rises at the second ``clk``
edge that samples the pin high, if CONTROL.enable is 1, so a beat presented
in the first cycle after the reset is taken at the third. After
``s_axil_aresetn`` is released, ``s_axil_awready`` and ``s_axil_arready``
rise at the first ``clk_lite`` edge that samples the pin high if a request
is presented, and the transfer completes at the next.

AXI4-Lite reads are answered from ``clk_lite`` registers only, so a read
never waits on the core domain and a core reset never hangs it. The ports'
view of each reset is given in the rle_slice interface document, section
Resets at the ports.

Floorplan
=========

The outline is a rectangle 1.6 times as wide as high. Its size follows from
a starting utilization of 50%, counted as (standard-cell area + macro area)
/ (outline area less the keep-out). The keep-out takes a twelfth of the
outline.

.. list-table:: First estimate of the outline
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Window macros, 8 x 16.72 x 21.6 um
     - 2,889 um\ :sup:`2`
   * - Gap-list macros, 2 x 8.36 x 28.0 um
     - 468 um\ :sup:`2`
   * - Standard cells, 50,000 at about 0.13 um\ :sup:`2` (estimate)
     - 6,480 um\ :sup:`2`
   * - Outline area, 2 x 12/11 x (cells + macros)
     - 21,460 um\ :sup:`2`
   * - Outline, 1.6:1
     - 185 x 116 um
   * - Keep-out, a quarter of the width by a third of the height
     - 46.25 x 38.67 um

The floorplan script repeats this calculation on the synthesized netlist,
with the core margin included and the sizes rounded up to whole sites and
rows. The outline was fixed at RTL freeze from the netlist of the frozen
RTL, and the floorplan settings hold it from then on:

.. list-table:: Outline at RTL freeze
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Synthesized standard-cell area (49,233 cells)
     - 7,348.1 um\ :sup:`2`
   * - Macro area
     - 3,357.4 um\ :sup:`2`
   * - Core less the keep-out at 50%
     - 21,411.0 um\ :sup:`2`
   * - Outline (aspect 1.599)
     - 195.966 x 122.580 um
   * - Keep-out
     - (146.934, 81.540) to (195.966, 122.580) um

The four-lane derivative has an outline, keep-out and window band of its
own (see Four-lane derivative).

The region boundaries below are given for the first estimate; at the frozen
outline they scale with its width. The floorplan script places only the
macros and the pins. The regions are not placement constraints: the placer
puts the standard cells near the macros and pins that they connect to, and
in run frozen-signoff each unit lies in or next to its region.

.. list-table:: Regions, west to east (at 185 um)
   :header-rows: 1
   :widths: 22 22 56

   * - Region
     - x (um)
     - Contents
   * - West band
     - 0 to 27.8
     - in_stage, run_splitter, window_writer and fill_analyzers, beside the
       ``s_axis_`` pins
   * - Window store
     - 27.8 to 74.0
     - Four lane pairs of window macros
   * - Centre
     - 74.0 to 114.7
     - Reduction pass, percentile_search, patch_builder, selector
   * - East, below the keep-out
     - 114.7 to 185
     - Packer and out_funnel beside the ``m_axis_`` pins, and the two
       gap-list macros side by side against the keep-out's south edge, from
       its west corner and 10 um apart, mirrored so that their pins face
       east
   * - South strip
     - full width
     - csr, AXI4-Lite, ``irq``, scan, clock and reset pins

The keep-out at the northeast corner (in the first estimate x 138.75 to 185
um, y 77.33 to 116 um) is reserved for the chip's process-monitor ring
oscillators. It has no rows and holds a hard placement blockage and routing
blockages on M1 to M4. M5 and above may cross it. At the frozen outline it
runs from (146.934, 81.540) um to the northeast corner.

Each lane pair *l* holds the window-0 macro of lane *l*, mirrored so its
pins face east, a lane channel of about 10 um, and the window-1 macro with
its pins facing west. A pair is 16.72 + 10 + 16.72 = 43.44 um wide, within
the 46.25 um band. The four pairs are stacked 6 um apart, 4 x 21.6 + 3 x 6 =
104.4 um high, which leaves 11.6 um of the 116 um height. The channel holds
lane *l*'s write-data drivers, address and enable flops, read multiplexer
and read register. Its rows are about 10 um long. The stock tap command
places its taps in columns, which miss many of the short row pieces beside
the macros, so the floorplan script gives every row piece that it left
without a tap one at each end and one every 25 um between them.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 14 58 10 18

   * - Edge
     - Ports
     - Pins
     - Span in run frozen-signoff
   * - West
     - ``s_axis_``
     - 262
     - y 32.9 to 115.5 um
   * - East, below the keep-out
     - ``m_axis_``
     - 265
     - y 15.3 to 59.5 um
   * - South
     - ``s_axil_``, ``irq``, ``scan_``, ``clk``, ``clk_lite``, ``rst_n``
     - 136
     - x 2.0 to 191.3 um

Pins are placed on M4 on the west and east edges and on M5 on the south
edge. The ``m_axis_`` pins are kept at least 1 um below the keep-out's
south edge, because the keep-out closes M4 at the east edge above it.
The pin placer puts each pin near the logic that it connects to, so the
spacing is not even. The closest pins are 0.096 um apart, twice the 48 nm
pitch of both layers.

Signals route on M2 to M7; M1 carries only cell pins and rails. The power
grid uses M1 and M2 rails, sparse M5 and M6 straps and an M7 to M9 mesh,
with the block's power pins on M9, where the grid is fed. The macros' M4
power pins are reached by M5 straps. The gap-list macros have a grid of
their own, with M5 straps of 0.216 um, M6 straps every 2.7 um and vias to
M7, reaching 0.6 um past the macros. The mesh is sized for a static IR drop
of at most 2% per rail at the workload power, with 2.0 mW for each window
macro and 1.0 mW for each gap-list macro. Run final-signoff measured 1.24%
on VSS and 1.11% on VDD.

Test and DFT
============

The block has full scan. Every flop is a scan flop (SDFH, LVT or RVT),
stitched into 16 chains by placement and balanced within one flop. Inside
each chain the flops are ordered by clock gate (see Scan order). In the RTL ``scan_en`` and ``scan_in`` are unused
and ``scan_out`` is tied low, because scan is inserted after synthesis.
``scan_en`` is distributed by a buffer tree. Clock gates are inferred in synthesis (ICG, integer drive, LVT
or RVT) with their test enable on ``scan_en``. In shift the one test clock
drives both clock pins.

The flow's constraints leave ``scan_en`` free, with its 3.0 ns input delay,
so that shift paths and registers behind clock gates get timing and hold
repair and the ``scan_en`` tree is timed. Because the scan pins change only
under the 10 ns test clock, the flow's constraints give paths from and to
them eight core periods for setup. Only the sign-off modes hold ``scan_en``,
at 0 in functional mode and at 1 in shift, and they time the scan pins
without exceptions. A scan shift simulation passes
data through every chain, and a four-state simulation checks that no control
output is unknown after reset.

Approved cell list
==================

The approved list is made at build time by a script from the kit's Liberty.
It removes these cells:

* every fractional-drive cell in every Vt, that is any drive with a ``p``
  (xp2, xp25, xp33, xp5, xp67, xp75, x1p5, x2p67, x5p33, x6p67, x9p33)
* all SLVT flops, latches and clock gates
* AO333 and OA333 in every Vt

The list applies as dont-use to synthesis and to every placement, clock
tree, repair and ECO step, so clock-tree, hold and ECO buffers are
full-drive cells from the same list. A check of every netlist, from
synthesis to the last ECO, must find zero unapproved instances. SLVT cells
may make up at most 35% of the instances, measured on the final netlist.

Hand-off views
==============

Chip integration receives the GDS, an abstract LEF, the final netlist, SPEF,
the SDC and Liberty timing models at SS and FF.

RTL freeze
==========

The RTL was frozen at commit bb863db. Its last change before the freeze
reset the output skid buffer's control bits, which the four-state check
after reset called for. From the freeze on, an RTL change needs a reason
from a report, a review or a failing test, stated in its commit. One such
change followed: the stream and response valids clear at the first reset
edge (design review, DR-15). The outline that the frozen netlist gave is
listed under Floorplan and stays fixed.

Release 1.9 changed two assertions for a failing test, and no logic. In a
four-state simulation that starts with the resets released and every
register unknown, the queue-full register block's check that the count
snapshot is at most 4 (``eco/eco4_rtl.patch``) failed before the first
reset, as did the register-file wrapper's check that the file is never
asked for a read and a write in one cycle
(``variants/rf/rle_window_ram.sv``) when both were asked before the reset.
Each check is now armed by the first edge that samples its reset low, in
a flag that only the assertion reads. The power-up run of the four-state
check and ``make rf-priority-test MEMORY=rf`` fail on the checks as they
were in release 1.8 and pass them as they are now. Synthesis drops the
flags with the assertions: the synthesized netlists of ``rle_slice-rf``
and ``rle_slice-rf-eco4`` and their final DEFs keep the hashes of
release 1.8 (rle_slice release notes, section 1.9).

The register block holds each interrupt event for two ``clk`` cycles, so
that one ``clk_lite`` edge samples it. In the frozen RTL the hold is
cleared while the core is in reset, which loses an event between
``clk_lite`` edges when the next ``clk`` edge is the first to sample
``rst_n`` low (rle_slice interface, section Requests that meet). In the
four configurations that a chip takes, ``eco/event_hold_rtl.patch`` is
applied last and makes each hold take its event flop's value in reset, so
an event before the reset keeps its second cycle and one at the reset's
first edge is still discarded. ``rle_slice-900-eco1`` and
``rle_slice-x4-eco1`` take it in their functional ECO, and
``rle_slice-eco3`` and ``rle_slice-rf-eco4`` in their metal-only change. No
start of another ECO takes it: ``rle_slice``, ``rle_slice-900``,
``rle_slice-x4``, ``rle_slice-eco1``, ``rle_slice-eco2`` and
``rle_slice-rf`` keep the released register block and its fault.
