Repairs of release 2.2
======================

Release 2.1 breaks equal keys of a run by the diagonal distance on one
lane. Two cases of an isolated exact copy of a stored query, with the DTW
lanes idle and the second slot free, still gave no record. Both lie in the
candidate queue, and release 2.2 repairs them in one new layout (run record
"Layout of release 2.2").

Faults and tests
----------------

Each test failed on the RTL of commit d550ca7 and passes on the RTL of
commit 442d726 and later.

.. list-table::
   :header-rows: 1
   :widths: 18 32 26 24

   * - fault
     - cause and repair
     - run and what it printed on d550ca7
     - after the repair
   * - an exact copy is lost where a lower lane shares its pass mask
     - The distance was taken on the lowest lane alive at the end of the
       pass before and decided equal keys alone. A mask can hold lanes
       whose queries lie closest to different windows of the run, so the
       window kept was the one closest to the lowest lane's query. Every
       lane alive is now checked for an exact lane (\|c_i - q_i\| < 128
       for every i, so D = 0 there), and a window with an exact lane of its
       mask replaces one that is not known to have one.
     - ``+test=flat +then=shared_mask``: BENCH FAIL with one error a
       stream, ``case shared_mask...: 0 records, the model gives 1``
       (five streams of the first version of the test)
     - every run of the four streams gives the copy's record with D = 0
   * - lanes 8 and 9 of a 10-lane core never get a known distance
     - The lane of the distance was held in 3 bits, so lane 8 was taken
       as lane 0 and lane 9 as lane 1. It is now held in
       ``$clog2(NUM_LANES)`` bits, and the exact check holds no lane
       number.
     - ``make test-wide-core``: BENCH FAIL with 6 errors, every case ``0
       records, the model gives 1``. With the new RTL and its lane number
       forced back to 3 bits, the three cases decided by the distance fail
       the same way and the three exact copies pass.
     - all six cases give the model's record

Why an exact lane and not the smallest distance over the mask
-------------------------------------------------------------

We first wrote the rule as the smallest diagonal distance over the lanes of
the mask, in the model and in the RTL. It needs two 16-bit sums on every
lane, for the pass's window and for the window of the pass before, which
port B reads back. Synthesis counted 43,667 um2 more cells than release
2.1, and the floorplan would have needed 2,840 x 2,011 um at 52%, past the
specification's die area, or 53.7% utilization in the die of release 2.1,
past the floorplan check's 52 +/- 1%. The exact check keeps one flag a lane
for each of the two windows and the query of each lane, and adds 24,052 um2
of cells (119 registers and the gates that hold the checks still), which
the die holds at 52.90%.

Between two windows known to have no exact lane, the distance on the
lowest lane still decides. A near copy whose D is above 0 on a lane other
than the lowest alive is therefore not preferred by the tie-break, and can
be dropped for a window closer to the lowest lane's query.

Checks
------

- Model: 44 tests pass. On the model of d550ca7 the new tests of the exact
  lane, of a held exact window and of a mask not checked on every lane
  fail. Every record list that ``model/gen_cases.py``,
  ``tests/cases/gen_boundary_cases.py`` and ``tests/cases/gen_tie_cases.py``
  write is the same with both rules, but for the new cases.
- Bench: the twelve runs pass on the RTL, and ``make test-wide-core``
  passes.
- Lockstep: ``tests/cases/lockstep_repairs.patch`` carries the same rule
  onto release 1.2. ``make lockstep`` passes 12 of 12 with 806 registers,
  and ``make test-lockstep-fails`` fails on all five faults as it must.
- Mutants: the default draw on the first version of ``shared_mask`` caught
  25 of 30, against a bar of 26. Two survivors lay in the new logic, bit 15
  of lane 5's query on the diagonal bus stuck at 1 and the read lane 3
  inverted, because the test held its exact copy on lane 4 alone. The
  stream with copies on lanes 0, 3 and 5 catches both (``case
  shared_mask_lanes: 2 records, the model gives 3`` and ``record 1:
  0x500000000000028a, the model gives 0x30000000000001d2``), and the draw
  then catches 27 of 30.

Not checked
-----------

- A fault in lane 0's exact check alone cannot be seen at the pins, since
  lane 0 is the lowest lane of every mask that holds it and its distance
  finds the same copy.
- The rule was compared with the model only through the records and
  counters that the bench checks.
