===================
rle_slice interface
===================

``rle_slice`` takes 64-bit integers on an AXI4-Stream input and sends their
ORC integer RLE v2 encoding on an AXI4-Stream output. An AXI4-Lite slave on
the half-rate clock holds the control, statistics and interrupt registers.
Every output comes from a flop, except that each ``scan_out`` pin comes
from the last flop of its chain through one inverter or buffer. The encoding
itself is specified in the rle_slice specification, section Run rules.

Release 1.3 has three configurations: ``rle_slice`` at 800 MHz,
``rle_slice-900`` at 900 MHz and the four-lane derivative ``rle_slice-x4``.
Release 1.4 adds an ECO configuration of each, ``rle_slice-eco1``,
``rle_slice-900-eco1`` and ``rle_slice-x4-eco1``, which differs from its
base only in the stripe length queue (see Stripe length queue). The base
configurations are unchanged. Release 1.5 adds two more configurations of the
800 MHz grade: ``rle_slice-eco2`` is ``rle_slice-eco1`` with spare cells in
its base layers and the same function, and ``rle_slice-eco3`` is
``rle_slice-eco2`` with the queue-not-empty interrupt (see Queue-not-empty
interrupt), made in metal only. Release 1.6 adds ``rle_slice-rf``, a new
layout of the 800 MHz grade with its window store in two-port register
files and the function of ``rle_slice-eco3``: its interface is
``rle_slice-eco3``'s, and every register, interrupt and reset row below that
names ``rle_slice-eco3`` holds for it too. All nine have the same ports.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 11 55

   * - Name
     - Width
     - Dir
     - Clock
     - Description
   * - ``clk``
     - 1
     - in
     - 
     - Core clock, 800 MHz (900 MHz in the 900 MHz grade).
   * - ``clk_lite``
     - 1
     - in
     - 
     - Register clock, 400 MHz (450 MHz), ``clk`` divided by two, rising edges
       aligned with those of ``clk``.
   * - ``rst_n``
     - 1
     - in
     - ``clk``
     - Core reset, active low.
   * - ``s_axil_aresetn``
     - 1
     - in
     - ``clk_lite``
     - Register reset, active low.
   * - ``s_axis_tdata``
     - 256
     - in
     - ``clk``
     - Values. Lane *i* is in bits 64\ *i* + 63 to 64\ *i*.
   * - ``s_axis_tuser``
     - 3
     - in
     - ``clk``
     - Lane count. Lanes 0 to count - 1 carry values.
   * - ``s_axis_tlast``
     - 1
     - in
     - ``clk``
     - End of stripe.
   * - ``s_axis_tvalid``
     - 1
     - in
     - ``clk``
     - Input beat valid.
   * - ``s_axis_tready``
     - 1
     - out
     - ``clk``
     - Input beat accepted.
   * - ``m_axis_tdata``
     - 256
     - out
     - ``clk``
     - Encoded bytes. Byte *k* is in bits 8\ *k* + 7 to 8\ *k*.
   * - ``m_axis_tuser``
     - 6
     - out
     - ``clk``
     - Byte count, 1 to 32, or 0 only on the single ``tlast`` beat of an
       empty stripe.
   * - ``m_axis_tlast``
     - 1
     - out
     - ``clk``
     - Last beat of a stripe.
   * - ``m_axis_tvalid``
     - 1
     - out
     - ``clk``
     - Output beat valid.
   * - ``m_axis_tready``
     - 1
     - in
     - ``clk``
     - Output beat accepted. It loads only the output skid buffer.
   * - ``s_axil_awaddr``
     - 8
     - in
     - ``clk_lite``
     - Write address, bytes.
   * - ``s_axil_awvalid``
     - 1
     - in
     - ``clk_lite``
     - Write address valid.
   * - ``s_axil_awready``
     - 1
     - out
     - ``clk_lite``
     - Write address accepted.
   * - ``s_axil_wdata``
     - 32
     - in
     - ``clk_lite``
     - Write data.
   * - ``s_axil_wstrb``
     - 4
     - in
     - ``clk_lite``
     - Write byte strobes.
   * - ``s_axil_wvalid``
     - 1
     - in
     - ``clk_lite``
     - Write data valid.
   * - ``s_axil_wready``
     - 1
     - out
     - ``clk_lite``
     - Write data accepted.
   * - ``s_axil_bresp``
     - 2
     - out
     - ``clk_lite``
     - Write response.
   * - ``s_axil_bvalid``
     - 1
     - out
     - ``clk_lite``
     - Write response valid.
   * - ``s_axil_bready``
     - 1
     - in
     - ``clk_lite``
     - Write response accepted.
   * - ``s_axil_araddr``
     - 8
     - in
     - ``clk_lite``
     - Read address, bytes.
   * - ``s_axil_arvalid``
     - 1
     - in
     - ``clk_lite``
     - Read address valid.
   * - ``s_axil_arready``
     - 1
     - out
     - ``clk_lite``
     - Read address accepted.
   * - ``s_axil_rdata``
     - 32
     - out
     - ``clk_lite``
     - Read data.
   * - ``s_axil_rresp``
     - 2
     - out
     - ``clk_lite``
     - Read response.
   * - ``s_axil_rvalid``
     - 1
     - out
     - ``clk_lite``
     - Read data valid.
   * - ``s_axil_rready``
     - 1
     - in
     - ``clk_lite``
     - Read data accepted.
   * - ``irq``
     - 1
     - out
     - ``clk_lite``
     - Interrupt, active high level.
   * - ``scan_en``
     - 1
     - in
     - test
     - Scan enable. 0 in functional mode.
   * - ``scan_in``
     - 16
     - in
     - test
     - Scan chain inputs.
   * - ``scan_out``
     - 16
     - out
     - test
     - Scan chain outputs.

The ``s_axis_`` pins are on the west edge, the ``m_axis_`` pins on the east
edge and all others on the south edge.

Input stream
============

A stripe is the sequence of values from the first beat after a ``tlast``
beat (or after reset) up to and including the next ``tlast`` beat. Values
are taken in stream order, lane 0 first within a beat. In signed mode a
value is a two's complement integer, and in unsigned mode an unsigned one.

A beat with lane count 1 to 4 carries values in lanes 0 to count - 1, and
the other lanes are ignored. A beat with lane count 0 is legal only with
``tlast``, and it ends the stripe without adding values. A stripe whose only
beat has lane count 0 is an empty stripe. Beats may be short (lane counts 1
to 3) anywhere in a stripe, not only at its end.

A value is placed in a run only once two later values of its stripe, or
the stripe's ``tlast``, have arrived. The exceptions are a value equal to
the repeat run in progress, which joins it at once, and the 512th value of
a variable run, which closes the run at once. The last bytes of a stripe
therefore leave only after its ``tlast`` beat, and the source must end
every stripe with ``tlast``.

``s_axis_tready`` can be low in any cycle. It comes from a flop and is low
while the core domain is in reset, while the two-entry input buffer is full
(for example while both windows are busy and a variable run needs one, while
the run queue is full, or while a beat that ends several runs takes a cycle
for each), and between stripes while CONTROL.enable is 0. A stripe's first
beat is taken at a ``clk`` edge only if CONTROL.enable was 1 at the ``clk``
edge before it. The mode is sampled at the edge that takes the beat.

A malformed beat (lane count 0 without ``tlast``, or a lane count of 5 to 7)
is accepted and discarded. Its values are dropped and not counted, and
IRQ_STATUS[1] is set. Its ``tlast`` still ends the stripe, and a stripe left
without values by it is sent as an empty stripe. A malformed beat that
opens a stripe is its first beat, at which enable and mode are sampled.

Output stream
=============

The bytes of a stripe form one RLE v2 stream that decodes with the stripe's
mode. Byte *k* of a beat is in bits 8\ *k* + 7 to 8\ *k*, and byte 0 comes
first in stream order. Bytes 0 to count - 1 carry data. The other bytes
are not defined, and like the rest of the beat they stay steady while the
beat waits for ``m_axis_tready``.

Every input ``tlast`` gives exactly one output ``tlast``, and stripes leave
in the order in which they arrived. A beat has a byte count of 1 to 32. A
byte count of 0 is sent only on the single beat of an empty stripe, which
carries ``tlast``.

Beats are full (32 bytes) except in these cases:

* A run's header is sent as soon as it is complete.
* In any cycle in which no new bytes reach the output funnel, it sends the
  bytes that it holds but the last byte of a stripe that has not ended.
  That byte waits for the next bytes or for the stripe's end, so the
  ``tlast`` beat always has a byte to carry (for example after a run that
  closed at 512 values, followed by a ``tlast`` beat with lane count 0).
* The last beat of a stripe carries the stripe's remaining bytes.

The boundaries of partial beats depend on timing. A receiver must take the
byte stream of a stripe as the concatenation of its beats' counted bytes.

Register port
=============

The AXI4-Lite slave runs on ``clk_lite`` with 32-bit data and 8-bit byte
addresses. It has no protection signals. Address bits [1:0] are ignored.

A write is taken when AWVALID and WVALID are both high. At the first
``clk_lite`` edge that samples both high and BVALID low, the slave raises
AWREADY and WREADY together for one cycle, so the handshake completes at
the next edge. BVALID rises at that edge and stays high until BREADY. A
read is taken in the same way. At the first edge that samples ARVALID high
and RVALID low, ARREADY is raised for one cycle, and RVALID rises at the
handshake edge and stays high until RREADY. One write and one read can be
outstanding, and reads and writes proceed independently of each other. A
new write or read is not taken while its response is still waiting.

Offsets 0x00 to 0x28 are mapped and answer OKAY (2'b00) in the base
configurations, offsets 0x00 to 0x2C in the ECO configurations and offsets
0x00 to 0x30 in ``rle_slice-eco3`` and ``rle_slice-rf``, and offsets 0x00 to
0x34 in ``rle_slice-rf-eco4``. Any other offset answers SLVERR
(2'b10). Such a write is ignored and such a
read returns 0. A write to a read-only register is ignored and answers
OKAY. The one exception is STRIPE_BYTES, where a write removes a length
(see Stripe length queue). A byte lane
whose strobe is 0 is not written. All fields are in byte 0, so a write with
``s_axil_wstrb[0]`` = 0 changes nothing. Bits without a field read 0 and
are ignored on write.

Register map
============

.. list-table::
   :header-rows: 1
   :widths: 9 22 9 60

   * - Offset
     - Name
     - Access
     - Bits
   * - 0x00
     - CONTROL
     - RW
     - [0] enable (reset 0). [1] signed (reset 1, 0 for unsigned). [2] clear
       counters (write 1, reads 0).
   * - 0x04
     - STATUS
     - RO
     - [0] busy: the core domain holds values, runs, bytes or the end of a
       stripe not yet sent. [1] core in reset. [6:4] LANES (constant).
       [10:8] LENGTHS: stripe lengths held, 0 to 4 (ECO configurations
       only).
   * - 0x08
     - RUNS_SHORT_REPEAT
     - RO
     - [31:0] short-repeat runs emitted
   * - 0x0C
     - RUNS_DIRECT
     - RO
     - [31:0] direct runs emitted
   * - 0x10
     - RUNS_PATCHED_BASE
     - RO
     - [31:0] patched-base runs emitted
   * - 0x14
     - RUNS_DELTA
     - RO
     - [31:0] delta runs emitted
   * - 0x18
     - VALUES_IN
     - RO
     - [31:0] values accepted on ``s_axis``
   * - 0x1C
     - BYTES_OUT
     - RO
     - [31:0] bytes sent on ``m_axis``
   * - 0x20
     - STRIPES_DONE
     - RO
     - [31:0] ``tlast`` beats sent on ``m_axis``
   * - 0x24
     - IRQ_ENABLE
     - RW
     - [0] stripe done, [1] protocol error, [2] length lost (ECO
       configurations only). Reset 0.
   * - 0x28
     - IRQ_STATUS
     - W1C
     - [0] stripe done, [1] protocol error, [2] length lost (ECO
       configurations only). Reset 0.
   * - 0x2C
     - STRIPE_BYTES
     - RO, write removes
     - [31:0] oldest stripe length held, in bytes, or 0 when none is held.
       A write with ``s_axil_wstrb[0]`` = 1 removes it, whatever its data.
       ECO configurations only.
   * - 0x30
     - QUEUE_IRQ
     - RW, bit 1 RO
     - [0] enable of the queue-not-empty interrupt (reset 0, by
       ``s_axil_aresetn``). [1] level: 1 while STATUS[10:8] is nonzero,
       read-only. ``rle_slice-eco3``, ``rle_slice-rf`` and
       ``rle_slice-rf-eco4`` only.
   * - 0x34
     - QUEUE_FULL_IRQ
     - RW, bit 1 RO
     - [0] enable of the queue-full interrupt (reset 0, by
       ``s_axil_aresetn``). [1] level: 1 while STATUS[10:8] is 4,
       read-only. ``rle_slice-rf-eco4`` only.

In the base configurations 0x2C answers SLVERR, STATUS[10:8] and bit 2 of
IRQ_ENABLE and IRQ_STATUS read 0, and a write of bit 2 is ignored. In every
configuration but ``rle_slice-eco3``, ``rle_slice-rf`` and ``rle_slice-rf-eco4``,
0x30 answers SLVERR, and in every configuration but ``rle_slice-rf-eco4``,
0x34 answers SLVERR.

Enable is sampled at the ``clk`` edge before the one that takes a stripe's
first beat, and signed at the edge that takes it. The sampled mode holds for
the whole stripe. A CONTROL write whose handshake is at the edge that takes
a first beat does not apply to that stripe. A stripe already started
completes when enable is cleared, and the next stripe's first beat waits
until enable is 1.
A write of CONTROL also writes enable and signed from its data, so a clear
must be written together with their current values.

The seven counters (0x08 to 0x20) are 32-bit and wrap. They are kept on
``clk``, cleared by ``rst_n`` and by CONTROL.clear, and copied into
``clk_lite`` snapshots every ``clk_lite`` cycle. A run is counted under the
sub-encoding that it is written in, so a repeat run of 11 or more values
counts as a delta run. VALUES_IN, BYTES_OUT and STRIPES_DONE count at the
first ``clk`` edge after the transfer, and a run is counted after the input
beat that closes it is taken and before its first byte is sent. A read
returns the counters and STATUS[1:0], and in the ECO configurations
STATUS[10:8] and STRIPE_BYTES, as they were at most two ``clk_lite`` cycles
before its address was taken, except the earliest read after
``s_axil_aresetn`` (see Resets at the ports). A read taken two or more
``clk_lite`` cycles after the write that sets CONTROL.clear returns counts
from after the clear.

IRQ_STATUS[0] is set when a ``tlast`` beat is sent on ``m_axis``, and
IRQ_STATUS[1] when a malformed input beat is taken. In the ECO
configurations IRQ_STATUS[2] is set when a stripe's length is lost, and the
event is the transfer of that stripe's ``tlast`` beat. Each bit is set,
whether or not it is enabled, at the first ``clk_lite`` edge that comes two
or more ``clk`` edges after the edge of its event, that is two or three
``clk`` cycles later. A bit is cleared by writing 1 to it, and writing 0
leaves it. ``irq`` comes from a flop and equals the OR of IRQ_STATUS AND
IRQ_ENABLE one ``clk_lite`` cycle earlier. In ``rle_slice-eco3``,
``rle_slice-rf`` and ``rle_slice-rf-eco4`` the OR also takes QUEUE_IRQ[1] AND
QUEUE_IRQ[0] of that cycle, and in ``rle_slice-rf-eco4`` also
QUEUE_FULL_IRQ[1] AND QUEUE_FULL_IRQ[0].

Stripe length queue
===================

The ECO configurations keep the byte length of each stripe sent on
``m_axis`` in a queue of four entries, which software reads at 0x2C. A
length stays in the queue until software removes it, so it can be read at
any time after the stripe-done interrupt, while the next stripes are sent.

A stripe's length is the sum of ``m_axis_tuser`` over every beat of the
stripe that is transferred, the ``tlast`` beat included, modulo
2\ :sup:`32`. Counting starts after the previous stripe's ``tlast`` beat,
or after ``rst_n``. An empty stripe, whose single ``tlast`` beat has byte
count 0, has length 0. The length is pushed at the ``clk`` edge at which
STRIPES_DONE counts the stripe, the first ``clk`` edge after the one that
transfers the ``tlast`` beat.

A read of STRIPE_BYTES returns the oldest length held, or 0 when the queue
is empty, and has no side effect. A write to STRIPE_BYTES with
``s_axil_wstrb[0]`` = 1 removes the oldest length and answers OKAY,
whatever its data. A write with ``s_axil_wstrb[0]`` = 0 changes nothing,
as for every register. STATUS[10:8] gives the number of lengths held,
0 to 4.

The removal takes effect at the first ``clk`` edge after the handshake edge
of the removing write. A read whose address is taken two or more
``clk_lite`` edges after that handshake edge returns the next length and
the count after the removal. A read issued once BVALID of the removing
write is seen cannot be taken earlier, so software that waits for each
response always reads the next length.

When a stripe ends while four lengths are held and no removal takes effect
at its push edge, its length is lost. The four oldest lengths are kept, the
new one is dropped and IRQ_STATUS[2] is set. ``irq`` is the OR of
IRQ_STATUS AND IRQ_ENABLE over all three bits, as for bits 0 and 1.

Queue-not-empty interrupt
=========================

``rle_slice-eco3``, ``rle_slice-rf`` and ``rle_slice-rf-eco4`` add a level
source of ``irq``, so that a handler that drains the stripe length queue need not poll STATUS: QUEUE_IRQ[1], the
level, is 1 while the count snapshot in STATUS[10:8] is nonzero, and with
QUEUE_IRQ[0], the enable, set to 1, ``irq`` stays high while any length is
held. The level reads the same snapshot as STATUS, so a read of QUEUE_IRQ
and a read of STATUS taken at the same ``clk_lite`` edge agree.

QUEUE_IRQ[0] is written from ``s_axil_wdata[0]`` by a write with
``s_axil_wstrb[0]`` = 1, and is reset to 0 by ``s_axil_aresetn``.
QUEUE_IRQ[1] ignores writes. The other bits read 0 and ignore writes.
IRQ_STATUS and IRQ_ENABLE keep their meaning and their three bits: a
driver of the released interface that writes IRQ_ENABLE with all ones
leaves QUEUE_IRQ[0] at 0, and its ``irq`` follows IRQ_STATUS[2:0] alone.

The edges, counted as ``clk_lite`` edges from the edge named:

* A push at ``clk`` edge *P* (see Stripe length queue) into an empty queue
  sets the level at the first ``clk_lite`` edge after *P*, and ``irq``
  rises at the second, that is three or four ``clk`` edges after *P*.
* A removing write whose handshake is at ``clk_lite`` edge *W* and which
  removes the last length held clears the level at edge *W* + 1, and
  ``irq`` falls at edge *W* + 2, unless an enabled IRQ_STATUS bit holds it.
* A write of QUEUE_IRQ[0] whose handshake is at edge *W* takes effect at
  *W*, and ``irq`` follows at *W* + 1.
* ``rst_n`` alone empties the queue at the second ``clk`` edge that samples
  it low, the level falls at the first ``clk_lite`` edge after that, and
  ``irq`` falls at the next ``clk_lite`` edge, ``clk`` edge 5 or 6 of the
  reset, unless an enabled IRQ_STATUS bit holds it. This differs from the
  other configurations, in which ``rst_n`` leaves ``irq`` unchanged.

Queue-full interrupt
====================

``rle_slice-rf-eco4`` adds a second level source, for a handler that drains
the stripe length queue in batches and wants ``irq`` only before a length
can be lost: QUEUE_FULL_IRQ[1], the level, is 1 while the count snapshot in
STATUS[10:8] is 4, and with QUEUE_FULL_IRQ[0], the enable, set to 1, ``irq``
stays high while the queue is full. The level reads the same snapshot as
STATUS and QUEUE_IRQ, so reads of the three taken at the same ``clk_lite``
edge agree.

QUEUE_FULL_IRQ[0] is written from ``s_axil_wdata[0]`` by a write with
``s_axil_wstrb[0]`` = 1, and is reset to 0 by ``s_axil_aresetn``.
QUEUE_FULL_IRQ[1] ignores writes. The other bits read 0 and ignore writes.
QUEUE_IRQ keeps its two bits, and its other bits still read 0 and ignore
writes, so a driver that writes QUEUE_IRQ with all ones enables only the
queue-not-empty level. The three sources are independent: ``irq`` is high
while any enabled source holds it.

The edges, counted as ``clk_lite`` edges from the edge named, are those of
the queue-not-empty level with four lengths in place of one:

* A push at ``clk`` edge *P* that makes four lengths held sets the level at
  the first ``clk_lite`` edge after *P*, and ``irq`` rises at the second.
* A removing write whose handshake is at ``clk_lite`` edge *W* and which
  leaves three lengths held clears the level at edge *W* + 1, and ``irq``
  falls at edge *W* + 2, unless another enabled source holds it.
* A write of QUEUE_FULL_IRQ[0] whose handshake is at edge *W* takes effect
  at *W*, and ``irq`` follows at *W* + 1.
* ``rst_n`` alone empties the queue, and the level falls at the same
  ``clk_lite`` edge as QUEUE_IRQ[1], ``clk`` edge 5 or 6 of the reset for
  ``irq``, unless an enabled IRQ_STATUS bit holds it.
* A stripe that ends while four lengths are held, with no removal at its
  push edge, loses its length. The count stays 4, the level stays 1, and
  IRQ_STATUS[2] is set as in the other ECO configurations.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - A counter event and a clear in the same ``clk`` cycle
     - The clear wins and the event is not counted. The clear acts at the
       two ``clk`` edges after the write's handshake edge, and a count due
       at either is lost.
   * - A W1C write of an IRQ_STATUS bit and a new event of that bit in the
       same ``clk_lite`` cycle
     - The bit stays set.
   * - Two or more events (stripe done, protocol error, length lost) in
       one cycle
     - Each of their bits is set.
   * - A read and a write of the same register taken at the same
       ``clk_lite`` edge
     - The read returns the value before the write. This holds for every
       register.
   * - A read and a write of different registers at the same edge
     - Independent. The order is free.
   * - A write of CONTROL.signed or CONTROL.enable in mid-stripe
     - Taken only at the next stripe's first beat. Runs of the current
       stripe, including those still in the run queue, keep its mode.
   * - A write that clears CONTROL.enable and a stripe's first beat
     - A first beat taken at the ``clk`` edge after the write's handshake
       edge is still accepted, and its stripe runs. Later first beats wait.
   * - A malformed input beat
     - Discarded, not counted in VALUES_IN, IRQ_STATUS[1] set. Its
       ``tlast`` still ends the stripe.
   * - ``rst_n`` during a register transfer
     - The transfer completes normally. Counters read 0 and STATUS[1] reads
       1 once the snapshots have sampled the reset.
   * - ``s_axil_aresetn`` during stream traffic
     - The stream continues and the stripe in progress completes with its
       own mode. The next stripe waits for enable. Events sampled while the
       register domain is in reset are not recorded in IRQ_STATUS. The
       counters are not affected.
   * - A register read or write taken at the edge at which
       ``s_axil_aresetn`` is first sampled low
     - No response is given: BVALID and RVALID are cleared at that edge.
       A write's effect on the registers is undone by the reset one edge
       later, but a counter clear that it carries reaches the counters.
   * - A stream beat taken at the edge at which ``rst_n`` is first sampled
       low
     - Discarded by the reset.
   * - An interrupt event, and ``rst_n`` first sampled low at a later
       ``clk`` edge
     - The event's IRQ_STATUS bit is set as without the reset, at the first
       ``clk_lite`` edge that comes two or more ``clk`` edges after the
       event, and ``irq`` follows. An event whose transfer is at the edge
       that first samples ``rst_n`` low is discarded with the transfer and
       sets no bit. In ``rle_slice``, ``rle_slice-900``,
       ``rle_slice-x4``, ``rle_slice-eco1``, ``rle_slice-eco2`` and
       ``rle_slice-rf`` an event at a ``clk`` edge between ``clk_lite``
       edges is not recorded when the next ``clk`` edge is the first to
       sample ``rst_n`` low.
   * - A removal that takes effect at the ``clk`` edge at which a length is
       pushed (ECO configurations)
     - Both take effect. With four lengths held the new length is kept,
       four stay held and IRQ_STATUS[2] is not set. With none held the
       removal finds the queue empty and does nothing, and the new length
       is held.
   * - A read of STRIPE_BYTES or STATUS after a removing write (ECO
       configurations)
     - A read taken at the write's handshake edge or at the next
       ``clk_lite`` edge returns the removed length and the count before the
       removal. A read taken two or more ``clk_lite`` edges after the
       handshake edge returns the next length and the count after it.
   * - A stripe that ends while four lengths are held, with no removal at
       its push edge (ECO configurations)
     - Its length is dropped, the four oldest are kept and IRQ_STATUS[2] is
       set.
   * - A write of CONTROL.clear in mid-stripe (ECO configurations)
     - Only the seven counters are cleared. The queue, its count and the
       length of the stripe in progress are kept, so that length is pushed
       whole. STRIPES_DONE and BYTES_OUT count from 0 after the clear, so
       BYTES_OUT can then read less than that length.
   * - ``rst_n`` in mid-stripe or during a removing write (ECO
       configurations)
     - The queue, its count and the running length are cleared and stay
       empty while the reset is held, so a removing write in that time
       removes nothing. The stripe cut by the reset is never pushed, and the
       first stripe after the reset is counted from its first beat.
   * - ``s_axil_aresetn`` in mid-stripe or during a register transfer (ECO
       configurations)
     - The queue, its count and the running length are kept, and the stripe
       in progress is pushed whole. IRQ_ENABLE[2] and IRQ_STATUS[2] reset to
       0, and a lost length sampled while the register domain is in reset
       is not recorded. STRIPE_BYTES and STATUS[10:8] are read from the
       snapshots. The snapshots reload at the second ``clk_lite`` edge that
       samples ``s_axil_aresetn`` high, so the earliest read after the reset
       returns 0 from them. A register transfer in progress is dropped, as
       in the base configurations.
   * - A removing write taken at the edge at which ``s_axil_aresetn`` is
       first sampled low (ECO configurations)
     - The write gets no response, but its length is removed, as a counter
       clear that such a write carries reaches the counters.
   * - A removing write while no length is held (ECO configurations)
     - Nothing changes, and the write answers OKAY. A length pushed later is
       held.
   * - A push and a removal that take effect at the same ``clk`` edge, with
       the level enabled (``rle_slice-eco3``, ``rle_slice-rf``, ``rle_slice-rf-eco4``)
     - With one to four lengths held the count is unchanged, so the level
       and ``irq`` stay high. With none held the removal does nothing, and
       the push sets the level as any push into an empty queue does.
   * - IRQ_ENABLE written with all ones while lengths are held and
       QUEUE_IRQ[0] is 0 (``rle_slice-eco3``, ``rle_slice-rf``, ``rle_slice-rf-eco4``)
     - Only IRQ_ENABLE[2:0] is written. QUEUE_IRQ[0] stays 0, and ``irq``
       follows IRQ_STATUS[2:0] AND IRQ_ENABLE[2:0] alone, as in the other
       ECO configurations.
   * - The removing write of the last length, with the level enabled and
       no enabled IRQ_STATUS bit set (``rle_slice-eco3``, ``rle_slice-rf``, ``rle_slice-rf-eco4``)
     - ``irq`` falls at the second ``clk_lite`` edge after the write's
       handshake edge. A read of QUEUE_IRQ taken at the handshake edge or
       the next one returns the level 1.
   * - ``rst_n`` alone with lengths held and the level enabled
       (``rle_slice-eco3``, ``rle_slice-rf``, ``rle_slice-rf-eco4``)
     - The queue is emptied, the level falls and ``irq`` falls at ``clk``
       edge 5 or 6 of the reset, unless an enabled IRQ_STATUS bit holds it.
       QUEUE_IRQ[0] stays 1, so the first length pushed after the reset
       raises ``irq`` again.
   * - ``s_axil_aresetn`` alone with lengths held and the level enabled
       (``rle_slice-eco3``, ``rle_slice-rf``, ``rle_slice-rf-eco4``)
     - QUEUE_IRQ[0] resets to 0 and ``irq`` is 0 from ``clk_lite`` edge 2,
       as for the other sources. The queue keeps its lengths. The snapshots
       reload at the second ``clk_lite`` edge that samples
       ``s_axil_aresetn`` high, so the earliest read after the reset returns
       0 from them, and later reads return the level 1 while a length is
       held.
   * - A write or read of 0x30 (``rle_slice-eco3``, ``rle_slice-rf``), or of 0x34 and above
     - 0x30 answers OKAY. 0x34 and above answer SLVERR. Such a write is
       ignored and such a read returns 0.
   * - A write or read of 0x30 or 0x34 (``rle_slice-rf-eco4``), or of 0x38
       and above
     - 0x30 and 0x34 answer OKAY. 0x38 and above answer SLVERR. Such a
       write is ignored and such a read returns 0.
   * - A push and a removal that take effect at the same ``clk`` edge with
       four lengths held and the full level enabled (``rle_slice-rf-eco4``)
     - The count stays 4, so the level and ``irq`` stay high and no length
       is lost.
   * - QUEUE_IRQ written with all ones while four lengths are held and
       QUEUE_FULL_IRQ[0] is 0 (``rle_slice-rf-eco4``)
     - Only QUEUE_IRQ[0] is written. QUEUE_FULL_IRQ[0] stays 0, and
       ``irq`` follows the queue-not-empty level and IRQ_STATUS alone.
   * - The removing write that leaves three lengths held, with the full
       level enabled and no other enabled source set (``rle_slice-rf-eco4``)
     - ``irq`` falls at the second ``clk_lite`` edge after the write's
       handshake edge. A read of QUEUE_FULL_IRQ taken at the handshake edge
       or the next one returns the level 1.
   * - ``rst_n`` alone with four lengths held and the full level enabled
       (``rle_slice-rf-eco4``)
     - The queue is emptied, both levels fall and ``irq`` falls at ``clk``
       edge 5 or 6 of the reset, unless an enabled IRQ_STATUS bit holds it.
       QUEUE_FULL_IRQ[0] stays 1.
   * - ``s_axil_aresetn`` alone with four lengths held and the full level
       enabled (``rle_slice-rf-eco4``)
     - QUEUE_FULL_IRQ[0] resets to 0 and ``irq`` is 0 from ``clk_lite``
       edge 2. The queue keeps its lengths. The snapshots reload at the
       second ``clk_lite`` edge that samples ``s_axil_aresetn`` high, so the
       earliest read after the reset returns 0 from them, and later reads
       return the level 1 while four lengths are held.
   * - A stripe that ends while four lengths are held, with the full level
       enabled and no removal at its push edge (``rle_slice-rf-eco4``)
     - Its length is dropped and IRQ_STATUS[2] is set. The level and
       ``irq`` stay high.

Resets at the ports
===================

A reset of one domain does not change the ports of the other. Both resets
together give both columns of the table. The edge numbers count ``clk``
edges for ``rst_n`` and ``clk_lite`` edges for ``s_axil_aresetn``. Edge 1 is
the first at which the reset pin is sampled low.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Port
     - ``rst_n`` low
     - ``s_axil_aresetn`` low
   * - ``s_axis_tready``
     - 0 from edge 1
     - Unchanged. Enable is 0 afterwards, so the next stripe waits.
   * - ``m_axis_tvalid``
     - 0 from edge 1. The interrupted stripe gets no ``tlast``.
     - Unchanged.
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``
     - Unchanged.
     - 0 from edge 1
   * - ``s_axil_bvalid``, ``s_axil_rvalid``
     - Unchanged.
     - 0 from edge 1. A pending response is dropped, and a transfer taken
       at edge 1 gets none.
   * - ``irq``
     - Unchanged. In ``rle_slice-eco3``, ``rle_slice-rf`` and
       ``rle_slice-rf-eco4`` with QUEUE_IRQ[0] = 1 and a length held, or in
       ``rle_slice-rf-eco4`` with QUEUE_FULL_IRQ[0] = 1 and four held, the
       level falls and ``irq`` falls at edge 5 or 6, unless an enabled
       IRQ_STATUS bit holds it.
     - 0 from edge 2
   * - Registers as read
     - Counters 0, STATUS[1] = 1, others kept. In the ECO configurations the
       queue is emptied, so STRIPE_BYTES and STATUS[10:8] read 0.
     - CONTROL, IRQ_ENABLE and IRQ_STATUS at reset values. The snapshots
       reload at the second ``clk_lite`` edge that samples the pin high, so
       the earliest read after the reset returns 0 from them. In the ECO
       configurations the queue keeps its lengths, and STRIPE_BYTES and
       STATUS[10:8] read 0 until the snapshots reload. In ``rle_slice-eco3``,
       ``rle_slice-rf`` and ``rle_slice-rf-eco4`` QUEUE_IRQ[0] is 0, and
       QUEUE_IRQ[1] reads 0 until the snapshots reload. In
       ``rle_slice-rf-eco4`` the same holds for QUEUE_FULL_IRQ.

After ``rst_n`` the values and bytes of the interrupted stripe are lost. The
source starts a new stripe, and the receiver discards the partial stripe.
The ready outputs stay low until their domain has left reset and rise as in
normal operation. The first cycle after a reset is the one that ends at the
first edge that samples its pin high, and a transfer presented in it is
taken as follows.

* ``s_axis_tready`` rises at the second ``clk`` edge that samples ``rst_n``
  high, if CONTROL.enable is 1, and a first beat valid from the first cycle
  is taken at the third edge. After both resets CONTROL.enable is 0, so the
  beat waits until enable is written to 1 (see CONTROL).
* ``s_axil_awready`` and ``s_axil_wready`` rise at the first ``clk_lite``
  edge that samples ``s_axil_aresetn`` high if a write is presented, the
  write completes at the next ``clk_lite`` edge, and ``s_axil_bvalid`` rises
  at that edge. A read is taken in the same way by ``s_axil_arready`` and
  answered by ``s_axil_rvalid``.
* After ``rst_n`` alone, AXI4-Lite is unchanged, so a request is taken as in
  normal operation.

The reasons for the minimum reset lengths are given in the rle_slice
specification, section Resets.

Port timing
===========

Budgets count from the mean clock arrival at the registers, and are the
same in both speed grades. Periods in parentheses are those of the 900 MHz
grade. Inputs land in
flops beside their pins and outputs leave from flops beside theirs.

.. list-table::
   :header-rows: 1
   :widths: 32 14 12 14 14 14

   * - Ports
     - Clock
     - Mode
     - Input delay
     - Output delay
     - Period
   * - ``s_axis_``
     - ``clk``
     - functional
     - 450 ps
     - 450 ps
     - 1.25 (1.111) ns
   * - ``m_axis_``
     - ``clk``
     - functional
     - 600 ps
     - 600 ps
     - 1.25 (1.111) ns
   * - ``s_axil_``, ``irq``
     - ``clk_lite``
     - functional
     - 1.1 ns
     - 1.1 ns
     - 2.5 (2.222) ns
   * - ``rst_n``
     - ``clk``
     - functional
     - 450 ps
     - 
     - 1.25 (1.111) ns
   * - ``scan_``
     - test clock
     - shift
     - 3.0 ns
     - 3.0 ns
     - 10 ns
   * - ``scan_``
     - ``clk``
     - functional
     - 450 ps
     - 600 ps
     - 1.25 (1.111) ns
   * - All other ports
     - test clock
     - shift
     - 450 ps
     - 600 ps
     - 10 ns

Sign-off assumes inputs driven by a ``BUFx2_ASAP7_75t_R``, clock
pins driven by a ``BUFx4_ASAP7_75t_R`` and a load of 5 fF on each output.

Chip integration must meet these conditions:

* ``clk_lite`` is ``clk`` divided by two, with rising edges aligned at the
  pins.
* The skew between the ``clk`` and ``clk_lite`` pins is at most 40 ps in
  functional mode and in shift. The block's constraints add it to the
  uncertainty between the two clocks.
* In shift both pins carry the same 100 MHz test clock, and ``scan_en`` is
  0 in functional mode.
* Each reset is synchronous to its own clock and held low for at least its
  minimum length, 4 ``clk`` cycles for ``rst_n`` and 2 ``clk_lite`` cycles
  for ``s_axil_aresetn``.
* The block's static IR drop of at most 2% per rail is its own share, and
  the drop of the chip's grid adds to it.
