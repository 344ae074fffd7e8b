Local straps of release 2.0
===========================

Release 2.0 is a new layout, so the local Metal5 straps of release 1.1 were
placed again from its own virus map, now taken on the busy window of the
virus run. The method is that of release 1.1 (run record "IR fixes on the
held placement of release 1.1"): a layout without local straps, its map, the
hot bins within 0.35 mV of each rail's peak, and straps on the rails under
them, laid after the clock tree on the held placement.

Runs
----

Both layouts come from one build folder of commit 98cef1e, whose flow is
that of commit d3de00e (the later commit only adds the hot bins):

- ``base``: ``make gds LOCAL_FIXES=`` and ``signoff run signoff/atrato.toml
  --only power,ir,parasitics,slack,clocks --out build/signoff/base``. Its map
  gave ``flow/ir_hot_bins.csv`` (28 VDD and 131 VSS bins).
- ``straps``: the same folder after ``make gds``, which restarted at global
  routing with the straps, and the same sign-off groups into
  ``build/signoff/straps``.

The straps script placed 12 straps with 86 via stacks and 9.3 mm of Metal5,
with no cell under them and none moved::

    VDD strap at y 457.38 um from x 1402.08 to 1540.08 um, fed at one end, 5 Metal5 tracks
    VDD strap at y 464.94 um from x 1380.08 to 1540.08 um, fed at both ends, 6 Metal5 tracks
    VDD strap at y 888.30 um from x 1380.08 to 1540.08 um, fed at both ends, 6 Metal5 tracks
    VSS strap at y 869.40 um from x 1402.08 to 1465.08 um, fed at one end, 5 Metal5 tracks
    VSS strap at y 960.12 um from x 1755.08 to 1915.08 um, fed at both ends, 5 Metal5 tracks
    ... (12 in all, 6 on each rail)

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - without local straps
     - with local straps
   * - VDD drop, busy window
     - 0.484% (5.81 mV)
     - 0.466% (5.59 mV)
   * - VSS drop, busy window
     - 0.358% (4.29 mV)
     - 0.374% (4.49 mV)
   * - setup at slow, ``func`` and ``mbist``
     - +0.991 ns
     - +0.968 ns
   * - setup at slow, ``shift``
     - +1.195 ns
     - +1.475 ns
   * - hold, worst of all modes and corners
     - +0.062 ns
     - +0.061 ns
   * - sign-off power, busy window
     - 93.366 mW
     - 93.370 mW

The straps take the VDD peak down by 0.22 mV, and the worst drop of the chip
with it. The VSS peak moved from a register at (1114, 779) um to a clock
buffer at (1790, 967) um and rose by 0.20 mV, still 1.1 mV below the VDD
peak. Setup in ``func`` lost 0.023 ns and ``shift`` gained 0.280 ns, which is
the router's noise on the held placement, as in release 1.1 (0 to 3 ps from
the seed alone, 0.1 to 0.2 ns from a density step). The straps are kept:
the chip's worst drop falls, and the limit of 1.6% is met by a margin of
more than three times either way.

Not run: a strap set on the VDD bins alone, which might have kept the VSS
peak where it was; decap cells and dynamic drop, as in release 1.1.
