Chabazite-CFR interface
=======================

This is what a user of the block sees at its ports and in its registers,
given fully enough to verify the block from. The function behind it is in
the specification (``specification.rst``).

Ports
-----

Every input and output port is registered right behind the pin.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk_smp``
     - in
     - 1
     -
     - sample clock, 144 MHz (160 MHz in release 1.4)
   * - ``clk_mod``
     - in
     - 1
     -
     - modulator clock, 150 MHz (166.67 MHz in release 1.4)
   * - ``clk_ring``
     - in
     - 1
     -
     - register ring clock, 50 MHz
   * - ``rst_smp_n``, ``rst_mod_n``, ``rst_ring_n``
     - in
     - 1
     - none
     - resets, active low; synchronized in functional mode, direct in scan
       mode
   * - ``car<k>_valid``, k = 0 to 3
     - in
     - 1
     - clk_mod
     - carrier k offers a sample
   * - ``car<k>_data``
     - in
     - 32
     - clk_mod
     - I in bits 31:16, Q in bits 15:0
   * - ``car<k>_start``
     - in
     - 1
     - clk_mod
     - the sample is the first of a burst
   * - ``car<k>_ready``
     - out
     - 1
     - clk_mod
     - carrier k accepts a sample in this cycle
   * - ``out_valid``
     - out
     - 1
     - clk_smp
     - ``out_data`` holds an output sample
   * - ``out_data``
     - out
     - 32
     - clk_smp
     - I in bits 31:16, Q in bits 15:0; 0 while ``out_valid`` is low
   * - ``ring_in_valid``
     - in
     - 1
     - clk_ring
     - ``ring_in_data`` holds a ring word
   * - ``ring_in_data``
     - in
     - 16
     - clk_ring
     - ring word from the previous node
   * - ``ring_out_valid``
     - out
     - 1
     - clk_ring
     - ``ring_out_data`` holds a ring word
   * - ``ring_out_data``
     - out
     - 16
     - clk_ring
     - ring word to the next node; 0 while ``ring_out_valid`` is low
   * - ``scan_clk``
     - in
     - 1
     -
     - scan clock, 25 MHz
   * - ``scan_mode``
     - in
     - 1
     - none
     - selects ``scan_clk`` for every tree, low in functional mode
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan_clk
     - scan chain ends; ``scan_out`` is 0 while ``scan_mode`` is low

Carrier inputs
--------------

A sample is transferred on a rising ``clk_mod`` edge at which both
``car<k>_valid`` and ``car<k>_ready`` are high, and ``car<k>_data`` and
``car<k>_start`` are taken with it. ``car<k>_ready`` is a register output
and does not depend on ``car<k>_valid``. It is low while the carrier is
disabled, while either side of its buffer is in reset, and from the
``clk_mod`` edge after the one that takes the 254th entry not yet read, the
input register included, so that at most 255 are taken.
``car<k>_ready`` changes only right after a rising ``clk_mod`` edge. Samples are never lost or reordered once accepted. A sample
offered while ready is low is not taken and must be offered again.

Composite output
----------------

``out_valid`` rises with the first output sample after ``rst_smp_n`` is
released and stays high in every ``clk_smp`` cycle after that until the next
reset. Each output sample is y(n) of the specification, 91 cycles after
sample n was read from the carrier buffers. There is no ready: the
receiver must take one sample per cycle.

Register ring
-------------

The ring carries 16-bit words on ``clk_ring``. The host sends frames of two
words, a header and a data word, into the first node. Each node passes
every word on in order, with its valid flag. A word taken at a ``clk_ring``
edge leaves on ``ring_out_data`` at the second edge after it, so the next
node takes it three cycles after this one. The two words of a frame may be
separated by idle cycles. The first valid word after reset, and the first
valid word after the data word of a frame, is a header.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15
     - ``WRITE``
     - 1 for a write, 0 for a read
   * - 14
     - ``DONE``
     - sent as 0; set by the node that served the frame
   * - 13
     - ``REJECTED``
     - sent as 0; set with ``DONE`` when a write was dropped
   * - 12:10
     - ``NODE``
     - node number; this block is node 0
   * - 9:0
     - ``ADDRESS``
     - register address in the node

A node serves a frame whose ``NODE`` field is its own number and whose
``DONE`` bit is clear. It sets ``DONE`` in the header, and for a read it
replaces the data word with the register's value. For a write the data
word passes unchanged. Any other frame passes unchanged. A write to a
read-only or unused address has no effect and is answered with ``DONE``. A
read of an unused or write-only address returns 0.

Words that arrive while the node is in reset are lost, and
``ring_out_valid`` is low while the node is in reset.

Register map
------------

Addresses are word addresses. Reset values apply after ``rst_ring_n``.
Writes to the configuration registers take effect in the datapath only at
the next configuration transfer, started by a write of ``COMMIT`` or
``SWAP``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - read
     - 0xCF02, 0xCF03 in the derivative with three generators
     - 0xCF00 plus ``GENERATORS``
   * - 0x001
     - ``CTRL``
     - read, write
     - 0x0000
     - bit 0 ``CFR_EN`` (peaks are granted), bit 1 ``ADAPT_EN`` (threshold
       steps once per window), bits 7:4 ``CARRIER_EN`` (one per carrier);
       other bits read 0
   * - 0x002
     - ``START_LEVEL``
     - read, write
     - 0x0010
     - bits 7:0, buffer entries at which a carrier joins, 0 to 254. At 255
       a carrier joins only if its writer offers the 255th sample at the
       ``clk_mod`` edge after the one that takes the 254th, and never
       otherwise
   * - 0x003
     - ``THR_INIT``
     - read, write
     - 0x4000
     - threshold loaded by a transfer with ``LOAD_THR``
   * - 0x004
     - ``THR_MIN``
     - read, write
     - 0x1000
     - lowest threshold that a step reaches
   * - 0x005
     - ``THR_MAX``
     - read, write
     - 0x7FFF
     - highest threshold that a step reaches
   * - 0x006
     - ``THR_STEP``
     - read, write
     - 0x0040
     - threshold step
   * - 0x007
     - ``ENERGY_FLOOR``
     - read, write
     - 0x0001
     - a carrier is active when its window energy exceeds this value times
       4096
   * - 0x008 to 0x00B
     - ``EVM_BUDGET0`` to ``EVM_BUDGET3``
     - read, write
     - 0x0100
     - allowed error-to-signal energy ratio of carrier k, times 65536
   * - 0x00C
     - ``COMMIT``
     - write
     -
     - starts a configuration transfer; bit 1 ``LOAD_THR`` loads
       ``THR_INIT`` as the threshold, bit 2 ``CLEAR`` clears the counters
       and sticky flags; reads 0. ``CLEAR`` acts at the ``clk_smp`` edge
       that loads its transfer. An event counted at that edge is lost and
       every later one counts, from the underrun of sample n\ :sub:`L` - 1
       and the grant or drop of peak n\ :sub:`L` - 8 on, where
       n\ :sub:`L` is the sample read at that edge. ``WRITES_DROPPED``
       and bit 4 are cleared in the node when the transfer starts
   * - 0x00D
     - ``SWAP``
     - write
     -
     - bit 0 set: starts a configuration transfer that also arms a swap;
       bits 1 and 2 as in ``COMMIT``; a write with bit 0 clear has no
       effect; reads 0
   * - 0x00E
     - ``TABLE_I``
     - read, write
     - 0x0000
     - I part of the next table word
   * - 0x00F
     - ``STATUS``
     - read
     - 0x0000
     - see below; 0x0008 after reset once the first status report has
       arrived (copy 0 active, copy 1 writable)
   * - 0x010 to 0x013
     - ``SHARE0_0`` to ``SHARE0_3``
     - read, write
     - 0x0000
     - bits 7:0, energy share of carrier k in copy 0, in 1/256
   * - 0x014 to 0x017
     - ``SHARE1_0`` to ``SHARE1_3``
     - read, write
     - 0x0000
     - the same for copy 1
   * - 0x018 to 0x01B
     - ``UNDERRUNS0`` to ``UNDERRUNS3``
     - read
     - 0x0000
     - underruns of carrier k, saturating at 0xFFFF
   * - 0x01C
     - ``PEAKS_CANCELLED``
     - read
     - 0x0000
     - peaks granted to a generator, saturating
   * - 0x01D
     - ``PEAKS_DROPPED``
     - read
     - 0x0000
     - peaks with no free generator, saturating
   * - 0x01E
     - ``WRITES_DROPPED``
     - read
     - 0x0000
     - table and share writes to a copy that was not writable, saturating
   * - 0x01F
     - ``THRESHOLD``
     - read
     - 0x0000
     - the threshold in force
   * - 0x100 to 0x1FF
     - ``TABLE``
     - write
     -
     - address bit 7 is the copy and bits 6:0 the tap; the data word is Q,
       and {``TABLE_I``, Q} is written to that address of every table

.. list-table:: STATUS
   :header-rows: 1

   * - bit
     - meaning
     - source
   * - 0
     - a swap is armed, or its arming has not yet been reported by the
       clk_smp side
     - the node's view: the last report, corrected by the synchronized
       armed state, which shows a swap's effect in every read whose data
       word the node takes 4 ``clk_ring`` cycles (5 with the extra cycle,
       100 ns) or more after the edge at which it takes effect, once its
       arming has been reported
   * - 1
     - the active copy
     - as bit 0
   * - 2, 3
     - copy 0, copy 1 is writable
     - the last report, and 0 while the write gate is closed
   * - 4
     - a write was dropped (sticky)
     - the node
   * - 5
     - a configuration transfer is pending or in progress
     - the node
   * - 11:8
     - carrier k had an underrun (sticky)
     - the last report
   * - 12
     - a peak was dropped (sticky)
     - the last report

The counters, ``THRESHOLD`` and the bits of ``STATUS`` that come from the
``clk_smp`` side are a snapshot no older than 0.5 us: a read shows every
event of that side that happened 0.5 us or more before the ``clk_ring`` edge
at which the read word leaves on ``ring_out_data``. ``WRITES_DROPPED``
and bit 4 are kept in the ring node itself. All counters and sticky flags
are cleared by a transfer with ``CLEAR`` and by the reset of the domain
that keeps them.

Configuration transfer
----------------------

A transfer copies ``CTRL``, ``START_LEVEL``, the threshold registers,
``ENERGY_FLOOR``, the budgets and both copies' shares into the ``clk_smp``
side, where they are loaded at one ``clk_smp`` edge, the load edge. A
copy's shares are loaded only while that copy is writable on the
``clk_smp`` side, so a transfer never changes the shares of a copy in use.
A ``COMMIT`` or ``SWAP`` written while a transfer is in progress starts one
more transfer when it ends, with the values and options of that moment. A transfer takes at most 0.3 us,
counted from the ``clk_ring`` edge at which the node takes the data word of
the ``COMMIT`` or ``SWAP``, and ``STATUS`` bit 5 is set over that time. A
transfer queued behind another ends within 0.6 us of the first write. The
reload after ``rst_smp_n`` counts as a transfer for bit 5.

Each field acts at its own stage of the pipeline, so the first sample under
a new value is given from n\ :sub:`L`, the sample read at the load edge.

.. list-table::
   :header-rows: 1

   * - field
     - acts on
     - first sample under the new value
   * - ``CARRIER_EN``
     - the read decision, one edge ahead of the buffer read
     - n\ :sub:`L` + 2
   * - ``CFR_EN``
     - the grant, at edge 8 of the peak
     - peak n\ :sub:`L` - 7
   * - ``THR_INIT``, loaded with ``LOAD_THR``
     - the threshold register beside the composite register, one edge
       after the load
     - T(n\ :sub:`L` - 1)

A ``SWAP`` while a swap is armed arms nothing more. The armed state lives on
the ``clk_smp`` side and crosses to the node through a synchronizer. The
windows below count from the edge at which the armed swap takes effect,
which the specification defines (Table copies and the plan swap). A
``SWAP`` whose data word reaches the node before that edge arms
nothing, one that reaches it 3 ``clk_ring`` cycles (60 ns) or more after
that edge arms a new swap, and either outcome can occur in between. A swap
that takes effect before its arming has been reported counts as armed until
that report arrives, so a ``SWAP`` in that time arms nothing, and
``STATUS`` bit 0 stays set. A swap armed before ``rst_smp_n`` is restored
by the reload, so a ``SWAP`` written during that reset arms nothing more
either. An ``rst_smp_n`` asserted 3 ``clk_ring`` cycles (60 ns) or more
after the edge at which an armed swap takes effect brings back the new copy
with nothing armed, and one asserted within that time may restore either
copy. ``STATUS`` shows which after the reload.

Table writes
------------

A table word is written in two frames: ``TABLE_I``, then the ``TABLE``
address with Q as data. A ``TABLE`` or ``SHARE`` write to a copy that is not
writable (``STATUS`` bits 2 and 3) is dropped: the frame returns with
``DONE`` and ``REJECTED``, ``WRITES_DROPPED`` counts it and ``STATUS`` bit 4
is set. Writes are closed from the cycle in which the node decodes a
``SWAP`` write, so any write behind it in the ring is dropped until the
swap has taken effect and no generator holds the old copy. Table contents
cannot be read back over the ring.

Conflicts and their outcomes
----------------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - table or share write to the active copy, to a copy held by a pulse,
       or while a swap is armed
     - dropped, counted, flagged, answered with ``REJECTED``
   * - swap while pulses run
     - each running pulse keeps its copy to its end; the old copy becomes
       writable after the last of them
   * - table address read and written in one cycle
     - cannot occur, because writes go only to a copy that no generator
       reads
   * - buffer entry read and written in one cycle
     - cannot occur: the write side writes only entries that the
       synchronized read pointer shows free, and the read side reads only
       entries that the synchronized write pointer shows written
   * - peak with no free generator
     - dropped and counted in ``PEAKS_DROPPED``
   * - peak with several free generators
     - taken by the lowest-numbered free generator. The ports do not show
       which generator took a peak, because every generator runs from the
       same tables, so the order is free there. The specification keeps the
       lowest-free rule, and an assertion in ``cfr_allocator`` checks it on
       every grant in RTL simulation.
   * - two peaks in the same cycle
     - cannot occur, one sample is decided per cycle
   * - joined carrier with an empty buffer
     - zero for that sample, counted in ``UNDERRUNS<k>``, sticky flag set
   * - carrier enabled mid-stream
     - contributes zero, uncounted, until it joins at ``START_LEVEL``; the
       other carriers and the latency do not move
   * - carrier disabled mid-stream
     - contributes zero from the transfer on, ``car<k>_ready`` falls and
       the buffer is emptied
   * - ``COMMIT`` or ``SWAP`` during a transfer
     - one more transfer follows; the order of the writes is kept
   * - ring word during ``rst_ring_n``
     - lost

Scan mode
---------

While ``scan_mode`` is high every port is clocked by ``scan_clk``, and each
reset input acts on its domains directly, without its synchronizer. A reset
asserted between two rising edges of ``scan_clk`` clears its domains at
once, exactly as the reset table of the specification gives for functional
mode, and they run again from the first rising edge after its release. The
ports of a domain in reset behave as in functional mode: ``car<k>_ready``,
``out_valid`` and ``ring_out_valid`` are low, ``out_data`` and
``ring_out_data`` are 0, and ring words are lost. In release 1.0 the reset
inputs had no effect while ``scan_mode`` was high.

A test must end with the three resets asserted through two capture pulses
before ``scan_mode`` falls, followed by a power-up reset (specification,
test).
