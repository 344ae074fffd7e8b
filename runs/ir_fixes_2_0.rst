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

The straps on the final RTL
---------------------------

The hot bins come from the layout of commit 98cef1e, whose RTL differs from
the final one in the reporter's gates and the packed arrays. To see whether
they still stand where the final design needs them, the build folder of
commit 6eb4327 (a clean clone whose ``make signoff`` gave the routed DEF of
release 2.0, SHA-256 ``95183642...81b4bb2``) was copied beside a clone of
commit f56c1f4 and built again there with ``make gds LOCAL_FIXES=``, which restarted at global routing from the same clock
tree without the straps (DEF SHA-256 ``fec06afe...0c7fb``), then read with
``signoff run signoff/atrato.toml --only power,ir`` and ``--only
parasitics,slack,clocks``, each with its own ``--out``::

    drop/VDD 0.5005 % (at most 1.6), 6.01 mV at _33353_ (1437.63, 472.833)
    drop/VSS 0.35042 % (at most 1.6), 4.21 mV at _25484_ (1209.23, 975.487)
    figures: period_ns=7.5 setup_slack_ns=1.1395 hold_slack_ns=0.085743

Its map, read by ``flow/ir_hot_bins.py`` with the same margin, has two VDD
bins, on the row at y 472.5 um from x 1400 to 1500 um; both are among the
28 committed ones, and the straps at y 457.38 and 464.94 um run beside that
row. Its VSS bins lie within 0.35 mV of a peak of 4.21 mV all over the core
(182 bins, 59 of them among the committed 131), so they mark no single
spot. The released layout, with the committed straps, against the same
layout without them:

.. list-table::
   :header-rows: 1

   * - figure
     - final RTL without local straps
     - final RTL with local straps (released)
   * - VDD drop, busy window
     - 0.501% (6.01 mV) at (1438, 473) um
     - 0.460% (5.52 mV) at (984, 979) um
   * - VSS drop, busy window
     - 0.350% (4.21 mV)
     - 0.356% (4.27 mV)
   * - setup at slow, ``func`` and ``mbist``
     - +1.140 ns
     - +1.119 ns
   * - setup at slow, ``shift``
     - +1.465 ns
     - +1.489 ns
   * - hold, worst of all modes and corners
     - +0.086 ns
     - +0.078 ns
   * - sign-off power, busy window
     - 92.144 mW
     - 92.143 mW

On the final RTL the straps take the VDD peak down by 0.49 mV and move it
away from the straps' row, and the VSS peak rises by 0.06 mV; setup and
hold move within the router's noise. The straps stay as they are. Deriving
them again from this map would change only the VSS straps, whose bins mark
no spot, for at most the 0.06 mV that VSS lost, with both rails more than
three times inside the limit of 1.6%.

The VDD bins alone
------------------

The build folder of commit f56c1f4 (the fourth clean build, the same routed
DEF) was copied once more and routed with only the 28 VDD rows
of ``flow/ir_hot_bins.csv`` (a scratch copy of the file, not committed),
again from the clock tree. The straps script then laid the same six VDD
straps as the released set and no VSS strap (48 via stacks)::

    [INFO FLW-0984] 28 of 28 hot bins lie on rails, 13 of them between a rail end and its last strap; 6 local Metal5 straps with 48 via stacks down to the rails
    drop/VDD 0.457 % (at most 1.6), 5.48 mV at _31184_ (1764.81, 502.46)
    drop/VSS 0.3445 % (at most 1.6), 4.13 mV at _48906_ (1375.57, 793.552)

.. list-table::
   :header-rows: 1

   * - figure
     - no local straps
     - VDD straps alone
     - released set (VDD and VSS)
   * - VDD drop, busy window
     - 6.01 mV
     - 5.48 mV
     - 5.52 mV
   * - VSS drop, busy window
     - 4.21 mV
     - 4.13 mV
     - 4.27 mV
   * - setup at slow, ``func`` / ``shift``
     - +1.140 / +1.465 ns
     - +1.108 / +1.439 ns
     - +1.119 / +1.489 ns
   * - hold, worst
     - +0.086 ns
     - +0.061 ns
     - +0.078 ns
   * - sign-off power, busy window
     - 92.144 mW
     - 92.134 mW
     - 92.143 mW

The VSS straps do not lower the VSS peak on the final RTL: without them
both peaks are lower, by 0.04 and 0.14 mV, while setup in ``shift`` is
0.05 ns and hold 0.017 ns lower. Each of these differences is of the size
that the router alone moves between two layouts of one placement (the VSS
peak moved by 0.20 mV and ``shift`` setup by 0.28 ns in the first strap
run above), and both rails stay more than three times inside the limit of
1.6%. The released set stays, since taking the other would give release
2.0 new masks and renew every figure of its sign-off for a change of this
size.

Not run: decap cells and dynamic drop, as in release 1.1.
