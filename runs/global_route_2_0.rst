Global route overflow of release 2.0
====================================

Global routing of release 2.0 hands detailed routing a layout that is 101
tracks over the adjusted capacity on 77 gcell edges. The plan asks for no
overflow before detailed routing, so this target is unmet for release 2.0.
Its cure belongs to the next layout, and nothing in the layout or the flow of
this release was changed for it. Detailed routing closed all the same, with
no violation left.

All figures come from the clean build of commit f56c1f4 (routed DEF SHA-256
``95183642...81b4bb2``): the log and congestion reports of its global
routing stage, the route guides that stage wrote, the routed database, the
final DEF and the detailed routing log.

Where the overflow lies
-----------------------

The stage routes once and then again after each repair. The overflow fell
at each step, and the README gives the last figure, the one that detailed
routing starts from.

.. list-table::
   :header-rows: 1

   * - step of the global routing stage
     - congestion report
     - tracks over
     - gcell edges
   * - first route
     - ``congestion.rpt``
     - 115
     - 93
   * - after the repair of the design
     - ``congestion_post_repair_design.rpt``
     - 114
     - 89
   * - after the repair of timing and the power recovery
     - ``congestion_post_recover_power.rpt``
     - 101
     - 77

The reports list each overflowing place once, with its direction, the
nets that cross it, the capacity and usage of all layers of that direction
together, and no layer. The last one holds 75 places for the 77 edges that
the log counts, so two places overflow on two layers. A place in the logic
and three at the south end of the channel between the query SRAMs of pairs
0 and 1 (the last three without their net lists)::

    violation type: Horizontal congestion
        srcs: net:scan_enable_1060 net:u_core.g_pair\[2\].u_pair.g_lane\[0\].u_dtw.row_buffer\[84\]
        comment: capacity:14 usage:2 congestion:1
        bbox = (1908.9000, 384.3000) - (1915.2000, 390.6000) on Layer -

        comment: capacity:10 usage:15 congestion:5
        bbox = (1398.6000, 995.4000) - (1404.9000, 1001.7000) on Layer -
        comment: capacity:7 usage:11 congestion:4
        bbox = (1436.4000, 989.1000) - (1442.7000, 995.4000) on Layer -
        comment: capacity:16 usage:19 congestion:3
        bbox = (1411.2000, 989.1000) - (1417.5000, 995.4000) on Layer -

The log gives the layers for the first route alone::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    ---------------------------------------------------------------------------------------
    Metal1          105390          6491            6.16%             2 /  0 / 72
    Metal2          546779         74467           13.62%             0 /  5 / 35
    Metal3          495914         97865           19.73%             1 /  0 /  4
    Metal4          902530         96231           10.66%             0 /  1 /  4
    Metal5          952354        117660           12.35%             0 /  0 /  0
    ---------------------------------------------------------------------------------------
    Total          3002967        392714           13.08%             3 /  6 / 115

For the last report we took the layer of each place from the route guides.
A place goes to the layer of its direction whose guides fill the largest
part of the tracks that the router counts there, which are the gcell's
tracks times the share that ``flow/fastroute.tcl`` leaves the layer (Metal1
0.2, Metal2 0.35 as outside the channels, Metal3 0.5, Metal4 and Metal5
0.85).
.. list-table:: Overflow by layer, tracks
   :header-rows: 1

   * - layer
     - first route (log)
     - end of the stage (report and guides)
   * - Metal1
     - 72
     - 57 at 54 places
   * - Metal2
     - 35
     - 38 at 15 places
   * - Metal3
     - 4
     - 4 at 4 places
   * - Metal4
     - 4
     - 2 at 2 places
   * - Metal5
     - 0
     - 0
   * - total
     - 115 on 93 edges
     - 101 on 77 edges (75 places)

.. list-table:: Overflow by region at the end of the stage, tracks
   :header-rows: 1

   * - region
     - places
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - total
   * - south end of the channel between the query SRAMs of pairs 0 and 1
       (x 1398.6 to 1442.7 um, y 989.1 to 1001.7 um)
     - 13
     - 0
     - 36
     - 0
     - 0
     - 36
   * - north end of that channel, south end of the channel between the
       history SRAM and the query SRAM of pair 2
     - 2
     - 0
     - 1
     - 0
     - 1
     - 2
   * - edges of the pin bands of the SRAMs of pairs 0 and 1
     - 4
     - 3
     - 0
     - 1
     - 0
     - 4
   * - logic between the centre block and the north SRAM row
     - 19
     - 20
     - 0
     - 1
     - 0
     - 21
   * - logic beside the centre block, west of the history SRAM and east of
       the queue SRAM
     - 5
     - 4
     - 0
     - 1
     - 0
     - 5
   * - logic south of the centre block, including the free place east of
       the query SRAM of pair 2
     - 32
     - 30
     - 1
     - 1
     - 1
     - 33
   * - total
     - 75
     - 57
     - 38
     - 4
     - 2
     - 101

Two patterns show. One channel end holds 36 tracks at 13 places within
45 x 13 um, all on the vertical layers. Counted in bins of 300 um, its bin
holds 37 tracks and no other bin more than 8. The other 63 tracks lie one
or two at a place over the logic, 57 of them on Metal1. In the logic,
15 of the 21 tracks north of the centre block lie east of the die's middle,
and 18 of the 33 south of it. No overflow lies outside the core. The places
nearest the pad ring are 14 um from the core's south edge (x 1909 um) and
38 um from its east edge (y 851 um).

.. figure:: ../doc/figures/global_route_2_0.png

   Overflowing gcell edges at the end of global routing in the clean build
   of commit f56c1f4, coloured by layer. Each bar crosses one edge along
   its wires and is thicker where the edge is further over. The south end
   of the channel between the query SRAMs of pairs 0 and 1 is drawn again,
   magnified, on the right. Generated by ``scripts/congestion_picture.py``.

The picture was made from the build folder with::

    R=build/flow/results/ihp-sg13g2/atrato/base
    LEF=$FLOW_HOME/platforms/ihp-sg13g2/lef
    SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef
    python3 scripts/congestion_picture.py build/flow/reports/ihp-sg13g2/atrato/base/congestion_post_recover_power.rpt \
        $R/6_final.def doc/figures/global_route_2_0.png --guides $R/route.guide \
        --lef $LEF/sg13g2_tech.lef --lef $LEF/sg13g2_io.lef --lef $LEF/bondpad_70x70.lef \
        --lef $SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.lef --lef $SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
        --lef $SRAM/RM_IHPSG13_2P_256x16_c2_bm_bist.lef \
        --share Metal1=0.2 --share Metal2=0.35 --share Metal3=0.5 --share Metal4=0.85 --share Metal5=0.85 \
        --inset 1375 970 1465 1030

Why
---

Channel end
~~~~~~~~~~~

Every wire that crosses the centre row below Metal5 passes through the
channels between its macros (floorplan document, "Macro placement"). The 136
nets at the south end of the channel between the query SRAMs of pairs 0 and
1 all join cells north and south of the centre row. Through their buffers
they reach the cells of pair 0 (80 nets), pair 2 (50), pair 1 (44), the
register file (31), the queue (15) and the normalizer (14). The channel
counts 12 Metal2 and 12 Metal4 tracks on each gcell edge, and the guides
cross the edges of its five inner gcell columns with 21 to 24 wires over its
whole height, so it is full. The channel ends at the SRAMs' south edges (y
997.92 um), inside a gcell row. In that row the router counts 20 vertical
tracks, and in the row below, where Metal2 is down to the cells' share, 16.
The columns along the SRAMs' edges count 7 to 10 in both rows. The wires of
the full channel meet these counts before they can turn onto the horizontal
layers. In the inner columns the demand falls from 22 and 23 tracks at the
channel's end to 16 to 19 one row lower and 11 to 15 two rows lower. Just
south of the end, between the halos of the two SRAMs (x 1409.7 to 1430.0
um), the cells fill 78% of the area, against 58% over the placed area. The
north end of the same channel opens on the pin bands of the two SRAMs, where
the wires spread at once, and holds one track.

The channel end overflows because the channel's count stops where its
wires still run vertically.

Metal1 places
~~~~~~~~~~~~~

The flow counts a fifth of the Metal1 tracks for the global router and keeps
the rest for the cell pins. The router counts one Metal1 track on each of
the 54 Metal1 edges, and the guides cross each of them with two or three
nets on Metal1. Of these 111 crossings, 102 join neighbouring gcells. 57 of
the 58 horizontal places have counted tracks left on Metal3 and Metal5 (9 at
the median), so these places come from the router's choice of layer, not
from a lack of room. They do not follow the placement:

- The cells within 19 um of them fill 60% of the area on average, where the
  placed area averages 58%. Only 2 of the 58 lie where the cells fill more
  than 80%.
- 11 of the 213 clock gates lie within 19 um of an overflowing place, about
  the 13 that their share of the placed area gives.
- Pin access found access points for every standard-cell pin.
- The pin bands in front of the SRAMs hold almost no cells, and the cells
  stand at 90 to 100% in the strip just beyond them. Only 4 places lie at
  the bands' edges.

Against the base of release 1.1 (run record "Base of release 1.1", section
"Global route overflow"), the router's layer table shows the Metal1
overflow down from 141 to 72 tracks. The base had 27 tracks in the
channels, and release 2.0 has 38 at channel ends, 36 of them at one.

What detailed routing made of it
--------------------------------

Detailed routing ran in four rounds, with the antenna repair between them.
The first iteration found 13,970 violations, nine in ten of them on Metal2::

    [INFO DRT-0199]   Number of violations = 13970.
    Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3 Metal4 Metal5
    Cut Spacing          0     20      0     41      0      0      0
    Metal Spacing      571      0   5595      0     85      3      1
    NS Metal           472      0    214      0      0      0      0
    Short                9      0   6765      0    150     11     33

.. list-table::
   :header-rows: 1

   * - round
     - before it
     - violations, iteration by iteration
     - at its end
   * - 1
     - global routing
     - 13,970, 167, 3, 3, 3, 3, 3, 3, 3, 3
     - 1, a Metal1 spacing at (2080.0, 673.3) um
   * - 2
     - 137 antenna violations repaired with 140 jumpers and 9 diodes
     - 1, 1, 1, 1, 1, 1, 1, 8, 1, 8, 1
     - 1, the same
   * - 3
     - 4 antenna violations repaired with 4 jumpers
     - 1, 1, 1, 1, 1, 1, 1, 7, 1, 7, 1
     - 1, the same
   * - 4
     - 4 antenna violations repaired with 4 jumpers
     - 1, 1, 1, 1, 1, 1, 1, 7, 1, 8, 1
     - 0

The one violation that held through three rounds lay 135 um from the
nearest overflowing place, so it is not tied to the overflow. The
routed design has 0 violations and 0 antenna violations, its DRC report is
empty, and sign-off counted 0 DRC markers on it. Detailed routing laid
2,524,013 um of wire against the 3,338,338 um of the first global route,
whose length runs from gcell to gcell.

The nets at the overflowing places did not detour. We compared each net's
routed length, from a copy of the routed database, with its global route
length from the guides kept there, against the nets with the same global
route length and number of pins. The 136 nets at the channel end routed
100,358 um where their peers' ratio gives 102,416 um (2.0% less), the 434
nets at the horizontal places 137,569 um against 137,921 um (0.3% less),
and none of the 136 came out more than 1.2 times its peers' ratio.

Cure
----

The plan's target of no overflow before detailed routing is unmet for
release 2.0, and the cure belongs to the next layout. This release keeps
its layout, because a change to the placement or to the router's counts
would leave every record of the release to be redone.

For the channel ends, we would carry each channel, its Metal2 count and
its cell keep-out together, two gcell rows past the ends of its macros, so
that the wires turn onto the horizontal layers within the channel's count.
The keep-out takes the cells that now stand between the two halos at the
south end of the channel between the query SRAMs of pairs 0 and 1, so the
placement moves. This was not tried, and its effect has to be measured on
the next layout.

We propose no cure for the Metal1 places here. They do not follow the
placement, and the layer settings that govern them are read by the
routability-driven placement too, so a change there moves the whole layout
and belongs in the plan of the next one.

Not checked
-----------

- The reports name no layer. The split by layer at the end of the stage
  rests on the guide rule above. At the two places that overflow on two
  layers it names one, so the split can be off by up to two tracks.
- Where the 13,970 violations of the first iteration lay was not looked
  at, since the router writes the report of its last iteration alone.
  Whether they gathered at the overflowing places is unknown.
- Cell density and clock gate positions were read from the final DEF,
  after the repair that follows routing, not from the database of global
  routing.
- The cell densities, the clock gate counts near the overflowing places
  and the comparison of routed and global route lengths were read once
  from the build's DEF and databases, by scripts that are not kept. Only
  the picture has a committed generator.
