Base of release 1.1
===================

Release 1.1 is a revision of the base layers. Everything that places the
design again went into a base first, so that the local IR fixes could be
judged afterwards on the placement that ships. The base is the flow of
release 1.0 with these changes:

- The grid keeps the straps from the north supply pads to the core ring and
  loses the local Metal5 straps. The clock buffer spread leaves the tree
  stage. Local fixes now run in a hook before global routing, on the placed
  database with its clock tree (``flow/before_global_route.tcl``).
- The channels between the centre SRAMs carry wires alone, and the global
  router counts Metal2 there as it counts Metal4 (below).
- 84 groups of spare cells (floorplan document, "Spare cells").
- The tree builder's skew bound comes down from 0.5 to 0.3 ns (below).
- The repair after routing has two more rounds for a violation that stays.

The base run is ``build/base_tree`` at commit 9153570, built from an empty
folder with ``make final`` and judged with ``signoff run
signoff/atrato.toml --only ir,timing`` into ``build/base_tree/signoff``.
Both groups passed. Skew is ``make check-clock-skew`` on the run's
parasitics.

Global route overflow
---------------------

Every layout since the first full pass started detailed routing with 956 to
1,233 tracks over the global router's adjusted capacity. In release 1.0 the
final congestion report gave 968 tracks, and the congestion map put 808 of
them on upright edges in three places: the 40 um channels between the query
SRAMs of pairs 0 and 1, between the history SRAM and the query SRAMs, and
between the query SRAM of pair 1 and the queue SRAM, each over the height of
the macros (y 1,000 to 1,120 um).

The channels are the only way across the centre row below Metal5, which
runs horizontally, and the wires that cross it (samples to the north lanes,
results to the queue and reporter, register writes) all pass there. Two
things cut their capacity:

- The rows in a channel are shut in by macros on both sides, so their rails
  reach no core strap. The grid builder fed them with a pair of 10 um
  TopMetal1 straps in the middle of each channel, with a via stack at every
  rail, which took Metal2 to Metal4 from about half of the channel. The
  congestion map shows these columns at 2 to 8 tracks against 17 beside
  them.
- The layer adjustment keeps 65% of Metal2 for the escapes of cell pins. A
  channel with no cells needs none of that.

Taking the straps out alone (removing the shut-in row pieces, so that the
grid builder has nothing to feed) gave 1,157 tracks on the same netlist,
since the freed edges drew more wires. With the channels also kept free of
cells over the height of both macros (``flow/macro_place.tcl``) and Metal2
counted there at 85% of its tracks and at 35% elsewhere
(``flow/fastroute.tcl``), the overflow fell to about 200 tracks. The region
adjustments are not kept in the database, so global placement, global
routing and the repair after routing each set them again.

.. list-table:: Overflow at the end of global routing, tracks
   :header-rows: 1

   * - layer
     - release 1.0
     - base
   * - Metal1
     - 143
     - 141
   * - Metal2
     - 649
     - 53
   * - Metal3
     - 15
     - 19
   * - Metal4
     - 159
     - 7
   * - Metal5
     - 2
     - 0
   * - total
     - 968
     - 220

What is left lies on 191 gcell edges, 174 of them one track over, 10 two
over and 7 three to six over. 193 tracks are in the logic, spread over the
core, mostly horizontal on Metal1 where the adjustment keeps 80% of the
tracks for pins, and 27 are in the channels. The global router reports that
every one of these edges still has free tracks beyond the adjusted capacity,
which is what the detailed router uses. Detailed routing of the base ended
with 0 violations, and the repair after routing with 0 violations and 0
antenna violations.

Clock tree bound
----------------

The first base (``build/base``, commit 08f419c, with the bound of release
1.0) measured 0.380 ns of ``clk`` skew at slow, over the 0.35 ns that this
revision holds to. The tree builder spends skew on timing up to its bound,
and routing added 0.02 to 0.05 ns to its figure, so the bound came down to
0.3 ns (``tools/clock_tree.mk``). The tree is longer by about 0.3 ns and
costs shift mode 0.29 ns of setup, and ``func`` gains 0.05 ns:

.. list-table::
   :header-rows: 1

   * - run
     - setup at slow, func / shift
     - hold at fast
     - skew at slow / typical / fast
     - VDD, VSS
   * - ``build/base``, bound 0.5 ns
     - +1.042 / +1.722 ns
     - +0.069 ns
     - 0.380 / 0.197 / 0.110 ns
     - 5.77 / 4.16 mV
   * - ``build/base_tree``, bound 0.3 ns
     - +1.090 / +1.434 ns
     - +0.086 ns
     - 0.293 / 0.169 / 0.117 ns
     - 5.99 / 4.16 mV

The tree of ``build/base`` is 21 levels deep at most, against 29 in release
1.0, with a median ``clk`` arrival of 2.34 ns at slow against 3.09 ns (clock
tree record, "The longer tree of the layouts with local Metal5 straps").

Figures of the base
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - base
   * - VDD worst drop, node
     - 5.59 mV
     - 5.99 mV at (1410, 858) um
   * - VSS worst drop, node
     - 4.23 mV
     - 4.16 mV at (1379, 794) um
   * - setup at slow, func and mbist / shift, TNS
     - +0.567 / +0.618 ns, 0
     - +1.090 / +1.434 ns, 0
   * - hold at fast
     - +0.090 ns
     - +0.086 ns
   * - skew at slow / typical / fast
     - 0.440 / 0.216 / 0.137 ns
     - 0.293 / 0.169 / 0.117 ns
   * - global route overflow
     - 968 tracks
     - 220 tracks
   * - cells without fill
     - 47,793
     - 48,024

The VDD peak lies on the rail at y 858 um that starts at the east edge of
the south query SRAM and reaches its first VDD strap 135 um further east,
so it is fed from one end. The VSS map is flat: 528 bins of 50 um lie
within 0.35 mV of its peak, over much of the south half. The hot-bin file
that the local fixes read (``flow/ir_hot_bins.csv``) was written from this
run's map by ``flow/ir_hot_bins.py`` and names the run in its header.

Noise
-----

How far the figures move under changes that should have no effect was
measured on this base: router seeds with the placement held, and a step of
the placement density from 0.60 to 0.61 for a new placement. The runs and
the band they give are in the run record "IR fixes on the held placement of
release 1.1". With the placement held, the seeds moved setup by 3 ps and
skew by 2 ps at most, and the drops by 0.001 mV. The new placement moved VDD by
0.30 mV, setup in ``func`` by 0.100 ns, setup in ``shift`` by 0.194 ns and
skew at slow by 0.111 ns.
