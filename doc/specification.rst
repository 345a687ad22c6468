Chabazite-CFR specification
===========================

Chabazite-CFR is the burst combiner and crest-factor reduction block of a
four-carrier VSAT transmitter. It sums four carriers, already shaped and
shifted to their offsets by the modulator cluster, into one composite stream
of one complex sample per ``clk_smp`` cycle (144 MHz, or 160 MHz in the
speed grade of release 1.4), and cuts the peaks of that stream by peak
cancellation. It is one flat block on IHP SG13G2 with
``GENERATORS`` cancellation pulse generators (2 to 4) and 5 + ``GENERATORS``
256x32 two-port SRAMs. The block is built with two generators, which come
nearest the planned size of 33,000 cells: 37,800 cells against 42,100 with
three at the first full synthesis (runs: first synthesis and size).

The ports, the register ring and every outcome that a user can see are given
in the interface specification (``interface.rst``). This document gives the
function, the arithmetic, the timing of the pipeline, the resets, and the
physical plan.

Data flow
---------

Each carrier arrives as a 32-bit valid/ready stream on ``clk_mod`` (I in bits
31:16, Q in bits 15:0, both two's complement) with a burst-start flag. It is
written into its own two-clock elastic buffer (``cfr_carrier_buffer``), a
256x32 SRAM with the start flags held in 256 flip-flops beside it. The read
side of every buffer runs on ``clk_smp``.

Once per ``clk_smp`` cycle one sample is taken from each carrier that has
joined the composite (see `Carrier start, stop and underrun`_), the four are
added and saturated (``cfr_carrier_sum``), and the result is registered as
the composite sample x(n) together with the threshold T(n) in force, the
table copy c(n) in force and the composite start flag s(n).

The composite power p(n) is compared with T(n)\ :sup:`2` and a confirmed
local maximum is handed in the same cycle to the lowest-numbered free
cancellation pulse generator (``cfr_peak_detect``, ``cfr_allocator``). The
peak scaler (``cfr_peak_scale``) computes a 12-bit complex weight w(n) for
every sample. A granted generator (``cfr_pulse_gen``) takes the weight of
its peak and scales the 128-tap pulse read from its own table SRAM. The
composite waits in a two-port SRAM delay line (``cfr_delay_line``) and the
sum of the generator outputs is subtracted from it (``cfr_output``).

The threshold controller (``cfr_threshold_ctrl``) measures each carrier's
signal energy and the cancellation error charged to it, and steps the
threshold once per window of 4,096 samples. Configuration, tables and
counters travel on the register ring (``cfr_ring_node``).

Arithmetic
----------

All values are two's complement integers unless stated as unsigned. ``>>>``
is an arithmetic shift right, which rounds toward minus infinity. ``sat16``
limits a value to the range -32768 to 32767.

.. list-table::
   :header-rows: 1

   * - quantity
     - definition
     - format
   * - carrier sample
     - a\ :sub:`k`\ (n) = I + jQ of carrier k, or 0 when carrier k does not
       contribute to sample n
     - 16 + 16 bits
   * - composite
     - x(n) = sat16(sum over k of a\ :sub:`k`\ (n)), I and Q apart
     - 16 + 16 bits
   * - power
     - p(n) = x\ :sub:`I`\ (n)\ :sup:`2` + x\ :sub:`Q`\ (n)\ :sup:`2`
     - 32 bits unsigned
   * - threshold
     - T(n), the amplitude threshold registered beside x(n)
     - 16 bits unsigned
   * - magnitude
     - m(n) = floor(sqrt(p(n)))
     - 16 bits unsigned
   * - gain
     - q(n) = min(4095, floor(4096 (m - T) / m)) if m > T, else 0
     - 12 bits unsigned
   * - weight
     - w\ :sub:`I`\ (n) = (x\ :sub:`I`\ q + 32768) >>> 16, and the same for Q
     - 12 + 12 bits
   * - pulse tap
     - P(j) = P\ :sub:`I`\ (j) + jP\ :sub:`Q`\ (j), j = 0 to 127, from the
       table copy of the pulse
     - 16 + 16 bits
   * - generator output
     - c\ :sub:`I`\ = (w\ :sub:`I`\ P\ :sub:`I`\ - w\ :sub:`Q`\ P\ :sub:`Q`\ )
       >>> 10, c\ :sub:`Q`\ = (w\ :sub:`I`\ P\ :sub:`Q`\ + w\ :sub:`Q`\
       P\ :sub:`I`\ ) >>> 10
     - 19 + 19 bits
   * - output
     - y(n) = sat16(x(n) - S(n)), I and Q apart, where S(n) is the sum of the
       outputs of every generator whose pulse covers sample n
     - 16 + 16 bits

The weight is the excess of the sample over the threshold,
(1 - T/|x|) x, in units of 16 LSB, so it always fits in 12 bits. The table
is normalized so that the centre tap is real and positive at full scale,
P(64) = 16384 + j0. A generator then subtracts exactly 16 w at the peak
sample, and an isolated peak (no other pulse covering it) leaves the block
with a magnitude within 24 LSB of T. The bound adds the floor of the square
root (1 LSB), the 12-bit gain (|x|/4096, at most 11.3 LSB) and the rounding
of the weight (at most 11.3 LSB). The hardware does not check the
normalization of the table.

A pulse granted for the peak at sample n\ :sub:`p` covers samples
n\ :sub:`p` - 64 to n\ :sub:`p` + 63, and tap j = n - n\ :sub:`p` + 64 is
applied to sample n. The pulse uses table copy c(n\ :sub:`p`).

Peak detection and allocation
-----------------------------

Sample n is a peak when all three hold:

- p(n) > T(n)\ :sup:`2`,
- p(n) >= p(n-1), where p(n-1) is 0 for the first sample after reset,
- p(n) > p(n+1).

The peak is confirmed in the cycle after p(n+1) is known, and in that same
cycle it is compared, held as the candidate and handed to a generator.
Generators are numbered 0 to ``GENERATORS`` - 1. A generator granted for the
peak at sample n\ :sub:`g` is busy for the peaks at samples n\ :sub:`g` to
n\ :sub:`g` + 127, and free again for the peak at n\ :sub:`g` + 128. A peak
goes to the lowest-numbered free generator. A peak with no free generator is
dropped and counted in ``PEAKS_DROPPED``. Every grant is counted in
``PEAKS_CANCELLED``. No peak is granted while ``CTRL.CFR_EN`` is 0, and
such a peak is not counted. At most ``GENERATORS`` peaks are cancelled in
any 128 consecutive samples.

Two peaks are always at least two samples apart, because a peak must exceed
its successor.

Table copies and the plan swap
------------------------------

Every generator has its own table SRAM, and every table holds two copies of
the pulse. Address bit 7 selects the copy and bits 6:0 the tap. A ring
write to the tables is written into the same address of every generator's
table, so all generators always hold the same pulses.

One copy is active. Each copy also has four energy shares, one per carrier,
which follow it through a swap. A swap is armed over the ring (``SWAP``
register). It takes effect at the next composite sample n\ :sub:`s` whose
start flag is set: c(n) is the new copy for every n >= n\ :sub:`s`. The
edge at which the swap takes effect is the composite-register edge of
sample n\ :sub:`s`, three edges after its read, and every window after a
swap is counted from it. The
start flag s(n) of a composite sample is the OR of the start flags of the
carrier samples that it contains. A generator keeps the copy it started a
pulse with until that pulse ends, at the edge that reads its tap 127, 140
cycles after the grant. A full reload in the cycle of a swap is applied
first, so the swap rule then acts on the reloaded state, and an arm that
arrives in that cycle applies to later samples only. A ``SWAP`` written
while a swap is armed, or before its arming has been reported, commits the
configuration without arming a second swap.

A copy is writable while it is not active, no swap is armed, and no
generator holds it, that is, no granted pulse using that copy has read its
last tap. Samples that were already past the composite register when the
swap took effect are decided up to five cycles later and may still be
granted with the old copy, so the old copy also counts as held for the
first eight ``clk_smp`` cycles after the swap. The ring node closes table and share writes in the clock cycle in
which it decodes the ``SWAP`` write, and opens them again only after a
status report from the ``clk_smp`` side that was taken after the swap was
armed there shows the copy writable. A write to a copy that is not writable
is dropped, counted in ``WRITES_DROPPED`` and flagged in ``STATUS``.

Because the tables are written only in a copy that no generator reads, a
table address is never read and written in the same cycle.

Threshold control
-----------------

The threshold in force, T(n), is registered beside every composite sample,
so the compare and the scaler of one sample always use the same value and a
threshold step never splits one peak.

Composite samples are numbered from 0, the first sample after
``rst_smp_n`` is released. Window m holds samples 4096m to 4096m + 4095.
For each carrier k the controller accumulates over the window:

- the signal energy E\ :sub:`k` = sum of (a\ :sub:`k,I` >>> 4)\ :sup:`2` +
  (a\ :sub:`k,Q` >>> 4)\ :sup:`2` (36 bits),
- the error energy R\ :sub:`k` = sum over the peaks granted at samples n of
  the window of (|w(n)|\ :sup:`2` SHARE[c(n)][k]) >>> 8, where
  |w|\ :sup:`2` = w\ :sub:`I`\ :sup:`2` + w\ :sub:`Q`\ :sup:`2` and the share
  is 8 bits unsigned (32 bits).

Both are in units of 256 LSB\ :sup:`2`. At the end of the window a carrier
is active when it is enabled and E\ :sub:`k` > ``ENERGY_FLOOR`` x 4096, and
it is over budget when it is active and R\ :sub:`k` x 65536 >
``EVM_BUDGET``\ :sub:`k` x E\ :sub:`k`. Then, with ``CTRL.ADAPT_EN`` set:

- with no active carrier, T is held,
- with any carrier over budget, T = min(T + ``THR_STEP``, ``THR_MAX``),
- otherwise T = max(T - ``THR_STEP``, ``THR_MIN``).

The new threshold is registered beside sample 4096(m + 1) + 128 and every
later sample. The 128 samples give the controller time to finish the error
sums of the last peaks and to compare the four carriers one after another.
Inactive carriers are neither charged nor judged, so a carrier in a TDMA
gap cannot drive the threshold, and an idle block holds its threshold.
``CTRL.ADAPT_EN`` and ``CTRL.CARRIER_EN`` are taken when the carriers are
judged, within the first 128 samples of the next window. The clamps apply
as written even when T lies outside ``THR_MIN`` to ``THR_MAX``, and a
transfer that loads ``THR_INIT`` in the cycle of a step wins over the
step.
With ``CTRL.ADAPT_EN`` clear, T changes only by a configuration transfer
that loads ``THR_INIT``.

Carrier start, stop and underrun
--------------------------------

A carrier whose ``CTRL.CARRIER_EN`` bit is clear contributes zero, its
``car<k>_ready`` is low, and its buffer is emptied. The read pointer
follows the synchronized write pointer one entry per ``clk_smp`` cycle, so
emptying a full buffer takes up to 256 cycles. A carrier enabled again
before its buffer is empty keeps the remaining entries, and they count
toward ``START_LEVEL``, so a carrier must stay disabled for at least 2 us
before it is enabled again (256 cycles are 1.78 us at 144 MHz and 1.6 us at
160 MHz). The sample read in the cycle of the transfer that clears the bit
is the last that contributes. An enabled carrier
contributes zero, with no underrun counted, until the read side sees at
least ``START_LEVEL`` entries in its buffer (a ``START_LEVEL`` of 0 counts
as 1). It reads its first entry at the fourth ``clk_smp`` edge after the
``clk_mod`` edge that writes its ``START_LEVEL``-th entry (the fifth with
the extra cycle), or at the second edge after the load of a transfer that
enables it with that many entries already buffered. From then on it has
joined, and every ``clk_smp`` cycle one entry is read from its buffer. The other carriers and the latency do not move. When a
joined carrier's buffer is empty at a read, the carrier contributes zero for
that sample, its underrun counter and sticky flag are set, and it stays
joined. The write pointer reaches the read side through a two-flop
synchronizer, so a carrier joins two to four ``clk_smp`` cycles after the
``clk_mod`` edge that writes its ``START_LEVEL``-th entry into the SRAM,
which is the edge after the one that takes the sample at the port, and five
where the synchronizer takes its extra cycle (see `Synchronizer cycle`_). After
``rst_mod_n`` a carrier leaves the composite within two samples of the
assertion as seen on ``clk_smp``.

Latency
-------

Latency is counted in ``clk_smp`` cycles from the edge that reads a sample
out of its carrier buffer (edge 0) to the edge that registers it in
``out_data``. It is 91 cycles for every sample, every carrier and every
carrier set, which is 631.9 ns at 144 MHz and 568.75 ns at 160 MHz.

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - 0
     - carrier buffer SRAM read
   * - 1
     - read-data register
   * - 2
     - carrier sum register
   * - 3
     - composite register: x(n), T(n), c(n), s(n)
   * - 4 to 6
     - power p(n) and T(n)\ :sup:`2`
   * - 7
     - p(n+1) known, candidate n held
   * - 8
     - compare, local-maximum decision and generator grant for peak n
   * - 4 to 19
     - peak scaler, w(n) registered at edge 19
   * - 20
     - granted generator takes w(n) and registers table address of tap 0
   * - 21
     - table SRAM read of tap 0
   * - 22
     - table read-data register
   * - 23 to 24
     - complex multiply
   * - 25
     - cancellation sum over the generators
   * - 26
     - subtract
   * - 27
     - saturation and output register
   * - 91
     - sample n registered in ``out_data``

Tap 0 of the pulse for peak n meets sample n - 64 at the output register at
edge 27 of sample n, which is edge 91 of sample n - 64. The delay line holds
each composite sample from edge 3 until it is subtracted at edge 90. The
latency is within the 96 cycles allowed, and 5 cycles are left for stages
that the layout may need, in which case the latency moves up for every
sample alike.

After ``rst_smp_n`` is released the internal reset ends at the second
``clk_smp`` edge, sample 0 is read at the third edge, and ``out_valid`` rises
with sample 0 at the 94th edge. ``out_valid`` is then high in every cycle,
so the block delivers 1,000 samples per 1,000 ``clk_smp`` cycles.

Resets
------

The three reset inputs are active low and may be asserted at any time. In
functional mode every domain that a reset enters synchronizes both its
assertion and its release with a two-flop synchronizer (``cfr_reset_sync``),
so no register is cleared between clock edges. An SRAM write pin, a ready
output or a handshake flag therefore never changes between edges of its own
clock, and an asynchronous assertion can never split a table write or make
``car<k>_ready`` fall inside the modulator's setup window. The clocks must
run while a reset is asserted. In scan mode the synchronizers are bypassed
(see `Test`_).

.. list-table::
   :header-rows: 1

   * - reset
     - domains
     - what it clears
     - three periods of its slowest clock
     - minimum length
   * - ``rst_mod_n``
     - clk_mod, clk_smp
     - the write side of all four buffers and, through the clk_smp
       synchronizer, their read side; the carriers leave the composite and
       join again at ``START_LEVEL``
     - clk_smp: 20.8 ns at 144 MHz, 18.75 ns at 160 MHz
     - 30 ns
   * - ``rst_smp_n``
     - clk_smp, clk_mod, clk_ring
     - all clk_smp logic and, through synchronizers, the write side of the
       buffers; the ring node then sends a full reload
     - clk_ring: 60 ns
     - 100 ns
   * - ``rst_ring_n``
     - clk_ring, clk_smp
     - the ring node and its register file; in clk_smp only the transfer
       detectors, which are held so that no load starts
     - clk_ring: 60 ns
     - 100 ns

The minimum lengths are the same in both speed grades. They cover two edges
of the slowest clock that the reset enters plus one edge for a metastable
first stage, rounded up, which gives 30 ns for ``rst_mod_n``. For the two
others three ``clk_ring`` periods are not enough, because the cleared
transfer request of the ring node must reach the ``clk_smp`` detector while
that detector is still held, so they are given five ``clk_ring`` periods.

Synchronizer cycle
~~~~~~~~~~~~~~~~~~

Every crossing and every reset input passes a two-flop synchronizer. A
change reaches the first stage up to the arrival figure after its launching
edge (see `Synchronizer arrival`_), and where it falls inside the aperture
before an edge, that stage can resolve late. Either way the change reaches
its domain at most one cycle of the receiving clock later than the nominal
figure. The windows below include that cycle. A simulation without the synchronizer model shows the nominal
figure, and the testbench widens each of these checks by the cycle when it
runs with the model (``+sync_slack=1``). In scan mode every domain runs on
``scan_clk``, so no crossing takes the extra cycle.

.. list-table::
   :header-rows: 1

   * - event
     - nominal
     - with the extra cycle
   * - ``car<k>_ready`` low after ``rst_mod_n`` is asserted
     - at the second ``clk_mod`` edge
     - at the third
   * - ``out_valid`` low after ``rst_smp_n`` is asserted
     - at the second ``clk_smp`` edge
     - at the third
   * - ``ring_out_valid`` low after ``rst_ring_n`` is asserted
     - at the second ``clk_ring`` edge
     - at the third
   * - ``car<k>_ready`` after a transfer that changes ``CARRIER_EN``, the
       reload after ``rst_smp_n`` included
     - at the third ``clk_mod`` edge after the ``clk_smp`` edge that loads
       the transfer
     - at the fourth
   * - ``out_valid`` high after ``rst_smp_n`` is released
     - with sample 0 at the 94th ``clk_smp`` edge
     - at the 95th
   * - ring words that may be lost after ``rst_ring_n`` is released
     - those of the first three ``clk_ring`` cycles
     - of the first four
   * - first frame served after a scan test, counted from the release of
       the ring node's reset
     - from the second ``clk_ring`` cycle
     - from the third
   * - join after the write of the ``START_LEVEL``-th entry
     - two to four ``clk_smp`` cycles
     - two to five
   * - underruns after a join or resume at a ``START_LEVEL`` of 0 to 2
     - none beyond the nominal reads
     - up to two more within 40 samples, each moving the carrier by one
       sample
   * - ``rst_smp_n`` after an armed swap takes effect, from which the new
       copy returns with nothing armed
     - 2 ``clk_ring`` periods
     - 3 ``clk_ring`` periods (60 ns)
   * - underrun counts of carriers with the same history across a reset
       released while ``scan_mode`` is low for a moment (release 1.0's
       test)
     - equal
     - may differ by one

The figures that a system relies on are those of the last column.

Each carrier buffer is one reset unit: ``car<k>_ready`` is low, and the
carrier counts as not joined, until both of its sides are out of reset.

``rst_smp_n`` alone clears the datapath, the counters, the active copy and
the swap state, and loads the reset values of the configuration, in which
``CTRL`` is 0, so no carrier contributes and no peak is granted. When the
ring node sees the release it sends a full reload: the configuration of the
last transfer with its ``THR_INIT`` as the threshold, both copies' energy
shares, its record of the active copy and any swap whose transfer has
started and whose completion it has not yet seen. The datapath resumes
with that state, so a plan that was active stays active, and a swap that
was armed or completing when the reset arrived takes effect at the first
start flag after the reload. A ``SWAP`` still queued behind another
transfer arms through its own transfer after the reload. A ``COMMIT`` or
``SWAP`` that reaches the node while ``rst_smp_n`` is low waits in the
queue. The reload carries the last transfer that started before the reset,
and the queued one follows it. While ``rst_smp_n`` is low, and until a
report taken after the reload arrives, ``STATUS`` bits 2 and 3 keep the
last report's values, and writes are judged by them. The first report after
the reload may show neither copy writable while the reloaded copy settles.

The node learns that an armed swap has taken effect from the synchronized
armed state of the ``clk_smp`` side, ahead of the next status report. It
counts a fall of that state only if its own synchronized ``rst_smp_n`` is
still released one ``clk_ring`` cycle later, because the reset clears the
armed state as well. A reset asserted before the edge that reads sample
n\ :sub:`s`, three ``clk_smp`` edges before the swap takes effect, leaves
the swap armed for the reload. A reset asserted three ``clk_ring`` periods
(60 ns) or more after the edge at which the swap takes effect brings back
the new copy with no swap armed. The third ``clk_ring`` period is the cycle
that the node's synchronizer of the armed state adds when its first stage
resolves late. In between, either outcome can occur.

``rst_ring_n`` alone clears the ring node and the register file to their
reset values, and holds the ``clk_smp`` transfer detectors so that no load
starts. The datapath keeps its configuration, its energy shares, its active
copy and its threshold until the next configuration transfer. The
``clk_smp`` side abandons a status report in progress and restarts the
report handshake and its sequence number, so the first report after the
reset is a new snapshot. Until it has arrived the node keeps table and
share writes closed.

A reload after ``rst_smp_n`` that follows ``rst_ring_n`` alone, with no
transfer between them, carries the register file's reset values. So does a
reload that ``rst_ring_n`` catches before its acknowledge from the
``clk_smp`` side has reached the node, which the node sends again after the
release, whether or not the ``clk_smp`` side had loaded it. The node's record of the
active copy and the armed swap holds its reset value until the first status
report after ``rst_ring_n`` reaches it, so an ``rst_smp_n`` asserted before
then reloads copy 0 as active with nothing armed. A reload that starts
before that report has arrived makes copy 0 active in the same way, while a
report taken before its load may show copy 0 writable. Table and share
writes therefore stay closed from the start of such a reload until a report
taken after its load has arrived. An ``rst_smp_n`` asserted
five ``clk_ring`` periods less one ``clk_smp`` period (93.1 ns at 144 MHz,
93.75 ns at 160 MHz) or more after the release of ``rst_ring_n`` finds the
record in place, with the extra cycle of every synchronizer counted. The
host reads ``STATUS`` after the reload to learn which copy is active.

Clocks
------

The block is built in two speed grades with the same function cycle for
cycle. Releases 1.0 to 1.3 run ``clk_smp`` at 144 MHz behind a DAC at
576 Msps. Release 1.4 is release 1.3 at 160 MHz, for a DAC at 640 Msps
behind the same 4x interpolator, and its modulator clock keeps the ratio of
25:24 to ``clk_smp``. ``clk_ring`` and ``scan_clk`` are the same in both
grades, so a window that is set by both ``clk_smp`` and ``clk_ring`` is not
a fixed number of cycles of either. Such windows are given here for both
grades.

.. list-table::
   :header-rows: 1

   * - clock
     - 144 MHz grade
     - 160 MHz grade
     - source
   * - ``clk_smp``
     - 144 MHz, 6.944 ns
     - 160 MHz, 6.25 ns
     - chip clock generator, DAC clock divided by four
   * - ``clk_mod``
     - 150 MHz, 6.667 ns
     - 166.67 MHz, 6.0 ns
     - modulator PLL, asynchronous
   * - ``clk_ring``
     - 50 MHz, 20 ns
     - 50 MHz, 20 ns
     - asynchronous to both
   * - ``scan_clk``
     - 25 MHz, 40 ns
     - 25 MHz, 40 ns
     - replaces all three in scan shift

Each functional clock enters through ``cfr_clock_mux``, which selects
``scan_clk`` while ``scan_mode`` is high, and then fans out to its own tree.
Clock gates (``cfr_clock_gate``, test enable from ``scan_en``) sit on every
generator and on the read side of every carrier buffer (``clk_smp``), and on
the write side of every carrier buffer (``clk_mod``). Release 1.5 adds the
gates of its power recovery, which a section of its own lists.

.. list-table:: Crossings
   :header-rows: 1

   * - crossing
     - scheme
   * - reset into each domain it enters
     - two-flop synchronizer, assertion and release
   * - write pointer to clk_smp, read pointer to clk_mod
     - 9-bit Gray code, two-flop synchronizers
   * - start flags
     - flip-flops written on clk_mod, read on clk_smp only behind the
       synchronized write pointer
   * - carrier enable to clk_mod
     - two-flop synchronizer of a static bit
   * - configuration, clk_ring to clk_smp
     - held registers loaded under a toggle handshake
   * - status and counters, clk_smp to clk_ring
     - held registers loaded under a toggle handshake
   * - table and delay data
     - inside the SRAMs

In a handshake the sender loads its held registers, toggles a request flag
and leaves them unchanged until the acknowledge toggle returns. The
receiver loads the held registers in the cycle in which its synchronized
request differs from the last one seen. The held registers of both
directions are never cleared by a reset of the other side. The status
report carries a two-bit sequence number of the last configuration
transfer loaded, so the ring node can tell a report taken after an armed
swap, or after a reload that started before the first report following
``rst_ring_n``, from an older one.

The SDC bounds every crossing by ``set_max_delay -ignore_clock_latency``
of the faster period of the two clocks with ``set_false_path -hold``,
rather than by clock groups. The bound is 6.667 ns between ``clk_mod`` and
``clk_smp`` and 6.944 ns between ``clk_ring`` and ``clk_smp`` at 144 MHz,
and 6.0 ns and 6.25 ns at 160 MHz.

Synchronizer arrival
~~~~~~~~~~~~~~~~~~~~

The SDC bound covers the data path alone. A change reaches a synchronizer's
first stage after the launching clock's latency and its path, and the
receiving clock's latency moves the edge that samples it. A register
cleared by a reset (a Gray pointer, a request or acknowledge toggle)
launches its change through the clear, after the reset tree. The arrival of
a synchronizer input is therefore defined as the latest time after the
launching edge, both clocks referred to their roots, at which a change can
reach the first stage: the launching latency and the path late, through the
clear where the change comes from one, less the receiving clock's early
latency, at the slow and fast corners with the 5% derates of the
constraints. A change at a reset port is counted from the port, with no
latency taken off.

The arrival figure of each configuration bounds the arrival of every first
stage on its final layout. It is the latest arrival measured there, rounded
up to 0.1 ns. The aperture is the window before an edge in which a change
can resolve either way. It is taken as 0.6 ns, above the largest setup time
of a first stage on any layout (0.537 ns, slow corner). The kit's
flip-flops have a negative hold time (-0.09 to -0.40 ns), so the window of
a first stage closes before its edge, and the earliest arrivals (down to
-0.083 ns) stay above the hold time of their stage. The figure plus the
aperture must stay below every receiving period, so that a change is taken
at most one cycle late, and below the writer's period of each Gray pointer,
so that its bits arrive in order.

.. csv-table:: Arrival figures
   :file: sync_arrival.csv
   :header-rows: 1

``make sync-arrival`` and ``make <configuration>-sync-arrival`` measure the
arrival of every first stage on the final layout with its extracted
parasitics, and fail where one is above the figure or where a condition
above does not hold. They are part of each configuration's own scripts. The
synchronizer model of the simulations gives each synchronizer input a
delay drawn per instance and run from zero to the figure, and takes a
change inside the aperture at that edge or the next.

Skew schedule
-------------

The table read path (tap address register, SRAM clock to DOUT, read-data
register) leaves about 1 ns for wire and logic at the slow corner at
144 MHz, and about 0.3 ns at 160 MHz, whose period is 0.69 ns shorter. The
SRAM input hold of up to 1.07 ns at the slow corner exceeds the 0.42 ns
clock-to-Q of a scan flip-flop. The clock pins of every SRAM port are
therefore clocked early. Targets are relative to L, the mean insertion
delay of the registers of the same clock that are outside the schedule, at
each corner. The targets below are those of the 144 MHz grade; the 160 MHz
grade's follow them.

.. list-table::
   :header-rows: 1

   * - group
     - slow target
     - fast target
     - reason
   * - clock pins of every SRAM port (clk_smp read ports, both delay-line
       ports, clk_mod write ports of the buffers, clk_ring write ports of the
       tables)
     - L - 0.8 ns
     - L - 0.4 ns
     - read data gets 0.8 ns more at the slow corner; the input hold of up
       to 1.07 ns needs the SRAM clocked at least 0.65 ns before its
       launching registers; address, enable and write data come straight
       from registers and have over 4 ns to spare
   * - read-data registers of every SRAM
     - L
     - L
     - their fan-out paths keep the full period

The advance is built from tree cells whose delay at the fast corner is
about half that at the slow corner, hence the second target.

In the 160 MHz grade the SRAM clock pins keep L - 0.8 ns at the slow
corner, and L - 0.35 ns at the fast corner, where its trees give 0.43 of the
slow advance. Its read data then had 0.58 ns or more on the first layout,
and a wider advance would need the register trees delayed, since the SRAM
branches reach their pins about 0.8 ns ahead of L at the earliest. The
read-data registers stay at L. The targets of each configuration, with their
reasons, are in its schedule table (``flow/schedule.txt`` for releases 1.0
to 1.3, ``s160/schedule.txt`` for release 1.4). Each target
must hold within 150 ps at its own corner, insertion delay must stay at
most 2.7 ns on every clock, and skew at most 0.6 ns among registers outside
the schedule. The three trees are built to a common insertion delay, so
that the functional crossing paths, which are timed between trees in scan
shift, are covered by ordinary hold repair.

The latencies measured on the routed layout of commit ddf0b7e (own clock
report of its closing run, late rising edge with derates, parasitics
extracted at each corner) are below, in ns.

.. list-table::
   :header-rows: 1

   * - clock
     - group
     - slow mean
     - slow target
     - fast mean
     - fast target
   * - clk_smp
     - free registers (L)
     - 2.060
     -
     - 0.884
     -
   * - clk_smp
     - read-data registers
     - 2.094
     - 2.060
     - 0.890
     - 0.884
   * - clk_smp
     - SRAM ports
     - 1.275
     - 1.260
     - 0.539
     - 0.484
   * - clk_mod
     - free registers (L)
     - 2.159
     -
     - 0.949
     -
   * - clk_mod
     - SRAM write ports
     - 1.422
     - 1.359
     - 0.613
     - 0.549
   * - clk_ring
     - free registers (L)
     - 1.964
     -
     - 0.861
     -
   * - clk_ring
     - SRAM write ports
     - 1.199
     - 1.164
     - 0.522
     - 0.461

Every group is within 64 ps of its target. The tree is built on placement
estimates, and routing lengthens the short wires of the register trees
more than the long branches to the SRAMs, so the route stage sets each
SRAM branch on the global routes by the size of its driver and an optional
buffer, aiming 50 ps late, which detailed routing takes back.

Floorplan
---------

The RTL was frozen at commit 29e8b83. The outline derived from it at 53%
starting utilization and 1.2:1 is a die of 1854.24 x 1549.80 um, with the
core 7.68 um inside it at the west and east edges and 7.56 um at the south
and north edges (1838.88 x 1534.68 um, 3831 sites by 406 rows). Since the
freeze the die and core are inputs of the floorplan, so a later netlist
change cannot move them, and utilization is a measured figure. The ring
node changed twice after the freeze, each time for a testbench case that
failed on the frozen RTL (design review R14 and R18), and the layout was
rebuilt into the same outline at 52.99% starting utilization.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - SRAM
     - 702.83 x 136.97 um, pins on one long edge, Metal1 to Metal4
       obstructed, 96,267 um\ :sup:`2` each, 0.674 mm\ :sup:`2` for the
       seven of two generators
   * - utilization
     - 53%, counted over the core less the keep-out
   * - aspect
     - 1.2:1, width to height
   * - keep-out
     - north-east corner, 30% of the core width by 30% of its height

The outline was derived from the scan-mapped netlist of the frozen RTL. The
placeable area is the cell and macro area over 0.53, and the core is that
area over 0.91, because the keep-out takes 9% of the core. SRAMs keep their
poly direction (orientations N and FS only) and stand in facing pairs with
their pins toward a shared channel, which holds only the registers at the
SRAM pins and the buffer or delay-line control. The script sizes each
channel from the netlist area of that logic.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - west column
     - the four carrier buffers in two facing pairs, carrier pins on the
       west edge beside their buffer
   * - middle column
     - carrier sum, power, peak detector, allocator, peak scaler
   * - east column, below the keep-out
     - the pulse tables in facing pairs and the delay line last, nearest
       the south strip (with two generators one pair and the delay line
       alone), the output stage beside the east-edge pins
   * - strip west of the east column
     - generator multipliers and the cancellation sum
   * - south strip
     - ring node, register file, threshold controller, clock and reset
       logic
   * - north-east keep-out
     - no rows, cells, macros or signal routing; only TopMetal1 power
       crosses it

Metal1 rails run under every row and stop at the keep-out. TopMetal1 straps
run vertically over the whole block, the keep-out included, and carry its
supply pins. The rails reach them through via stacks. Metal5 straps run
horizontally over every SRAM, where they join its vertical Metal4 supply
pins (VDD!, VDDARRAY!, VSS!), and TopMetal1 crosses them. The core between
the SRAMs has no Metal5 straps: in the first layout, straps there joined to
every rail by via arrays walled off Metal2 to Metal4 every 37.8 um, and
global routing overflowed (runs: first layout). TopMetal2 belongs to the
chip grid. Signals route on Metal2 to Metal5. Static IR drop must stay
within 3% on VDD and on VSS, fed where the chip grid lands on the TopMetal1
straps.

Test
----

The block has full scan with ``sg13g2_sdfrbpq_1`` flip-flops in eight
chains, each inside one clock domain (about five on ``clk_smp``, two on
``clk_mod`` and one on ``clk_ring``, balanced by length). While
``scan_mode`` is high the three clock muxes select ``scan_clk``, the SRAM
enables are held low, and each internal reset follows its reset input
directly. The two flip-flops of every synchronizer stay in the scan chains,
and in a capture cycle they take their reset input as in functional mode,
but the internal reset bypasses them. The tester holds the three resets
inactive in shift and may assert any of them in a capture cycle. A reset
asserted in scan mode clears at once, without a clock edge, exactly what it
clears in functional mode, and its domains run again from the first rising
edge of ``scan_clk`` after its release. A reset that is released in scan mode
must have been held through at least three capture pulses of ``scan_clk``,
the counterpart of the functional minimum lengths. ``rst_ring_n`` needs them for the same
reason as its 100 ns: it clears the transfer request of the ring node at
once, and the cleared request takes three ``scan_clk`` edges to pass the
request synchronizer of the ``clk_smp`` side, which ``rst_ring_n`` does not
clear. Released sooner, the ``clk_smp`` detector takes the request that it
still holds for a new one and loads the last configuration transfer again. In release 1.0 every internal reset
was held released while ``scan_mode`` was high, so the reset inputs had no
effect in a capture cycle and acted only when ``scan_mode`` fell.
``scan_en`` forces the clock gates on and selects the scan path of every
flip-flop. Scan inputs and outputs are gated by ``scan_mode``, so they are
constant in functional mode. Each chain stays inside one clock tree, and in
scan shift all three trees are clocked by ``scan_clk`` at a common insertion
delay, so no chain needs a lockup latch. SRAM contents are undefined after a
test and must be reloaded over the ring.

When ``scan_mode`` falls, each internal reset changes over from its reset
input to the last stage of its synchronizer, which holds whatever the last
shift or capture left there. A domain whose last stage holds 1 would leave
reset at once, unsynchronized, and the synchronizers of one reset input,
which are in different chains, could disagree. A test therefore ends as
follows:

#. The three resets are asserted through at least two capture pulses of
   ``scan_clk``, which load 0 into both stages of all seven
   synchronizers.
#. ``scan_mode`` falls with the resets still asserted, so every domain
   stays in reset.
#. A power-up reset follows. The functional clocks are started and the
   three resets are released after the minimum lengths of the reset
   table, counted from the start of the clocks.

The block then starts as after power-up, and no port takes or gives a
transfer from the assertion of the resets until the release of its domain
has passed its synchronizer.

The two capture pulses are required. Without them the power-up reset still
returns the block to its reset state, but only once its assertion has
passed the synchronizer of each domain, two edges of that domain's clock.
Until then a domain whose last stage held 1 runs on its functional clock
from the scan data. It can raise ``car<k>_ready`` and take carrier
samples, drive ``out_valid`` and ``out_data``, send ring words that no
frame asked for, write the pulse tables and load a configuration into the
datapath. A domain whose last stage held 0 is cleared when ``scan_mode``
falls and, if its reset input is inactive, leaves reset one or two edges
later, out of step with the other domains of the same reset input. The
write side of a carrier buffer can then run while its read side is held,
or the reverse.

Derivative with three generators
--------------------------------

A second product of the block, built and signed off as ``chabazite_g3``,
has three generators and eight SRAMs: four carrier buffers, three pulse
tables and the delay line. It cancels up to three peaks in any 128 samples
for carrier plans with a higher crest factor. Its top module, ports,
registers, clocks, modes, resets and test are those of release 1.1, and its
sources are release 1.1's with two patches applied to a copy: the first sets
``GENERATORS`` to 3, so ``ID`` reads 0xCF03, and the second gives the complex
multiply a second cycle. The function and the latency of 91 cycles are
unchanged. A third peak inside 128 samples is cancelled, and a fourth is
dropped and counted in ``PEAKS_DROPPED``.

The table read data is registered at the SRAM pins and again beside the
multiplier, because at the first placement of the derivative the wires from
the pins to the multiplier took 2.4 ns of the 6.94 ns period at the slow
corner. The cycle that this costs is taken from the output stage, where the
subtract, the saturation and the output register now share one cycle, and
the delay line reads each sample one cycle later.

.. list-table:: pipeline of the derivative from the grant, for peak n
   :header-rows: 1

   * - edge
     - step
   * - 20
     - granted generator takes w(n) and registers table address of tap 0
   * - 21
     - table SRAM read of tap 0
   * - 22
     - table read-data register at the SRAM pins
   * - 23
     - operand register beside the multiplier
   * - 24
     - partial products
   * - 25
     - complex sum, generator output register
   * - 26
     - cancellation sum over the three generators
   * - 27
     - subtract, saturation and output register

The delay line holds each composite sample from edge 3 until edge 91, where
it is subtracted in the cycle of the output register.

In the floorplan the east column below the keep-out holds two facing
pairs: tables 0 and 1, then table 2 facing the delay line, whose channel
holds the output stage beside the east-edge pins. Each reset that drives
reset pins from a synchronizer, or from a gate that joins two resets,
reaches them through a buffer tree built by location at placement: groups of
at most eight loads, each driven from its centre, level by level up to a
trunk buffer at the driver. The tree's buffers and nets are kept as built,
so later repairs add no chains to them. The derivative's RTL was frozen at
commit 1a139e1. The outline derived from its scan-mapped netlist at 53%
and 1.2:1 is a die of 1961.28 x 1636.74 um with the core 7.68 um inside it
at the west and east edges and 7.56 um at the south and north edges
(1945.92 x 1621.62 um), and it is an input of the floorplan since the
freeze. The east column ends 348 um above the south strip.

Power recovery (release 1.5)
----------------------------

Release 1.5, built as ``chabazite_lp``, is release 1.4 with clock gates on
the registers that hold their value in most cycles. Every port shows the
same value in every cycle as in release 1.4, at both speed grades, and the
register map, ``ID``, the latency and the clocks are unchanged. The gating
is a set of patches over release 1.4's sources, one for each unit, so the
released configurations do not build it. Every new gate is a
``cfr_clock_gate`` whose test enable is ``scan_en``: shift clocks every
register, and capture runs the functional enables.

The peak scaler computes the weight of a sample only if the sample can be
granted. The power register p(n) is loaded at edge 5, and the peak
detector's comparison of it with T(n)\ :sup:`2`, which the detector
registers at edge 6 for the grant, is the flag of sample n. The flag travels
with the sample through a chain of 13 flag registers (edges 6 to 18). Each of
the 14 stages from the first root stage (edge 6) to the weight register
(edge 19) has its own gate, opened by the flag of the sample that enters it.
The two delay stages of the sample and the threshold ahead of the flag
(edges 4 and 5), and the flag chain itself, are not gated. A sample below the threshold leaves in each
stage the values of the last flagged sample. The grant needs the same
comparison, so a granted peak always finds its own weight at edge 19; an
assertion in the RTL stops a simulation where a generator launches with a
weight stage that was not loaded in the cycle before.

.. list-table:: Clock gates of release 1.5
   :header-rows: 1

   * - unit
     - clock
     - gates
     - registers behind them
     - enable
   * - peak scaler
     - ``clk_smp``
     - 14, one per stage
     - root and quotient stages, sample and threshold delays from the
       third stage, weight
     - flag of the sample entering the stage
   * - carrier buffer, each
     - ``clk_mod``
     - 8, one per 32 start flags
     - start flags of entries 32g to 32g + 31
     - a write to one of those entries
   * - ring node
     - ``clk_ring``
     - 9
     - frame decode, register file, shares, table word, dropped-write
       count, transfer start and held copies, status record
     - a ring word, a write to the register, a transfer start, a report
   * - ring node
     - ``clk_smp``
     - 3
     - configuration and shares, counters and sticky flags, status report
     - a configuration load, a counted event or a load, a report start
   * - threshold controller
     - ``clk_smp``
     - 8
     - energy window, error sums (two gates), error window, magnitude,
       charge, judge state, threshold
     - a window end, a charge, a granted peak, a judgement, a threshold load
       or step

Registers that load in every cycle keep the ungated clock: the threshold
controller's sample index, energy terms and sums and grant delays, the ring
node's port registers, and every synchronizer, handshake toggle and pulse
register. A register on the receiving side of a crossing keeps its load
condition in its own logic as well as on its gate, so the crossing keeps its
qualifier, and every gate enable comes from registers of the gate's own
clock.

In the layout each clock gate stands at the centre of its registers before
the tree is built, and every leaf driver of the tree takes the smallest size
that keeps a slew of 0.2 ns at its loads at the slow corner. The skew
schedule is that of release 1.4, and a gate in front of a scheduled group is
part of that group's branch.
