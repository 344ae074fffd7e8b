Atrato-DTW interface
====================

Atrato-DTW takes one 12-bit sample stream, z-normalizes every 128-sample
sliding window, screens it against each stored query with the Keogh lower
bound and runs dynamic time warping (DTW) on the windows that survive. A
match leaves the chip as an 8-byte record on the result bus. The host loads
queries, envelopes and thresholds and reads status through an SPI port.

This note gives what is seen at the pins and in the registers, precisely
enough to verify the chip from outside. The arithmetic of the matcher is in
the section Matching arithmetic, and the specification gives the units
behind it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 133.3 MHz (7.5 ns)
   * - ``rst_n``
     - in
     - async
     - chip reset, active low
   * - ``if_clk``
     - in
     -
     - interface clock from the front end, 33 MHz (30.3 ns)
   * - ``smp_data[11:0]``
     - in
     - ``if_clk``
     - sample, two's complement
   * - ``smp_valid``
     - in
     - ``if_clk``
     - sample strobe
   * - ``res_valid``
     - out
     - ``if_clk``
     - result byte strobe
   * - ``res_data[7:0]``
     - out
     - ``if_clk``
     - result byte
   * - ``spi_sck``
     - in
     -
     - SPI clock, 20 MHz at most
   * - ``spi_csn``
     - in
     - ``spi_sck``
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - ``spi_sck``
     - SPI data in
   * - ``spi_miso``
     - out
     - ``spi_sck``
     - SPI data out
   * - ``irq``
     - out
     - ``clk``
     - interrupt, high while ``STATUS.match`` is set, or while ``STATUS.overrun`` and ``CTRL.irq_overrun`` are both set and no ``CTRL.clear`` is under way (release 1.2)
   * - ``bist_en``
     - in
     - async
     - memory self-test request, active high
   * - ``bist_done``
     - out
     - ``clk``
     - memory self-test finished
   * - ``bist_fail[9:0]``
     - out
     - ``clk``
     - memory self-test failure, one bit per macro
   * - ``test_mode``
     - in
     - static
     - 0 in operation; 1 selects scan and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - static
     - scan shift enable, 0 in operation

The three clocks are asynchronous to each other. ``test_mode`` and
``scan_en`` must be held low in operation.

The chip has six lanes (``NUM_LANES`` = 6) in three lane pairs. The
``bist_fail`` bits are assigned as follows: bits 0 to 2 are the query SRAMs
of lane pairs 0 to 2, bits 3 to 5 the envelope SRAMs of lane pairs 0 to 2,
bit 6 the sample history SRAM and bit 7 the candidate queue SRAM. Bits 8
and 9 keep the previous part's pins and are always low. In ``atrato_core``
with P lane pairs, bit p is the query SRAM of pair p, bit P + p its envelope
SRAM, bit 2P the history SRAM and bit 2P + 1 the queue SRAM.

Sample bus
----------

``smp_data`` and ``smp_valid`` are sampled on the rising edge of ``if_clk``.
Every edge with ``smp_valid`` high delivers one sample. The design is built
for one sample per microsecond (one in 33 ``if_clk`` cycles) and keeps up
with up to 2% more, where no sample is dropped either. A sample that finds
the 4-entry sample FIFO full is dropped, ``STATUS.overrun`` is set and
``OVERRUNS`` counts it. Samples are ignored while ``rst_n`` is low or its
release has not yet reached the ``if_clk`` domain, and while the memory
self-test runs. An ignored sample is not an overrun. From the self-test
request until ``bist_en`` falls, samples are discarded: they are not
numbered and cause no overrun. A sample enters the FIFO on the ``if_clk``
edge after the one that captures it, so the last sample before ``if_clk``
stops waits for the next edge.

Samples are numbered from 0, counting every sample taken into the
normalizer since the last ``rst_n``, ``CTRL.clear`` or self-test exit.
``SAMPLE_INDEX`` holds the number of the next sample.

Result bus
----------

A record is 64 bits and leaves as eight bytes on eight consecutive rising
edges of ``if_clk``, least significant byte first, with ``res_valid``
high. Records may follow each other without a gap. ``res_data`` is 0
while ``res_valid`` is low. The receiver frames records by counting bytes
from the first ``res_valid`` after reset, because a record always leaves
whole.

.. list-table:: Match record
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - query (lane) number q
   * - 59
     - query bank of the candidate
   * - 58:56
     - 0
   * - 55:32
     - DTW distance D(127, 127), 24 bits
   * - 31:0
     - end-sample number n of the matching window

The records of one candidate leave in ascending order of q. There is no
flow control, so the receiver must take a byte on every edge.

SPI port
--------

The port is SPI mode 0 (CPOL 0, CPHA 0), most significant bit first.
``spi_csn`` low frames a transfer. The chip samples ``spi_mosi`` on the
rising edge of ``spi_sck`` and also changes ``spi_miso`` just after a rising
edge: the bit that the host samples on rising edge k was launched on edge
k - 1. ``spi_miso`` is valid at most 30 ns after the launching edge, which
leaves the host 20 ns of setup at 20 MHz, and it is low outside
read data. The bit counter and shift register are reset while ``spi_csn``
is high, so a frame may end after any number of whole bytes.

.. list-table:: Frame format
   :header-rows: 1

   * - byte
     - write frame
     - read frame
   * - 0
     - command 0x02
     - command 0x03
   * - 1
     - address bits 15:8
     - address bits 15:8
   * - 2
     - address bits 7:0
     - address bits 7:0
   * - 3
     - data for the address
     - dummy byte (``spi_miso`` low)
   * - 4 onwards
     - data for the next addresses
     - data from the address, then the next addresses

The address increments by one after every data byte. It wraps from 0xFFFF
to 0x0000. A frame with any
other command is ignored until ``spi_csn`` rises. A frame that ends early
has no effect beyond the data bytes already completed. ``spi_csn`` must stay
high for at least one ``spi_sck`` period (50 ns) between frames, and
``spi_sck`` must be low when ``spi_csn`` falls or rises.

Register bytes take effect when they are written. Memory words are written
whole (see below).

Register map
------------

Multi-byte fields are little-endian. Reading the lowest byte of a counter
or of ``SAMPLE_INDEX`` copies the whole field into a snapshot, and its other
bytes are read from that snapshot. A read frame fetches each byte while the
one before it is sent, so it reads two addresses beyond the last byte it
returns. A frame that ends one or two bytes below the lowest byte of a
counter therefore takes that counter's snapshot as well. The host should
read all bytes of such a field in one frame. Unlisted addresses, among them the
thresholds, queries and envelopes of lanes that the chip lacks, read 0, ignore
writes and never set ``STATUS.refused``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x0000
     - ``CTRL``
     - RW
     - 0x02
     - bit 0 ``run``, bit 1 ``prune``, bit 2 ``bank``, bit 3 ``irq_overrun`` (release 1.2), bit 7 ``clear`` (write 1, reads 0)
   * - 0x0001
     - ``STATUS``
     - R, W1C
     - 0x09
     - bit 0 ``idle`` (R), bit 1 ``match`` (W1C), bit 2 ``refused`` (W1C), bit 3 ``fill`` (R), bit 4 ``mbist`` (R), bit 5 ``overrun`` (W1C)
   * - 0x0002
     - ``ID``
     - R
     - 0xD7
     - identification
   * - 0x0003
     - ``LANES``
     - R
     - 6
     - ``NUM_LANES``
   * - 0x0004 to 0x0007
     - ``FLOOR``
     - RW
     - 1
     - variance floor, 32 bits; a window is flat when V is at most max(``FLOOR``, 1)
   * - 0x0010 to 0x0011
     - ``OVERRUNS``
     - R
     - 0
     - samples dropped at the sample FIFO, saturating
   * - 0x0012 to 0x0013
     - ``CAND_DROPS``
     - R
     - 0
     - surviving windows that are not swept by the DTW lanes, saturating
   * - 0x0014 to 0x0015
     - ``REC_DROPS``
     - R
     - 0
     - match records dropped by the reporter, saturating
   * - 0x0016 to 0x0017
     - ``CANDIDATES``
     - R
     - 0
     - candidates started in the DTW lanes, wrapping
   * - 0x0018 to 0x0019
     - ``FLAT_WINDOWS``
     - R
     - 0
     - windows found flat, saturating
   * - 0x001C to 0x001F
     - ``SAMPLE_INDEX``
     - R
     - 0
     - number of the next sample
   * - 0x0100 + 0x40 b + 4 q, q < 6
     - ``THRESH[b][q]``
     - RW
     - 0
     - threshold T of query q in bank b, 24 bits in bytes 0 to 2; byte 3 reads 0
   * - 0x4000 + 0x400 p + 4 a, p < 3
     - ``QUERY[p][a]``
     - RW when open
     -
     - query SRAM word a of lane pair p
   * - 0x8000 + 0x800 p + 8 a, p < 3
     - ``ENV[p][a]``
     - RW when open
     -
     - envelope SRAM word a of lane pair p

``CTRL.run`` starts a screening pass for every window that follows.
Clearing it stops new passes and lets the queue and the DTW lanes drain.
``CTRL.prune`` set enables pruning; with it clear every window survives for
every query. ``CTRL.bank`` selects the query bank for the passes that start
after it is written. Writing 1 to ``CTRL.clear`` empties the queue, the DTW
lanes and the reporter and restarts the normalizer's fill phase (see Resets).
The counters, ``STATUS.overrun`` and ``SAMPLE_INDEX`` are cleared too.
``CTRL.irq_overrun`` set lets an overrun raise ``irq`` (release 1.2, below).
Every write to ``CTRL`` writes ``prune``, ``bank`` and ``irq_overrun``, one
that sets ``clear`` included, so firmware that clears with 0x82 also turns
``irq_overrun`` off, and 0x8A clears and keeps it. The self-test leaves
``prune``, ``bank`` and ``irq_overrun`` as they are. During the self-test a
``CTRL`` write still writes ``prune``, ``bank`` and ``irq_overrun``; a 1 in
``run`` is refused and flagged, and ``run`` stays 0.

``STATUS.idle`` is 1 when no screening pass is running, no candidate is
held, queued or swept, the reporter holds no result, and the result FIFO is
empty. ``STATUS.match``
is set when a record enters the result FIFO and is cleared by writing 1 to
it. A set and a clear in the same cycle leave it set. ``STATUS.refused`` is
set by every refused access (below). ``STATUS.fill`` is 1 during the fill
phase. ``STATUS.mbist`` is 1 from the self-test request until ``bist_en``
falls. Right after ``rst_n``, the first frame reads ``STATUS`` as 0x09, with
``idle`` and ``fill`` set.

Interrupt
---------

``irq`` is the output of one ``clk`` register, so it never glitches, and it
changes in the same ``clk`` cycle as the register bits that it follows. In
release 1.2 it is high while ``STATUS.match`` is 1, or while
``STATUS.overrun`` and ``CTRL.irq_overrun`` are both 1 outside the one cycle
of a clear described below. In release 1.1 it is
high while ``STATUS.match`` is 1, and ``CTRL`` bit 3 ignores writes and reads
0. With ``irq_overrun`` at 0, release 1.2 behaves at every pin exactly as
release 1.1.

The overrun term of ``irq`` ends when any of these happens:

- a write of 1 to ``STATUS.overrun``, in the cycle in which the bit reads 0;
- a write to ``CTRL`` with ``irq_overrun`` at 0, in the cycle in which the
  bit reads 0;
- a write to ``CTRL`` with ``clear`` set, one ``clk`` cycle before
  ``STATUS.overrun`` reads 0. The term stays off while the clear is under
  way, so a write of 0x88 or 0x8A over a set ``STATUS.overrun`` raises no
  pulse on ``irq``. A later overrun sets ``STATUS.overrun`` and ``irq``
  again.

Firmware tells the two releases apart by writing ``CTRL`` with bit 3 set and
reading it back: release 1.2 returns the bit, release 1.1 returns 0.

Query and envelope memories
---------------------------

Each lane pair p (lanes 2p and 2p + 1) has a query SRAM of 256 x 32 bits
and an envelope SRAM of 256 x 64 bits. The word address a is {bank, i}: bit
7 is the query bank and bits 6:0 the sample position i (0 to 127). The
values are signed 16-bit numbers in the same Q4.11 format as the normalized
samples.

.. list-table::
   :header-rows: 1

   * - memory
     - bits 15:0
     - bits 31:16
     - bits 47:32
     - bits 63:48
   * - ``QUERY[p][a]``
     - q of lane 2p at i
     - q of lane 2p + 1 at i
     -
     -
   * - ``ENV[p][a]``
     - U of lane 2p at i
     - L of lane 2p at i
     - U of lane 2p + 1 at i
     - L of lane 2p + 1 at i

U and L are the upper and lower envelope of the query over the band, U[i] =
max(q[j]) and L[i] = min(q[j]) for j from max(0, i - 6) to min(127, i + 6).
The host computes them, and the screening pass prunes no true match only when
they are computed so.

The memories are open to the host while ``CTRL.run`` is 0, ``STATUS.idle``
is 1 and no self-test runs. Records still in the result FIFO must leave
first, which needs ``if_clk``. The bytes of a word collect in a write buffer,
and the whole word is written to the SRAM when its highest byte is written.
A word written in part keeps the buffer's earlier bytes in its other bytes,
so the host should write whole words in ascending order. Each byte is
accepted or refused on its own. A refused byte does not enter the write
buffer, so a word whose highest byte is taken keeps the buffer's older bytes
where bytes were refused. Every byte read
reads its word from the SRAM. When the memories are not open, a memory write
is dropped, a memory read returns 0, and ``STATUS.refused`` is set.

Matching arithmetic
-------------------

All quantities are integers, and the model and the chip agree bit for bit.
Shifts of negative numbers round towards minus infinity.

Window. Window n holds samples n - 127 to n and exists for every n of at
least 127 after the fill phase. Its running sums are S1 = sum x (19 bits)
and S2 = sum x^2 (30 bits).

Normalization. V = 128 S2 - S1^2. The window is flat when V is at most
max(``FLOOR``, 1); it is counted in ``FLAT_WINDOWS`` and not screened.
Otherwise, with m the largest integer for which V 4^m < 2^36:

- s = floor(sqrt(V 4^m)), which lies in [2^17, 2^18)
- R = floor(2^34 / s)
- z_i = clamp((128 x_i - S1) R >> (23 - m), -32768, 32767) for the window's
  samples x_0 (oldest) to x_127

Screening. For each lane q with envelope U, L of the pass's bank:

- d_i = max(z_i - U[i], L[i] - z_i, 0)
- LB_q = min(2^24 - 1, sum over i of (d_i^2 >> 14))

The window survives for lane q when ``CTRL.prune`` is 0 or LB_q is at most
``THRESH[bank][q]``. The pass mask M holds one bit per lane, and the key of
a surviving window is the smallest LB_q over the lanes in M. Lane q is
alive at the end of a pass when ``CTRL.prune`` is 0 or the same sum over
elements 0 to 123 alone is at most ``THRESH[bank][q]``.

Diagonal distance. For a window c and the query q of lane q in the pass's
bank, E_q(c) = sum over i of (\|c_i - q_i\| >> 7), at most 65,408. It is 0 exactly
when every cost(i, i) is 0, so that D(127, 127) is 0 on lane q. It breaks
ties between equal keys.

DTW. With candidate c (the window's z values) and query q of the candidate's
bank, INF = 2^24 - 1 and cost(i, j) = (c_i - q_j)^2 >> 14:

- D(i, j) = INF outside the band \|i - j\| <= 6 and outside 0 <= j <= 127
- D(0, 0) = cost(0, 0)
- D(i, j) = min(INF, cost(i, j) + min(D(i, j - 1), D(i - 1, j - 1), D(i - 1, j)))

A record is made for lane q when bit q of the candidate's pass mask is set
and D(127, 127) is at most ``THRESH[bank][q]``, read when the sweep ends.

Candidate selection
-------------------

The queue has two slots of 128 words. Every screening pass writes its z
values into a free slot. A slot is held, queued, being swept, or free. A
surviving window whose pass found no free slot is dropped.

While the DTW lanes are idle, the queue keeps the best window of a run of
survivors:

- The first survivor is held, and its window starts the run.
- A later survivor with the same pass mask and the same bank replaces the
  held window if its key is smaller. With equal keys it replaces the held
  window if its diagonal distance is smaller and either its distance is 0
  or the held window's distance was measured on every lane of the mask. It
  is dropped otherwise.
- A survivor with another pass mask or another bank starts the held window
  in the DTW lanes and is queued behind it.
- The held window is started when a window fails the screen or is not
  screened (flat, or ``CTRL.run`` is 0), or at the latest with the verdict of
  the window six after the run's first. The verdict of the window six after
  the run's first is compared first, so the window it starts may be that
  one. While ``CTRL.run`` is 0 it is also started as soon as no pass is in
  flight, because no later window may come.

The queue takes verdicts and windows without a pass in window order.

Diagonal distances are measured only in a pass during which no candidate
is swept, from its start to its verdict. Such a pass measures its own
window and the window of the pass before, if that pass found a slot. Every
lane alive at the end of the pass before is measured, and a window's
diagonal distance is the smallest E_q over the measured lanes q of its pass
mask, or 65,535 where none of them was measured. The lane a query is loaded on
therefore does not decide which window of a run is kept.

The held window keeps the distance last measured for it, and whether that
measure covered every lane of its pass mask.

While the DTW lanes are busy, a survivor that found a free slot is queued,
and the queued window starts in the cycle after the sweep ends. Every
survivor that is not swept is counted in ``CAND_DROPS``. A sweep takes
1,664 core cycles.

Results
-------

The reporter writes the records of a candidate into a 8-entry result FIFO
towards ``if_clk``, one per core cycle. While the FIFO is full it holds the
record. If the next candidate's results arrive while it still holds records,
those records are dropped and counted in ``REC_DROPS``. One record leaves
every 8 ``if_clk`` cycles.

Memory self-test
----------------

A rising edge of ``bist_en`` (synchronized to ``clk``) starts the self-test.
``CTRL.run`` is cleared, and the test waits until ``STATUS.idle`` is 1, so
records still in the result FIFO must leave first, which needs ``if_clk``.
It then runs March C- on every macro, then on port B of the two two-port
macros, in 5,144 core cycles (38.6 us) from ``bist_en``. ``bist_fail[k]``
rises at the first mismatch on macro k, and ``bist_done`` rises when the
test ends, on the 5,143rd rising ``clk`` edge after ``bist_en`` rises on an
idle chip (one edge later where the synchronizer misses the first). Both
hold
until ``bist_en`` falls, which ends the self-test (also one that has not
finished) and clears them. A self-test stopped before its end never raises
``bist_done``. While ``STATUS.mbist`` is 1, writes that set
``CTRL.run`` and memory accesses are refused and flagged. The test
overwrites every macro, so queries and envelopes must be loaded again after
it, and the normalizer restarts with a fill phase. ``CTRL.run`` stays 0
after the self-test, also after one that was stopped, and every macro works
normally again once it is loaded, without ``rst_n``. ``bist_en`` held high
through ``rst_n`` starts a self-test when the reset ends.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
     - after release
   * - ``rst_n`` low
     - every register in every domain; asserts at once, and ``spi_miso`` is low from then to the end of the frame
     - 100 ns
     - the first ``clk`` and ``if_clk`` edges after two synchronizer edges run; the SPI port waits for ``spi_csn`` high
   * - ``spi_csn`` high
     - SPI bit counter and shift register
     - 50 ns
     - the next falling edge of ``spi_csn`` starts a frame
   * - ``CTRL.clear``
     - queue, DTW lanes, reporter results not yet in the result FIFO, normalizer sums, counters
     - one write
     - fill phase
   * - self-test exit
     - as ``CTRL.clear`` but for the counters and ``STATUS.overrun``; memory contents are lost. ``bist_en`` falling before the test has run also ends it; the held, queued and swept candidates are discarded and not counted in ``CAND_DROPS``
     - ``bist_en`` high for 2 ``clk`` cycles
     - fill phase

After ``rst_n`` rises, the SPI logic stays in reset until ``spi_csn`` has
been seen high, so a transfer cut by the reset is ignored to its end. The
first frame must start at least 100 ns after ``rst_n`` rises, with
``spi_csn`` high in that time; a frame that starts earlier may be ignored
whole. Records
already in the result FIFO leave whole after ``CTRL.clear``.

Fill phase. The normalizer's sums restart at zero and the next 128 samples
(numbers 0 to 127) are taken with no window, because the history holds no
valid samples. The first window is number 127. ``STATUS.fill`` is 1 from the
reset until sample 127 is taken and 0 from then on. A ``CTRL.clear`` or a
self-test exit starts the fill phase again at sample 0, also when it comes
in a fill phase or while the normalizer waits for a sample.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - memory access and lane reads of the same SRAM
     - the access is refused and flagged unless ``CTRL.run`` is 0 and ``STATUS.idle`` is 1
   * - ``CTRL.run`` cleared with a candidate in flight
     - the pass, the held, queued and swept candidates finish and report; no pass starts
   * - ``CTRL.run`` written 0 and then 1 between two windows, with a window held
     - the held window starts once no pass is in flight, and the windows after the 1 are screened and selected as usual
   * - ``CTRL.bank`` written with candidates pending
     - each pass and its candidate keep the bank read at the start of the pass, and its record carries it
   * - threshold written during a pass or sweep
     - the order is free: the value present at the compare is used
   * - ``FLOOR`` written while a window waits for its pass
     - the window keeps the verdict of its flat test, which comes within 60 core cycles after its last sample is taken; the write applies from the next window on
   * - ``bist_en`` during traffic
     - ``CTRL.run`` is cleared, the traffic drains, then the test runs
   * - ``CTRL.run`` set during the self-test
     - refused and flagged
   * - ``STATUS.match`` set and cleared in one cycle
     - stays set
   * - ``STATUS.overrun`` set and cleared in one cycle
     - stays set, and so does the overrun term of ``irq``
   * - a dropped sample in the cycle of a ``CTRL.clear``
     - ``STATUS.overrun`` stays set, and ``OVERRUNS`` reads 0, because the clear sets every counter to 0 in that cycle
   * - ``CTRL`` written with ``irq_overrun`` and ``clear`` over a set ``STATUS.overrun``
     - ``irq`` shows no overrun term; ``STATUS.overrun`` reads 0 a cycle later
   * - ``rst_n`` during an SPI frame
     - the rest of the frame is ignored, and ``spi_miso`` stays low to its end
   * - ``rst_n`` during a record on the result bus
     - the record is cut, and the bus is idle until the next record
   * - ``CTRL.clear`` during a record on the result bus
     - the record and those already in the result FIFO leave whole
