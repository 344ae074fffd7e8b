Repairs of release 2.3
======================

Release 2.2 told equal keys of a run apart first by an exact lane of the
pass mask and then by the diagonal distance on one lane, the lowest alive at
the end of the pass before. A near copy of a stored query (D above 0) was
then judged by another lane's query whenever its own lane was not that
lowest lane, and its record could be lost with the DTW lanes idle. Release
2.3 decides equal keys by the smallest diagonal distance over every
measured lane of the mask, in one new layout (run record "Layout of release
2.3").

Fault and tests
---------------

Both runs below failed on the RTL of commit 6d3d2cf and pass on the RTL of
commit fcdc58d and later. The streams end at sample 282 with a near copy (D
above 0, no exact lane), the copy lane's threshold is its D, and the number
in each name is the copy's lane. Each case is run with the two queries in
both lane orders, and in each case the order with the copy on the upper
lane is the one that failed.

.. list-table::
   :header-rows: 1
   :widths: 22 30 26 22

   * - case
     - streams
     - run and what it printed on 6d3d2cf
     - after the repair
   * - another query of the mask on a lower lane
     - ``shared_near2`` and ``shared_near1``: bank 1, mask {1, 2} on
       windows 277 to 282, the other lane a noisy copy shifted by one
       sample with its threshold at its largest bound over the run (D = 5)
     - ``+test=flat +then=shared_mask``: ``BENCH FAIL case shared_near2: 0
       records, the model gives 1``
     - both orders give the copy's record at 282
   * - the lowest lane alive is in no mask
     - ``shared_alive2`` and ``shared_alive0``: bank 1, mask {2} or {0} on
       windows 280 to 284, the other of lanes 0 and 2 the query with its
       last four values at the far end of the range, alive at the end of
       every pass and in no mask (D = 1)
     - same run: ``BENCH FAIL case shared_alive2: 0 records, the model
       gives 1``
     - both orders give the copy's record at 282
   * - both cases on a 10-lane core
     - ``wide_near8`` and ``wide_near7`` (bank 0, lanes 7 and 8, D = 1),
       ``wide_alive9`` and ``wide_alive6`` (bank 1, lanes 6 and 9, D = 3)
     - ``make test-wide-core``: ``BENCH FAIL case wide_near8`` and ``case
       wide_alive9: 0 records, the model gives 1``
     - all four give the copy's record

On 6d3d2cf the orders with the copy on the lower lane passed, as did every
older stream, and CANDIDATES and CAND_DROPS matched the model in all eight
new streams, because release 2.2 swept window 281 or 280 in place of 282.
The generator keeps a seed only where the rule of release 2.2, kept in it
as ``OneLaneSelector``, loses the copy in one order and keeps it in the
other. With the model's selector in its place the search finds no seed.

The rule
--------

Every lane alive at the end of the pass before sums \|c_i - q_i\| >> 7 for
the pass's window and for the window of the pass before, which port B
reads back. A window's distance is the smallest sum over the summed lanes
of its mask, and the window is complete when every lane of its mask was
summed. A survivor of equal key replaces the held window if its distance is
smaller and either it is 0 or the held window is complete. A sum of 0 is an
exact lane, so the exact check of release 2.2 is the case of distance 0.

The smallest distance over the mask in 16-bit sums was tried for release
2.2 and needed 43,667 um2 of cells, past the floorplan check. The choice
matters only between windows close to a stored query, so each sum now
saturates. We first wrote 6 bits (63): the floorplan count was 1,363,745
um2 (52.87%), but ``+test=select +then=held_distance`` failed on the RTL
and the model alike (``record 0: 0x0000008b00000089, the model gives
0x0000003f0000008b``). That case's three windows have distances of 78, 536
and 63 on lane 0, so the first and third both saturated and the first was
kept. With 7 bits (127) the case passes, and the floorplan count is
1,365,835 um2 (52.95%, within the check's 52 +/- 1%), 1,372 um2 more than
release 2.2. The slots keep a 7-bit distance and a complete flag in place
of a 16-bit sum, its lane number and three flags.

.. list-table::
   :header-rows: 1

   * - RTL
     - cells in the synthesis log
     - registers
     - floorplan count
     - utilization
   * - release 2.2 (6d3d2cf)
     - 35,592
     - 8,176
     - 1,364,463 um2
     - 52.90%
   * - sums of 6 bits (f96efa1)
     - 35,200
     - 8,174
     - 1,363,745 um2
     - 52.87%
   * - sums of 7 bits (fcdc58d)
     - 35,554
     - 8,190
     - 1,365,835 um2
     - 52.95%

Checks
------

- Model: 46 tests pass. The tests of a higher lane of the mask closer than
  the lowest, of saturation and of a lane alive outside the mask fail on
  the model of 6d3d2cf. ``model/gen_cases.py``,
  ``tests/cases/gen_boundary_cases.py`` and ``tests/cases/gen_tie_cases.py``
  write every committed file byte-identical at the limit of 127, so no
  record list was regenerated. At 63 ``model/gen_cases.py`` stops at
  ``held_distance``.
- Bench: the twelve runs pass, and ``make test-wide-core`` passes. The
  twelve runs take 44 to 47 s together, against 36 s before the new streams, and
  sign-off notes that over 40 s its gate-level and mutant checks slow down.
- Mutants: on the worktree build of fcdc58d, with the near-copy streams,
  the default draw caught 26 of 30. The held window's store condition,
  inverted in the logic of slot 0, survived: slot 0 then takes the distance
  of the window of the pass before at every verdict that is not fresh, and
  no stream held a window through such verdicts with a distance that
  mattered. ``held_kept`` (in ``+test=select +then=held_distance``) holds a
  run of five windows whose first is held unmeasured, is measured at the
  second verdict and must keep that distance through three verdicts that
  are not fresh. On the mutated netlist it prints ``BENCH FAIL case
  held_kept: 0 records, the model gives 1``, and the draw on the release
  build catches 27 of 30 and 17 of 20 in the control logic. The draw of
  ``--seed 2`` catches 27 of 30 and 14 of 20, the bar. Its one survivor
  beyond those of release 2.2, ``dtw_in_range`` loaded with 1 on
  ``CTRL.clear``, lasts one cycle in which no cell is valid
  (``doc/verification.rst``).
- Lockstep: ``tests/cases/lockstep_repairs.patch`` carries the same rule
  onto release 1.2. ``make lockstep`` passes 12 of 12 runs with 794
  registers, and ``make test-lockstep-fails`` fails on all five faults.

Not checked
-----------

- Every new stream separates the copy (distance 2 to 4) from the other
  windows of its run (21 to 40 at the least) by a wide margin. Equal
  distances are not aimed at.
- The rule was compared with the model only through the records and
  counters that the bench checks.
