Repairs of release 2.1
======================

Release 2.0 was checked at its pins against the requirements, the interface
note and the specification, and four faults were found in the RTL and one
in the constraints. Release 2.1 repairs all of them in one new layout. This
record gives each fault with the run that shows it, before and after the
repair. The layout that carries them is in the run record "Layout of
release 2.1".

Faults and tests
----------------

Each test is a second test of an existing run (``+then=NAME``), because the
sign-off command takes at most twelve runs. Each failed on the RTL of
commit bd22cf1 and passes on the RTL of commit fbb0b0c and later.

.. list-table::
   :header-rows: 1
   :widths: 18 30 26 26

   * - fault
     - cause and repair
     - run and what it printed on bd22cf1
     - after the repair
   * - an isolated exact copy of a stored query is not reported when
       windows of equal bound come before it
     - The key is a lower bound, and it ties at 0 for every window whose
       shift the envelope covers, while ``better`` kept the first of equal
       keys, the window shifted furthest from the match. Equal keys are now
       told apart by the diagonal distance (sum of \|c_i - q_i\| >> 7),
       measured while the DTW lanes are idle.
     - ``+test=screen +then=exact_copy``: ``case exact_copy_before: 0
       records, the model gives 1``, the same for ``exact_copy_both``;
       ``exact_copy_after`` passed
     - all three streams report the copy at sample 282 with D = 0
   * - a bank switch inside a run discards a held match
     - ``same_mask`` compared the lane bits only. It now compares the bank
       latched at each pass start too.
     - ``+test=match +then=bank_run``: ``case bank_run: 1 records, the model
       gives 2``, CANDIDATES 1 where 2, and no bank-0 record
     - both windows swept, each record in its own bank
   * - ``CTRL.run`` cleared just after the next window's pass starts gives
       two candidates
     - The drain saw a pass only from its first z at the queue, not from
       the cycle in which the normalizer starts it with ``CTRL.run`` still
       1. The normalizer's busy flag now counts in ``screening``.
     - ``+test=drain +then=drain_edge``: 22 errors, CANDIDATES 2 and
       CAND_DROPS 0 for the CTRL write at d = 70 to 75 and for ``bist_en``
       at d = 72 to 76 (outcomes of the CTRL write at d = 57 to 81: thirteen
       2, six 4, six 3, where 4 is two candidates; of ``bist_en`` at d = 71
       to 80: 2 4 4 4 4 4 3 3 3 3)
     - one candidate at every d: the CTRL write gives 2 up to d = 69 and 3
       from d = 70, ``bist_en`` 2 at d = 71 and 3 from d = 72
   * - ``spi_miso`` shows the last read bit from the fall of ``rst_n`` until
       ``spi_csn`` rises
     - ``shift_out`` was reset by ``spi_csn`` alone. It now also takes the
       chip reset pin, and the frame stays disarmed to its end.
     - ``+test=spi +then=spi_reset``: ``spi_miso high at 45 of 45 checks
       from the fall of rst_n to the end of a read frame``
     - low at every check
   * - ``spi_mosi`` and ``spi_csn`` timed from the rising ``spi_sck`` edge
     - A mode 0 host changes them after the falling edge. Their 20 ns
       maximum and 0 ns minimum now count from the falling edge, and the
       ``spi_sck`` tree no longer stays 1.0 ns short to pay for hold delay
       that only the rising-edge minimum asked for.
     - the signed-off setup of +26.17 ns was measured from a launch 25 ns
       earlier than a host's
     - see the layout record

The outcomes of ``drain_edge`` are CANDIDATES times 2 plus CAND_DROPS: 2
where the next window got no pass, 3 where it was screened and dropped.

The diagonal distance
---------------------

A different tie-break alone only moves the loss: with ``<=`` the first case
gives its record, but a copy that is the first window of its run, with equal
bounds after it, loses its own. The windows of equal bound are not told
apart by anything the screen holds, so the queue measures each window's
distance to the query on the diagonal. We considered reading the query at
every element of every pass and computing the distance in the screening
lanes. That would have added about 10 mW of query SRAM reads to the idle
stream, whose 2.0 target leaves 0.33 mW, and twelve distance units would
have grown the core past the die area limit. The distance therefore runs on
one lane in the queue, and only when the pass before had a lane alive at its
last element (elements 0 to 123 within the threshold). In the idle stream
no lane is alive, so no read is made.

The queue compares the distances of both windows from the same pass: the
pass's own window at stage 4 of the write delay, and the window of the pass
before, read back through port B. Where the held window is older, its
stored distance is compared on the same lane. We checked the RTL against the
model on the match case in the simulator with the early bounds and the
distances printed: all 293 passes gave the model's bound over elements 0 to
123 on every lane, and all 65 distances that counted gave the model's lane
and values.

Record lists
------------

The model's selection changed with the repairs. The record lists of the
match case and of its two boundary variants were generated again from the
model, and each changes in one record: lane 1's noisy copy is reported at
its own end sample 265 instead of 264, whose key it shares
(``tests/cases/match_records.hex``, ``match_fast_records.hex``,
``match_toggle_records.hex``). Their inputs and window tables are unchanged,
and every other record list is the same.

In the virus run, whose random queries give every window a key of 0, the
first swept window is now window 131 instead of 127, the one of the first
six with the smallest distance.

Lockstep with release 1.2
-------------------------

The check compares ``rtl/`` with release 1.2 carrying the same four
repairs, ported by ``tests/cases/lockstep_repairs.patch``.

.. list-table::
   :header-rows: 1

   * - reference
     - result
   * - release 1.2 as committed
     - 10 of 12 runs fail, first on ``u_core.g_pair[0].u_pair.query_en``
       (the diagonal reads)
   * - release 1.2 with the repairs
     - 12 of 12 pass, 793 registers, 29 of them the repairs' own
   * - release 1.2 with the repairs, one repair left out
     - the run of that repair's test fails (bank: ``cand_drop``, drain:
       ``cand_start``, SPI: ``shift_out`` first)

Mutants
-------

The mutant draws change with the netlist. On the RTL of release 2.1 the
default draw catches 27 of 30 over the whole design (one more proved to
change no output) and 17 of 20 in the control logic (three more proved),
against bars of 26 and 14. The ``--seed 2`` draw catches 27 of 30 (two
proved) and 14 of 20, the bar. One survivor of each draw lies in the new
tie-break; the verification notes give their reasons.

Not checked
-----------

- The three repairs other than the tie-break are shown by one directed test
  each. No random test aims at them.
- The diagonal distance was compared with the model on one case in the
  simulator with printed values, and on the others only through the records
  and counters the bench checks.
