Clock tree: SRAM branches and tree latencies
============================================

The first tree on the 04:34 placement met setup after repair but not skew.
The tree builder gave every SRAM clock pin a short branch of its own, with
one to three loads, so the macros were clocked 0.4 to 0.6 ns before the
registers::

    [INFO CTS-0901]  Latency 2315.1 - 3072.1 ps, skew 756.9 ps, largest slew at a register 86.3 ps
    clock skew: clk at slow, 7675 sinks, arrival 2.593 to 3.220 ns, skew 0.627 ns (limit 0.600)
    clock skew: earliest u_core.g_pair[2].u_pair.u_query_ram.u_macro/A_BIST_CLK

A bound on skew for the tree builder changed nothing, because the tree it
reports as balanced already has that spread. We now add buffers of the
tree's own kind on each SRAM branch after the tree is built, until the pin is
within 0.1 ns of the median register arrival (53 buffers), and keep them from
the repairs.

The first sign-off timing run then showed the trees of if_clk (1.5 to 2.1 ns)
and spi_sck (1.1 ns) well ahead of clk (2.8 ns). They are unrelated in the
functional modes, but in shift mode one scan clock drives all three::

    hold/shift/slow_1p08V_125C: -1.2456 ns, u_core.u_spi.rx_toggle$_DFFE_PP0P_/Q to u_core.u_spi.u_rx_sync.meta$_DFF_PP0_/D; 30 of 16533 endpoints miss
    port_skew/shift/slow_1p08V_125C/scan_clk: 1.5665 ns (at most 1.5), u_core.u_spi.shift_out[7]$_DFF_PP0_/CLK at 1.06, mean 2.627

Buffers at the root of the two shorter trees now bring their median register
arrival to within 0.15 ns of clk (11 on if_clk, 16 on spi_sck), and the flow
constraints add the scan clock on the three clock pins, so that repair sees
hold on the paths between the trees.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - First tree
     - SRAM branches
     - Root buffers
   * - clk skew, placement estimate
     - 0.627 ns
     - 0.233 ns
     - 0.233 ns
   * - median arrival if_clk / spi_sck / clk
     - 1.8 / 1.1 / 2.8 ns
     - 1.8 / 1.1 / 2.8 ns
     - 2.74 / 2.72 / 2.80 ns
   * - setup slack after the tree (flow constraints)
     - 0.96 ns
     - 0.71 ns
     - 0.79 ns
   * - hold slack after the tree
     - 0.10 ns
     - 0.10 ns
     - 0.10 ns

The skews in this table rest on placement estimates. The routed figures are
in the sign-off record.

The longer tree of the layouts with local Metal5 straps
-------------------------------------------------------

With the local Metal5 straps the ``clk`` tree came out longer at slow by
0.60 ns at the median register, 0.52 ns at the earliest and 0.64 ns at the
latest. The straps did not do this through the tree builder or the router.
They changed the grid, the grid changed the placement, and although the
registers moved very little, the tree that the tree builder made on the new
placement is two levels deeper and its stages are slower. The routing adds
0.06 ns of the 0.60 ns and the clock buffer spread 0.01 ns.

Layouts and method
~~~~~~~~~~~~~~~~~~

We timed each routed layout at slow with OpenSTA, using the slow libraries
that the flow configuration lists (standard cells, IO and the three SRAMs),
the sign-off parasitics of its run and the functional constraints read as in
the tree hook, with all clocks propagated. The tree was traced from the
``clk`` pad through its buffers and inverters. The clock wire is the routed
wire of the nets of use CLOCK in the final DEF. Each layout was also timed on
placement estimates to separate the tree from its routing.

.. list-table::
   :header-rows: 1

   * - layout
     - build
     - sign-off run
   * - no fixes
     - clean checkout of commit ce7e6ed
     - ``build/signoff/atrato`` of that checkout
   * - pad straps
     - ``build/lead_pads``, flow of commit 58be3b5
     - ``build/lead_pads/signoff_pads``
   * - Metal5 straps
     - ``build/ir_fix``, commit 66fb470
     - ``build/ir_fix/signoff_straps``
   * - Metal5 straps and spread
     - ``build/ir_fix``, commit 5293d3e
     - ``build/ir_fix/signoff_clock``
   * - release 1.0
     - clean checkout of commit bde3c17
     - ``build/signoff/atrato`` of that checkout

Release 1.0 carries the pad straps, the Metal5 straps and the spread. The
sign-off timing group uses the same timer, and its worst setup slack of
release 1.0 (+0.5675 ns) matches ours. The clock skew check of the earlier
records (``make check-clock-skew``) reads about 0.09 ns later at each pin,
because it uses the layout tool's timer with the kit's Liberty copies.

Insertion delay
~~~~~~~~~~~~~~~

Arrivals of ``clk`` at slow in ns, routed with sign-off parasitics. The
median on placement estimates is given for comparison. The SRAM column is
the range over the macro clock pins, and the last column the range of capture
arrivals at the ten worst setup endpoints of ``clk``, which follows the
median.

======================== ===== ====== ===== ========== ============== ===============
layout                   min   median max   median,    SRAM pins      ten worst
                                            estimates                 setup endpoints
======================== ===== ====== ===== ========== ============== ===============
no fixes                 2.424 2.553  2.719 2.700      2.513 to 2.766 2.544 to 2.565
pad straps               2.417 2.543  2.711 2.699      2.494 to 2.692 2.537 to 2.561
Metal5 straps            2.933 3.139  3.352 3.239      3.096 to 3.232 3.085 to 3.145
Metal5 straps and spread 2.946 3.149  3.370 3.240      3.147 to 3.336 3.089 to 3.169
release 1.0              2.900 3.093  3.337 3.240      3.067 to 3.300 3.052 to 3.080
======================== ===== ====== ===== ========== ============== ===============

From the pad straps to the Metal5 straps the median grows by 0.540 ns on
placement estimates and by 0.596 ns routed. The tree as built already holds
0.54 ns of it, and the routing adds 0.056 ns.

Tree shape
~~~~~~~~~~

The tree with no fixes matches the pad-strap tree in every row, because the
pad straps lie outside the core. The spread and the release flow keep the
tree of the Metal5 straps cell for cell, since they add or move buffers only
after the tree is built.

=================================== ========== =============
figure                              pad straps Metal5 straps
=================================== ========== =============
levels, as the tree builder reports 27         29
buffers and inverters on ``clk``    1,587      1,635
of them inverters                   214        311
leaf drivers                        1,081      969
registers per leaf driver           7.10       7.92
register depth, cells from the pad  24 to 26   26 to 28
mean stages, pad to register        25.20      27.81
mean cell delay, pad to register    2.015 ns   2.566 ns
mean delay of a non-leaf stage      75.7 ps    88.3 ps
mean delay of the leaf stage        183 ps     199 ps
mean wire delay, pad to register    0.109 ns   0.159 ns
pad and port delay                  0.424 ns   0.425 ns
=================================== ========== =============

Counted from the pad, both trees hold a single cell on each of levels 1 to 6.
The widest level is level 25 with 824 cells in the pad-strap tree and level
28 with 805 cells in the strapped one.

Clock wire per layer
~~~~~~~~~~~~~~~~~~~~

Routed wire of the nets of use CLOCK in mm, and their vias.

======================== ====== ====== ====== ====== ====== ====== ====== ====== ===== =====
layout                   Metal1 Metal2 Metal3 Metal4 Metal5 all    Via1   Via2   Via3  Via4
======================== ====== ====== ====== ====== ====== ====== ====== ====== ===== =====
no fixes                 2.91   43.03  49.97  29.84  28.15  153.90 12,085 11,372 3,099 1,884
pad straps               2.88   43.21  50.81  29.79  26.67  153.35 12,075 11,416 3,048 1,852
Metal5 straps            3.63   44.31  48.82  32.62  29.02  158.40 12,113 11,559 3,229 2,048
Metal5 straps and spread 3.54   43.62  49.42  33.22  30.94  160.75 12,124 11,511 3,385 2,220
release 1.0              3.43   43.72  50.13  33.07  29.69  160.04 12,107 11,592 3,355 2,104
======================== ====== ====== ====== ====== ====== ====== ====== ====== ===== =====

The clock wire grew by 3%, as did the number of tree cells, and its split
over the layers stayed as it was. The tree still takes about 18% of its wire
on Metal5, so the straps did not push it off that layer.

Two detours round SRAMs
~~~~~~~~~~~~~~~~~~~~~~~

The three latest registers of the strapped layout are row buffers of lane 1
of ``g_pair[1]`` near (2190, 1190) um, at 3.35 ns and 28 stages from the pad.
Their branch runs 2,243 um from cell to cell on 4,084 um of routed net with
about 250 vias. In the pad-strap layout the latest registers
(``u_regfile.host_wdata``, 2.71 ns) sit 25 stages from the pad on a branch of
2,172 um from cell to cell and 3,137 um routed, with about 225 vias. Both
branches take 20 to 25% of their wire on Metal3, a third on Metal4 and about
40% on Metal5.

On the strapped branch two nets that each drive a single load go round an
SRAM. Metal1 to Metal4 are blocked over the macros, and Metal5 crosses them
only horizontally.

.. list-table::
   :header-rows: 1

   * - net (level)
     - from, to (um)
     - straight
     - routed
     - layers (um)
     - extra delay
   * - ``clknet_6_0_0`` (6)
     - (1524, 1166) to (1549, 992)
     - 199 um
     - 815 um
     - Metal4 174, Metal5 640
     - 48 ps
   * - ``clknet_17_10_0`` (17)
     - (1885, 1011) to (1974, 1068)
     - 145 um
     - 830 um
     - Metal3 354, Metal4 54, Metal5 421
     - 34 ps

The first net crosses ``g_pair[1].u_query_ram`` (x 1440 to 1857 um, y 1005
to 1124 um) and is routed round its east edge at x 1860 um. The second runs
along ``u_queue.u_queue_ram`` to its east edge at x 2318 um. Neither passes a
local strap. The pad-strap layout has no single-load tree net with more than
50 um of detour. Release 1.0 routed ``clknet_6_0_0`` of the same tree in
384 um, which accounts for part of the 0.056 ns by which its median arrival
is earlier than that of the layout with straps and spread.

Cause
~~~~~

The straps alone do not change the tree. We rebuilt the tree with the flow's
options on a scratch copy of each saved placement. With the 12 straps added
to the pad-strap placement, the tree builder made the same tree as without
them (1,540 buffers, 27 levels, estimated latency 2,075 to 2,802 ps). With
the straps removed from the strapped placement, it made the same tree as
with them (1,588 buffers, 29 levels, 2,563 to 3,177 ps). Both rebuilds match
the tree stage of their flow to the picosecond.

Between the two placements a register moved 2.4 um at the median and 69 um
at most, and 90% of them moved less than 9.1 um. The registers span the same
area around the same centroid (1506, 912 um), and the pad, the root and the
root wire are unchanged. On this slightly different placement the tree
builder filled the leaves with 7.92 registers instead of 7.10 and used 97
more inverters, and the registers sit 2.6 stages deeper on average. Each
non-leaf stage is slower because more of them are small delay cells. Of the
0.551 ns more cell delay on the mean path, 0.20 ns comes from the extra
stages, 0.34 ns from the slower stages and 0.02 ns from the fuller leaves.
The tree is balanced, with every branch padded to the slowest one, which is
why the earliest register came 0.52 ns later and the latest 0.64 ns.

The trunk also takes another way. On the pad-strap placement it runs down
the 40 um channel between the two query SRAMs, at x 1425 to 1435 um. On the
strapped placement it runs at x 1496 to 1549 um and crosses
``g_pair[1].u_query_ram`` in one step of 199 um. Only on this placement did
the tree builder warn that it could not keep the 160 um buffer distance and
had placed cells up to 182 um apart.

The router adds 0.056 ns at the median, most of it in the two detours, on
tree edges that the tree builder had laid across or along a macro. The clock
kept its layers, so the straps did not take its tracks. The spread adds
0.010 ns at the median and 0.018 ns at the latest register.

The latency of this tree depends strongly on the placement. For this
netlist the tree builder estimated the latest ``clk`` arrival at 2.80 ns
(27 levels) on the signed-off placement and at 2.92 ns (28 levels) on a
timing-driven placement. Earlier builds of slightly different netlists gave
2.65 ns (24 levels) and 3.02 ns (27 levels), and the strapped placement gives
3.18 ns (29 levels). The rejected second strap pass placed the design again
and routed to a median of 2.71 ns with 27 to 29 levels. The local Metal5
straps are therefore not a cost that the tree pays wherever they are laid.
They drew the latest tree of these placements.

Not checked
~~~~~~~~~~~

- Which branch sets the balanced latency of each tree. The tree builder does
  not report it, and we inferred the trunk crossing from the cell positions
  and its warning.
- The trees rebuilt on the saved placements were compared only by the tree
  builder's estimate and were not routed.
- Other corners.
- The routed detours were judged from the final DEF, without a picture.

The held placement of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 lays the local Metal5 straps after the tree, on the base's
placement (run record "IR fixes on the held placement of release 1.1"). We
compared the base (``build/base_tree``, commit 9153570) with the same
database and the straps (``build/fix_straps``, commit 6024822), each timed
with its sign-off parasitics at slow in the same way:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - with the straps
   * - tree cells, levels to the registers
     - 1,485, 22 to 24
     - 1,485, 22 to 24
   * - ``clk`` arrival at the registers, min / median / max
     - 2.353 / 2.447 / 2.640 ns
     - 2.348 / 2.437 / 2.652 ns
   * - SRAM clock pins
     - 2.401 to 2.640 ns
     - 2.386 to 2.678 ns
   * - clock wire on Metal3 / Metal5
     - 51.4 / 25.7 mm
     - 53.0 / 24.3 mm
   * - clock wire in all
     - 156.5 mm
     - 156.4 mm

The tree is the same cell for cell, and its median arrival moved by 10 ps.
The straps took 1.4 mm of clock wire off Metal5, which went to Metal3, and
the latest SRAM clock pin came 38 ps later. So on a held placement the
straps cost the tree a few tens of picoseconds through its routing, and the
0.5 ns of release 1.0 came from the new placement that the straps caused,
as found above.
