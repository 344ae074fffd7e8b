Repairs of release 2.4
======================

Release 2.3 told equal keys of a run apart by the smallest diagonal
distance over the measured lanes of the pass mask, with each lane's sum of
\|c_i - q_i\| >> 7 saturating at 127. A window can match its query under a
threshold set to catch it and still sum 127 or more. A noisy copy with
every sample about a sixteenth of the window's deviation off its query
does, and so can every window of equal key before it in the run. All of
them then had the distance 127, the held window was never replaced, and
the copy's record was lost with the DTW lanes idle. Release 2.4 keeps each
sum in 16 bits without saturation, in one new layout (run record "Layout of
release 2.4").

Fault and tests
---------------

Each run below failed on the RTL of commit 05d2334 (release 2.3) and passes
on the RTL of commit 84d1238 and later. Every stream ends at sample 282
with a noisy copy of the query of its lane whose every \|c_i - q_i\| is 128
or more, the copy lane's threshold is its D, and every other lane holds
zeros with threshold 0. The number in each name is the copy's lane.

.. list-table::
   :header-rows: 1
   :widths: 20 36 24 20

   * - stream
     - run of equal keys (sums on the copy's lane)
     - run and what it printed on 05d2334
     - after the repair
   * - ``shared_sum3``, bank 1
     - key 0 on windows 280 to 282, sums 228, 129 and 128 (D 92, 64, 50)
     - ``+test=flat +then=shared_mask``: ``BENCH FAIL case shared_sum3: 0
       records, the model gives 1``
     - the copy's record at 282, D = 50
   * - ``shared_sum5``, bank 0
     - key 0 on windows 279 and 282, sums 275 and 138 (D 131, 39)
     - same run: ``BENCH FAIL case shared_sum5: 0 records, the model gives
       1``
     - the copy's record at 282, D = 39
   * - ``wide_sum8``, bank 0
     - key 0 on windows 278 and 279 and then 282, sums 260, 216 and 152
       (D 93, 72, 36)
     - ``make test-wide-core``: ``BENCH FAIL case wide_sum8: 0 records, the
       model gives 1``
     - the copy's record at 282, D = 36
   * - ``wide_sum9``, bank 1
     - key 0 on windows 281 and 282, sums 151 and 146 (D 85, 71)
     - same run: ``BENCH FAIL case wide_sum9: 0 records, the model gives 1``
     - the copy's record at 282, D = 71

On 05d2334 every older stream passed on both cores. Release 2.3 swept the
first window of equal key in place of the copy, and its sweep ended above
the threshold. ``tests/cases/gen_sum_cases.py`` keeps a seed only where the
model gives exactly the copy's record and the rule of release 2.3, kept in
it as ``SaturatedSelector``, gives none. Moving every sample of the window
by 1.1 to 1.5 sixteenths of its deviation towards the inside of the
envelope seldom gives such a run, because the normalization takes part of
each move back and the moves look like a one-sample shift, so the generator
raises every move that normalization pulls below 128 in steps of 0.02 (up
to 2.17 sixteenths in the chosen seeds). The chip streams run in the second
group of ``test_shared_mask``, whose watchdog goes from 10 to 12 ms, and the
wide ones in ``test_wide_tie``.

The rule
--------

Each lane's sum is at most 128 x 511 = 65,408, so 16 bits hold it exactly,
and 65,535 stands for a window with no summed lane of its mask. The rest of
the rule of release 2.3 stands: the smallest sum over the summed lanes of
the mask, complete when every lane of the mask was summed, and a survivor
of equal key replaces the held window if its distance is smaller and either
it is 0 or the held window is complete. The slots keep a 16-bit distance.

The 16-bit sums add 144 registers and about 0.021 mm2 of cells, which the
outline of the RTL freeze held only at about 53.8%, past the floorplan
check. The floorplan gave each flip-flop without a reset a tie cell of its
own on ``RESET_B`` (6,590 of them). ``flow/tie_share.tcl`` now joins those
pins eight to a tie (the fanout limit of the library), which takes 5,736
cells out of the count.

.. list-table::
   :header-rows: 1

   * - RTL and floorplan
     - cells in the synthesis log
     - registers
     - floorplan count
     - utilization
   * - release 2.3 (05d2334), a tie per reset pin
     - 35,554
     - 8,190
     - 1,365,835 um2
     - 52.95%
   * - 16-bit sums (84d1238), shared ties
     - 37,013
     - 8,334
     - 1,346,484 um2
     - 52.20%

Synthesis settings were measured on the 16-bit RTL before the ties were
shared, and none of them would have fitted. Aiming at 90% or 95% of the
period in place of 85% saved 3,477 and 5,303 um2 of the 2,143,364 um2 in
the synthesis log, the highest effort gave the same netlist, and the area
goal 1,062 um2 more. Letting synthesis drop constant and equal registers
saved 14,909 um2, but the RTL check of sign-off cannot follow such
registers. None of these settings is used.

Checks
------

- Model: ``NO_DISTANCE`` (65,535) replaces ``DIAGONAL_LIMIT``, and the
  saturation test becomes one on order over the whole range (sums of 312,
  167, 128 and 140, and of 65,408 against 65,407). 46 tests pass.
  ``model/gen_cases.py``, ``tests/cases/gen_boundary_cases.py`` and
  ``tests/cases/gen_tie_cases.py`` write every committed file
  byte-identical; the searches of ``gen_tie_cases.py`` that were written
  around the old limit keep it as a constant of their own, so no record
  list changed.
- Bench: ``+test=flat +then=shared_mask`` and ``make test-wide-core`` pass
  with the new streams, and take about 7 s more each in the simulator.
- Lockstep: ``tests/cases/lockstep_repairs.patch`` carries the 16-bit sums
  onto release 1.2.

Not checked
-----------

- Equal sums of two windows of a run are not aimed at. The closest pair of
  sums in the new streams is 128 against 129.
- The streams' largest sums are some 550, far from 65,408. The top bits of
  a sum are reached only by the model tests.
