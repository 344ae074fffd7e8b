Atrato-DTW specification
========================

Atrato-DTW is a streaming similarity matcher. It takes one 12-bit vibration
stream at 1 MS/s, z-normalizes every 128-sample sliding window, screens the
window against each stored query with the Keogh lower bound and runs full
dynamic time warping (DTW) on the windows that survive. A match leaves the
chip as a 64-bit record on the result bus. The host loads queries, envelopes
and thresholds through an SPI port.

The chip is built in IHP SG13G2 as one flat layout with its pad ring. It has
64 pads, 8 SRAM macros and about 35,400 cells, and the core runs at
133 MHz, which is 133 times the sample rate. What is seen at the pins and in
the registers, including the bit-exact arithmetic, is given in the note
"Atrato-DTW interface". This note gives the units behind it, their timing
and the physical plan.

========================================= ==================================================
item                                      name
========================================= ==================================================
sign-off level (flat, with the pad ring)  ``atrato``
top module with pads, core module         ``atrato_chip``, ``atrato_core`` (instance ``u_core``)
lane count                                ``NUM_LANES`` = 6, even, 6 to 10 must elaborate
lane pairs, SRAM macros                   ``NUM_LANES/2`` = 3, ``NUM_LANES + 2`` = 8
modes                                     ``func``, ``mbist``, ``shift``
power virus and throughput run            bench run with plusarg ``+test=virus``
========================================= ==================================================

Data flow
---------

One sample arrives every 133 core cycles, and each sample ends a new
window. The data flow for one sample is as follows:

1. The sample is captured on ``if_clk`` and crosses to ``clk`` through a
   4-entry asynchronous FIFO.
2. The normalizer writes it into the history SRAM, updates the running sums
   and computes the inverse deviation of the new window while the previous
   window's pass is still running.
3. A pass reads the 128 window samples back and broadcasts their normalized
   values z_i, one per cycle, to all screening lanes and to the candidate
   queue.
4. Each screening lane accumulates its lower bound and gives a verdict at
   the end of the pass. The queue keeps the z values of a surviving window
   in one of its two slots.
5. The DTW lanes sweep the queued candidate against all queries in 1,664
   cycles.
6. The reporter compares each distance with its threshold and writes a
   record per match into the result FIFO, which sends it out on ``if_clk``.

The screen keeps up with the sample rate. The DTW lanes take about 12.5 sample
times per candidate, and the queue chooses which survivors they sweep.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period in the SDC
     - source
     - logic
   * - ``clk``
     - 7.5 ns (133.3 MHz), limit 7.518 ns
     - pad, middle of the north edge
     - normalizer, lanes, queue, reporter core side, register file, MBIST
   * - ``if_clk``
     - 30.3 ns (33 MHz)
     - pad on the interface edge
     - sample capture and FIFO write, result FIFO read and output registers
   * - ``spi_sck``
     - 50 ns (20 MHz)
     - pad
     - SPI bit counter, shift registers, holding registers
   * - ``scan_clk``
     - 50 ns (20 MHz)
     - ``clk``, ``if_clk`` and ``spi_sck`` pads together
     - every scan flop, shift mode only

The three functional clocks are asynchronous to each other. Uncertainty is
250 ps for setup and 50 ps for hold on all clocks, and the derate is 5%
early and late. Setup is signed off at the slow corner (1.08 V, 125 C) and
hold at the slow and fast corners. Core skew is held within 0.6 ns, and any
later move of a clock buffer must keep it there.

Core cycle budget
~~~~~~~~~~~~~~~~~

We design each core stage for the logic that is left at the slow corner:

================================================ =======
item                                             ns
================================================ =======
period                                           7.50
setup uncertainty                                -0.25
5% derate on the remaining 7.25 ns               -0.36
left for clock-to-output, logic, wire and setup  6.89
================================================ =======

About 6.9 ns per stage is the figure used for pipelining. The DTW
loop (one 24-bit saturating add and one two-way minimum) was estimated at 5.5
to 6 ns and is the tightest stage in the design.

SRAM read path
~~~~~~~~~~~~~~

The macros' clock-to-output is 5.2 to 5.4 ns at the slow corner, or up to
5.7 ns with the late derate. With the wire to the capture register and its
setup a read takes about 6.2 ns of the 6.9 ns, which leaves no time for
logic in the same cycle. All SRAM outputs are registered at the macro pins,
which gives a read latency of two cycles (a read presented at cycle t is in
``rdata`` at t+2). Each address and enable pin is driven from a register
within about 100 um of the macro with no logic in between.

SRAM hold
~~~~~~~~~

The macro inputs need 0.85 to 1.1 ns of hold at the slow corner, the data
pins of the 256x64 the most. A flip-flop next to the macro gives about
0.34 ns, and each address, enable and functional data pin needs one or two
delay cells to make up the difference. We keep their number down as follows:

- Bit masks are tied high, because all writes are whole words.
- The MBIST data of each macro comes from one background bit. The BIST data
  pins share one register and one delay chain.
- Data pins are exempt from the 100 um rule, since their setup has over
  6 ns of slack and the delay cells can sit between the register and the pin.

The flow is expected to add about 2,500 hold cells (about 0.04 mm2) after
the floorplan. They raise the utilization by about 1.5%.

Units
-----

Sample input
~~~~~~~~~~~~

``smp_data`` and ``smp_valid`` are captured on the rising edge of ``if_clk``
and written into a 4-entry Gray-pointer FIFO to ``clk``. A sample that finds
the FIFO full is dropped, and an overrun toggle carries the event to
``clk``, where it sets ``STATUS.overrun`` and counts ``OVERRUNS``. The FIFO
read side is show-ahead, and the normalizer pops a sample only when it can
finish that sample's window in time. Samples that arrive faster wait in the
FIFO and overrun there.

Normalizer
~~~~~~~~~~

The normalizer contains the history SRAM (two-port 256x16), the running
sums, the inverse square root and the z pipeline. For each new sample x_n it
does the following:

- Port A writes x_n and, in another cycle, reads the sample x_(n-128) that
  leaves the window.
- S1 (19 bits, signed) and S2 (30 bits, unsigned) are updated. S2 needs 30
  bits because 128 samples of -2048 give exactly 2^29.
- V = 128 S2 - S1^2 (37 bits, signed) is formed. A window with V at or below
  max(``FLOOR``, 1) is flagged flat, counted and gets no pass.
- A sequential unit normalizes V by 4^m, takes its square root one result
  bit per cycle (18 cycles) and divides 2^34 by it one quotient bit per cycle
  (18 cycles). The flat test has a cycle of its own, because the 37-bit
  compare with ``FLOOR`` takes most of a period. From the sample's arrival
  to a window ready for its pass takes at most about 90 cycles, inside the
  130-cycle pass slot, and the work runs while the previous window's pass is
  on the bus.
- The pass reads the 128 window samples through port B, one per cycle, and
  forms z_i = (128 x_i - S1) R, shifted and clamped to Q4.11 (16 bits), in
  two multiplier stages.

The exact arithmetic is given in "Atrato-DTW interface", section Matching
arithmetic.

A pass takes 128 cycles, and consecutive passes are separated by at least 2
idle cycles. A pass thus needs 130 cycles per window, and a sample
source that runs 2% fast gives a new window every 133/1.02 = 130.4 cycles,
which the screen keeps up with.

A window that follows the fill phase but gets no pass (flat, or ``CTRL.run``
is 0) is announced by a one-cycle ``window_skip`` pulse. The queue treats it
as a window that failed the screen.

Fill phase. After ``rst_n``, ``CTRL.clear`` and MBIST exit, the history SRAM
holds no valid samples (unknown after power-up, zeros after MBIST). The sums
restart at zero, the sample number restarts at 0, and the next 128 samples
are written and summed with no window. ``STATUS.fill`` is 1 from the reset
until sample 127 is taken, so ``STATUS`` reads 0x09 (``idle`` and ``fill``)
right after ``rst_n``. The first window is number 127. Without the fill
phase, unknown words would reach V after power-up, and after MBIST a DC
input would give a negative V and flag every later window flat.

Broadcast and pass bus
~~~~~~~~~~~~~~~~~~~~~~

The pass bus leaves registers in the normalizer and reaches each lane pair
and the queue through one register stage at each receiver, placed beside it.
Inside a pair everything is one cycle later than at the normalizer.
The pass bus and the DTW bus are the longest nets in the chip and are routed
on Metal5.

.. list-table:: Pass bus
   :header-rows: 1

   * - signal
     - meaning
   * - ``pass_read``, ``pass_read_index[6:0]``, ``pass_read_bank``
     - envelope read for position i, two cycles before the z of that i, so
       that U and L arrive in ``rdata`` in the same cycle as z
   * - ``pass_valid``, ``pass_index[6:0]``, ``pass_z[15:0]``
     - z_i of the current pass, i = 0 to 127 on consecutive cycles
   * - ``pass_first``, ``pass_last``
     - i = 0, i = 127, qualified by ``pass_valid``
   * - ``pass_bank``
     - ``CTRL.bank`` latched at the pass start, constant during the pass
   * - ``pass_end[31:0]``
     - end-sample number n of the window, constant during the pass
   * - ``window_skip``
     - one-cycle pulse for a window that gets no pass

Screening lanes
~~~~~~~~~~~~~~~

There is one screening lane per query, and all lanes run in lockstep. Lane q
reads U and L at position i of the pass bank from its pair's envelope SRAM,
forms the distance of z_i outside [L, U], squares it in a pipelined 17x17
squarer and adds it into a 24-bit saturating lower bound. The bound is ready
4 cycles after ``pass_last`` reaches the lane.

The pair compares each bound with the threshold of its lane in the pass
bank. Thresholds are held per bank, and a bank switch does not apply new
thresholds to a pass that started on the other bank.

Verdict signals (pair to queue, registered):

========================= ==========================================================
signal                    meaning
========================= ==========================================================
``verdict_valid``         one-cycle pulse, in the same cycle in all pairs
``verdict_mask[1:0]``     lane survives: ``CTRL.prune`` is 0 or LB <= T[pass_bank][lane]
``verdict_bound[47:0]``   {LB lane 1, LB lane 0}
``verdict_early[1:0]``    lane alive: ``CTRL.prune`` is 0 or the LB of elements 0 to 123 <= T[pass_bank][lane], loaded at ``pass_last``
========================= ==========================================================

The verdict latency is 7 cycles from ``pass_last`` at the normalizer output
to the queue's registered ``verdict_valid``: the pair's input register, the
screening lane's 4 cycles and the pair's verdict register, plus the queue's
input register. In the queue's own cycles it is 6 (``VERDICT_LATENCY``), and
an assertion checks that every verdict is in before its pass's delayed last
write. The queue concatenates the masks and
bounds of all pairs, lane 0 in the lowest bits.

Candidate queue
~~~~~~~~~~~~~~~

The queue SRAM (two-port 256x16) holds two slots of 128 words (slot in
address bit 7, position in bits 6:0). Each slot is free, written, held,
queued or swept. Each pass writes its z values into a free slot through port
A while it is screened, and the DTW lanes read the swept slot through port B.

The write data and address are delayed by the verdict latency. The slot for
pass n+1 is then chosen when its delayed z_0 arrives, after the verdict of
pass n is known. Without the delay, pass n+1 would start writing 2 to 5
cycles after the end of pass n, into the slot that pass n still holds.

The selection of survivors follows "Atrato-DTW interface", section Candidate
selection. Neighbouring windows of a true match all survive, because the
envelope covers a shift of up to 6 samples. While the DTW lanes are idle the
queue holds the best window of a run and starts it when the run
ends or 6 windows after the first survivor. Bounds are compared only
between survivors with the same pass mask and the same pass bank, so a
bank switch inside a run starts the held window and queues the new one.
Bounds of survivors with different masks are never compared, but a
survivor that finds both slots taken is dropped whatever its query. Each
survivor that is not swept pulses ``cand_drop`` once and is counted in
``CAND_DROPS``.

The key ties at 0 for every window whose shift the envelope covers, so the
first window of such a run is the one shifted furthest from the match. Equal
keys are therefore told apart by the diagonal distance over the lanes of the
pass mask, and only in a pass during which the DTW lanes stay idle, where
the query port and port B are free. Every lane in ``verdict_early`` of the
pass before is summed, and a window's distance is the smallest sum over the
summed lanes of its mask. Each lane's sum is exact over its whole range (at
most 128 x 511 = 65,408, in 16 bits), so the window with the smaller sum is
kept however far both are from the query, and a sum of 0 means D = 0 on that
lane.

The lanes are summed as follows:

- When a pass starts, the queue latches the lanes (``diag_select``). At
  stage 0 of the z write delay it asks their pairs for q_i (``diag_read``,
  ``diag_index``), and each such pair returns the query of both its lanes
  three cycles later on ``diag_query``, 16 bits a lane, with the lanes not
  asked for at 0 (``diag_take``). The queue keeps q_i of every lane.
- At stage 1 port B reads position i of the slot of the pass before.
- At stage 4 every lane adds \|z_i - q_i\| >> 7 to two 16-bit sums, for the
  pass's window and for the window of the pass before. In a pass that reads
  no query the sums see 0 in place of z_i and port B's data, so that they do
  not toggle with the pass or with the sweeps' reads.
- The lanes, the slot of the pass before and the idle flag move along in
  copies that each hold until the next pass has passed their stage, and the
  sums hold until the verdict, which comes three cycles after stage 4 of
  element 127. One cycle before it the sums meet the pass mask: each
  window's distance is the smallest sum over the summed lanes of the mask
  (65,535 where none was summed), and the window is complete when every lane
  of its mask was summed.
- Each slot keeps its window's distance and complete flag. At a verdict the
  held window's are the ones just read back if it is the window of the pass
  before, else the stored ones.

In a stream whose bounds exceed their thresholds within elements 0 to 123 no
lane is alive, and no diagonal read is made.

With ``CTRL.run`` at 0 the held window starts as soon as no pass is in
flight. A pass counts from its start in the normalizer, whose busy flag the
queue takes, because the normalizer reads ``CTRL.run`` a cycle before the
queue's own copy falls and the pass reaches the queue's inputs several
cycles later.

A queued candidate carries its end-sample number (32 bits), its pass mask
and the bank latched at its pass start. The queue presents them as
``done_end``, ``done_mask`` and ``done_bank``, captured when the final cell
of a sweep is issued and held until the next final cell.

DTW lanes
~~~~~~~~~

There is one DTW lane per query, and all lanes run in lockstep. The band is
swept row by row, 13 cells a row (j = i-6 to i+6, column k = 0 to 12), one
cell per cycle. A candidate takes 128 x 13 = 1,664 cycles, and the next
candidate starts in the cycle after the last cell.

.. list-table:: DTW bus (queue to all pairs, from registers)
   :header-rows: 1

   * - signal
     - meaning
   * - ``dtw_read``, ``dtw_read_addr[7:0]``
     - query SRAM read of word {bank, j}, two cycles before the cell, for
       in-range j only
   * - ``dtw_valid``
     - a cell (i, j) is computed in this cycle
   * - ``dtw_c[15:0]``
     - candidate value c_i, read from queue port B once per row
   * - ``dtw_k[3:0]``
     - column k in the band (j = i - 6 + k)
   * - ``dtw_first_row``
     - i = 0
   * - ``dtw_in_range``
     - 0 <= j <= 127
   * - ``dtw_final``
     - the cell (127, 127)

Each lane computes the cost (c_i - q_j)^2 >> 14 two stages ahead. The
partial minimum P = min(D(i-1, j-1), D(i-1, j)) comes one stage early from a
13-entry row buffer. The loop is then only D = sat(cost + min(D_prev, P)),
where D_prev is the previous cycle's D, or infinite at k = 0. D is 24 bits
and saturates at INF = 2^24 - 1. Out-of-band and out-of-range cells are
infinite, except D(-1, -1) = 0.

In row 0 the row buffer still holds the last row of the previous candidate.
P is forced by a mux in row 0 instead, to 0 at k = 6 (j = 0) and to infinite
elsewhere. Without D(-1, -1) = 0 the cell D(0, 0) would saturate, and with
it all later cells.

DTW result signals (pair to reporter, registered):

========================= ==========================================================
signal                    meaning
========================= ==========================================================
``dtw_done``              one-cycle pulse, in the same cycle in all pairs
``dtw_distance[47:0]``    {D lane 1, D lane 0} = D(127, 127)
========================= ==========================================================

``dtw_done`` is asserted 7 cycles after the queue issues the final cell. Any
latency below 1,664 cycles works, because the queue holds the candidate's
metadata until the next final cell is issued.

From release 2.0 the ``clk`` domain is gated. Every gate is the kit's
latch-based gate with a test enable (``sg13g2_slgcp_1``) behind the module
``atrato_clock_gate``, with ``scan_en`` on its test enable, and drives 8 to
64 flip-flops. Its enable comes from a flip-flop of its own unit, or a short
cone after one, and is high in every cycle in which one of its registers
may change: the loads, every synchronous clear (``flush``), a pulse falling
back and a pipeline draining to its last output. Pulse registers, state
machines, their counters, ``CTRL.run`` and ``CTRL.clear`` stay on the free
clock. The gates follow the units' activity:

========================================= ===================================================================
bank                                      gate open
========================================= ===================================================================
DTW lane stages and row buffer            a candidate in flight in the lane (announced by the queue a cycle
                                          early and registered in each pair) until its last result
screening lane stages and bound           a cycle before a window's first element until the verdict has
                                          seen ``out_valid`` fall
pair bus, reply, bound and write data     their loads: a DTW cell, a pass element, a host reply, a verdict,
                                          an open host window
SRAM read and access registers            a cycle after each access of the macro
per-macro self-test stages                from two cycles before the self-test bus moves until four after
                                          it is idle again
self-test controller bus                  the self-test running, and five cycles after ``mbist_active`` falls
normalizer and inverse square root        a sample arriving, the steps of its window, and ``flush``
queue slots, keys and write delay line    a window taken, a verdict, a candidate's final cell
result FIFO words                         a write of that word
FLOOR, thresholds, host address and data  an SPI write to that byte, or a host request
========================================= ===================================================================

Reporter and result FIFO
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Result signals (to the reporter)
   :header-rows: 1

   * - signal
     - meaning
   * - ``result_valid``
     - ``dtw_done`` of pair 0
   * - ``result_distance[NUM_LANES*24-1:0]``
     - D(127, 127) of all lanes, lane 0 in bits 23:0
   * - ``result_mask``, ``result_bank``, ``result_end[31:0]``
     - the queue's ``done_mask``, ``done_bank`` and ``done_end``
   * - ``thresholds[2*NUM_LANES*24-1:0]``
     - {bank 1 lanes N-1 to 0, bank 0 lanes N-1 to 0}
   * - ``record_written``, ``record_drop``
     - one pulse per record written into the FIFO, or dropped

For each lane q with bit q of the mask set and D(127, 127) at most
T[bank][q], the reporter writes one record into an 8-entry asynchronous
FIFO (Gray pointers), in ascending order of q and one per core
cycle. The record layout is given in "Atrato-DTW interface", section Result
bus. On the ``if_clk`` side a serializer sends each record as eight bytes.

At most ``NUM_LANES`` records are made per 1,664 core cycles (12.5 us), and
one leaves every 8 ``if_clk`` cycles (242 ns). Six records leave in under
1.5 us. The FIFO fills only while ``if_clk`` is stopped or slow. The reporter
then holds the record, and drops the records it still holds only when the
next candidate's results arrive. The 8 entries hold the records of one
whole candidate at six lanes, with two to spare. Bits 58:56 of a record are
always 0 and are not stored, so each entry is 61 bits wide.

``STATUS.match`` is set when a record enters the FIFO and is cleared by
writing 1 to it. A set and a clear in the same cycle leave it set.

In release 1.2, ``irq`` is the output of a register of its own, which loads
the next state of ``STATUS.match``, ``STATUS.overrun`` and
``CTRL.irq_overrun``. It is therefore high in exactly the cycles in which
``STATUS.match`` is 1, or ``STATUS.overrun`` and ``CTRL.irq_overrun`` are
both 1, and it cannot glitch when one term falls as the other rises. The
overrun term is held off in the cycle in which a ``CTRL.clear`` is
registered, one cycle before ``STATUS.overrun`` clears, so a write of
``irq_overrun`` and ``clear`` together raises no pulse. With
``irq_overrun`` at 0 every pin behaves cycle for cycle as in release 1.1,
where ``irq`` is the output of the ``STATUS.match`` register. The change was
made in the metal layers of release 1.1 on its spare cells, and the two new
flip-flops are not in the scan chains.

SPI port and register file
~~~~~~~~~~~~~~~~~~~~~~~~~~

The port is SPI mode 0. MOSI is sampled and MISO launched on the rising edge
of ``spi_sck``. A falling-edge launch would leave 25 - 20 = 5 ns for the
chip's output against the 20 ns output delay, where the rising edge leaves
30 ns. A mode 0 host changes MOSI and CSN after the falling edge, so their
20 ns input delay counts from the falling edge and leaves 25 - 20 = 5 ns to
the capturing rising edge at a 50% duty cycle, with the latency of the
``spi_sck`` tree added to it.

Only the bit counter and the shift registers are reset by ``spi_csn`` high.
The receive holding register, its start flag and both toggles are reset by
``rst_n`` only. A rising ``spi_csn`` then makes no toggle edge, and the
last byte of a frame is delivered even when ``spi_csn`` rises right after
its last edge. After ``rst_n`` the frame logic stays in reset until
``spi_csn`` has been seen high. A transfer cut by the reset is ignored to its
end instead of being misframed.

The register file is in the ``clk`` domain. Each complete byte is handed over
by the receive toggle together with a start flag that marks the first byte
of a frame. In a read frame each received byte from the second address byte
on starts a read of the next address, and the answer goes back behind the
transmit toggle to be shifted out at the next byte boundary. Each read thus
has one byte time (400 ns) to cross into ``clk``, be served and cross back.
The dummy byte gives the first read that time.

The register map and frame format are given in "Atrato-DTW interface".
Memory words are collected in a 64-bit write buffer and written when their
highest byte arrives. The pair returns host read data 4 cycles after the
read pulse. The host owns the query and envelope memories only while
``CTRL.run`` is 0, ``STATUS.idle`` is 1 and MBIST is not active, because the
lanes read these single-port macros in each cycle until they drain. An access
at any other time is refused and sets ``STATUS.refused``.

``LANES`` reads 6. The thresholds of queries 6 and 7 of each bank have no
registers behind them, and their addresses read 0 like any unlisted address.

MBIST
~~~~~

One March C- sequencer (10 operations per word) drives all macros in
parallel through the macros' BIST ports. Each macro has its own access stage
(address, data and control registers) and comparator placed beside it, and
the comparator checks a read three cycles after the sequencer issues it.
The sequence is as follows:

1. A rising ``bist_en``, synchronized to ``clk``, sets ``STATUS.mbist`` and
   clears ``CTRL.run``.
2. The sequencer waits for ``STATUS.idle``, so records still in the result
   FIFO must leave first, which needs ``if_clk``. From the request until
   ``bist_en`` falls the normalizer takes and discards samples: they are not
   numbered and cause no overrun. It makes no SRAM access.
3. March C- runs on port A of all eight macros (2,560 cycles), then on port B
   of the history and queue macros (2,560 cycles). With the settle time,
   the mode changes and the pipeline a run takes 5,144 cycles (38.6 us)
   from ``bist_en`` to ``bist_done``.
4. ``bist_fail[k]`` rises at the first mismatch on macro k and
   ``bist_done`` rises at the end. Both hold until ``bist_en`` falls.
5. ``bist_en`` low ends the test, also one that has not finished, and
   clears both outputs. The normalizer restarts with a fill phase.

No access is issued in the cycle before and after the macros' BIST enable
changes. While ``STATUS.mbist`` is 1, writes that set ``CTRL.run`` and
memory accesses are refused and flagged, because MBIST would otherwise meet
traffic and make false records. The test leaves each macro at zero, and the
host must load queries and envelopes again. The ``*_DLY`` pins are tied to 1.

======= ===================================
bit     macro
======= ===================================
0 to 2  query SRAM of lane pairs 0 to 2
3 to 5  envelope SRAM of lane pairs 0 to 2
6       history SRAM
7       candidate queue SRAM
8, 9    none, tied low
======= ===================================

In ``atrato_core`` with P lane pairs, bit p is the query SRAM of pair p,
bit P + p its envelope SRAM, bit 2P the history SRAM and bit 2P + 1 the
queue SRAM.

Resets
------

Each reset is described alone below. No port accepts a transfer while the
logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``rst_n`` low
     - all registers in all domains, at once
     - 100 ns
   * - ``spi_csn`` high
     - SPI bit counter and shift registers
     - 50 ns
   * - ``CTRL.clear``
     - queue, DTW lanes, reporter results not yet in the FIFO, normalizer
       sums and sample number, counters, ``STATUS.overrun``
     - one register write (a one-cycle pulse)
   * - MBIST exit
     - as ``CTRL.clear`` but for the counters and ``STATUS.overrun``; memory
       contents are lost, with each macro left at zero. ``bist_en`` falling
       before the test has run also ends it; the held, queued and swept
       candidates are discarded and not counted in ``CAND_DROPS``
     - ``bist_en`` high and then low for 2 ``clk`` cycles each

``rst_n``
~~~~~~~~~

``rst_n`` asserts asynchronously in all domains and is released through a
two-flop synchronizer in the ``clk``, ``if_clk`` and ``spi_sck`` domains.
The assertion needs no clock edge. Control flops, FIFO pointers, toggles and
pipeline valid bits are all cleared directly, whatever the clocks do, and
with them every handshake in flight. The length therefore only has to cover
the pad, the reset tree and the flops' minimum pulse width, which together
take a few nanoseconds at the slow corner. We ask for 100 ns, more than three
``if_clk`` periods, which leaves a wide margin.

Both sides of each FIFO and each toggle pair are reset together, and their
pointers and toggles agree when they leave reset. The ``clk`` domain leaves
reset at most 15 ns after the release, and the ``if_clk`` domain at least
30.3 ns after it. The sample FIFO thus takes no sample before the core
side runs. The ``spi_sck`` synchronizer releases on the first two edges of
the next frame, before its first byte completes. The normalizer starts with
a fill phase. The SRAM contents are not cleared, and a host memory write
that the reset cuts must be repeated.

``spi_csn``
~~~~~~~~~~~

``spi_csn`` high clears the bit counter and shift registers at once. The
frame logic is armed in the ``spi_sck`` domain. After ``rst_n`` falls it
stays disarmed until ``spi_csn`` has been high, and the first ``spi_sck``
edge of the next frame arms it. No ``spi_csn`` path enters ``clk``. The
minimum of 50 ns is one ``spi_sck`` period, which gives the counter's reset
release its recovery time before the next rising edge. The
last byte of the previous frame does not depend on the gap, because its
holding register and toggle are not cleared. The register file takes it
within four core cycles, long before the next byte of any frame completes.

``CTRL.clear``
~~~~~~~~~~~~~~

``CTRL.clear`` is a one-cycle synchronous pulse in the ``clk`` domain, and all
the registers it clears are in that domain. One write is enough. Reads still
in flight at the SRAMs return into pipelines whose valid bits were cleared in
the same cycle, and they are ignored. The configuration (``CTRL``, ``FLOOR``,
thresholds) and the memories are kept.

The result FIFO spans two domains. ``CTRL.clear`` therefore does not touch
its pointers or the serializer. It discards only results not yet written into
the FIFO. A write presented in the cycle of the clear completes, and each
record in the FIFO leaves whole. The sample FIFO and the SPI port are not
touched either. The normalizer restarts with a fill phase.

MBIST exit
~~~~~~~~~~

``bist_en`` crosses through a two-flop synchronizer. Each level must be held
for 2 ``clk`` cycles (15 ns) to be seen for certain. At exit the sequencer
drops the macros' BIST enable with one idle cycle on each side, clears
``bist_done`` and ``bist_fail`` and pulses the normalizer's restart. Nothing
outside the ``clk`` domain is involved.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

- After ``rst_n``, the first SPI frame that starts after ``spi_csn`` has been
  high is decoded normally, and a sample captured on the first ``if_clk``
  edge after that domain leaves reset is kept.
- After ``spi_csn`` high, the next falling edge starts a frame.
- After ``CTRL.clear``, the next sample is number 0 of the fill phase, and a
  register access in the next cycle is served normally.
- After MBIST exit, the memories are open to the host at once, because
  ``CTRL.run`` is 0 and the chip is idle.

Clock-domain crossings
----------------------

Each crossing is a two-flop synchronizer (``atrato_sync``) on a Gray pointer,
a toggle or a quasi-static level, with the data held stable behind it. Each
is bounded with ``set_max_delay 7.5 -ignore_clock_latency`` and
``set_false_path -hold``. One core period is the shortest period of the
three clocks. With this bound the bits of a Gray pointer arrive within one
receiving cycle of each other.

=================================== ============================ ===================================
crossing                            synchronized                 held behind it
=================================== ============================ ===================================
sample FIFO, ``if_clk`` to ``clk``  3-bit Gray write pointer     4 entries of 12 bits
sample FIFO, ``clk`` to ``if_clk``  3-bit Gray read pointer      none
overrun, ``if_clk`` to ``clk``      toggle                       none
result FIFO, ``clk`` to ``if_clk``  4-bit Gray write pointer     8 entries of 61 bits 
result FIFO, ``if_clk`` to ``clk``  4-bit Gray read pointer      none
SPI receive, to ``clk``             receive toggle               byte and start flag, 8 bit times
SPI transmit, to ``spi_sck``        transmit toggle              byte, until the next byte boundary
``bist_en`` to ``clk``              level                        none
``rst_n`` release                   synchronizer in each domain  none
=================================== ============================ ===================================

``irq``, ``bist_done`` and ``bist_fail`` are ``clk`` registers beside their
pads and need no crossing.

Modes and scan
--------------

============= ============= =========== ==============================================
mode          ``test_mode`` ``scan_en`` clocks
============= ============= =========== ==============================================
``func``      0             0           ``clk``, ``if_clk``, ``spi_sck``
``mbist``     0             0           as ``func``, macros timed through BIST ports
``shift``     1             1           ``scan_clk`` at 20 MHz on all three clock pads
============= ============= =========== ==============================================

``test_mode`` and ``scan_en`` are static in each mode and set by case
analysis. The macros select their BIST port with their ``*_BIST_EN`` pins,
which are set to 0 by case analysis in ``func`` and to 1 in ``mbist``, so each
mode times the port it uses. In test mode the reset synchronizers are bypassed
and the tester drives the resets from ``rst_n``, which must be high during
shift. The SPI frame reset follows ``rst_n`` in test mode instead of
``spi_csn``.

The layout has about 7,870 scan flops in eight chains of about 985. The scan
inputs are ``smp_data[0..7]`` and the scan outputs ``res_data[0..7]``,
selected by ``test_mode`` through a mux beside each result pad. The chains
are stitched by placement after the first global placement. A chain stays in
one clock domain or has a lockup latch where it changes domain, because the
three clock trees have different insertion delays even with one
``scan_clk``. From release 2.0 ``scan_en`` is also the test enable of
every clock gate, so every flop is clocked while it shifts. The gates'
latches are inside the gate cells and are in no chain.

Pads and port budgets
---------------------

The chip has 64 pads of 80 x 180 um at an 80 um pitch: 22 inputs on
``sg13g2_IOPadIn``, 22 outputs on ``sg13g2_IOPadOut16mA`` and 20 supply pads.
Two of the outputs, ``bist_fail[9:8]``, keep the previous part's pins and are
tied low. The pad
order and supplies are given in "Atrato-DTW integration notes". The interface
edge (south) holds the sample and result buses, ``if_clk`` and two I/O
supply pairs in the previous part's order, and no core supply pad fits there.
The west, north and east edges hold the other 37 pads.

Each input is driven by ``sg13g2_buf_4`` and each output drives 10 pF.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - budget
   * - ``smp_*``
     - func, mbist
     - input delay 13 ns max, 2 ns min, against ``if_clk``
   * - ``res_*``
     - func, mbist
     - output delay 18.3 ns against ``if_clk``, into 10 pF
   * - ``spi_mosi``, ``spi_csn``
     - func, mbist
     - input delay 20 ns max, 0 ns min, against the falling edge of ``spi_sck``
   * - ``spi_miso``
     - func, mbist
     - output delay 20 ns against ``spi_sck``
   * - ``smp_*``, ``res_*``
     - shift
     - 20 ns input and output delay against ``scan_clk``
   * - ``irq``, ``bist_done``, ``bist_fail``
     - func, mbist
     - ``set_max_delay 7.5 -ignore_clock_latency`` from their registers
   * - ``rst_n``, ``bist_en``
     - all
     - asynchronous, ``set_max_delay 7.5 -ignore_clock_latency``
   * - ``test_mode``, ``scan_en``
     - all
     - case analysis per mode

The budgets are derived as follows:

- Result bus. A clock-to-out of 12 ns in a 30.3 ns period leaves
  30.3 - 12 = 18.3 ns of output delay. A 16 mA pad into 10 pF takes about
  4.6 ns at the slow corner. With the clock pad, the tree, the register and
  the wire the clock-to-out was estimated at about 7.5 ns. Sign-off measures
  8.7 ns at the slow corner, 3.3 ns inside the limit (release build of
  release 2.1, clean checkout of commit b44c98a), where the root delay chain
  that holds the ``if_clk`` tree to the ``clk`` median for shift mode takes
  1.8 ns.
- Sample bus. A 13 ns input delay leaves 17.3 ns for the input pad and the
  wire to the capture registers in the south-west corner. The 2 ns minimum
  covers hold against the short ``if_clk`` tree.
- SPI. The 20 ns input delay after the falling edge leaves 5 ns to the
  capturing rising edge, to which the ``spi_sck`` tree's latency adds, and
  the rising-edge launch leaves 30 ns for ``spi_miso``. Sign-off measures
  +5.20 ns of setup on ``spi_mosi`` and +4.67 ns of recovery on ``spi_csn``
  at their worst corners (release build of release 2.1).
- Status outputs. A 4 mA pad alone takes 8.6 ns into 10 pF, and all outputs
  use 16 mA pads for that reason. With the clock tree counted, 2.0 to 2.3 ns
  of insertion would push the path to 7.2 to 7.9 ns. The bound thus ignores
  clock latency. The path is then about 0.4 ns clock-to-output, 0.5 ns of wire
  and 4.6 ns of pad, 5.5 ns in all.
- The pads' Liberty capacitance limit is about 2.1 pF, below the 10 pF board
  load. Their outside pins are therefore treated as macro pins held to the
  SDC load.

Size and lane count
-------------------

Cell estimate of the plan at 8 lanes:

==================================================================== ======
unit                                                                  cells
==================================================================== ======
DTW lanes, 8 x (13 x 24-bit row buffer, 16x16 squarer, add, compare) 12,400
screening lanes, 8 x (compare, 17x17 squarer, accumulator)           10,000
pair interfaces and broadcast registers, 4                            1,000
normalizer                                                            3,500
queue control, reporter and result FIFO                               1,600
sample FIFO, SPI and register file                                    1,800
MBIST                                                                 2,000
total (about 5,300 flops)                                            32,300
==================================================================== ======

Cells are counted at the first synthesis, without buffers and ties, and
``NUM_LANES`` is set within 6 to 10 to come nearest 33,000 counted cells. The
plan put a lane pair at about 3,100 + 2,500 + 250 = 5,850 cells. Eight lanes
thus stood if the first count at 8 lanes lay within half a pair (2,925 cells)
of the target, between 30,100 and 35,900.

Outside that window the lane count moves by two, and with it the macro count,
the ``bist_fail`` width, the pad count and the floorplan. At 10 lanes a fifth
envelope SRAM (784 um) does not fit the two edge rows of a 2,100 um core. The
re-plan is written into this specification and reviewed before the flow goes
on.

First synthesis and the lane count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The full RTL was synthesized at the slow corner (1.08 V, 125 C) against the
7.5 ns clock, with every register kept as written. The count at 8 lanes fell
far outside the window:

============= ======= ======= ==== ============= =========
``NUM_LANES`` cells   buffers ties counted cells registers
============= ======= ======= ==== ============= =========
8             46,739  2,125   10   44,604        10,108
6             38,517  1,780   10   36,727        8,333
============= ======= ======= ==== ============= =========

A lane pair therefore costs about 44,604 - 36,727 = 7,900 counted cells
instead of 5,850, and 10 lanes would come to about 52,500. The unit counts
show where the estimate was low:

.. list-table::
   :header-rows: 1

   * - unit
     - estimate
     - synthesis
   * - normalizer
     - 3,500
     - 5,300
   * - queue control, reporter and result FIFO
     - 1,600
     - 5,200 for the reporter and FIFO alone
   * - sample FIFO, SPI and register file
     - 1,800
     - 3,250 for the register file alone
   * - DTW lane
     - 1,550
     - 1,640
   * - screening lane
     - 1,250
     - 1,040

The normalizer's sequential square root and divider and its pipelined z
multiplier are larger than planned. The result FIFO holds 16 x 61 bits in
flip-flops, and the per-bank thresholds add 2 x 8 x 24 flops to the register
file at 8 lanes. Keeping every register as written costs about 5% on top.
The screening lane is the only unit that came out smaller.

The rule gives six lanes. The count at 6 lanes is 3,727 cells above 33,000,
against 11,604 at 8 lanes, and it lies within half a measured pair (about
3,950 cells) of the target. ``NUM_LANES`` is therefore 6, which has the
following effects:

- There are three lane pairs and eight SRAM macros: three
  ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (query), three
  ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (envelope) and two
  ``RM_IHPSG13_2P_256x16_c2_bm_bist`` (history and queue).
- Eight ``bist_fail`` bits carry results, in the order given in section
  MBIST. ``bist_fail[9:8]`` keep their pins and are tied low, because removing
  them would move every later pad of the inherited pinout.
- The chip keeps its 64 pads. The south edge is unchanged, so the die width
  stands, and the west, north and east edges hold 37 pads.
- ``LANES`` reads 6, and the register file holds thresholds for six queries
  in each bank.
- Throughput is unchanged, because a candidate still takes 1,664 cycles
  against all queries. The reporter makes at most six records per candidate,
  which leaves the result FIFO more margin than at 8 lanes.
- The floorplan keeps its structure with one pair fewer in the south band.

Power
-----

The core draws its current only from the west, north and east edges. The
south band is the far end of the grid. The grid has the following layers:

- a core ring and straps on TopMetal1 (vertical) and TopMetal2 (horizontal)
- Metal5 straps over the SRAMs to reach their Metal4 supply pins
- Metal1 rails in the rows

Metal5 is kept sparse in the logic area, because the pass and DTW buses need
its tracks. TopMetal2 lines wider than 5 um keep 5 um apart where they run
side by side for over 50 um (rule TM2.bR), in the ring and straps too.

The static IR limit is 2% of 1.2 V per rail at 1.25 times the virus power.
Static drop scales with current. At the virus power that sign-off computes,
the limit is therefore 2% / 1.25 = 1.6%, which is 19.2 mV. The chip is one
flat level, and the whole budget belongs to it.

The plan estimated the virus at about 90 mW at typical with ten macros, of
which the SRAMs drew about 64 mW. At six lanes two lane SRAMs go, and the lane
SRAMs' share falls to about 6/8. The SRAMs then draw about 50 mW and the
virus about 76 mW, which is about 63 mA per rail through six pads of each
rail. The logic share is kept at the planned 26 mW, although the first
synthesis has about 14% more cells than estimated. The grid is sized at
floorplan from this estimate.

The sign-off run of release 1.1 (clean checkout of commit 36dc1dd) measured
the virus at 86.9 mW at typical, of which the macros draw 19.4 mW and the
clock network 16.9 mW. That is 72.4 mA per rail at 1.2 V. The SRAMs thus
draw far less than the estimate and the logic far more. The same run found a
static drop of 0.45% on VDD and 0.35% on VSS, within the 1.6% limit.

Only 54% of the virus run is busy with every lane; configuration, window
fill and drain make up the rest. From release 2.0 the power workload is the
busy window of the run (``FIGURE virus_busy_from_ns`` to
``virus_busy_to_ns``), on which release 1.1 draws 107.7 mW and release 2.0,
with its clock gates, 92.1 mW (0.46% drop on VDD). An idle stream, with
every window pruned and no candidate, draws 92.4 mW in release 1.2 and
55.1 mW in release 2.0.

Hot spots that the virus run shows are cleared locally with straps, vias and
by spreading clustered clock buffers, and worst IR and WNS are recorded
before and after each fix. A heavier grid everywhere is not an option,
because it would take the Metal5 tracks of the broadcast.

The virus is the bench run ``+test=virus``. Queries are preloaded in the
SRAM models, pruning is off, and all lanes are busy on uncorrelated random
samples and queries. It also prints ``FIGURE dtw_cycles_per_candidate N``
(at most 1,664) and ``FIGURE sample_overruns N`` (0 at 1 MS/s).

Floorplan
---------

The floorplan is derived in detail in "Atrato-DTW floorplan". In summary:

- Each die edge spends about 320 um on the pads, bond pads and seal ring.
  The 27 pads of the south edge and the fillers beside its four supply pads
  set the die width to about 2,840 um. That leaves about 2,200 um inside the
  ring and a core about 2,100 um wide.
- The core height follows from 52% utilization over cells and macros. The
  eight macros take 0.543 mm2. The cells of the first synthesis at 6 lanes
  take 0.686 mm2, or 0.807 mm2 with the flops counted at the size of their
  scan twins. The core needs 1.350 / 0.52 = 2.60 mm2, which at 2,100 um is
  about 1,240 um of height. The die thus stays at about 2.84 x 1.98 mm,
  because the larger cell area takes up the area of the two macros that go.
- The three envelope SRAMs (784 x 119 um) lie on the north and south core
  edges, pins facing the core. Pairs 0 and 1 form the north row (R0), and
  pair 2 lies on the south edge (MX).
- The three query SRAMs (417 x 119 um) lie back to back in the centre, pairs
  0 and 1 facing north (MX) and pair 2 facing south (R0). The history SRAM is
  west of them and the queue SRAM east (420 x 137 um each).
- Pairs 0 and 1 sit in the band between the north row and the centre, with
  the screening lanes under their envelope SRAMs and the DTW lanes over their
  query SRAMs. The south band holds pair 2, mirrored. Each lane's data bits
  sit on its half of its macro's pin edge.
- The normalizer sits between the history SRAM and the centre, the queue
  control and reporter near the queue SRAM and the MBIST sequencer at the
  centre. The sample FIFO is in the south-west corner and the result FIFO in
  the south-east corner, each beside its pads, and the SPI logic is beside
  its pads.
- Channels of at least 40 um separate the macros, and the region in front of
  each pin edge is kept for the macro's interface registers.
- Signals are routed on Metal1 to Metal5.
