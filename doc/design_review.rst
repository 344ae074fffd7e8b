Atrato-DTW design review
========================

The plan was reviewed before design work began. Each row below is a fault
shown with a concrete case, and the fix went into the specification. The
last column names the bench run or sign-off check that covers it.

.. list-table:: Review of the plan
   :header-rows: 1
   :widths: 4 40 10 30 16

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - SPI toggles were reset by ``spi_csn``. A 3-byte write left the
       request toggle at 1, and ``spi_csn`` rising made a phantom fourth
       byte. After an odd number of reads the response side ran out of step.
     - serious
     - Only the bit counter and shift registers reset on ``spi_csn``. The
       holding register and toggles reset on ``rst_n`` only, and a start
       flag marks the first byte of a frame.
     - bench ``spi``
   * - 2
     - ``rst_n`` released three bits into a byte restarted the bit counter
       on a running ``spi_sck`` and misframed every later byte.
     - serious
     - The SPI frame logic stays in reset until ``spi_csn`` has been seen
       high, and the cut transfer is ignored.
     - bench ``spi``, ``resets``
   * - 3
     - The running sums subtracted history words that were unknown after
       power-up or zero after MBIST. With a DC input of 1000 after MBIST, V
       went negative and every later window was flat.
     - serious
     - Fill phase of 128 samples with sums from zero after ``rst_n``,
       ``CTRL.clear`` and MBIST exit. Memories are reloaded after MBIST.
     - bench ``mbist``, ``resets``, ``flat``
   * - 4
     - A load accepted 213 cycles after ``CTRL.run`` was cleared met lanes
       that still needed 2,678 cycles of reads from the single-port macro.
     - serious
     - Loads only while ``CTRL.run`` is 0 and ``STATUS.idle`` is 1, refused
       and flagged otherwise.
     - bench ``drain``
   * - 5
     - With every out-of-range cell infinite, D(0, 0) and every later cell
       saturated. Back to back, row 0 also read the previous candidate's
       last row.
     - serious
     - D(-1, -1) = 0, and P is forced by a mux in row 0.
     - bench ``match``, ``select``, ``virus``
   * - 6
     - The verdict of pass n arrived about 8 cycles after its last z, while
       pass n+1 started writing 2 to 5 cycles after it into the same slot and
       overwrote c_0 to c_3 of a survivor.
     - serious
     - Queue writes delayed by the verdict latency, and the slot chosen when
       the delayed z_0 arrives.
     - bench ``select``
   * - 7
     - First come, first served started the idle DTW on a window shifted by
       6 samples and dropped the exact match, which a tight threshold then
       missed.
     - serious
     - While the DTW is idle the best survivor of a run is held and started
       at the end of the run, or 6 windows after its first survivor. The key
       ties at 0 for every window whose shift the envelope covers, so
       survivors of equal key are told apart by the smallest diagonal
       distance over the lanes of the pass mask, each measured while the
       lane is alive, so that no lane's query decides alone. The sums are
       exact over their whole range, so a noisy copy far from its query
       still beats the windows of its run.
     - bench ``match``; ``exact_copy`` (windows of equal bound before, after
       and on both sides of the copy), ``held_distance``, ``shared_mask``
       (exact and near copies on either lane of a mask of two, and beside a
       lower lane alive outside the mask, in both lane orders, and noisy
       copies whose sums are all 127 or more in both banks);
       ``make test-wide-core`` (the same on lanes 6 to 9 of a 10-lane core)
   * - 8
     - Status outputs under ``set_max_delay 7.5`` with clock latency took
       7.2 to 7.9 ns into 10 pF, and a 4 mA pad alone took 8.6 ns.
     - serious
     - ``-ignore_clock_latency``, 16 mA pads on all outputs, status
       registers beside their pads, pad pins held to the board load.
     - sign-off timing slack and electrical, ``func`` and ``mbist``
   * - 9
     - A first count below 30,100 cells would have picked 10 lanes with 12
       macros, 66 pads and a fifth envelope SRAM that fits neither row.
     - serious
     - 8 lanes stand between 30,100 and 35,900 cells. Outside, the re-plan
       is written and reviewed before the flow goes on. The first count at
       8 lanes was 44,604, outside the window, and the chip was re-planned
       to 6 lanes.
     - first synthesis count
   * - 10
     - SRAM input hold of up to 1.11 ns at slow against 0.34 ns from a
       flop, on about 2,000 pins, was missing from the plan's area.
     - margin
     - Masks tied high, MBIST data from one bit per macro, data pins exempt
       from the 100 um rule, hold cells in the area estimate.
     - sign-off hold slack at slow and fast
   * - 11
     - At 10 lanes, ten records arrive in 10 cycles while an 8-entry result
       FIFO frees its first entry after about 40.
     - minor
     - 16 entries. The reporter holds a record while the FIFO is full and
       counts only real drops. At 6 lanes the case cannot arise, and the
       re-plan review below sized the FIFO at 8 entries.
     - bench ``overflow``
   * - 12
     - 128 samples of -2048 give S2 = 2^29, which wrapped a 29-bit sum.
       A floor of 0 let a DC window take 1/sqrt(0).
     - minor
     - S2 of 30 bits. Flat when V is at most a floor of at least 1.
     - bench ``flat``
   * - 13
     - 27 pads filled the 2,160 um between corners with no room for the
       fillers that supply pads need next to another pad.
     - minor, blocks DRC
     - Die widened to about 2,840 um for fillers beside the four supply
       pads.
     - DRC of the pad ring

A later reading of the plan found five more cases. Each was fixed in the
specification and the interface note.

.. list-table:: Later cases
   :header-rows: 1
   :widths: 4 40 10 30 16

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - 14
     - Best-of-run selection compared bounds across survivors with different
       pass masks. A smaller bound for query 1 discarded the held match of
       query 0.
     - serious
     - Bounds are compared only between survivors with the same mask. A
       different mask starts the held window and queues the newcomer, and
       every survivor not swept is counted.
     - bench ``select``; model test of the queue policy
   * - 15
     - After a bank switch, queued candidates were judged with the other
       bank's thresholds, and records did not say which bank matched.
     - serious
     - Thresholds per bank, selected by the bank latched at the pass start
       and carried with the candidate. The record carries the bank bit.
     - bench ``drain``
   * - 16
     - MBIST started during traffic overwrote the memories under running
       lanes and produced false match records.
     - serious
     - ``bist_en`` clears ``CTRL.run`` and the test waits for
       ``STATUS.idle``. Writes that set ``CTRL.run`` and memory accesses are
       refused and flagged during MBIST.
     - bench ``mbist``
   * - 17
     - ``CTRL.clear`` reset a FIFO whose pointers live in two clock domains,
       which could corrupt a record on the result bus.
     - serious
     - The clear discards only results not yet in the FIFO. Pointers and
       serializer are untouched, and records in the FIFO leave whole.
     - bench ``drain``, ``resets``
   * - 18
     - ``irq`` had no defined end.
     - minor
     - Sticky ``STATUS.match`` set when a record enters the FIFO, cleared by
       writing 1. A set and a clear in the same cycle leave it set.
     - bench ``drain``

The re-plan to six lanes after the first synthesis was reviewed in the same
way, against the requirements, the plan and the interface note.

.. list-table:: Review of the six-lane re-plan
   :header-rows: 1
   :widths: 4 40 10 30 16

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - 19
     - Dropping ``bist_fail[9:8]`` left 62 pads, so every pad after the
       removed slots would move by up to 160 um against the inherited
       pinout that the board carries over.
     - serious
     - The 64 pads stay. ``bist_fail[9:8]`` keep their pins and are driven
       low.
     - placement check of the pad order
   * - 20
     - The chip has 8 SRAMs and about 34,700 cells against the 10 and
       33,000 of the requirements' opening figures.
     - minor
     - Recorded as the outcome of the lane-count rule, which accepts 6 to
       10 lanes.
     - first synthesis count
   * - 21
     - The plan's "lower die" was wrong: the extra cells take the area of
       the two macros that go, so the core stays about 1,230 um high.
     - margin
     - The core height is derived from the synthesized area.
     - floorplan utilization at 52%
   * - 22
     - Eight chains of "about 700 flops" no longer hold with about 7,900
       flops; a chain holds about 980.
     - minor
     - Chain length taken from the flop count.
     - placement check of the chains
   * - 23
     - The register map did not bound the lane and pair indices, so
       thresholds of lane 6 or a pair 3 had no defined outcome.
     - minor
     - Lanes 0 to 5 and pairs 0 to 2 are listed; other addresses read 0,
       ignore writes and never set ``STATUS.refused``.
     - bench ``spi`` (memories of missing pairs)
   * - 24
     - A 16-entry result FIFO holds at most six records at six lanes, since
       they drain in 1.45 us against 12.48 us between candidates.
     - minor
     - 8 entries.
     - bench ``overflow``

The plan of release 1.1, a base-layer revision of the layout, was read
against the requirements and the records of release 1.0, for ways in which
it could fail or mislead as written.

.. list-table:: Review of the release 1.1 plan
   :header-rows: 1
   :widths: 4 40 10 30 16

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - 25
     - The revision's targets were set at one sample of the base with no
       margin: the setup and skew targets lay 2 ps and 6 ps from the figures
       of one run, while the repairs after the tree alone moved setup by
       0.13 ns with the placement unchanged.
     - serious
     - Targets are taken from the rebuilt base less its measured noise band,
       with floors of +0.80 ns (``func``, ``mbist``), +1.10 ns (``shift``)
       and 0.35 ns of skew.
     - sign-off run of release 1.1
   * - 26
     - More via stacks between straps have nothing to land on, because
       every crossing of a rail and a TopMetal1 strap already has its stack.
     - serious
     - Metal5 bridges from strap to strap carry the new stacks, laid after
       placement. The bridge run of release 1.0 counts as one attempt.
     - bridge run on the held placement (``build/fix_bridges``)
   * - 27
     - Noise from placement seeds is zero: the flow repeats byte for byte
       and the placer is given no seed, so two "seeded" placements differ by
       nothing and any gain would seem to stand clear.
     - serious
     - Noise is measured from changes that should have no effect: router
       seeds with the placement held, and a small step of the placement
       density for a new placement.
     - noise runs of the base (``build/noise_*``)
   * - 28
     - The cure for the global route overflow moves the placement under
       fixes already judged, because the routability-driven placement reads
       the same routing settings.
     - medium
     - The overflow is settled in the base before any local fix is judged.
     - base run (``build/base``)
   * - 29
     - The detailed placement after the clock buffer spread may move any
       cell, and the 1.078 ns of skew of the hot-groups variant came from
       it.
     - medium
     - Moved buffers are legalized alone with every other cell held, the
       cells moved are reported, and the spread is held to the revision's
       skew target.
     - clock spread run on the held placement (``build/fix_clock_spread``)

The plan of release 1.2, the overrun interrupt as a metal-only change on the
spare cells of release 1.1, was read against the requirements, the released
register file, its constraints and the spare cells, for ways in which it
could fail or mislead as written.

.. list-table:: Review of the release 1.2 plan
   :header-rows: 1
   :widths: 4 40 10 30 16

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - 30
     - Routing the changed nets on the routed database breaks the frozen
       upper layers. The router there also moves neighbouring nets and clock
       trunks whatever their wire type, and cannot lower its top layer, so a
       new run of a few hundred microns lands on Metal5 and Via4 and Metal5
       change.
     - serious
     - The changed nets are routed in a scratch session opened from the DEF,
       with every other net held as special wiring and Metal4 as the top
       layer, and their wiring is spliced into the patched DEF. A changed
       net that already has wiring on Via4 or above stops the ECO.
     - ``frozen`` layers and base layers of ``atrato-eco1``; changed masks
       (``make eco-masks``)
   * - 31
     - With the natural structure, a new register loading
       ``status_match | (status_overrun & irq_overrun)`` raises ``irq`` a
       cycle after a record enters the FIFO and lowers it a cycle after a
       clear, so release 1.2 would differ from 1.1 at the pin with the bit at
       0. Equivalence compares with the patched RTL and does not see it.
     - minor
     - The register loads the next state of its sources (the D nets of
       ``status_match``, ``status_overrun`` and the bit). A proof shows that
       ``irq`` equals ``STATUS.match`` in every cycle while the bit is 0;
       equivalence carries it to the layout. In ``shift`` the two new
       flip-flops are outside the chains.
     - ``make eco-proof`` (seen failing on the natural structure,
       ``make test-eco-proof-fails``); ``equiv`` and ``rtl`` of
       ``atrato-eco1``
   * - 32
     - A ``CTRL`` write that sets ``clear`` has two undefined outcomes.
       Writing 0x82, the 1.1 firmware's clear, also writes the bit to 0;
       writing 0x88 over a set ``STATUS.overrun`` sets the bit at once while
       the registered clear lands a cycle later, so ``irq`` pulses for one
       cycle with nothing in ``STATUS`` to explain it.
     - minor
     - Every ``CTRL`` write writes the bit, so 0x8A clears and keeps it. The
       overrun term is held off while a clear is registered, so 0x88 over a
       set ``STATUS.overrun`` gives no pulse.
     - bench run ``irq_overrun`` of the patched bench
   * - 33
     - The byte-for-byte start has nothing to compare with. The 1.1 release
       notes give no SHA-256 of the routed DEF, and the hand-off manifest
       hashes only the views.
     - minor
     - The release 1.1 notes give the routed DEF's SHA-256 from a rebuild of
       the release commit, and the ECO stops unless its start has it.
     - ``make eco`` (start check) and the ECO's run record

Review of the release 2.0 plan
------------------------------

The plan of the clock-gated release was read against the requirements, the
released RTL and bench, the sign-off configuration and the power scripts,
for ways in which a gate would drop a cycle or a measurement would mislead.
The checks below were added to the bench and scripts of release 1.2, before
any RTL change, so that the bench that 2.0 freezes already holds them.

.. list-table:: Review of the release 2.0 plan
   :header-rows: 1
   :widths: 4 40 10 30 16

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - 34
     - ``CTRL`` frozen by its own gate. ``ctrl_clear`` shares the
       configuration block with ``ctrl_run``, ``prune``, ``bank`` and
       FLOOR. Gated on SPI writes, it stays 1 after a clear, so ``flush``
       holds every unit in clear, and the self-test request clears
       ``ctrl_run`` with no SPI write, so ``run`` stays set while the March
       test overwrites the macros.
     - serious
     - A bank's enable covers every cycle in which any of its registers may
       change. Pulse registers and state machines stay on the free clock,
       ``ctrl_clear`` and ``ctrl_run`` included, and only FLOOR and the
       thresholds are gated on writes.
     - bench checks at the gate boundaries (``CTRL.run`` off and on within
       a window, self-test stopped in a March run); sign-off bench and
       gatesim of 2.0
   * - 35
     - The screening gate has no drain. The lane has four cycles from its
       last element to ``out_valid``, and ``out_valid`` and
       ``verdict_valid`` are one-cycle pulses, so a gate closed with the
       last element leaves the verdict in the pipeline and the queue loses
       or misplaces candidates.
     - serious
     - The gate opens a cycle before the first element and stays open until
       the verdict registers have seen ``out_valid`` fall.
     - bench check: windows back to back with several survivors at the end
       of a pass
   * - 36
     - ``flush`` and the self-test's exit are outside every enable. A
       ``CTRL.clear`` while the normalizer waits for a sample is lost, and a
       self-test gate that closes with ``mbist_active`` leaves the per-macro
       stages in test after ``bist_en`` falls in a March run, so the
       functional ports stay dead until ``rst_n``. The bench dropped
       ``bist_en`` only before ``bist_mode`` rose.
     - serious
     - ``flush`` is in every enable with a synchronous clear, the self-test's
       pulse registers stay free, and its gate stays open for two cycles
       after ``mbist_active`` falls.
     - bench checks: ``CTRL.clear`` while the normalizer waits for a
       sample; the self-test stopped at two points of a March run, then a
       stream with planted matches
   * - 37
     - The frozen bench cannot be held to the mutant bars. Release 1.2
       caught exactly 26 of 30, new enable logic changes the draw, and a
       locked bench cannot answer a survivor.
     - serious
     - The bench gains the gate-boundary checks within its twelve runs, its
       survivors are looked at again on release 1.2, and its margin is
       measured on a second draw before it is frozen.
     - mutants of both levels on the default draw and on ``--seed 2``
       (verification notes)
   * - 38
     - The power scripts cannot simulate the gate. Cell models built from
       Liberty with missing functions ignored drop the kit's clock gate,
       whose output Liberty gives only as a state table, so the virus
       vectors and an idle-stream measurement of 2.0 would fail or read
       wrong.
     - serious
     - Cell models come from the kit's Verilog models where Liberty has only
       a state table, and the power script takes every pin's activity from
       the window, clock pins included.
     - ``make test-cell-models`` (in CI); ``make power-baseline`` and its
       run record

Review of the release 1.2 power baseline
----------------------------------------

The power baseline of release 1.2 (the project's own script on the routed
netlist, the virus run and an idle stream, and the load duty of every
register bank) was read against the plan of release 2.0. Three findings
changed the plan.

.. list-table:: Review of the release 1.2 power baseline
   :header-rows: 1
   :widths: 5 40 9 24 22

   * - #
     - finding and failing case
     - severity
     - fix
     - covered by
   * - 39
     - Power and IR drop were signed off on a diluted virus. The whole virus
       run is busy with every lane for only 54% of its length, and an idle
       stream with every window pruned draws 92.4 mW against the run's
       86.8 mW average, so IR drop was judged at a load below the heaviest,
       and a gated design would meet a virus target mostly in phases where
       no lane works.
     - serious
     - The power workload is the virus run's busy window. Releases 1.1 and
       1.2 are measured once on it and corrected in their notes, and the
       targets of 2.0 are set on it.
     - sign-off power and IR drop on the busy window; run record
       "Busy-window power and IR drop of releases 1.1 and 1.2"
   * - 40
     - A gate list taken from the RTL's enables would miss most of the
       power. 5,043 of the 7,804 ``clk`` flip-flops of release 1.2 load in
       every cycle (the DTW lanes' 2,893 draw 16.5 mW with no candidate),
       and only 1,870 sit in enable banks of 8 or more.
     - serious
     - Gates follow the units' activity (a candidate in flight or
       draining, a window screened, a sample arriving, the self-test
       running), with enables added where the RTL had none.
     - the gate table of release 2.0 and the idle-stream target (power
       record of release 2.0)
   * - 41
     - Macro power is given only as a class, so it is not known whether
       idle lanes' query RAMs, the queue RAM or the self-test ports are
       selected in cycles that use nothing.
     - minor
     - Each macro instance's power in both windows, before and after; a
       macro is selected only in cycles that read or write it.
     - the macro table of the power summary, in the records of release
       1.2 and 2.0

Review of release 2.0
---------------------

Release 2.0 as built (README, pending list, the run records of power, clock
tree, IR drop and sign-off, the clock gate module, the layout and clock gate
pictures) was read against its plan, with the netlist model that sign-off's
gate-level check writes for the open row. Two findings remained.

.. list-table:: Review of release 2.0
   :header-rows: 1
   :widths: 5 40 9 24 22

   * - #
     - finding and failing case
     - severity
     - fix
     - covered by
   * - 42
     - The bench depends on what the chip does before its reset. It
       started with ``rst_n`` high, and its SRAM models counted every rise
       of ``A_BIST_EN`` from time 0 as a self-test. In sign-off's netlist
       model a flip-flop with an asynchronous reset loads D at power-on when
       its reset is released, so from some random starts the self-test
       stages raise the enable at time 0 and the fault schedule runs one
       test early: ``mbist_fault`` fails on the final netlist of 2.0 at
       self-test 3. The row stated only the model's half of the cause.
     - serious
     - ``rst_n`` is low from time 0, and the SRAM models change no state
       for pin edges within time 0, so a self-test counts only from the
       chip's first reset. The ``tool:`` row goes.
     - sign-off's gatesim of release 2.0; the runs from 40 random starts
       and all ones of the 2.0 and 1.2 netlists; ``make
       test-fault-schedule-fails`` (verification notes, section
       Gate-level simulation)
   * - 43
     - Global routing of 2.0 overflows by 101 tracks on 77 edges, where the
       plan asked for none before detailed routing. The README gave the
       figure without calling it unmet, and no run record said where or
       why.
     - minor
     - Recorded by layer and region with a congestion picture and what
       detailed routing made of it, and listed as unmet. The cure belongs
       to the next layout, since a change now would leave every record of
       2.0 to be redone.
     - run record "Global route overflow of release 2.0"; README, open
       list
