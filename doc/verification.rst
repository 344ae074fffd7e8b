Atrato-DTW verification
=======================

The chip is verified at its pins against a bit-exact reference model. Both
are written from the interface specification (Atrato-DTW interface) alone,
and the testbench never looks inside the design.

Reference model
---------------

The model computes what the section Matching arithmetic defines: the running
sums, the flat rule, the shift m, the integer square root and reciprocal,
the z values, the envelope, the Keogh bound with its pass mask and key, and
the banded DTW distance. It also holds the queue policy of the section
Candidate selection at window granularity, with a sweep of 1,664 core
cycles and one window every 133.3 cycles at 1 MS/s.

Its own tests run with pytest. They work small cases by hand (the shift m
at its limits, s and R for V = 2, a window of two levels, a window one step
above negative full scale with V = 127), check saturation of the bound and
the distance, compare the banded sweep with a plain full-matrix DTW, check
on random data that the bound never exceeds the distance, and check the
queue policy on short verdict sequences.

The case generator writes the stimulus and the expected results of every
run into tests/cases as files that ``$readmemh`` reads: the sample stream,
query and envelope memory images, thresholds, one row per window with the
distance of every lane in both banks and the pass masks, and the list of
records that a directed case must produce. Generation uses fixed seeds, so
a rerun gives the same files. A second generator,
tests/cases/gen_boundary_cases.py, takes the match stream and its memories
again for a 2% faster source and for CTRL.run and CTRL.bank written in pauses
of the feed, and writes a case with matches planted on every lane for the
self-test runs that are stopped. It also writes the case of the key runs on
every lane (below) and the list of macros that the ``mbist_fault`` run
faults in its later self-tests. Its queue model takes each verdict at a
given core cycle, and it rejects a case whose outcome changes when the
latency of a verdict, the pause or the moment of a drain moves.

Testbench
---------

The testbench drives the pins only. It runs ``clk`` at the period given by
``+period_ns`` (7.5 ns), ``if_clk`` at 30.3 ns and ``spi_sck`` at 50 ns while
a frame runs, and it sends one sample every 33 ``if_clk`` cycles (1 MS/s)
except where a run says otherwise. Every run has a watchdog and ends with
BENCH PASS or BENCH FAIL. ``rst_n`` is declared high and falls at time 0,
so that a four-state simulator sees an edge (the registers of the
``spi_sck`` domain would otherwise stay unknown), and it stays low until the
first test's reset releases it. The chip is therefore in reset from time 0,
and nothing it does from its start values before a reset can reach a
check.

A receiver frames records on the result bus by counting bytes from reset.
Every record is checked as it arrives: bits 58:56 are 0, lanes of one
candidate arrive in ascending order, and where the run has a window table
the distance equals the model's, the lane is in the window's pass mask, the
window is not flat and the distance is within the lane's threshold. Which
windows are swept depends on the exact cycle of each verdict, so the
distance of every record is checked exactly, and the full record list is
compared only in directed cases whose outcome does not depend on that
timing. The generator rejects a directed case that is close to a timing
boundary.

The query, envelope, history and queue macros use own functional models
(tb/sram_models) with the pins and behaviour of the PDK's functional
models. They add three features: a query or envelope macro loads
tests/cases/TEST_query<p>.hex or TEST_env<p>.hex at time 0 when the run's
test has such a file, and ``+sram_fault=NAME`` (query<p>, env<p>, history
or queue) sticks bit 3 of word 0x5A of that macro. Where the run's test has
a file tests/cases/TEST_faults.hex, its word t gives the ``bist_fail`` bits
of the macros whose same bit sticks during self-test t of the run, counted
by the rises of the macro's BIST enable after time 0. Pin edges within time
0 change no state of a model (no count, write or read): they come only from
the order in which a netlist model settles from its start values, before
``rst_n`` has acted. A macro finds which
memory it is from its instance path, so the same files serve the
synthesized netlist.

A run takes a second test with ``+then=NAME``, which starts with its own
reset and loads the memories it uses, because the sign-off command takes
at most twelve runs. Each test also runs alone as ``+test=NAME``.

The testbench reads the lane count from the case files and checks it
against LANES, so the runs follow ``NUM_LANES`` when the model's constant is
changed and the cases are generated again.

.. list-table:: Runs
   :header-rows: 1
   :widths: 14 62 24

   * - run
     - what it checks
     - review item
   * - ``virus``
     - Queries and envelopes preloaded, thresholds at maximum, pruning off,
       random full-scale samples and queries, so every lane sweeps back to
       back. Every record against the model, one record per lane and
       candidate, and CANDIDATES + CAND_DROPS + FLAT_WINDOWS equal to the
       window count.
       Prints the throughput figures (below).
     - 5, power virus
   * - ``match``
     - Quiet stream with a planted exact match whose neighbours also pass
       the screen with larger bounds; the match is reported at its own end
       sample with D = 0. Three noisy copies with proper envelopes and
       thresholds just above their distance are reported. Exact record
       list, CANDIDATES and CAND_DROPS against the model. The same stream
       again 2% above 1 MS/s, so that the passes follow each other 2 or 3
       cycles apart through the run of survivors: the same records and
       counters, no overrun. Then with the feed paused after the third
       window of the run and CTRL.run written 0 and 1 in the pause: the
       held window starts at once, the next survivor is queued and the
       exact match is dropped. Bank 1 (zero memories, zero thresholds) is
       selected in a later pause while those two are swept and queued, and
       bank 0 after 40 windows. Exact record list (bank 0 only), CANDIDATES
       and CAND_DROPS against the model. Then ``bank_run``: a window survives
       on bank 0 for lane 0 with noise of 20 to 300 added to its query and is
       held, bank 1 is selected in a pause of the feed, and the next window
       survives on bank 1 with key 0 and the same mask. Bounds of two banks
       are never compared, so both are swept and each reports in its own
       bank: two candidates, no drop, exact record list.
     - 5, 7
   * - ``select``
     - Window N survives only for lane 0 and N + 1 only for lane 5, and both
       are swept. A sweep followed by alternating survivors and failures:
       the first survivor is queued and starts in the cycle after the sweep,
       the next two are dropped. Exact record list, CAND_DROPS = 2. Before
       that, CTRL.clear while the normalizer waits for a sample, once after
       60 samples of the fill phase (SAMPLE_INDEX 0, STATUS.fill 1 until
       sample 127 of the new count) and once after window 149 with every
       pass done. The exact record list that follows shows the fill phase
       begun afresh. Then, on lane 0 alone, three windows of bound 0 in a
       row: the first is held and beats the second on the distances of the
       second's pass, and the third beats the distance that the first keeps
       from that pass. Only the third is swept. Exact record list,
       CANDIDATES and CAND_DROPS against the model. Then ``held_kept``: five
       windows of bound 0 on lane 0 after an outlier that leaves lane 0 dead
       at the end of the pass before the first, so that the first is held
       unmeasured, gets its distance at the second verdict and must keep it
       through three verdicts that are not fresh. Only the first is swept.
     - 5, 6
   * - ``screen``
     - Pruning on, lane 4 (lane 0 of pair 2) screened against an envelope
       that lies 256 to 2048 above z on eight positions, so that z is below
       L there and the difference z - U has bit 12 clear. A window whose
       bound equals the lane's threshold survives and reports D = 0; the
       threshold is then lowered by one, and an exact copy of the window
       fails. Exact record list, CANDIDATES and CAND_DROPS against the model.
       Then the idle stream for power (below): every threshold at 0, 80
       samples at 1 MS/s, no record and no change of CANDIDATES, CAND_DROPS
       or FLAT_WINDOWS, 80 samples taken. Then the key runs on every lane
       (below): exact record list, CANDIDATES and CAND_DROPS against the
       model. Last, ``exact_copy``: three streams of a smooth shape whose exact
       copy of query 0 ends at sample 282, with one to five shifted windows of
       the same bound 0 before it, after it, or on both sides, every
       threshold at 0 and the DTW lanes idle. The one record is the copy's, at
       its own end sample with D = 0, and CANDIDATES and CAND_DROPS match the
       model.
     - 5, 7
   * - ``drain``
     - CTRL.bank written with one candidate swept and one queued: both keep
       bank 0 for their query, threshold and record bit. ``irq`` set by a
       record, kept until 1 is written to STATUS.match. CTRL.run cleared
       with a candidate in flight: a memory write and read are refused and
       flagged, the candidate reports, and the memory opens when idle.
       CTRL.clear with a whole candidate's records in the result FIFO
       (``if_clk`` stopped): all of them leave whole, counters and
       SAMPLE_INDEX restart. Then ``drain_edge``: pruning off, thresholds at
       their top, a window held, and CTRL written 0 with its data byte ending
       d core cycles after the next sample's capturing ``if_clk`` edge, for d
       from 57 to 81, and ``bist_en`` raised at d from 71 to 80. At every d
       exactly one candidate is swept, whether the next window gets no pass
       or is screened and dropped, and both outcomes occur.
     - 4
   * - ``mbist``
     - Self-test requested during traffic: CTRL.run cleared, a CTRL.run
       write and a memory read refused and flagged, the candidates in
       flight report against the model, no record after the test,
       ``bist_done`` with ``bist_fail`` = 0, both low after ``bist_en``
       falls, fill phase. Pair 0 reloaded over SPI, then exact records.
       Two self-tests stopped by ``bist_en`` 1,200 and 4,000 cycles after
       it rose (in the port A and the port B pass), with samples every two
       ``if_clk`` cycles meanwhile: ``bist_done`` and ``bist_fail`` low in
       every cycle, CTRL.run 0 after, STATUS.overrun kept (set before the
       first, clear before the second), OVERRUNS unchanged, fill phase. After
       each, all three pairs reloaded and a stream with matches planted on
       every lane: exact records, two candidates, without ``rst_n``.
     - 3
   * - ``mbist_fault``
     - Stuck bit on the envelope macro of pair 2: ``bist_fail`` is exactly
       that macro's bit (bit 5 at six lanes), and clears with ``bist_en``.
       Two later self-tests add a stuck bit in every other macro (bits 0, 2,
       4 and 6, then 1, 3, 5 and 7): ``bist_fail`` is exactly those bits and
       bit 5.
       A self-test requested 1 ns after a ``clk`` edge takes 5,144 cycles to
       ``bist_done``, and one requested with ``bist_en`` high through
       ``rst_n``, released at the same phase, takes exactly two more, the
       synchronizer edges of the ``clk`` domain.
     - 3, 2
   * - ``flat``
     - FLOOR = 0 with DC windows at 100 and at -2048 (S2 = 2^29), windows
       with one sample at -2047 (V = 127, m = 14) and a full-swing square
       wave (m = 0), then FLOOR = 127, which makes V = 127 flat and keeps
       V = 252. FLAT_WINDOWS exact, every record against the model. Then
       FLOOR raised above every V while a window waits for the pass of the
       one before it (below): FLAT_WINDOWS rises by exactly one. Then
       136 samples of 1000 at 1 MS/s with FLOOR = 1: FLAT_WINDOWS rises by
       exactly 9, the windows that hold only that value (below). Then
       ``shared_mask``: two lanes share the pass mask of a run of equal keys,
       one holding the exact copy of the window at sample 282 and the other
       a noisy, shifted copy of the same shape whose threshold is its largest
       bound over the run, so that it survives where the first does and
       never matches. Four streams: lanes 3 (noisy) and 4 (exact) with the
       windows of equal bound before the copy, after it, and in bank 1; and
       one stream of three runs on lanes 0 and 1, 2 and 3, and 4 and 5, with
       the copy on lanes 0, 3 and 5. In the runs on lanes 3 and 4, 2 and 3,
       and 4 and 5 the distance on the lower lane alone would keep another
       window. The one record of each run is the copy's with D = 0, and
       CANDIDATES and CAND_DROPS match the model. Then four streams of bank
       1 that end at sample 282 with a near copy (D above 0, no exact lane)
       on lane 2, 1 or 0: in ``shared_near2`` and ``shared_near1`` the other
       lane of the mask {1, 2} holds a noisy copy shifted by one sample, and
       in ``shared_alive2`` and ``shared_alive0`` the other of lanes 0 and 2
       is alive at the end of every pass of the run but in no mask. Each
       pair is one case with the two queries in both lane orders, and the
       copy's record must come in both. Ahead of them ``shared_sum3`` (lane
       3, bank 1) and ``shared_sum5`` (lane 5, bank 0) end at sample 282
       with a noisy copy whose every \|c_i - q_i\| is 128 or more, so that
       its diagonal sum and those of the windows of equal key held before
       it are all 127 or more. The copy's sum is the smallest of them (128
       against 129 in ``shared_sum3``), and its record must come.
     - 12, 7
   * - ``overflow``
     - Samples 1.5% above 1 MS/s with every window surviving: no overrun,
       full queue counted in CAND_DROPS. ``if_clk`` stopped for two sweeps
       with records in the 8-entry result FIFO: the reporter holds records
       and every record made leaves whole or is counted. A burst of one
       sample per ``if_clk`` cycle: OVERRUNS plus the samples taken equals
       the samples sent, STATUS.overrun set and cleared. Then ``if_clk`` at
       a twentieth of its rate, so that the reporter must drop: REC_DROPS rises
       and records received plus REC_DROPS equal the records made. The
       stream then goes on at one sample per ``if_clk`` cycle with ``if_clk``
       at 1/200 of its rate, until REC_DROPS is above 255, and the same sum
       must hold with both bytes of REC_DROPS. Last, a
       single dropped sample met by a CTRL.clear frame whose start moves by a
       quarter ``clk`` period over 24 attempts (below).
     - 11
   * - ``spi``
     - Reset values, unlisted and read-only addresses, write and read
       frames of 1 to 9 bytes back to back with ``spi_csn`` rising 25 ns
       after the last edge, other commands, frames cut inside a byte,
       ``rst_n`` three bits into the address byte and then a normal frame,
       frames 2 ns and 50 ns after ``rst_n``, ``rst_n`` after edges 1 to 3
       of a write frame's command byte (the rest of the frame ignored),
       memory words whole and in part on every pair, memories of missing
       pairs, refused accesses while running, W1C, counter snapshot, and a
       SAMPLE_INDEX snapshot that write frames to its lowest byte and the
       read frame after them leave unchanged. Then ``spi_reset``: FLOOR
       written 0xFFFFFFFF, a read frame of it, ``rst_n`` low for 300 ns from
       5 ns after the 34th rising ``spi_sck`` edge and released with
       ``spi_csn`` still low, and two more bytes: ``spi_miso`` low at every
       ``spi_sck`` edge from the fall of ``rst_n`` to the end of the frame,
       and the next frames read FLOOR and ID at their reset values.
     - 1, 2
   * - ``resets``
     - Each reset alone in mid-traffic and at its minimum length (``rst_n``
       100 ns cutting a record, CTRL.clear with records leaving, ``bist_en``
       for 2 ``clk`` cycles), with an access at once after each. Samples on
       the first three ``if_clk`` edges after ``rst_n``. ``rst_n`` swept over
       32 steps of a sample crossing and 28 steps of an SPI byte handshake,
       each from a random state; ``bist_en`` swept over a sample crossing.
       Resets together: ``bist_en`` inside ``rst_n``, ``spi_csn`` and
       ``rst_n``, ``rst_n`` right behind CTRL.clear, CTRL.clear with a
       self-test. STATUS after ``rst_n`` in mid-traffic, read whole in the
       first frame 100 ns after the release (0x09), again two samples and
       127 samples later (0x09), and after sample 127 (0x01).
     - 2, 3
   * - ``wide_tie`` (``make test-wide-core``)
     - The testbench with ``WIDE_CORE`` defined, ``atrato_core`` at
       ``NUM_LANES`` = 10 in place of the chip, and cases of 10 lanes. An
       exact copy on lane 8 alone, on lane 9 alone, and on lane 8 with the
       windows of equal bound before it; a noisy copy on lane 8 and on lane
       9 whose run holds no exact window, so that the distance on that lane
       picks a later window than the run's first; and a random walk fed 2%
       above 1 MS/s with a noisy copy on lane 8. One record each, at the
       window that the model picks. Then the near copies of ``shared_mask``
       on lanes 8 and 7 (``wide_near8``, ``wide_near7``, bank 0) and 9 and
       6 (``wide_alive9``, ``wide_alive6``, bank 1), each case in both lane
       orders, and noisy copies whose diagonal sums are all 127 or more on
       lane 8 (``wide_sum8``, bank 0) and lane 9 (``wide_sum9``, bank 1).
     - 7
   * - pytest
     - Model arithmetic by hand, saturation, bound below distance (pruning
       without false dismissals), queue policy with its tie-break of equal
       keys, a model of 10 lanes, register reset values and the end of the
       fill phase.
     - 5, 7, 12

Throughput
----------

The ``virus`` run prints ``FIGURE dtw_cycles_per_candidate``, the mean
spacing in ``clk`` cycles of the candidates in steady state, and ``FIGURE
sample_overruns``, read from OVERRUNS after the stream. The first byte of a
candidate's first record leaves a fixed time after its sweep ends, to within
one ``if_clk`` cycle, and the result FIFO is empty when it arrives, so the
spacing of those bytes over 22 candidates gives the sweep spacing to better
than half a cycle. The run also prints ``virus_busy_from_ns`` and
``virus_busy_to_ns``, the span in which every lane is busy, for the power
window.

Overrun and CTRL.clear in one cycle
-----------------------------------

A set and a clear of STATUS.overrun in one cycle are aimed at from the pins
through CTRL.clear, which also sets OVERRUNS to 0. The normalizer is past
its fill phase with CTRL.run at 0, so that a sample keeps it busy for about
80 cycles. One sample is sent, and 10 ``if_clk`` cycles later five more on
consecutive edges. The FIFO takes four of them and the fifth is dropped.
The CTRL.clear frame starts 26.25 ns plus a quarter ``clk`` period per
attempt after an ``if_clk`` edge that lies 0.1 to 0.4 ns after a ``clk``
edge, so every attempt sees the same phase of the two clocks. Each attempt
ends in one of three states:

============================ ================= ==========
clear                        STATUS.overrun    OVERRUNS
============================ ================= ==========
before the overrun           1                 1
in the cycle of the overrun  1                 0
after the overrun            0                 0
============================ ================= ==========

The released RTL gives 10, 4 and 10 attempts in that order, four steps of a
quarter period making one cycle. The run fails when no attempt falls in the
middle row, or when the attempts do not reach both other rows. In release
1.2 the ``irq_overrun`` run repeats the sweep with CTRL written as 0x8A, and
``irq`` must equal STATUS.overrun after every attempt and, in the middle
row, rise once and stay high.

FLOOR behind a pass
-------------------

The ``flat`` run ends with a quiet stream (samples of -100 to 100) at
1 MS/s, pruning on and every threshold at 0, and a pause. Three samples then
arrive on consecutive ``if_clk`` edges. Window A passes at once, B is taken
when A's pass starts and waits for it to end, and C is taken when B's pass
starts. A write of FLOOR byte 3 (0x7F, far above every V of the stream)
starts on the 14th ``if_clk`` edge before A, at the same clock phase as the
sweep above, and lands about 80 cycles after B is taken. On the released
RTL that is 61 cycles after B's flat test and 48 cycles before B's pass
starts. Only C may then be flat, and FLAT_WINDOWS must rise by exactly one.

Key runs on every lane
----------------------

The case is a slow random walk, so that neighbouring windows have close z
values. Lane q's query is the z of window 180 + 24q, and its threshold lets
a short run of windows around that one survive for lane q alone, with
larger bounds, from two to five windows before it. Only the key of the run then decides that the
exact match is swept, with D = 0. On 16 positions the envelope is narrowed
to U = L = z + 128 or z - 128, which adds exactly 1 to the match's bound per
position, so its bound is 16. Over those positions U has each of bits 8 to
15 set where z lies below the envelope, and each of bits 9 to 15 clear where
z lies above it. At every such position the sum 2z - U - L decides which of
the two differences counts, and a wrong choice would drop the position's
term. After window 320 every threshold is written as 15, and exact copies
of the six windows follow 24 windows apart. All of them must fail. The
memories of bank 0 are loaded over SPI first, which takes about 1.9 ms.

Idle stream
-----------

The ``screen`` run prints ``FIGURE idle_from_ns`` and ``FIGURE idle_to_ns``,
a window of 64 samples at 1 MS/s with pruning on, queries loaded and every
threshold at 0. Every window is screened and fails, the DTW lanes and the
reporter stay idle, and no SPI frame falls inside the window. It starts at
the ninth sample of the stream and ends at the 73rd. The ``virus`` run and its
figures are unchanged.

DC windows behind a burst
-------------------------

In the ``flat`` run, samples A and B are taken in the first cycle in which
the normalizer is free, and their writes to the sample history must not
wait for an idle cycle. After them the run sends 136 samples of 1000 at
1 MS/s with FLOOR = 1. The last 9 windows hold only that value and have
V = 0. Every earlier window still holds a quiet sample (-100 to 100), which
gives V of at least 127. A sample missing from the history would leave its
error in the running sums of every later window, and the DC windows would
not be flat.

Final netlist
-------------

Four runs use the netlist rather than the RTL:

- The sign-off command runs every bench run on the synthesized and on the
  final netlist (gatesim), each from three random initial states and from
  all ones. Among them the ``mbist`` runs show the self-test and its fail
  pins through the pad ring.
- A short four-state run of the chip (``make fourstate``) checks that no
  control output is unknown after reset. It must fail when the chip never
  sees its reset (``make test-fourstate-fails``).
- The scan shift check (``make check-scan-shift``) traces the eight chains
  from each ``res_data`` pad back to its ``smp_data`` pad, then shifts a
  random stream through all of them in shift mode with the kit's cell models
  and compares every bit at the scan outputs after exactly the traced
  length. ``make test-scan-shift-fails`` plants a swapped link between two
  chains and a skipped flop, and both the trace and the shift run must fail
  in exactly the chains broken.
- The virus vectors (``make virus-vectors``) run the bench's ``virus`` run
  on the final netlist in the simulator, with cell models from Liberty and
  the SRAM models that the sign-off configuration names. They write the
  activity of the chip's nets over the busy window into the hand-off folder
  (``HANDOFF``, build/handoff by default), as ``virus.vcd`` and
  ``virus.saif``, and the window itself into ``virus_window.txt``. The
  window comes from the same bench on the RTL, and the netlist run must pass
  and print the same window. The target fails when the bench fails, when
  the VCD does not span the window or holds no value changes, or when the
  SAIF does not span it. ``make test-virus-vectors-fails`` removes the
  history SRAM's model from a copy of the netlist and must see the run stop.

The scan run has no delays and holds ``scan_en`` high and ``rst_n`` high
throughout, so capture, a switch of ``scan_en``, the reset bypass and hold on
the scan paths are not simulated. Hold in shift mode is left to static
timing.

Running
-------

The model tests and the case files:

.. code-block:: sh

   python3 -m pytest model
   python3 model/gen_cases.py
   python3 tests/cases/gen_boundary_cases.py

The bench runs in the simulator through the sign-off command, which builds
it once and runs each entry of the bench's plusargs, and the 10-lane core
runs on its own:

.. code-block:: sh

   signoff run signoff/atrato.toml --only design,bench
   make test-wide-core

``tests/cases/gen_tie_cases.py`` writes the cases of ``shared_mask`` and
``wide_tie``.

Results
-------

The sign-off run of release 1.1 (clean checkout of commit 36dc1dd) gave
these figures. The RTL and the bench are those of release 1.0, and so are
the bench, coverage and mutant figures.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1
   * - bench
     - 11 of 11 runs pass on the RTL. The ``virus`` run gives 1,664 cycles
       per candidate, no sample overrun and a busy window from 173,892 to
       443,804 ns.
   * - coverage
     - lines 99.0% (1,335 of 1,348), branches 98.2% (538 of 548), against
       90% each
   * - mutants
     - 27 of 30 caught over the whole design (90%, against 85%) and 16 of
       20 in the control logic (80%, against 70%), with two more of each
       set proved equivalent
   * - gatesim
     - 22 of 22: the 11 runs on the synthesized and on the final netlist,
       each passing from all four initial states
   * - final netlist against the synthesized one
     - proved: 22 outputs, the next state, clock and reset of 7,875
       registers and 1,668 macro inputs
   * - final netlist against the RTL
     - 7,723 of 7,865 registers' next states proved. 142 of 25,285 compare
       points rest on 64 random runs of 20,000 cycles, with no difference.

Both equivalence checks hold ``scan_en`` and ``test_mode`` at 0. In
release 1.0, 334 of the 25,285 compare points against the RTL rested on
random cycles.

Release 1.2
~~~~~~~~~~~

The change of release 1.2 is verified on copies of the RTL and bench with
the patches of ``eco/`` applied (``make eco-sources``).

- The bench gains the run ``irq_overrun`` (run record "Bench run of
  CTRL.irq_overrun"): the bit's reset value and read-back, ``irq`` low on an
  overrun with the bit at 0, ``irq`` on an overrun with the bit at 1 and its
  end after a write of 1 to ``STATUS.overrun``, after ``CTRL.clear`` and
  after the bit is written 0, no pulse on 0x88 and 0x8A over a set overrun,
  and the bit kept by the self-test and by 0x8A. It fails on the RTL and on
  the final netlist of release 1.1. The eleven runs of release 1.1 pass
  unchanged on the patched RTL and on the ECO netlist. The run also repeats
  the sweep of an overrun against CTRL.clear with the bit set (section
  Overrun and CTRL.clear in one cycle), and keeps ``irq`` high in every
  cycle of a whole self-test over a set STATUS.overrun, which reads 1 after
  it.
- ``make eco-proof`` proves on the patched register file that ``irq``
  equals ``STATUS.match | (STATUS.overrun & irq_overrun & !clear)`` in every
  cycle after reset, and so equals ``STATUS.match`` while the bit is 0. Its
  cover run reaches ``irq`` high with ``STATUS.match`` low. It fails on a
  register loaded from its sources' outputs (``make
  test-eco-proof-fails``). Sign-off's ``equiv`` and ``rtl`` carry the
  property to the layout.
- The sign-off run of ``atrato-eco1`` gave 12 of 12 bench runs, lines
  99.2% (1,350 of 1,361) and branches 98.4% (543 of 552), mutants 26 of 30
  and 16 of 20 in control logic, with none surviving in the changed logic,
  gatesim 24 of 24, the ECO netlist proved equal to the reference netlist,
  and 7,726 of 7,867 registers' next states proved equal to the patched RTL
  (the rest on random cycles, with no difference).

Release 2.0: clock gates
~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 gates the ``clk`` domain and keeps the function of release 1.2
at every pin. The bench of release 1.2, with the gate-boundary checks of the
regression, was locked while the gates went in, and its twelve runs passed
unchanged on the gated RTL. It then changed in one respect, the start of
the gate-level runs (section Gate-level simulation), and the twelve runs
pass with it on the RTL of release 2.0 and of release 1.2.

Lockstep with release 1.2
^^^^^^^^^^^^^^^^^^^^^^^^^

``make lockstep`` (in CI) drives the RTL of release 1.2 (commit b6fb4e1,
committed under ``tests/cases/lockstep_reference``) with the repairs of
releases 2.1 to 2.3 and ``rtl/`` side by side in every run of the bench.
The repairs are ported onto the release 1.2 RTL by
``tests/cases/lockstep_repairs.patch``, which the check applies to a copy of
the reference and which must apply exactly: the tie-break of equal keys by
the smallest diagonal distance over the measured lanes of the pass mask,
with the query reads of every lane alive, the bank in the comparison of bounds, the
normalizer's busy flag in the drain, and the chip reset on the SPI shift
register. Every pin
therefore behaves cycle for cycle as in release 1.2 except where these
repairs act, and the check allows no other difference. ``scripts/lockstep.py`` renames both copies,
lists every register and memory word of each by Yosys, and stops if a
register of 1.2 has no register of the same name and width in 2.0. A
wrapper with the chip's ports takes the place of the chip in the bench and
drives the pins from 2.0. Half a period after every rising ``clk`` edge it
compares:

- every register that release 1.2 holds (enable banks, counters, state
  machines, register file, FIFO and queue state), and the pins;
- a datapath register that release 1.2 loads in every cycle only where its
  unit consumes it, by the rules of ``tests/cases/lockstep_rules.tsv`` (for
  example a DTW stage for the cells up to the final one of a candidate, a
  screening stage with its valid, SRAM read data two cycles after a read);
- the SRAM contents at the end of each run.

It names the first register and cycle that differ. The rules allow one
difference: entries 1 to 8 of the DTW lanes' row buffer, a delay line whose
values reach the recurrence only through entries 9 and 10, which are
compared where they are read. A rule line that cannot be read, a rule that
names no register, and a rule whose condition holds in no run all fail the
check.

On the RTL of release 2.3 all twelve runs pass with no difference in the
794 registers and memory words compared (43 s with four runs at a time).
Without the patch, ten runs fail, first on the diagonal reads of the query
SRAM. With the patch of release 2.1, which measures one lane, the check
stops before any run, because the queue's ``diag_query_q`` is 16 bits wide
there and 96 in ``rtl/``. On release 2.1 each repair left out of the patch
failed the run of its test (bank: ``cand_drop``, drain: ``cand_start``, SPI:
``shift_out`` first); that was not repeated for releases 2.2 and 2.3.
``make test-lockstep-fails`` (in CI) seeds three faults into copies of
``rtl/``, and the check fails on each and names the register:

.. list-table::
   :header-rows: 1

   * - fault
     - first difference
   * - ``flush`` left out of the normalizer's window gate
     - ``u_core.u_normalizer.sum``, cycle 12,132 of ``select``
   * - a screening gate without its drain (closed with the last element)
     - ``...g_lane[0].u_screen.square_hh_q``, run ``select``
   * - a self-test stage gate that closes with ``mbist_active``
     - ``...u_env_ram.u_bist.mode_q``, cycle 163,900 of ``mbist``

It also stops on a register of 1.2 that 2.0 lacks. The check starts every
register at 0 and samples once a cycle without delays, so X propagation and
glitches on the gated clocks are not checked by it, and it sees only what
the twelve runs drive. Its consumed conditions were written from the 1.2
design; one that is too narrow would hide a difference. The 41 registers
that are new in 2.0 (gate enables and their copies) are not compared. The
patch also gives the 1.2 queue the pass read copy and the flight flag that
the diagonal distance needs, as 2.0 has them.

Gate-level simulation
^^^^^^^^^^^^^^^^^^^^^

Sign-off's ``gatesim`` runs the twelve runs on both netlists from three
random starts and from all ones, with the kit's model of the gate. On the
layouts of release 2.0 the run ``mbist_fault`` first failed on the final
netlist from one random start (self-test 3 read other failure bits), while
every other run and start passed. Two things met there:

- The sign-off command writes its own flattened model of the netlist. In
  it, each of the 1,727 flip-flops with an asynchronous reset or set
  triggers on a power-on event as well as on its clock and its reset, and
  on that event a flip-flop whose reset input is released takes its D
  input, with no clock edge. When the random start left the core reset
  synchronizer released and ``bist_mode`` at 1, the self-test stages' mode
  registers, which drive ``A_BIST_EN``, loaded 1 at time 0 and the reset
  cleared them again.
- The bench started with ``rst_n`` high, and its SRAM models counted every
  rise of ``A_BIST_EN`` from time 0 as a self-test. They counted one that
  the chip never ran and applied the fault schedule one test early.

Sign-off fills the bench's own variables at random and asks a bench to
judge no output before the reset has acted. The models' count of
self-tests is such a judgement, so the bench was changed: ``rst_n`` is low
from time 0 (section Testbench) and the models change no state for pin
edges within time 0. We tried each half alone first, on the build of
commit f56c1f4, with sign-off's gatesim and with
``scripts/gatesim_starts.py``, which runs sign-off's own repeat file of a
run (the ``.cmd`` beside its log) again from 40 more random starts and all
ones:

.. list-table:: ``mbist_fault`` on the final netlist of release 2.0
   :header-rows: 1

   * - bench
     - sign-off's gatesim, seed 1
     - 40 random starts and all ones
   * - as locked (commit bdad6af)
     - fails at self-test 3
     - 35 of 41 pass
   * - ``rst_n`` low from time 0 alone
     - fails at self-test 3
     - 35 of 41 pass
   * - models that ignore time 0 alone
     - passes (24 of 24)
     - 41 of 41 pass
   * - both, as released
     - passes (24 of 24)
     - 41 of 41 pass

With the reset alone, the power-on event and the fall of ``rst_n`` land in
the same time step, and the order in which the netlist model's processes
run decides which acts first, so the enable still rises and falls within
time 0. The models' change alone passes, but it leans on the first reset
coming before the first clock edge. With both, the chip is in reset from
time 0 and nothing it does before can reach a model.

With the released bench, every run passes from the 40 random starts and
all ones, through sign-off's repeat files:

.. list-table::
   :header-rows: 1

   * - netlist
     - gatesim
     - 12 runs from 41 starts
   * - synthesized, release 2.0
     - 12 of 12
     - 492 of 492
   * - final, release 2.0
     - 12 of 12
     - 492 of 492
   * - final, release 1.2 (commit 89c26a9, the ECO level)
     - 12 of 12 (and 12 of 12 on its synthesized netlist)
     - 492 of 492

The release 1.2 runs use this bench and case files, with the netlists of
the build of commit 89c26a9. A planted fault shows that the schedule still
judges every self-test: ``make test-fault-schedule-fails`` (in CI) runs
``mbist_fault`` on the RTL with models that leave out the stuck bits
scheduled for self-test 3, and the run fails there (``bist_fail`` reads
0x20 instead of 0x75).

``make check-netlist-runs`` stays as an own check: the self-test run with
stuck macros on the synthesized and the final netlist in four states, every
register unknown until the reset acts. It passes on both netlists and fails
on a netlist whose envelope RAM of pair 2 never enters its self-test
(``make test-netlist-runs-fails``).

Mutants of release 2.4
^^^^^^^^^^^^^^^^^^^^^^

The wider sums drew anew. Sign-off's default draw catches 27 of 30 mutants
over the whole design (one more proved to change no output) and 17 of 20 in
the control logic (three more proved) on the release build. The six
survivors are those of the default draw of release 2.2 (below).

On the draw of ``--seed 2`` the bench catches 27 of 30 (two more proved to
change no output) and 14 of 20 in the control logic, the bar, with the
survivors of release 2.3's second draw (below). No survivor lies in the
diagonal sums.

Mutants of release 2.3
^^^^^^^^^^^^^^^^^^^^^^

The repaired queue drew anew. Sign-off's default draw catches 27 of 30
mutants over the whole design (one more proved to change no output) and 17
of 20 in the control logic (three more proved) on the release build. Before
``held_kept`` it caught 26 of 30: the held window's store condition,
inverted in the logic of slot 0, survived, since in every other stream the
held window's stored distance equals the one measured again, or every
later window replaces it. With the condition inverted slot 0 takes the
distance of the window of the pass before at every verdict that is not
fresh, and ``held_kept`` then sweeps its fifth window in place of its first
(``case held_kept: 0 records, the model gives 1``, on the mutated netlist
with the sign-off bench). The six survivors are those of the default draw
of release 2.2 (below).

On the draw of ``--seed 2`` the bench catches 27 of 30 (two more proved to
change no output) and 14 of 20 in the control logic, the bar. Its survivors
are those of release 2.2's second draw (below) and one more over the whole
design, the queue's ``dtw_in_range`` loaded with 1 in place of 0 on
``CTRL.clear``. The same clear loads ``dtw_valid`` with 0, and the next edge
loads ``dtw_in_range`` from the sequencer's third stage, which the clear
has set to 0, so the wrong value lasts one cycle in which no cell is valid,
and the pairs take ``dtw_in_range`` only with ``dtw_valid``. No test at the
pins can show it.

Mutants of release 2.2
^^^^^^^^^^^^^^^^^^^^^^

The draws follow the synthesized netlist, so the repaired RTL drew anew.
Sign-off's default draw catches 27 of 30 mutants over the whole design (one
more proved to change no output) and 17 of 20 in the control logic (three
more proved), against bars of 26 and 14. On the first version of ``shared_mask``, with its exact
copy on lane 4 alone, it caught 25 of 30: bit 15 of lane 5's query on the
diagonal bus stuck at 1 and the read lanes' bit 3 inverted survived. The
stream with copies on lanes 0, 3 and 5 catches both. The six survivors are
those of release 2.1's default draw, and none can be reached by a test at
the pins within the bench's run time:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no test at the pins shows it
   * - bit 2 of the request data register stuck at 1 on a read frame
     - A read frame takes no data byte; the register is loaded again by the
       data byte of the next write before any write uses it.
   * - bit 14 of the REC_DROPS saturation constant inverted
     - The count would have to pass 49,151 drops, about 100 ms of traffic
       with every lane sweeping (section Not covered).
   * - the pass valid register of pair 1 never reset
     - It holds a stale value only until the first ``clk`` edge after
       ``rst_n`` falls, and its loads are reset registers (section Not
       covered).
   * - the queue's DTW read enable never reset
     - As above, for the query SRAM's read enable.
   * - the port B access flag of the history RAM's self-test stage stuck
       at 1
     - During the self-test port B repeats every port A write and reads
       while idle, which leaves the memory unchanged, and its read data is
       compared only in the port B phase.
   * - the previous pass's slot flag loaded into the summing stage at every
       edge of its gated clock
     - The copy differs only in the two cycles after element 127 of a pass
       (below), when nothing reads it.

On the draw of ``--seed 2`` (``make mutants-second-draw``) the bench
catches 28 of 30 (one more proved to change no output) and 14 of 20 in the
control logic, the bar. Before ``shared_mask_exact`` was added it caught 27
of 30: slot 0's stored exact flag stuck at 0 lets a third exact window of a
run replace the first, and that test now catches it (``case
shared_mask_exact record 0: 0x400000000000008d, the model gives
0x400000000000008b``), as it catches the same fault on slot 1. The
survivors of that draw are lost resets of registers loaded from reset logic
in the first ``clk`` cycle (``rx_toggle``, a self-test stage's mode, the
queue's drop pulse, pair 0's query write enable), lane 1's screening
``out_valid`` inverted and a DTW lane's ``clear`` inverted in a screening
valid pipeline, which only keep a gate open longer, the query RAM's access
flag stuck at 1, which reloads the read register with the macro's unchanged
output, and the self-test address loaded outside the March state, which
changes only cycles without a BIST access. A self-test stage's mode
register is loaded in reset because the stage's gate is open while the core
is in reset.

The queue's drop pulse is loaded at every ``clk`` edge from the drop
decision, which comes from reset registers (the screening verdicts and the
slot states), so a stale pulse is replaced at the first edge in reset. The
event counters stay in reset until the core reset is released, two edges
after ``rst_n`` rises, so CAND_DROPS never counts it. The note under
Second draw that a test could reach it with ``rst_n`` in the cycle of a drop
does not hold. The bench's twelve runs with their second tests take about
a minute together on the release build, against the 40 s that design.json
gives each run, so the REC_DROPS saturation of the default draw, which needs
about 100 ms of traffic, stays out of reach.

The survivor of the default draw in the tie-break has the load of the
previous pass's slot flag into the summing stage, at stage 3, stuck at 1. The flag is then also copied at
the other edges of its gated clock, the next pass's stage 0 and element 127
in stage 4. The flag it copies changes only at a stage 0 edge, where the copy
still takes the old value, and the result register reads the copy at element
127 before that edge's copy lands. Passes start at least 130 cycles apart, so
no new value reaches the copy between a pass's stage 3 and its element 127.
No test at the pins can show it. A shadow of the mutated register, simulated
beside the RTL in eight runs of the bench (3,754 passes), differed in 50
cycles and its result in none.

Not covered
-----------

- Which records a full reporter drops (those it holds or the next
  candidate's) is not settled by the specification, so the bench checks only
  that received records plus REC_DROPS equal the records made.
- Equal diagonal distances of two windows of a run are not aimed at. The
  closest margin aimed at is one (the copy's sum of 128 against 129 in
  ``shared_sum3``), and the largest sum in these runs is 553, far
  below 65,408.
- A lane that is not alive at the end of the pass before is not measured.
  Within a run of one mask every lane of the mask is alive at the end of
  the pass before, since the mask of a window lies inside its lanes alive
  at element 123, so only the run's first window can be measured in part,
  and its next pass measures it again on every lane of the mask.
- A set and a clear of STATUS.match in the same cycle cannot be aimed at
  from the pins, because the cycle at which a record enters the result FIFO
  is not visible. The bench checks that ``irq`` stays set without a clear
  and falls after one.
- A set and a clear of ``STATUS.overrun`` in the same cycle are aimed at
  only through CTRL.clear (section Overrun and CTRL.clear in one cycle). A
  write of 1 to the bit leaves OVERRUNS as it is, so its coincidence with an
  overrun looks the same at the pins as a clear just before it. The claim
  that ``irq`` changes in the same cycle as the register bits is covered by
  the proof.
- The saturation of the bound and of the distance cannot be reached with
  normalized windows (at most about 9.5 million against 2^24 - 1), so it is
  covered by the model tests only.
- Counter saturation at 65,535 and the wrap of CANDIDATES need tens of
  milliseconds of traffic and are not run.
- After the self-test only pair 0 is loaded again. The other lanes keep
  whatever the test left, with threshold 0, which no normalized window can
  pass against a constant envelope.
- The order of a threshold write against a running compare is free in the
  specification and is not tested.
- REC_DROPS drops at most six records per sweep of 1,664 cycles, so even a
  wrong saturation value at 49,151 needs about 8,200 candidates (100 ms
  of traffic with every lane sweeping), far beyond the bench's run time.
- Some faults change no value that reaches a pin, and no test can show them:

  - A register without reset that is loaded in every ``clk`` cycle from
    reset logic, such as the pass valid register of a lane pair or the
    DTW read enable of the queue, holds a stale value only until the first
    ``clk`` edge after ``rst_n`` falls. Its only loads (the screening
    lanes' valid pipeline, the query SRAM enable) are reset registers, and
    the core reset is held for at least two ``clk`` edges after ``rst_n``
    rises, so the stale value never reaches them.
  - The clear of the self-test's per-macro failure flags at the start of
    the March test is redundant: the flags are cleared at reset and when
    the self-test exits, in the same cycle as the last compare still in
    flight, and no compare runs outside the self-test, so the flags are
    always 0 when the test starts.
  - During the self-test, port B of the sample history SRAM repeating
    every port A write (same address, same data) and reading while idle
    leaves the memory contents unchanged, and its read data is compared
    only in the port B phase.

- One timing window is not aimed at, although a test at the pins could
  reach it. Records held in a full result FIFO while the next candidate's
  sweep ends: a record that enters the FIFO in the few cycles between the
  end of that sweep and its results must still carry its own end sample. A
  test would run ``if_clk`` so that a record leaves about every fifth of a
  sweep and let the phase drift over about 50 candidates.

- The specification does not say how long ``spi_csn`` must be seen high
  after ``rst_n`` before a frame is taken. The bench accepts a frame that
  starts 2 ns after the release being ignored whole, and requires one that
  starts 50 ns after it (the minimum ``spi_csn`` high time) to be taken.

Regression of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

The bench of this commit, with the checks at the gate boundaries and the
checks that answer the second draw, ran in the regression build: a clean
checkout of commit b98b336 built from an empty folder with ``make signoff
SIGNOFF_ARGS=--release``, then ``make mutants-second-draw``. Both routed
DEFs were those of releases 1.1 and 1.2, byte for byte.

.. list-table::
   :header-rows: 1

   * - check
     - ``atrato`` (release 1.1)
     - ``atrato-eco1`` (release 1.2)
   * - bench
     - 11 of 11 runs, 10.1 s of simulation
     - 12 of 12 runs, 11.6 s of simulation
   * - coverage, lines and branches
     - 99.2% (1,337 of 1,348) and 98.4% (539 of 548)
     - 99.2% (1,350 of 1,361) and 98.4% (543 of 552)
   * - mutants, default draw
     - 28 of 30 and 18 of 20 in control logic
     - 27 of 30 and 18 of 20
   * - mutants, ``--seed 2``
     - 28 of 30 and 17 of 20
     - 28 of 30 and 17 of 20
   * - gatesim
     - 22 of 22
     - 24 of 24

Surviving mutants
-----------------

The mutation check of the sign-off runs on commit ce7e6ed, of release 1.0
(commit bde3c17) and of release 1.1 (clean checkout of commit 36dc1dd)
caught 27 of 30 mutants over the whole design and 16 of 20 in the control
logic, and the same seven survived in all three. The bench of release 1.2
catches three of them at the pins, which brings the default draw to 28 of 30
and 18 of 20. The same three are caught by the same runs on the ECO level.

.. list-table::
   :header-rows: 1

   * - mutant
     - run and check
   * - ``test_mode`` stuck at 1 at the select of the core reset bypass
     - ``mbist_fault``: the core leaves reset with ``rst_n``, and the
       self-test requested through the reset ends 0 cycles later than the
       one without it instead of 2.
   * - the settle count of the MBIST clear inverted
     - ``mbist_fault``: the compare also moves the sequencer on from its
       wait for idle, and ``bist_done`` comes 5,137 cycles after ``bist_en``
       instead of 5,144.
   * - the flat test state stuck at 1 in the flat verdict
     - ``flat``: with FLOOR raised behind a pass, the waiting window is
       judged again and FLAT_WINDOWS rises by two.

The other four, and the one that the ECO level adds, change nothing that
reaches a pin:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no test at the pins shows it
   * - bit 14 of the REC_DROPS saturation constant inverted
     - A wrong saturation value at 49,151 needs about 8,200 candidates (see
       the REC_DROPS item above).
   * - the pass valid register of pair 1 never reset
     - A register loaded every cycle from reset logic (see the first item of
       the faults above). Even where a stale 1 reached the screening lanes
       (in test mode, which bypasses the reset synchronizer, with ``clk``
       stopped through the reset), a valid cycle without a first or last
       sample only adds a term to a lane's running bound, which the next
       pass's first sample overwrites, and it makes no verdict.
   * - the queue's DTW read enable never reset
     - A register loaded every cycle from reset logic (see above). A stale 1
       is one read of each query SRAM with no write, whose data a DTW lane
       takes only with a valid cell, and a host read takes them only through
       its own read pipeline.
   * - ``access_q`` of the history SRAM's port B self-test stuck at 1
     - Port B repeats port A's writes and its reads are compared only in
       its own phase (see above). Outside the self-test the BIST enable of
       the port is low and the stage's access pin is not used.
   * - the MBIST sequencer's pass flag never reset (ECO level only)
     - The flag is written 0 in every cycle of the wait for idle that comes
       before each March run, and it is read only in the March run, so its
       value after reset never matters. The base level's proof finds the
       mutant equivalent, and on the ECO level the proof did not end in its
       time.

Second draw
~~~~~~~~~~~

The next release moves the draw, so we also run the check with ``--seed 2``.
Without the key runs, the DC windows behind a burst, the self-tests with
several stuck macros and the check of REC_DROPS above 255, that draw caught
only 25 of 30 mutants over the whole design and 15 of 20 in the control
logic, at both levels. With them both levels catch 28 of 30 and 17 of 20,
and the default draw of the base level stays at 28 of 30 and 18 of 20. Five of the ten
survivors are now caught at the pins:

.. list-table::
   :header-rows: 1

   * - mutant
     - run and check
   * - the REC_DROPS snapshot never taken, so its upper byte reads 0
     - ``overflow``: with ``if_clk`` at 1/200 of its rate REC_DROPS passes
       255, and received records plus REC_DROPS fall 256 short of the
       records made.
   * - ``bist_fail[4]`` stuck at 0 at its pad
     - ``mbist_fault``: the self-test with stuck bits in the macros of bits
       0, 2, 4 and 6 reads 0x65 instead of 0x75.
   * - bit 3 of the pass mask stuck at 0 in the key of a survivor
     - ``screen``, key runs on every lane: lane 3's key is taken as INF, so
       the held window is never replaced, and the first window of the run
       is swept instead of the exact match.
   * - bit 10 of U stuck at 0 in the sum that picks the difference, lane 3
     - ``screen``, key runs on every lane: the copy of lane 3's window
       survives with the threshold at 15, and a seventh record and candidate
       appear.
   * - the history write enable decoded from the idle state instead of the
       write state
     - ``flat``, DC windows behind a burst: the writes of A and B are lost,
       and FLAT_WINDOWS rises by 0 instead of 9.

The other five change nothing that a test at the pins can show in a
reasonable time:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no test at the pins shows it
   * - the receive toggle of the SPI port never reset
     - A toggle left at 1 gives the core one extra byte right after the
       reset, with the first-byte flag and the data of their reset values.
       The frame decoder, which has just been reset, ignores a byte that
       does not start a frame, and the two toggles agree from then on. A
       real first byte needs eight ``spi_sck`` edges (400 ns), and the
       ``clk`` domain leaves reset within 15 ns, so the extra byte always
       comes first.
   * - the DTW lanes' in-range bit set by ``CTRL.clear``
     - The bit is high for the one cycle after the clear, with no valid
       cell. It only reaches the lanes' datapath, which runs every cycle and
       takes the band edge, not the row buffer, in the first row of a
       sweep. The clear starts a fill phase, so at least 128 samples pass
       before the next sweep begins.
   * - the self-test address loaded in every state, not only in the March
       run
     - The address differs only in cycles in which the self-test makes no
       access and the macros' BIST memory enables are low. Outside the
       self-test the macros do not select their BIST pins.
   * - the queue's drop pulse never reset
     - A test at the pins could reach it, but it needs ``rst_n`` in the one
       cycle of a drop, whose position is not visible at the pins. A sweep
       of ``rst_n`` over the 133 cycles of a window, with a fill phase of
       128 samples before each attempt, needs more than 2 ms of traffic. The
       stale pulse would count one drop in CAND_DROPS after the reset.
   * - the query write enable of pair 0 never reset
     - The query SRAM's enable is reset, and a write needs both. The stale
       write enable lasts only until the first ``clk`` edge after the core
       leaves reset, which loads it again.
