Atrato-DTW release notes
========================

Atrato-DTW is a streaming time-series similarity matcher in IHP SG13G2. It
z-normalizes every 128-sample window of one 12-bit stream at 1 MS/s, screens
it against six stored queries with the Keogh lower bound and runs dynamic
time warping on the windows that survive. The die has six lanes, 8 SRAM
macros and 64 pads, and is signed off as one flat layout with its seal ring
and metal fill.

Release 2.4
-----------

Release 2.4 repairs the diagonal sums of the candidate queue's tie-break,
as a new set of all masks with the pinout and the outline of release 2.3.
It is signed off: the build of commit cd0f519, a clean clone built from an
empty folder, ended ``make signoff`` in SIGNOFF PASS, and a ``--release``
run on the same build at commit baabe85 ended in SIGNOFF PASS (run record
"Full sign-off from a clean checkout").

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - area
     - release 2.3
     - release 2.4
   * - equal keys in a run
     - the smallest diagonal distance over the lanes of the pass mask,
       each lane's sum saturating at 127, so a noisy copy whose sum and
       those of the windows of equal key before it are all 127 or more is
       dropped for the first of them
     - the same rule on sums that are exact over their whole range (at
       most 65,408), so the window with the smaller sum is kept
   * - queue state
     - two 7-bit sums and the query of every lane, a 7-bit distance and a
       complete flag a slot
     - two 16-bit sums and the query of every lane, a 16-bit distance and
       a complete flag a slot (144 registers more)
   * - floorplan
     - a tie cell on every reset pin of a flip-flop without a reset; 325
       rows at 52.95%
     - those reset pins share their ties, eight to a tie; the same 325
       rows and die at 52.20%
   * - lockstep check
     - against release 1.2 with the repairs of 2.1 to 2.3
     - the same, with the sums of 2.4

Firmware needs nothing new, and every record list of the directed cases of
release 2.3 is unchanged. Where a run of equal keys holds a noisy copy of a
query whose diagonal sum is 127 or more, the copy is now reported in place
of the first window of the run's key.

Targets, release 2.3 against release 2.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 22 25 25

   * - target
     - limit
     - release 2.3
     - release 2.4
   * - sign-off, every mode and corner
     - SIGNOFF PASS
     - pass, and a passing ``--release`` run (build of commit 28e47a7)
     - pass, and a passing ``--release`` run (build of commit cd0f519)
   * - setup at slow, ``func`` and ``mbist`` / ``shift``
     - 7.5 ns; at least +0.75 / +1.0 ns
     - +0.908 / +1.322 ns
     - +0.846 / +1.889 ns
   * - setup at typical and fast, ``func``
     - 7.5 ns
     - +3.315 / +3.444 ns
     - +3.305 / +3.413 ns
   * - hold at slow, typical and fast
     - 0
     - +0.275 / +0.174 / +0.059 ns
     - +0.144 / +0.087 / +0.022 ns
   * - ``spi_mosi`` setup / ``spi_csn`` recovery, worst corner
     - 0, from the falling edge
     - +5.18 / +4.94 ns
     - +5.36 / +4.97 ns
   * - clock gate enables, every corner
     - met
     - worst setup +2.169 ns, worst hold +0.236 ns
     - worst setup +2.060 ns, worst hold +0.188 ns
   * - core clock skew at slow / typical / fast
     - 0.6 ns; at most 0.45 ns at slow
     - 0.386 / 0.200 / 0.119 ns
     - 0.412 / 0.217 / 0.121 ns
   * - power, virus busy window (project's script)
     - at least 12% below release 1.2 (107.224 mW)
     - 92.765 mW (-13.5%)
     - 92.637 mW (-13.6%)
   * - power, idle stream (project's script)
     - at least 40% below release 1.2 (92.412 mW)
     - 55.370 mW (-40.08%)
     - 55.056 mW (-40.42%)
   * - sign-off ``power_mw``, busy window
     - within 2% of the script
     - 93.235 mW (script -0.50%)
     - 93.128 mW (script -0.53%)
   * - static IR drop on the busy window, VDD / VSS
     - 1.6%
     - 0.463% / 0.414%
     - 0.425% / 0.354%
   * - cells, die
     - 99,000; 5,592,000 um2
     - 34,598 logic cells; 5,591,960 um2
     - 36,003 logic cells; 5,591,960 um2
   * - utilization at the floorplan
     - 52% (check: 52 +/- 1%)
     - 52.95%
     - 52.20%
   * - DRC counted, LVS
     - clean
     - 0, 26 of 26; no marker in the kit's 863 extra rules
     - 0, 26 of 26; no marker in the kit's 863 extra rules
   * - bench, coverage lines / branches
     - pass, 90%
     - 12 runs with five new streams, the 10-lane run with four, 99.3 / 98.3%
     - 12 runs with two new streams, the 10-lane run with two, 99.3 / 98.3%
   * - mutants over all / in control logic
     - 85% / 70%
     - 27 of 30 / 17 of 20
     - 27 of 30 / 17 of 20
   * - gatesim
     - pass
     - 24 of 24
     - 24 of 24
   * - global route overflow
     - none
     - unmet: 127 tracks on 111 edges, detailed routing clean
     - unmet: 80 tracks on 73 edges, detailed routing clean
   * - scan
     - 8 chains, flushed
     - 8,190 flip-flops in chains of 1,024 and 1,023
     - 8,334 flip-flops in chains of 1,042 and 1,041
   * - hand-off read-back against sign-off
     - 0.1 ns
     - 0.000 ns; timing models within 0.006 ns of the flat design
     - 0.000 ns; timing models within 0.006 ns of the flat design

Hold at fast is 0.037 ns less than in release 2.3, and setup at slow in
``func`` 0.062 ns less, both from the new placement. The shared ties free
about 0.04 mm2 of the core, and the global route overflow falls from 127 to
80 tracks.

What was run and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repaired RTL was laid out first in a worktree build with the flow of
commit a518b49, which passed every check of the sign-off but ``rebuilt``
and ``record`` (the views and the record then still held release 2.3), and
then in the release build, which gave the same routed DEF. Synthesis
settings that save area were measured on the 16-bit RTL and dropped (run
record "Repairs of release 2.4"). The release build ran ``make gds`` and
``make signoff SIGNOFF_ARGS=--record``, then the ``--release`` run, ``make
handoff``, ``make virus-vectors``, ``make power-baseline``, ``make
capacitance-margin``, ``make mutants-second-draw`` (27 of 30 and 14 of 20)
and ``make drc-extra`` (863 rules, no marker). ``make capacitance-margin``
gave setup at slow in ``func`` of +0.626 and +0.408 ns with every
capacitance 10% and 20% higher, under the +0.75 ns target at 10% as in
release 2.3 (run record "Capacitance margin for the metal fill"). Not run
on release 2.4: dynamic IR drop, scan capture and ATPG; the local straps
were not placed again from a map of this layout, and the global route
overflow was not worked on.

Release 2.3
-----------

Release 2.3 repairs the tie-break of the candidate queue, as a new set of
all masks with the pinout and the outline of release 2.2. It is signed off:
the build of commit 28e47a7, a clean clone built from an empty folder, ended
``make signoff`` in SIGNOFF PASS, and a ``--release`` run on the same build
at commit ed05a1a ended in SIGNOFF PASS (run record "Full sign-off from
a clean checkout").

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - area
     - release 2.2
     - release 2.3
   * - equal keys in a run
     - told apart first by an exact lane of the pass mask, then by the
       diagonal distance on the lowest lane alive, so a near copy (D above
       0) of a query on another lane is dropped for a window closer to the
       lowest lane's query, or never measured where the lowest lane is in
       no mask
     - told apart by the smallest diagonal distance over the lanes of the
       pass mask, each lane measured while it is alive and its sum
       saturating at 127; a window replaces the held one if it is closer
       and either exact or the held one was measured on every lane of the
       mask
   * - queue state
     - an exact flag and the query of every lane, two 16-bit sums on one
       lane, a 16-bit distance, its lane and three flags a slot
     - two 7-bit sums and the query of every lane, a 7-bit distance and a
       complete flag a slot
   * - floorplan
     - 325 rows at 52.90%
     - the same 325 rows and die at 52.95%
   * - lockstep check
     - against release 1.2 with the repairs of 2.1 and the rule of 2.2
     - against release 1.2 with those repairs and the rule of 2.3

Firmware needs nothing new, and every record list of the directed cases of
release 2.2 is unchanged. Where a run of equal keys holds a near copy of a
query whose lane is not the lowest alive, the copy is now reported in place
of the window that lay closest to the lowest lane's query.

Targets, release 2.2 against release 2.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 22 25 25

   * - target
     - limit
     - release 2.2
     - release 2.3
   * - sign-off, every mode and corner
     - SIGNOFF PASS
     - pass, and a passing ``--release`` run (build of commit d469db3)
     - pass, and a passing ``--release`` run (build of commit 28e47a7)
   * - setup at slow, ``func`` and ``mbist`` / ``shift``
     - 7.5 ns; at least +0.75 / +1.0 ns
     - +0.888 / +1.337 ns
     - +0.908 / +1.322 ns
   * - setup at typical and fast, ``func``
     - 7.5 ns
     - +3.318 / +3.414 ns
     - +3.315 / +3.444 ns
   * - hold at slow, typical and fast
     - 0
     - +0.245 / +0.155 / +0.098 ns
     - +0.275 / +0.174 / +0.059 ns
   * - ``spi_mosi`` setup / ``spi_csn`` recovery, worst corner
     - 0, from the falling edge
     - +5.21 / +4.91 ns
     - +5.18 / +4.94 ns
   * - clock gate enables, every corner
     - met
     - worst setup +1.758 ns, worst hold +0.256 ns
     - worst setup +2.169 ns, worst hold +0.236 ns
   * - core clock skew at slow / typical / fast
     - 0.6 ns; at most 0.45 ns at slow
     - 0.394 / 0.212 / 0.130 ns
     - 0.386 / 0.200 / 0.119 ns
   * - power, virus busy window (project's script)
     - at least 12% below release 1.2 (107.224 mW)
     - 91.593 mW (-14.6%)
     - 92.765 mW (-13.5%)
   * - power, idle stream (project's script)
     - at least 40% below release 1.2 (92.412 mW)
     - 54.445 mW (-41.1%)
     - 55.370 mW (-40.08%)
   * - sign-off ``power_mw``, busy window
     - within 2% of the script
     - 92.133 mW (script -0.59%)
     - 93.235 mW (script -0.50%)
   * - static IR drop on the busy window, VDD / VSS
     - 1.6%
     - 0.471% / 0.362%
     - 0.463% / 0.414%
   * - cells, die
     - 99,000; 5,592,000 um2
     - 34,446 logic cells; 5,591,960 um2
     - 34,598 logic cells; 5,591,960 um2
   * - utilization at the floorplan
     - 52% (check: 52 +/- 1%)
     - 52.90%
     - 52.95%
   * - DRC counted, LVS
     - clean
     - 0, 26 of 26; no marker in the kit's 863 extra rules
     - 0, 26 of 26; no marker in the kit's 863 extra rules
   * - bench, coverage lines / branches
     - pass, 90%
     - 12 runs with one new test and the 10-lane run, 99.3 / 98.3%
     - 12 runs with five new streams, the 10-lane run with four, 99.3 / 98.3%
   * - mutants over all / in control logic
     - 85% / 70%
     - 27 of 30 / 17 of 20
     - 27 of 30 / 17 of 20
   * - gatesim
     - pass
     - 24 of 24
     - 24 of 24
   * - global route overflow
     - none
     - unmet: 123 tracks on 108 edges, detailed routing clean
     - unmet: 127 tracks on 111 edges, detailed routing clean
   * - scan
     - 8 chains, flushed
     - 8,176 flip-flops in chains of 1,022
     - 8,190 flip-flops in chains of 1,024 and 1,023
   * - hand-off read-back against sign-off
     - 0.1 ns
     - 0.000 ns; timing models within 0.008 ns of the flat design
     - 0.000 ns; timing models within 0.006 ns of the flat design

The idle stream meets its target by 0.077 mW. Its clock buffers take 0.9 mW
more than in release 2.2, because the ``clk`` tree of the new layout has
2,615 buffers against 2,536 (run record "Layout of release 2.3").

What was run and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repaired RTL was laid out with the flow of release 2.2 unchanged, first
in a worktree build of commit fcdc58d, which passed the whole sign-off, and
then in the release build, which gave the same routed DEF. Sums of 6 bits
were tried first and dropped before layout, since a directed case needs more
(run record "Repairs of release 2.3"). The release build ran ``make gds``
and ``make signoff SIGNOFF_ARGS=--record``, then the ``--release`` run,
``make handoff``, ``make virus-vectors``, ``make power-baseline``, ``make
capacitance-margin`` and ``make drc-extra``. ``make capacitance-margin``
gave setup at slow in ``func`` of +0.631 and +0.270 ns with every
capacitance 10% and 20% higher, under the +0.75 ns target at 10% as in
release 2.2 (run record "Capacitance margin for the metal fill"). Not run on release
2.3: dynamic IR drop, scan capture and ATPG; the local straps were not placed
again from a map of this layout, the clock tree was not built again against
its buffer count, and the global route overflow was not worked on.

Release 2.2
-----------

Release 2.2 repairs two faults of release 2.1 in the candidate queue, as a
new set of all masks with the pinout and the outline of release 2.1. It is
signed off: the build of commit d469db3, a clean clone built from an empty
folder, ended ``make signoff`` in SIGNOFF PASS, and a ``--release`` run on
the same build at commit 496c1b6 ended in SIGNOFF PASS (run record "Full
sign-off from a clean checkout").

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - area
     - release 2.1
     - release 2.2
   * - equal keys in a run
     - told apart by the diagonal distance on the lowest lane alive, so an
       exact copy of a higher lane's query that shares its mask with a
       lower lane is dropped for a window closer to the lower lane's query
     - told apart first by an exact lane of the pass mask (every
       \|c_i - q_i\| < 128, so D = 0 there), checked on every lane alive,
       then by the diagonal distance on the lowest lane
   * - ``NUM_LANES`` = 10
     - lanes 8 and 9 taken as lanes 0 and 1 for the distance, which is then
       never known on them
     - the lane held in ``$clog2(NUM_LANES)`` bits
   * - diagonal bus
     - each pair returns the query of the lane asked for, 16 bits
     - each pair returns the query of both its lanes, 32 bits
   * - floorplan
     - 325 rows at 51.97%
     - the same 325 rows and die at 52.90%, the outline of the RTL freeze
       held where 52% would need 331 rows
   * - clock tree and final stage
     - tree builder bound 0.25 ns; setup repaired after routing to a margin
       of 0.05 ns
     - bound 0.3 ns; setup repaired after routing to a margin of 0.8 ns, the
       drive-1 and drive-2 tree buffers of late ``clk`` leaves given drive
       4, and signal cuts kept 0.225 um apart side by side (run record
       "Layout of release 2.2")
   * - lockstep check
     - against release 1.2 with the four repairs of 2.1
     - against release 1.2 with those repairs and the rule of 2.2

Firmware needs nothing new, and every record list of the directed cases of
release 2.1 is unchanged. Where a run of equal keys holds an exact copy on
a lane other than the lowest alive, the copy is now reported in place of
the window that lay closest to the lowest lane's query.

Targets, release 2.1 against release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 22 25 25

   * - target
     - limit
     - release 2.1
     - release 2.2
   * - sign-off, every mode and corner
     - SIGNOFF PASS
     - pass, and a passing ``--release`` run (build of commit b44c98a)
     - pass, and a passing ``--release`` run (build of commit d469db3)
   * - setup at slow, ``func`` and ``mbist`` / ``shift``
     - 7.5 ns; at least +0.75 / +1.0 ns
     - +1.027 / +1.632 ns
     - +0.888 / +1.337 ns
   * - setup at typical and fast, ``func``
     - 7.5 ns
     - +3.271 / +3.406 ns
     - +3.318 / +3.414 ns
   * - hold at slow, typical and fast
     - 0
     - +0.220 / +0.130 / +0.074 ns
     - +0.245 / +0.155 / +0.098 ns
   * - ``spi_mosi`` setup / ``spi_csn`` recovery, worst corner
     - 0, from the falling edge
     - +5.20 / +4.67 ns
     - +5.21 / +4.91 ns
   * - clock gate enables, every corner
     - met
     - worst setup +2.033 ns, worst hold +0.274 ns
     - worst setup +1.758 ns, worst hold +0.256 ns
   * - core clock skew at slow / typical / fast
     - 0.6 ns; at most 0.45 ns at slow
     - 0.421 / 0.238 / 0.160 ns
     - 0.394 / 0.212 / 0.130 ns
   * - power, virus busy window (project's script)
     - at least 12% below release 1.2 (107.224 mW)
     - 92.719 mW (-13.5%)
     - 91.593 mW (-14.6%)
   * - power, idle stream (project's script)
     - at least 40% below release 1.2 (92.412 mW)
     - 55.230 mW (-40.2%)
     - 54.445 mW (-41.1%)
   * - sign-off ``power_mw``, busy window
     - within 2% of the script
     - 93.244 mW (script -0.56%)
     - 92.133 mW (script -0.59%)
   * - static IR drop on the busy window, VDD / VSS
     - 1.6%
     - 0.431% / 0.377%
     - 0.471% / 0.362%
   * - cells, die
     - 99,000; 5,592,000 um2
     - 32,607 logic cells; 5,591,960 um2
     - 34,446 logic cells; 5,591,960 um2
   * - utilization at the floorplan
     - 52% (check: 52 +/- 1%)
     - 51.97%
     - 52.90%
   * - DRC counted, LVS
     - clean
     - 0, 26 of 26; no marker in the kit's 863 extra rules
     - 0, 26 of 26; no marker in the kit's 863 extra rules
   * - bench, coverage lines / branches
     - pass, 90%
     - 12 runs with five new tests, 99.3 / 98.3%
     - 12 runs with one new test and the 10-lane run, 99.3 / 98.3%
   * - mutants over all / in control logic
     - 85% / 70%
     - 27 of 30 / 17 of 20
     - 27 of 30 / 17 of 20
   * - gatesim
     - pass
     - 24 of 24
     - 24 of 24
   * - global route overflow
     - none
     - unmet: 49 tracks on 46 edges, detailed routing clean
     - unmet: 123 tracks on 108 edges, detailed routing clean
   * - scan
     - 8 chains, flushed
     - 8,058 flip-flops in chains of 1,008 and 1,007
     - 8,176 flip-flops in chains of 1,022
   * - hand-off read-back against sign-off
     - 0.1 ns
     - 0.000 ns; timing models within 0.009 ns of the flat design
     - 0.000 ns; timing models within 0.008 ns of the flat design

A first build of the repaired RTL (commit f436ba7) signed off but missed
both power targets (94.535 and 56.842 mW), with a deeper ``clk`` tree and
the exact-lane checks toggling with the pass data. The tree builder's bound
of 0.3 ns, the checks' inputs held at 0 while no lane is read and a setup
repair to 0.8 ns after routing recovered them (run records "Power of
release 2.2" and "Layout of release 2.2").

What was run and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repaired RTL was laid out with the flow of release 2.1, and the final
stage and the tree bound were changed after sign-off runs of clones of
commits 57f4021 (LVS short at two Via1 cuts 0.22 um apart), 303567d (skew
0.484 ns at slow) and f436ba7 (signed off, power targets missed), and after
worktree builds of three variants; run record "Layout of release 2.2". The
release build ran ``make gds`` and ``make signoff SIGNOFF_ARGS=--record``,
then the ``--release`` run, ``make handoff``, ``make virus-vectors`` and
``make power-baseline``. Both mutant draws ran on the final bench. ``make
capacitance-margin`` on the release build gave setup at slow in ``func`` of
+0.652 and +0.282 ns with every capacitance 10% and 20% higher, under the
+0.75 ns target at 10% (run record "Capacitance margin for the metal fill").
``make drc-extra`` ran the kit's extra DRC rules on the release build: 863
rules, no marker. Not run on release 2.2: dynamic IR drop, scan capture and
ATPG; the local straps were not placed again from a map of this
layout, and the clock tree was not built again against the power targets.

Release 2.1
-----------

Release 2.1 repairs four faults of release 2.0 at the pins and one in its
constraints, as a new set of all masks with the pinout of release 2.0. It is
signed off: the build of commit b44c98a, a clean clone built from an empty
folder, ended ``make signoff`` in SIGNOFF PASS, and a ``--release`` run on
the same build at commit 9db52ad ended in SIGNOFF PASS (run record "Full
sign-off from a clean checkout").

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - area
     - release 2.0
     - release 2.1
   * - equal keys in a run
     - the first window of the run is kept, so an exact copy with
       windows of equal bound before it is dropped
     - the window with the smaller diagonal distance (sum of
       \|c_i - q_i\| >> 7) is kept, measured while the DTW lanes are idle
   * - bounds in a run
     - compared between survivors with the same lane mask, whatever their
       bank
     - compared only with the same mask and the same bank
   * - ``CTRL.run`` cleared or ``bist_en`` raised as a pass starts
     - the held window could start while the next window's pass was on its
       way, and both were swept
     - the held window waits for that pass, which is compared and dropped
   * - ``rst_n`` during a read frame
     - ``spi_miso`` shows the last read bit until ``spi_csn`` rises
     - ``spi_miso`` low from the fall of ``rst_n`` to the end of the frame
   * - SPI input constraints
     - ``spi_mosi`` and ``spi_csn`` timed from the rising ``spi_sck`` edge
     - timed from the falling edge, where a mode 0 host changes them; the
       ``spi_sck`` tree balanced as the ``if_clk`` tree is
   * - die
     - 2,840 x 1,954 um
     - 2,840 x 1,969 um: the diagonal distance takes the core back to 325
       rows at 52% utilization
   * - pinout
     - 64 pads
     - the same pads in the same order; the west, north and east bond pads
       move with the taller die (``views/atrato_pinout.csv``)
   * - layout
     - 40 um channels, Metal1 counted at 20% for global routing, tree bound
       0.3 ns
     - 56 um channels carried two gcell rows past their macros, no Metal1
       track for global routing, a delay chain per macro on the macro clock
       branches, tree bound 0.25 ns
   * - lockstep check
     - against release 1.2
     - against release 1.2 with the same four repairs

The records of the directed cases ``match``, ``match_fast`` and
``match_toggle`` change in one record each: lane 1's noisy copy is reported
at its own end sample 265 instead of 264, whose key it shares. Firmware
needs nothing new. Where a host relied on the first window of a run of
equal keys, the reported end sample can now be another window of that run.

Targets, release 2.0 against release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 22 25 25

   * - target
     - limit
     - release 2.0
     - release 2.1
   * - sign-off, every mode and corner
     - SIGNOFF PASS
     - pass, and a passing ``--release`` run (build of commit fbb6c32)
     - pass, and a passing ``--release`` run (build of commit b44c98a)
   * - setup at slow, ``func`` and ``mbist`` / ``shift``
     - 7.5 ns; at least +0.75 / +1.0 ns
     - +1.119 / +1.489 ns
     - +1.027 / +1.632 ns
   * - setup at typical and fast, ``func``
     - 7.5 ns
     - +3.307 / +3.407 ns
     - +3.271 / +3.406 ns
   * - hold at slow, typical and fast
     - 0
     - +0.238 / +0.146 / +0.078 ns
     - +0.220 / +0.130 / +0.074 ns
   * - ``spi_mosi`` setup / ``spi_csn`` recovery, worst corner
     - 0, from the falling edge
     - not timed from it; +25.891 / +27.475 ns from the rising edge
     - +5.20 / +4.67 ns
   * - clock gate enables, every corner
     - met
     - worst setup +2.724 ns, worst hold +0.241 ns
     - worst setup +2.033 ns, worst hold +0.274 ns
   * - core clock skew at slow / typical / fast
     - 0.6 ns; at most 0.45 ns at slow
     - 0.375 / 0.205 / 0.116 ns
     - 0.421 / 0.238 / 0.160 ns
   * - power, virus busy window (project's script)
     - at least 12% below release 1.2 (107.224 mW)
     - 91.688 mW (-14.5%)
     - 92.719 mW (-13.5%)
   * - power, idle stream (project's script)
     - at least 40% below release 1.2 (92.412 mW)
     - 55.067 mW (-40.4%)
     - 55.230 mW (-40.2%)
   * - sign-off ``power_mw``, busy window
     - within 2% of the script
     - 92.143 mW (script -0.49%)
     - 93.244 mW (script -0.56%)
   * - static IR drop on the busy window, VDD / VSS
     - 1.6%
     - 0.460% / 0.356%
     - 0.431% / 0.377%
   * - cells, die
     - 99,000; 5,592,000 um2
     - 31,823 logic cells; 5,549,360 um2
     - 32,607 logic cells; 5,591,960 um2
   * - DRC counted, LVS
     - clean
     - 0, 26 of 26
     - 0, 26 of 26; no marker in the kit's 863 extra rules
   * - bench, coverage lines / branches
     - pass, 90%
     - 12 runs, 99.3 / 98.2%
     - 12 runs with five new tests, 99.3 / 98.3%
   * - mutants over all / in control logic
     - 85% / 70%
     - 27 of 30 / 18 of 20
     - 27 of 30 / 17 of 20
   * - gatesim
     - pass
     - 24 of 24
     - 24 of 24
   * - global route overflow
     - none
     - unmet: 101 tracks on 77 edges
     - unmet: 49 tracks on 46 edges, detailed routing clean
   * - scan
     - 8 chains, flushed
     - 7,938 flip-flops
     - 8,058 flip-flops in chains of 1,008 and 1,007
   * - hand-off read-back against sign-off
     - 0.1 ns
     - 0.000 ns; timing models within 0.018 ns of the flat design
     - 0.000 ns; timing models within 0.009 ns of the flat design

What was run and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow of the new layout was chosen at global routing and after the tree
on worktree builds, and a layout with a tree bound of 0.3 ns passed
sign-off (commit c3025b3) with 0.460 ns of skew at slow before the bound
was set to 0.25 ns (run record "Layout of release 2.1"). The release build
ran ``make gds`` and ``make signoff SIGNOFF_ARGS=--record``, then ``make
handoff``, ``make virus-vectors`` and ``make power-baseline``, and the
``--release`` run. Both mutant draws ran on the final bench.

``make drc-extra`` ran the kit's extra DRC rules on the release build: 863
rules, no marker. Not run on release 2.1: dynamic IR drop, scan capture and ATPG, and the local straps were not placed again
from a map of this layout.

Release 2.0
-----------

Release 2.0 gates the ``clk`` domain to recover power, as a new set of all
masks with the pinout and the function of release 1.2. It is signed off:
the build of commit fbb6c32, a clean clone built from an empty folder,
ended in SIGNOFF PASS and passed a ``--release`` run (run record "Full
sign-off from a clean checkout"). The layout is that of the first build,
of commit ac9ce8e (``make signoff SIGNOFF_ARGS=--record``), and every later
build gave the same routed DEF, so the figures below hold for all of them.
The testbench changed in one respect for the gate-level runs (section "The
bench change and releases 1.0 to 1.2").

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - area
     - release 1.2
     - release 2.0
   * - function at the pins
     - as specified, with ``CTRL.irq_overrun``
     - the same, cycle for cycle (lockstep check in every bench run);
       firmware needs nothing new
   * - clock gates
     - none
     - 213 gates of 8 to 64 flip-flops over 6,784 of the 7,848 ``clk``
       flip-flops, open on their units' activity; ``scan_en`` opens every
       gate
   * - RTL
     - the RTL of release 1.1 with the ECO's change as a patch
     - one RTL with the change folded in, the gates, their enables (some
       announced a cycle early by the unit that starts them), and packed
       arrays where words load on clocks of their own
   * - die
     - 2,840 x 1,969 um
     - 2,840 x 1,954 um: the gates remove most hold multiplexers, so the
       core is 4 rows shorter at 52% utilization
   * - pinout
     - 64 pads
     - the same pads in the same order; the west, north and east bond pads
       move with the shorter die (``views/atrato_pinout.csv``)
   * - layout
     - release 1.1 with a metal-only ECO
     - all layers new: gates at their banks' sinks, the tree built through
       them, the spi_sck tree 1.0 ns short of clk's, delay buffers on the
       lockup latches, Metal1 obstructions along the SRAM outlines, local
       straps from 2.0's own map
   * - power workload
     - the whole virus run
     - the virus run's busy window
   * - testbench
     - ``rst_n`` high until the first reset; the SRAM models count
       self-tests from time 0
     - ``rst_n`` low from time 0; the SRAM models change no state for pin
       edges within time 0

Targets, release 1.2 against release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 22 25 25

   * - target
     - limit
     - release 1.2
     - release 2.0
   * - sign-off, every mode and corner
     - SIGNOFF PASS
     - pass (``atrato-eco1``)
     - pass, and a passing ``--release`` run (build of commit fbb6c32)
   * - setup at slow, ``func`` and ``mbist`` / ``shift``
     - 7.5 ns; 2.0 at least +0.75 / +1.0 ns
     - +1.037 / +1.467 ns
     - +1.119 / +1.489 ns
   * - setup at typical and fast, ``func``
     - 7.5 ns
     - +3.233 / +3.349 ns
     - +3.307 / +3.407 ns
   * - hold at slow, typical and fast
     - 0
     - +0.133 / +0.113 / +0.075 ns
     - +0.238 / +0.146 / +0.078 ns
   * - clock gate enables, every corner
     - met
     -
     - worst setup +2.724 ns, worst hold +0.241 ns
   * - core clock skew at slow / typical / fast
     - 0.6 ns; 2.0 at most 0.45 ns at slow
     - 0.336 / 0.188 / 0.126 ns
     - 0.375 / 0.205 / 0.116 ns
   * - power, virus busy window (project's script)
     - 2.0 at least 12% lower
     - 107.224 mW
     - 91.688 mW (-14.5%)
   * - power, idle stream (project's script)
     - 2.0 at least 40% lower
     - 92.412 mW
     - 55.067 mW (-40.4%)
   * - sign-off ``power_mw``, busy window
     - within 2% of the script
     - 107.652 mW (1.1 layout)
     - 92.143 mW (script -0.49%)
   * - static IR drop on the busy window, VDD / VSS
     - 1.6%
     - 0.550% / 0.430% (1.1 layout)
     - 0.460% / 0.356%
   * - cells, die
     - 99,000; 5,592,000 um2
     - 34,110 logic cells; 5,591,960 um2
     - 31,823 logic cells; 5,549,360 um2
   * - DRC counted, LVS
     - clean
     - 0, 26 of 26
     - 0, 26 of 26
   * - bench, coverage lines / branches
     - pass, 90%
     - 12 runs, 99.2 / 98.4%
     - 12 runs, 99.3 / 98.2%
   * - mutants over all / in control logic
     - 85% / 70%
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
   * - gatesim
     - pass
     - 24 of 24
     - 24 of 24; every run from 40 more random starts and all ones on both
       netlists
   * - global route overflow
     - none
     - not recorded
     - unmet: 101 tracks on 77 edges, detailed routing clean
   * - scan
     - 8 chains, flushed
     - 7,875 flip-flops in 8 chains
     - 7,938 flip-flops in 8 chains, shifted through the gates
   * - hand-off read-back against sign-off
     - 0.1 ns
     - 0.000 ns in 18 of 18 figures
     - 0.000 ns in 18 of 18 figures (build of commit c4bc923); timing
       models within 0.018 ns of the flat design, port by port

The skew and clock gate enable figures of release 2.0 come from ``make
check-clock-skew`` and ``make check-gate-enables`` as of commit 4741a87,
which read sign-off's standard-cell Liberty (the platform's revision
0.1.3), run on the build of commit 6eb4327 (the same routed DEF as the
other builds). Those of release 1.2 were read with the kit's revision
0.1.4, with which release 2.0 read 0.370 / 0.200 / 0.116 ns of skew and
+2.503 ns of setup and +0.153 ns of hold at worst on the enables.

What was run and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The build of commit ac9ce8e ran ``make signoff SIGNOFF_ARGS=--record`` and
renewed the record and the views. Four more clean builds followed, of
commits c4bc923, 6eb4327, f56c1f4 and fbb6c32, each from an empty folder,
and all gave the routed DEF of the first (SHA-256 ``95183642...81b4bb2``).
Until the bench change, every one of them left the gate-level run
``mbist_fault`` open on a ``tool:`` row while every other check passed, and
a ``--release`` run on the build of commit c4bc923 failed on that row alone.
The build of commit fbb6c32, with the changed bench and the row gone,
ended ``make signoff`` in SIGNOFF PASS (31 checks passed, ``rebuilt`` 4 of 4,
``record`` 21 of 21, every own check passing), and a ``--release`` run on it
in SIGNOFF PASS too. A build of commit 890f128 before it was stopped in DRC,
because ``make signoff`` had run the kit's extra rules since commit 67843d1
at the default time-outs; commit fbb6c32 leaves them out again (run record
"Full sign-off from a clean checkout").

On these builds ``make handoff`` read every view back with each timing
figure equal to sign-off's and the timing models within 0.018 ns at slow
and 0.005 ns at fast of the flat design, port by port, and ``make
virus-vectors`` passed with the busy window of sign-off. The local straps
were measured on the final RTL by routing the layout again from its clock
tree without them (VDD 6.01 mV, VSS 4.21 mV) and with the VDD straps alone
(5.48 and 4.13 mV, against 5.52 and 4.27 mV released, with 0.05 ns less
setup in ``shift``); the released set was kept (run record "Local straps of
release 2.0"). ``make drc-extra`` ran the kit's extra DRC rules, which a
release of over 10,000 cells leaves out of sign-off, on the builds of
commits f56c1f4 and fbb6c32: 863 rules, no marker.

Global routing ends 101 tracks over the adjusted capacity on 77 edges, where
the plan asked for none before detailed routing. 36 of the tracks lie at the
south end of the channel between the query SRAMs of pairs 0 and 1, where the
channel's count stops while its wires still run vertically, and most of the
rest are single Metal1 tracks over the logic. Detailed routing ended with no
violation and without detours (run record "Global route overflow of release
2.0"). This is unmet for release 2.0, and its cure belongs to the next
layout.

Not run, as in release 1.2: dynamic IR drop, fill coupling in the
parasitics (bounded by scaling with ``make capacitance-margin``), scan
capture and ATPG.

The bench change and releases 1.0 to 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gate-level run ``mbist_fault`` failed on the final netlist of 2.0 from
sign-off's first random start. In the command's netlist model a flip-flop
with an asynchronous reset loads D on a power-on event when its reset is
released, so from some starts the self-test stages raised ``A_BIST_EN`` at
time 0. The bench started with ``rst_n`` high and its SRAM models counted
that rise as a self-test, so the fault schedule ran one test early. A
bench must judge nothing before the reset has acted, so the bench changed:

- ``rst_n`` is low from time 0 until the first test's reset releases it.
- The SRAM models change no state (self-test count, write or read) for pin
  edges within time 0.

No check was removed or loosened, and the twelve runs stay. On the build of
commit f56c1f4, sign-off's gatesim and the runs from 40 more random starts
and all ones through sign-off's own repeat files (``scripts/gatesim_starts.py``,
run record "Gate-level runs from every start") gave:

.. list-table::
   :header-rows: 1

   * - netlist and bench
     - gatesim
     - 41 starts
   * - 2.0 final, bench before the change
     - 23 of 24, ``mbist_fault`` fails from seed 1
     - ``mbist_fault`` 35 of 41
   * - 2.0 final, bench of 2.0
     - 24 of 24 (both netlists)
     - 492 of 492 (12 runs)
   * - 2.0 synthesized, bench of 2.0
     - (in the above)
     - 492 of 492
   * - 1.2 final, bench of 2.0
     - 24 of 24 (both netlists)
     - 492 of 492
   * - 1.2 final, bench of the 1.2 regression (commit b98b336)
     - 24 of 24 (both netlists)
     - ``mbist_fault`` 36 of 41
   * - 1.1 final, bench of the 1.2 regression (commit b98b336)
     - 22 of 22 (both netlists)
     - ``mbist_fault`` 36 of 41

``make test-fault-schedule-fails`` shows that the schedule still judges
every self-test: with models that leave out the stuck bits of self-test 3,
the run fails there.

For releases 1.0 to 1.2 this means: their gate-level runs passed from the
command's own starts, as their sign-off runs record, but from other starts
the bench fails on their netlists too, in the same way. We ran the bench of
the 1.2 regression (commit b98b336), which starts and counts self-tests as
the benches of 1.0 to 1.2 did, on the netlists of its build, whose routed
DEFs equal those of releases 1.1 and 1.2: both fail from seeds 5, 8, 14, 17
and 38. Release 1.0 was not run again; its
bench starts in the same way. The fault lies in the bench's judgement
before the reset. No pin of the chip sees it, because a flip-flop of the
chip loads only on its clock edge and the board holds ``rst_n`` low while
the supplies come up (integration notes, section "Reset and start-up").
Their netlists and layouts need no change.

Building release 2.0
~~~~~~~~~~~~~~~~~~~~

``make signoff`` in a clean checkout builds the layout and its sign-off
run, and ``signoff run signoff/atrato.toml --release`` holds it to the
release bars. ``make handoff`` and ``make virus-vectors`` then build the
hand-off views and the virus vectors, and ``make power-baseline`` measures
both power windows and writes the gate table.

Correction: power and IR drop of releases 1.1 and 1.2
-----------------------------------------------------

Releases 1.0, 1.1 and 1.2 signed off power and static IR drop on the
average of the whole virus run. Only 54% of that run is busy with every
lane working; configuration, window fill and drain make up the rest, so the
signed-off 86.9 mW was a diluted figure, lower even than an idle stream with
every window pruned (92.4 mW). The power workload is now the virus run's
busy window, from its ``FIGURE virus_busy_from_ns`` to
``virus_busy_to_ns``. Measured once on that window (run record "Busy-window
power and IR drop of releases 1.1 and 1.2"):

.. list-table::
   :header-rows: 1

   * - figure
     - as signed off (whole run)
     - busy window, release 1.1
     - busy window, release 1.2
   * - power, sign-off
     - 86.9 mW
     - 107.652 mW
     - not run (taken from release 1.1)
   * - power, project's script
     - 86.8 mW
     - 107.195 mW
     - 107.224 mW
   * - static IR drop, VDD
     - 0.45% (5.44 mV)
     - 0.550% (6.60 mV)
     - taken from release 1.1
   * - static IR drop, VSS
     - 0.35% (4.18 mV)
     - 0.430% (5.16 mV)
     - taken from release 1.1

The IR limit of 1.6% a rail is met on the busy window too. The drop of
release 1.2 is taken from the release 1.1 layout, because its ECO left the
grid, the placement and the base layers as they were and changed 59 nets on
Metal1 to Metal4 beside the register file; on the whole run sign-off gave
the two layouts the same drop within 0.001 mV, and the script gives them
power within 0.03 mW. The busy window draws more than the idle stream
(107.2 against 92.4 mW), so the virus on that window is the heavier load.

Building releases 1.0 to 1.2
----------------------------

Main now holds one level again, with the release 1.2 change in its RTL and
bench, and the ECO flow of release 1.2 has left it. The releases are built
from their own commits, each in a clean checkout with ``build`` linked to an
empty folder:

- Release 1.2: commit 89c26a9, ``make signoff`` (release 1.1, then the
  ECO), ``make eco-handoff`` and ``make eco-virus-vectors``.
- Release 1.1: commit 36dc1dd, ``make signoff``, ``make handoff`` and
  ``make virus-vectors``.
- Release 1.0: commit bde3c17, the same commands.

Such a checkout no longer matches today's locked files, which its sign-off
run's ``lock`` group compares it with (not run again since): the
limits (``signoff/atrato.limits.toml``) now take power and IR drop on the
busy window, and the bench (``tb/`` with its SRAM models, and the case data
in ``tests/cases/``) now holds the release 1.2 patch and the checks added
before release 2.0. Release 1.2's own limits (``atrato_eco1.limits.toml``)
are no longer locked.

Release 1.2
-----------

Release 1.2 adds ``CTRL`` bit 3, ``irq_overrun``, which lets a sample overrun
raise ``irq``, as a change in the metal layers of release 1.1 alone. It is
built from commit 89c26a9. The frozen RTL (commit ea50297), the bench,
the constraints and the flow of release 1.1 stay as they are, and ``make``
builds the routed database of release 1.1 from them. The RTL and bench
changes are patches in ``eco/``, and a script on that database makes the
change on spare cells (run record "ECO of release 1.2"). Release 1.2 is
signed off at the level ``atrato-eco1`` and release 1.1 at ``atrato``.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - area
     - release 1.1
     - release 1.2
   * - ``CTRL`` bit 3
     - reads 0, ignores writes
     - ``irq_overrun``, read and write, reset 0
   * - ``irq``
     - the ``STATUS.match`` register
     - a register of its own, loaded from the next state of
       ``STATUS.match``, ``STATUS.overrun`` and the bit: high while
       ``STATUS.match`` is 1, or while ``STATUS.overrun`` and the bit are both
       1 outside a clear (interface note, section Interrupt)
   * - masks
     -
     - Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4 change. Every base
       layer with its fill, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and
       TopMetal2 are those of release 1.1.
   * - cells
     - 1,176 spare cells in 84 groups
     - 13 spares used in groups r02_c03, r02_c02 and r02_c01; no cell
       added, resized or moved, and four tie cells whose nets were removed
       stay in place, which sign-off's ``frozen`` counts as cells removed
       (floorplan document, "Spares used by release 1.2")
   * - nets
     -
     - 59 nets routed again on Metal1 to Metal4, 31 of them changed and 28
       beside the used spares
   * - scan
     - 7,875 flip-flops in 8 chains
     - the same chains; the two new flip-flops ``spare_r02_c03_dfrbp_1``
       and ``spare_r02_c02_dfrbp_1`` are in no chain

Targets, release 1.1 against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's figures come from its release build (clean checkout of commit
89c26a9, empty build folder, ``make signoff``), in which both levels
ended in SIGNOFF PASS and every own check passed. Release 1.1's are those of
its release build.

.. list-table::
   :header-rows: 1
   :widths: 28 16 28 28

   * - target
     - limit
     - release 1.1
     - release 1.2
   * - sign-off, every mode and corner
     - SIGNOFF PASS
     - pass (``atrato``)
     - pass (``atrato-eco1``, with ``frozen``)
   * - setup at slow, ``func`` and ``mbist`` / ``shift``
     - 7.5 ns period; 1.2 at most 0.02 ns below 1.1
     - +1.038 / +1.467 ns
     - +1.037 / +1.467 ns
   * - setup at typical and fast, ``func``
     - 7.5 ns
     - +3.232 / +3.348 ns
     - +3.233 / +3.349 ns
   * - hold at slow, typical and fast
     - 0
     - +0.131 / +0.112 / +0.075 ns
     - +0.133 / +0.113 / +0.075 ns
   * - core clock skew at slow / typical / fast
     - 0.6 ns; 1.2 at most 0.35 ns at slow
     - 0.336 / 0.188 / 0.126 ns, 7,708 sinks
     - 0.336 / 0.188 / 0.126 ns, 7,710 sinks
   * - static IR drop at virus power, VDD / VSS
     - 1.6%; 1.2 within 0.05 mV of 1.1
     - 5.437 / 4.184 mV
     - 5.438 / 4.185 mV
   * - virus power, typical
     - computed
     - 86.9 mW
     - 86.9 mW
   * - ``irq`` from its register to the pad, slow
     - 7.5 ns
     - (``status_match``, within the bound)
     - +2.244 ns
   * - cells added, removed, resized, moved
     - 0
     -
     - 0, 4, 0, 0 as ``frozen`` counts them: the four are tie cells whose
       nets were removed, in place (placement and base layers unchanged)
   * - masks changed
     - Metal1 to Metal4 and Via1 to Via3 at most
     -
     - Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4
   * - router violations, antennas, DRC counted, LVS
     - clean
     - 0, 0, 0, 26 of 26
     - 0, 0, 0, 26 of 26
   * - bench runs, coverage lines / branches
     - pass, 90%
     - 11, 99.0 / 98.2%
     - 12, 99.2 / 98.4%
   * - mutants over all / in control logic
     - 85% / 70%
     - 27 of 30 / 16 of 20
     - 26 of 30 / 16 of 20 (a new draw over the patched RTL; none survives in the changed logic)
   * - equivalence with the reference netlist
     - proved
     - 7,875 registers
     - 7,877 registers
   * - scan
     - chains flushed
     - 7,875 flip-flops in 8 chains
     - the same; the two new flip-flops in no chain
   * - hand-off read-back against sign-off
     - 0.1 ns
     - 0.000 ns in 18 of 18 figures
     - 0.000 ns in 18 of 18 figures

What was run and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the release build (clean checkout of commit 89c26a9, ``build`` linked to
an empty folder), ``make signoff SIGNOFF_ARGS=--release`` took 70 minutes on
8 threads. It rebuilt release 1.1 from the frozen sources, whose routed DEF
had the SHA-256 above, and its sign-off run of ``atrato`` with the release
bars ended in SIGNOFF PASS (31 passed, record 19 of 19). It then made the
ECO, and the sign-off run of ``atrato-eco1`` with the release bars ended in
SIGNOFF PASS (32 passed, ``frozen`` 14 of 14, record 19 of 19). Every own
check of both levels passed, among them for release 1.2 the proof of the
``irq`` register, the changed masks, the new paths, the skew with the new
sinks, the targets against release 1.1, the scan shift, and the planted
faults of the proof and of the targets. On the same build ``make
eco-handoff`` built and read back the views of release 1.2, with a manifest
that names commit 89c26a9 and the start's SHA-256, and ``make
eco-virus-vectors`` ran the virus on the ECO's netlist with the patched
bench. The views of release 1.1 were built and held to the committed ones
(rebuilt 4 of 4), and its full hand-off and virus vectors were not run again.

The sign-off run of each level in this build was the ``--release`` run; no
second run without the release bars was made. Not run for release 1.2:
``make equiv`` on the ECO's netlist (sign-off's ``equiv`` proves it equal to
the reference netlist), dynamic IR drop, fill coupling in the parasitics,
scan capture and ATPG, and the kit's extra DRC rules, as for release 1.1.

Regression before release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 will gate the ``clk`` domain and freeze the bench first, so the
bench was hardened on release 1.2, with no change to the RTL or the layout.
It gained checks inside its existing runs at the cases where a gate could
drop a cycle: ``CTRL.clear`` while the normalizer waits for a sample, the
self-test stopped in the middle of a March run and the function after it
without ``rst_n``, windows back to back with several survivors at the end of
a pass, ``CTRL.run`` off and on within a window and a bank switch with a
candidate in flight, and a set and a clear of ``STATUS.overrun`` in one
cycle, shown at the pins through ``CTRL.clear``. It also gained checks that
answer the survivors of a second mutant draw. The interface note states the
outcome of each case, and every check passes on release 1.2.

The regression build (clean checkout of commit b98b336, empty build folder,
``make signoff SIGNOFF_ARGS=--release``, then ``make mutants-second-draw``
and ``make power-baseline``) rebuilt both routed DEFs byte for byte: release
1.1 with the SHA-256 above, and release 1.2 with
``ebe7d1891d66eea771f9144018ac38b35eb38f1350a74e8895ed0c33758500b9``.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - check
     - ``atrato`` (release 1.1)
     - ``atrato-eco1`` (release 1.2)
   * - sign-off with the release bars
     - SIGNOFF PASS, 31 passed, record 21 of 21
     - SIGNOFF PASS, 32 passed, record 21 of 21, frozen 14 of 14
   * - bench runs, simulation time
     - 11, 10.1 s
     - 12, 11.6 s
   * - coverage, lines / branches
     - 99.2 / 98.4%
     - 99.2 / 98.4%
   * - mutants, default draw
     - 28 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
   * - mutants, ``--seed 2``
     - 28 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
   * - gatesim
     - 22 of 22
     - 24 of 24

The power of release 1.2, measured by the project's own script on the
routed netlist with sign-off's typical parasitics, is 86.768 mW on the
whole virus run (sign-off 86.939 mW, -0.20%) and 92.412 mW on an idle
stream of 64 samples at 1 MS/s with pruning on and no candidate in flight,
of which flip-flops and clock buffers draw 63.4 mW. The run record
"Power baseline of release 1.2" gives the classes and the enable duty of
every register bank. The power and virus-vector scripts now take the models
of the kit's clock gates from its Verilog models, so they can measure
release 2.0.

Building the releases
~~~~~~~~~~~~~~~~~~~~~

``make signoff`` in a clean checkout of commit 89c26a9 builds and signs
off both releases: release 1.1 from the frozen sources, then the ECO of
release 1.2 on it. ``make handoff`` writes the views of release 1.1 to
``build/handoff``, and ``make eco-handoff`` those of release 1.2 to
``build/eco/handoff``, with the start DEF's SHA-256 in the manifest. ``make
virus-vectors`` and ``make eco-virus-vectors`` write the virus activity of
each final netlist beside its views. Release 1.0 stays buildable from commit
bde3c17 (below).

Release 1.1
-----------

Release 1.1 is built from commit 36dc1dd. It revises the base layers of
release 1.0: the RTL (commit ea50297), the testbench, the constraints, the
pinout and the die are unchanged, and every layer is laid out again. The
hand-off views are the same set as in release 1.0, and the committed timing
models are renewed.

The routed DEF of release 1.1 (``6_final.def``) has the SHA-256
``1eba2ffc8abd815cbd8f508046fec2244c611e2386be9b2aafdbe227952dcb23``. The
release build (clean checkout of commit 36dc1dd, empty build folder, ``make
signoff``) gave it, and so did a later clean-checkout ``make signoff`` of
commit 6562087, whose commits after 36dc1dd change documents only. Release
1.2 starts from this DEF, and its ECO stops unless the start has this
SHA-256.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - area
     - release 1.0
     - release 1.1
   * - local IR fixes
     - laid before placement, so that each fix placed the design again:
       local Metal5 straps in the grid, spread clock buffers in the tree
       stage
     - laid after the clock tree on the held placement of the base, moving
       only the cells under their shapes: local Metal5 straps kept; bridges,
       the clock buffer spread and decaps run and left out (run record "IR
       fixes on the held placement of release 1.1")
   * - channels between the centre SRAMs
     - rows and cells in the 40 um channels, fed by TopMetal1 straps with a
       via stack at every rail
     - kept free of cells and rows, Metal2 counted there at 85% of its
       tracks, global route overflow 968 to 220 tracks (run record "Base of
       release 1.1")
   * - clock tree
     - skew bound 0.5 ns, registers 26 to 28 stages from the pad, median
       ``clk`` arrival 3.09 ns at slow
     - skew bound 0.3 ns, registers 22 to 24 stages from the pad, median
       2.44 ns (clock tree record)
   * - spare cells
     - none
     - 84 groups of 14 cells at a 180 um pitch, with a reset flip-flop out
       of the scan chains (floorplan document, "Spare cells")
   * - repair after routing
     - two rounds for a violation that stays
     - four rounds, the third with padding and room around the cells
   * - hand-off timing
     - read-back +0.061 ns of setup at slow in ``func`` against sign-off's
       +0.567 ns
     - sign-off's libraries, OpenROAD's extraction and no pad-ring metal:
       every mode and corner equal to sign-off (run record "Hand-off timing
       against sign-off")

Targets, release 1.0 against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's figures come from its sign-off run (clean checkout of commit
36dc1dd, built from an empty folder with ``make signoff``), which ended in
SIGNOFF PASS with every check of its own passing. A second run with
``--release`` on the same build passed too, and ``make handoff`` and ``make
virus-vectors`` passed on that build. Release 1.0's figures are those of its
own release run, listed under Release 1.0 below.

.. list-table::
   :header-rows: 1
   :widths: 28 16 28 28

   * - target
     - limit
     - release 1.0
     - release 1.1
   * - setup at slow, ``func`` and ``mbist`` / ``shift``
     - 7.5 ns period
     - +0.567 / +0.618 ns
     - +1.038 / +1.467 ns
   * - setup at typical and fast, ``func``
     - 7.5 ns
     - +3.086 / +3.273 ns
     - +3.232 / +3.348 ns
   * - hold at slow, typical and fast
     - 0
     - +0.160 / +0.125 / +0.090 ns
     - +0.131 / +0.112 / +0.075 ns
   * - placed timing before the tree, slow, ``func``
     - -0.375 ns or better
     - -0.079 ns
     - +0.330 ns
   * - core clock skew at slow / typical / fast
     - 0.6 ns
     - 0.440 / 0.216 / 0.137 ns
     - 0.336 / 0.188 / 0.126 ns
   * - static IR drop at virus power, VDD / VSS
     - 1.6% (19.2 mV)
     - 5.59 / 4.23 mV
     - 5.44 / 4.18 mV
   * - virus power, typical
     - computed
     - 87.0 mW
     - 86.9 mW
   * - cells at synthesis, logic cells in the layout
     - about 33,000
     - 35,422, 34,110
     - 35,422, 34,110, and 1,176 spare cells
   * - utilization at floorplan / routed
     - 52%
     - 51.9 / 54.5%
     - 51.9 / 54.8%
   * - die
     - at most 5,592,000 um2
     - 2,840 x 1,969 um
     - 2,840 x 1,969 um
   * - global route overflow
     - none expected
     - 968 tracks
     - 220 tracks
   * - router violations, antennas, DRC counted, LVS
     - clean
     - 0, 0, 0, 26 of 26
     - 0, 0, 0, 26 of 26
   * - bench, coverage, mutants
     - pass
     - 11 runs, 99.0% / 98.2%, 27 of 30 and 16 of 20
     - the same (RTL and bench unchanged)
   * - compare points against the RTL on random cycles only
     - proved where possible
     - 334 of 25,285
     - 142 of 25,285
   * - scan chains shifted
     - 8
     - 7,875 flip-flops in 8 chains
     - the same
   * - hand-off read-back against sign-off, worst difference
     - 0.1 ns
     - 0.506 ns, not checked then
     - 0.000 ns in 18 of 18 figures

Targets of the revision
~~~~~~~~~~~~~~~~~~~~~~~

The revision took its targets from its base (``build/base_tree``, commit
9153570) less the noise band of runs that should change nothing, with floors
of +0.80 ns, +1.10 ns and 0.35 ns (run record "IR fixes on the held placement
of release 1.1"):

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.1
   * - setup at slow, ``func`` and ``mbist``
     - at least +0.990 ns
     - +1.038 ns, met
   * - setup at slow, ``shift``
     - at least +1.240 ns
     - +1.467 ns, met
   * - skew at slow
     - at most 0.35 ns
     - 0.336 ns, met
   * - VDD drop
     - at most the base's 5.99 mV
     - 5.44 mV, met
   * - VSS drop
     - at most the base's 4.164 mV
     - 4.184 mV, missed by 0.020 mV
   * - hold at every corner, locked limits and goals
     - met
     - met

The VSS target is missed by 0.020 mV, inside the noise band of 0.04 mV that
a new placement gave. The VSS peak lies midway between two straps in the
flat south half of the map, where the TopMetal mesh from the core edges sets
the drop. Bridges on its rows would need 105 to 136% of the Metal5 tracks
there, and no fix of the revision lowered it clear of the noise. The best
VSS of any run on the held placement was 4.170 mV, with the bridges alone,
which gained nothing on VDD clear of the noise and were left out.

Open items of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

The open items of release 1.0 below still stand, except the hand-off timing,
which now agrees with sign-off. In addition:

- The VSS target of the revision is missed by 0.020 mV, as above.
- The VDD peak of release 1.1 lies on a rail that ends at the south query
  SRAM and is fed from one end. It was not a hot bin of the base's map, so
  the straps left it, and no strap was tried there.
- Decap cells are not placed. Dynamic IR drop, which they serve, is not
  analysed, and with the other fixes they took setup below the revision's
  target.
- The clock skew check and the placed timing read the kit's standard-cell
  Liberty (revision 0.1.4), while the layout, sign-off and the hand-off
  read-back use the platform's (revision 0.1.3).
- The global router ends 220 tracks over its adjusted capacity, on single
  edges over the logic and in the channels. The detailed router cleared
  them with no violation.

Building release 1.0
~~~~~~~~~~~~~~~~~~~~

Release 1.0 stays buildable from its own commit. Check out commit bde3c17
into a clean folder, link ``build`` to an empty folder, and run ``make
signoff``, then ``make handoff`` and ``make virus-vectors``, as for any
release. Its flow lays the local straps before placement and spreads the
clock buffers in the tree stage, and its hand-off read-back times ``func``
at slow, ``mbist`` at typical and ``shift`` at fast with the kit's newer
standard cells, so it does not agree with sign-off (run record "Hand-off
timing against sign-off").

Release 1.0
-----------

Release 1.0 is built from commit bde3c17.

Atrato-DTW is a streaming time-series similarity matcher in IHP SG13G2. It
z-normalizes every 128-sample window of one 12-bit stream at 1 MS/s, screens
it against six stored queries with the Keogh lower bound and runs dynamic
time warping on the windows that survive. Release 1.0 is the complete die
with six lanes, 8 SRAM macros and 64 pads, signed off as one flat layout with
its seal ring and metal fill.

Contents
~~~~~~~~

The release holds the hand-off views, which ``make handoff`` builds into
``build/handoff/`` from the routed design:

- GDS of the final die with seal ring and metal fill
- LEF abstract of the die, with the bond pad openings as pins
- Liberty timing models at the slow and fast corners, with the Liberty of
  the bond pad cell that the netlist keeps
- routed Verilog netlist, and a second one with supply pins for LVS at the
  level above
- SPEF at the slow, typical and fast corners
- one SDC for each mode (``func``, ``mbist``, ``shift``)
- the pinout table, with the centre of every bond pad
- a manifest with the size and SHA-256 of every file and the commit it was
  built from

``make virus-vectors`` adds the activity of the power virus on the final
netlist as VCD and SAIF files, with its busy window.

The documents that go with it are "Atrato-DTW specification", "Atrato-DTW
interface", "Atrato-DTW floorplan", "Atrato-DTW verification", "Atrato-DTW
integration notes" and "Atrato-DTW design review", together with the run
records. The sources are the RTL, the testbench and reference model, the
constraints, the flow scripts and the sign-off configuration.

Targets and results
~~~~~~~~~~~~~~~~~~~

Unless the last column says otherwise, every figure comes from the sign-off
run of release 1.0 (clean checkout of commit bde3c17), built with ``make
signoff``, which runs the flow from the RTL. That run ended in SIGNOFF PASS
and every check of its own passed, and a second run with ``--release`` on
the same build passed too.

.. list-table::
   :header-rows: 1
   :widths: 24 16 40 20

   * - target
     - limit
     - measured
     - run
   * - core clock, setup at slow (1.08 V, 125 C), 5% OCV, 0.25 ns
       uncertainty
     - 7.5 ns
     - WNS +0.567 ns in ``func`` and ``mbist``, +0.618 ns in ``shift``,
       TNS 0 in every mode
     - sign-off
   * - setup at typical and fast
     - 7.5 ns
     - ``func`` and ``mbist`` +3.086 and +3.273 ns, ``shift`` +3.216 and
       +4.669 ns
     - sign-off
   * - hold at slow, typical and fast
     - 0
     - +0.160, +0.125 and +0.090 ns in every mode
     - sign-off
   * - placed timing before the tree, slow
     - WNS -0.375 ns or better
     - ``func`` and ``mbist`` WNS and TNS -0.079 ns, ``shift`` +0.875 ns
     - ``make placed-timing`` on the same layout built from an empty folder
       (``build/lead_all``)
   * - core clock skew, registers and macro pins
     - 0.6 ns
     - 0.440 ns slow, 0.216 ns typical, 0.137 ns fast
     - ``make check-clock-skew`` in ``make signoff``
   * - result bus clock to output into 10 pF
     - 12 ns
     - 8.84 ns at slow (``res_data[0]``), slack +2.91 ns
     - sign-off
   * - static IR drop at virus power
     - 1.6% per rail
     - VDD 0.47% (5.59 mV), VSS 0.35% (4.23 mV), so 0.58% and 0.44% at
       1.25 times
     - sign-off
   * - IR hot spots cleared locally, worst IR and WNS before and after each
       fix
     - recorded
     - pad straps on the north supply pads, local Metal5 straps and spread
       clock buffers kept, via stacks between straps undone, VDD 7.64 to
       5.59 mV and VSS 5.48 to 4.23 mV
     - run record "IR drop hot spots"
   * - supply currents at 1.25 times virus power, an estimate
     - the kit's DC current densities
     - at most 31% of the limit (a Metal1 rail), at most 6.3% on the ring,
       straps and vias, 11.3 to 20.7 mA a pad with no limit given
     - ``make supply-currents`` on the sign-off run
   * - virus power, typical
     - none, computed
     - 87.0 mW, of which macros 19.4 mW and clock 16.9 mW
     - sign-off
   * - DTW cycles per candidate
     - 1,664 at most
     - 1,664
     - sign-off, bench ``+test=virus``
   * - sample overruns at 1 MS/s
     - 0
     - 0
     - sign-off, bench ``+test=virus``
   * - lane count
     - 6 to 10, nearest 33,000 counted cells
     - 6 lanes, from 44,604 counted cells at 8 lanes
     - run record "First synthesis and the lane count"
   * - cells
     - about 33,000
     - 35,422 at synthesis, 34,110 logic cells in the layout
     - sign-off
   * - utilization
     - 52% at floorplan
     - 51.9% at floorplan, 54.5% routed
     - sign-off
   * - die and core
     - set by the pads of the south edge
     - die 2,840 x 1,969 um, core 2,099.5 x 1,228.5 um, 64 pads
     - sign-off
   * - router violations and antennas
     - 0
     - 0
     - sign-off
   * - DRC, main rules and density
     - clean
     - 0 markers counted
     - sign-off
   * - LVS
     - clean
     - 26 of 26 items pass
     - sign-off
   * - bench, coverage, mutants, netlist simulation
     - pass
     - 11 bench runs pass, lines 99.0%, branches 98.2%, mutants caught 27
       of 30 and 16 of 20 in the control logic, 22 of 22 netlist items
     - sign-off
   * - equivalence of the RTL and the layout
     - proved
     - the equivalence and RTL groups pass, the layout proved equal to the
       synthesized netlist, 334 of 25,285 points against the RTL shown by
       64 random runs of 20,000 cycles only
     - sign-off
   * - scan
     - 8 chains, every one shifted
     - 7,875 flip-flops in chains of 984 and 985, every chain shifted
     - ``make check-scan-shift`` in ``make signoff``
   * - hand-off views
     - every view built and read back
     - 14 files and the manifest, each read back: the GDS, the abstract
       with both timing models and the pinout, the LVS netlist, and timing
       of ``func`` at slow, ``mbist`` at typical and ``shift`` at fast
     - ``make handoff`` on the release build
   * - virus vectors
     - VCD and SAIF of the busy window on the final netlist
     - the bench passes on the final netlist, busy from 173,892 to
       443,804 ns, VCD of 45,858 signals and SAIF of that window
     - ``make virus-vectors`` on the release build

Open items
~~~~~~~~~~

Layout and analysis:

- The sign-off command judges the GDS and holds the committed LEF, timing
  models and pinout to the ones built from the layout. The SPEF, the
  netlists and the SDC files of the hand-off are checked only by being read
  back in ``make handoff``.
- The timing models leave out path exceptions with ``-through`` or ``-to``,
  as the layout tool warned, so a model can be tighter than the chip.
- Timed from the hand-off netlist, SPEF and SDC in a stand-alone timer,
  ``func`` at slow meets setup with +0.061 ns, against +0.567 ns in
  sign-off. On the worst path the clock arrives 0.4 to 0.7 ns later there
  than in sign-off, and the cause was not traced.
- The SPEF corners scale the capacitance of one nominal rule set by 1.12
  and 0.88, as the sign-off command's own extraction does, and keep its
  resistance.
- The kit's extra DRC rules were not run, as at a release of over 10,000
  cells. On an earlier layout four of their six parts found nothing and two
  had not ended after 40 minutes.
- The 828 Pad.fR markers where a bond pad meets its I/O cell lie inside the
  kit's cells, and the sign-off command notes them without counting them.
- Dynamic IR drop was not analysed, because the sign-off analysis is static.
  Electromigration was estimated from the static branch currents against
  the kit's DC limits only. The kit gives no limit for the pad currents, and
  AC, RMS and peak currents, slow-corner currents and the I/O supply current
  were not analysed.
- Metal fill is in the GDS only, so the parasitics leave out its coupling.
- The output pads drive the 10 pF board load, above their Liberty limit of
  about 2.1 pF. The pad delay into that load rests on the kit's delay
  tables, which reach 15 pF.

Test:

- Only scan shift is signed off. Scan capture is neither simulated nor timed,
  and no ATPG patterns exist, so there is no fault coverage figure.
- The scan shift check holds ``scan_en`` and ``rst_n`` high and has no
  delays, so a switch of ``scan_en`` and the reset bypass are not simulated.
- MBIST reaches the macros through their BIST ports only. The functional
  paths from the lanes to the macros are tested by neither scan nor MBIST.

Verification:

- Equivalence is shown with ``scan_en`` and ``test_mode`` at 0 only. Against
  the RTL, 334 of 25,285 compare points are not proved and rest on 64
  random runs of 20,000 cycles without a difference. They are the product
  and square registers of the lanes and the normalizer, and two bits of the
  reporter.
- Seven mutants survive the sign-off run, each for a reason given in
  "Atrato-DTW verification", section Surviving mutants. Two are registers
  loaded every cycle from reset logic, one is a redundant clear, one is
  repeated port B writes, one is the core reset bypass, one needs about
  8,200 candidates to reach the REC_DROPS saturation, and one lies in a
  FLOOR timing window that no run aims at.
- Which records a full reporter drops is not settled by the specification,
  so the bench checks only that the records received plus REC_DROPS equal
  the records made.
- A set and a clear of STATUS.match in the same cycle cannot be aimed at
  from the pins.
- Saturation of the bound and the distance cannot be reached with normalized
  windows and is covered by the model tests only. Counter saturation and the
  wrap of CANDIDATES need tens of milliseconds of traffic and are not run.
- After the self-test the bench reloads pair 0 only. The order of a
  threshold write against a running compare is free and is not tested.
- A FLOOR write between a window's flat test and its pass, and records held
  in a full result FIFO while the next sweep ends, could be reached from the
  pins but are not aimed at.
- The specification does not say how long ``spi_csn`` must be seen high
  after ``rst_n`` before a frame is taken. The bench requires a frame 50 ns
  after the release to be taken.
