IR drop hot spots
=================

The core is fed by six VDD and six VSS pads: two on the west side, two on the
east side and two on the north side for each rail, with none on the south
side. The pads drive a TopMetal1/TopMetal2 ring around the core, and 10 um
stripes on a 150 um pitch run across it in both directions, over the SRAMs
too. On the west and east sides the TopMetal2 stripes join the ring to the
pad ring's supply buses, and on the north side a pad strap joins each supply
pad to its ring. The cells take their supply from the Metal1 follow-pin rails
below. Local Metal5 straps, laid after the clock tree on the held placement
of the base (run record "Base of release 1.1"), feed 26 rails that end
beside a macro (1 VDD and 25 VSS).

These figures come from the sign-off run of release 1.1. The maps and
figures were taken from the ir and timing run of the same layout in
``build/fix_straps`` (commit 6024822), whose final DEF is byte for byte the
release layout. The ir check ran a static analysis at virus activity with a
1.20 V supply, and 86.5 mW in total, the pads' own power left out::

    Net              : VDD
    Average IR drop  : 3.93e-03 V
    Worstcase IR drop: 5.44e-03 V
    Percentage drop  : 0.45 %

    Net              : VSS
    Average IR drop  : 3.09e-03 V
    Worstcase IR drop: 4.18e-03 V
    Percentage drop  : 0.35 %

Results
-------

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - of 1.20 V
     - at 1.25 times virus power
     - limit
     - worst node (um)
   * - VDD
     - 5.44 mV
     - 0.45 %
     - 0.57 %
     - 1.6 % (2 % at 1.25 times)
     - (1416, 911), under fillers on the rail that runs east from
       pair[2].query_ram, at the same drop from x 1,410 to 1,427 um
   * - VSS
     - 4.18 mV
     - 0.35 %
     - 0.44 %
     - 1.6 % (2 % at 1.25 times)
     - (1376, 794), ``_28888_`` in the rows below pair[2].query_ram

The drop at 1.25 times virus power is the static drop scaled by the current.
The same run met setup with +1.038 ns (``func`` and ``mbist``) and
+1.467 ns (``shift``) at slow, and hold with +0.075 ns at fast.

.. figure:: ../doc/figures/ir_vdd.png

   VDD drop over the die in the sign-off run of release 1.1, worst node
   circled, next hot spots numbered.

.. figure:: ../doc/figures/ir_vss.png

   VSS drop over the die in the sign-off run of release 1.1.

Where the drop builds up
------------------------

The north core edge, where the pad straps feed the ring, is the coolest
part of the core on both rails, at 0.9 to 2.2 mV on VDD and 0.7 to 1.7 mV
on VSS. The west and east edges reach 3.6 mV on VDD and 2.5 mV on VSS. The drop rises towards the south band,
which no pad faces, and it is highest halfway between the west and east
pads, in the column x = 1,400 to 1,600 um on VDD and x = 1,200 to 1,400 um
on VSS.

On VDD the peak is local. The rail at y 911 um starts at the east edge of
pair[2].query_ram and reaches its first VDD strap at x 1,535 um, 135 um
further east, so it is fed from one end. Along it the drop falls from
5.44 mV at the SRAM edge to 4.74 mV past the strap. This is the rail next
to the one that carries the local VDD strap (y 858 um), which now stays at
4.69 to 4.76 mV over the same stretch. The rail at y 911 um was 5.43 mV in
the base but not among its hot bins, which named three VDD bins on the rail
at y 858 um alone.

The VSS map is flat. 112 of the 50 um bins lie within 0.35 mV of its peak,
between x 900 and 1,900 um and y 500 and 1,200 um. The peak lies between
two VSS straps 150 um apart, where the drop is set by the TopMetal mesh
from the core edges and not by a rail end.

Fixes
-----

In release 1.1 the local fixes no longer place the design again. The base
was built and judged first, and each fix was then laid on its held
placement and clock tree, before global routing, and judged against the
noise of router seeds and of a new placement. That band is 0.30 mV on VDD,
0.04 mV on VSS, 0.100 ns of setup at slow in ``func`` and ``mbist``,
0.194 ns in ``shift``, 0.019 ns of hold and 0.111 ns of skew at slow. At a
single node on the held placement, the decap run, which carries no static
current, moved the VDD peak node by 0.50 mV. Four fixes were tried:

- local Metal5 straps on rails fed from one end, kept,
- Metal5 bridges between straps, left out because they gained nothing
  clear of the noise and the VSS peak rows have no Metal5 tracks left,
- the clock buffer spread, left out (section Clock buffers),
- decap cells beside the hot rails, left out because they act on dynamic
  drop, which is not analysed, and with the straps and bridges took setup
  in ``func`` under the revision's target.

The run record "IR fixes on the held placement of release 1.1" gives each
run, the noise band and the targets. The pad straps of release 1.0 stay in
the grid (run record "IR fix: straps from the north supply pads to the core
ring"). Skew is ``make check-clock-skew`` on each run's parasitics.

.. list-table::
   :header-rows: 1

   * - layout, run
     - VDD, node (um)
     - VSS, node (um)
     - setup at slow, func / shift
     - hold at fast
     - skew at slow
   * - release 1.0, its sign-off run (commit bde3c17)
     - 5.59 mV (1427, 473)
     - 4.23 mV (1388, 793)
     - +0.567 / +0.618 ns
     - +0.090 ns
     - 0.440 ns
   * - base of release 1.1, ``build/base_tree`` (commit 9153570)
     - 5.99 mV (1410, 858)
     - 4.16 mV (1379, 794)
     - +1.090 / +1.434 ns
     - +0.086 ns
     - 0.293 ns
   * - release 1.1, ``build/fix_straps`` (commit 6024822)
     - 5.44 mV (1416, 911)
     - 4.18 mV (1376, 794)
     - +1.038 / +1.467 ns
     - +0.075 ns
     - 0.336 ns

The VDD strap took the base's peak node from 5.99 to 4.69 mV, and the peak
moved to the next rail at the same SRAM edge. VSS came out 0.02 mV higher
than in the base, inside its noise band. Against release 1.0, VDD is
0.15 mV lower and VSS 0.05 mV lower, and setup at slow gained 0.47 ns in
``func`` and 0.85 ns in ``shift``.

Clock buffers
-------------

The clock network draws 16.9 mW of the 86.9 mW that the power report
gives, most of it in the leaf buffers. The current of each kind is its
virus power at 1.2 V from the power report of the sign-off run of
release 1.1:

.. list-table::
   :header-rows: 1

   * - kind, found by
     - buffers
     - current
   * - macro branch delay, ``macro_clock_delay*``
     - 12 at the SRAM clock pins, at most three together
     - 39 uA
   * - ``if_clk`` root delay, ``if_clk_root_delay*``
     - 11 in one group beside the pad, south edge
     - 8.0 uA
   * - ``spi_sck`` root delay, ``spi_sck_root_delay*``
     - 13 in one group beside the SPI pads, west edge
     - 0.9 uA
   * - leaf buffers of the ``clk`` trees
     - 1,011
     - 10.1 mA
   * - inner buffers of the trees
     - 519
     - 3.9 mA

The clustered buffers stay where the tree put them. On the base, 16 groups
of buffers of one kind lay on hot bins. Spreading 15 of them (31 buffers)
lowered VDD by 0.35 mV, inside the noise of a change on the held
placement, and cost 0.086 ns of setup in ``func`` and 0.052 ns of skew at
slow. The spread took skew to 0.345 ns, 5 ps under the revision's target
of 0.35 ns, so it was not kept.

The densest cluster on the 1.1 map lies in front of the pin edge of
pair[2].query_ram, at x 1,090 to 1,180 um and y 779 to 805 um: 15 inner
tree buffers, six leaf buffers and three macro branch delay buffers, which
draw 118 uA together. Their nodes are at 3.82 to 4.04 mV on VSS and 4.82
to 5.14 mV on VDD, below both peaks. The VSS peak lies 200 um east on the
same rows, under a logic cell that draws 0.67 uA, and the VDD peak under
fillers on the rail at y 911 um. Of the ten hot spots of each rail that
the map script prints, three have a leaf buffer as their nearest cell
(VDD 4 and 7, and VSS 4 at (1238, 794) um). These draw 9 to 14 uA each, as
other leaf buffers do.

Hot spots
---------

Worst node of each 50 um bin, as the map script prints them for the
sign-off run of release 1.1:

.. list-table::
   :header-rows: 1

   * - rail
     - rank
     - node (um)
     - drop (mV)
     - logic nearby
   * - VDD
     - 1
     - (1416, 911)
     - 5.44
     - u_core.u_queue.read_addr_1[4]
   * - VDD
     - 4
     - (1433, 465)
     - 5.37
     - u_core.g_pair[2].u_pair.g_lane[1].u_screen.distance_q[7]
   * - VDD
     - 7
     - (1593, 593)
     - 5.28
     - u_core.g_pair[2].u_pair.g_lane[1].u_screen.valid_pipe[0]
   * - VSS
     - 1
     - (1376, 794)
     - 4.18
     - u_core.g_pair[2].u_pair.query_wdata[27]
   * - VSS
     - 2
     - (1348, 794)
     - 4.17
     - u_core.u_normalizer.pass_read_index[0]
   * - VSS
     - 7
     - (1515, 824)
     - 4.12
     - u_core.g_pair[0].u_pair.g_lane[0].u_screen.out_bound[23]

The VDD hot spots lie on the rails that run east from pair[2].query_ram
(y 888 to 911 um), right of the east end of pair[2].env_ram and in the
middle of the south band (y 593 um). The VSS ones lie along the rows below
pair[2].query_ram and east of it (y 793 to 824 um), where the query write
registers, the normalizer and the queue sit.

Supply currents
---------------

This is an estimate. The currents below come from the static ir analysis of
the sign-off run of release 1.1, at virus activity (86.5 mW at 1.20 V, so
72.1 mA on each rail), scaled by 1.25. The analysis is linear, so every
branch current scales exactly with the load. ``make supply-currents
SIGNOFF_OUT=<run folder>`` prints the figures.

Every compared figure is within its limit. The highest use is on Metal1
rails near the east core edge, at (2267, 1327) um on VDD and (2356, 756) um
on VSS, at 28 % and 26 % of the limit. The ring, the straps and every via
level stay below 7 %.

.. list-table:: Pad currents at 1.25 times virus power, mA
   :header-rows: 1

   * - side
     - VDD pads
     - VSS pads
   * - north
     - u_pad_vdd_3 19.97, u_pad_vdd_2 17.74
     - u_pad_vss_2 12.56, u_pad_vss_3 12.14
   * - east
     - u_pad_vdd_4 14.97, u_pad_vdd_5 14.05
     - u_pad_vss_4 20.82, u_pad_vss_5 12.32
   * - west
     - u_pad_vdd_0 12.17, u_pad_vdd_1 11.16
     - u_pad_vss_0 20.23, u_pad_vss_1 11.98

Every pad carries 11.2 to 20.8 mA, and no pad current moved by more than
0.2 mA against release 1.0. The busiest VDD pad is u_pad_vdd_3 on the north
side, and the busiest VSS pad u_pad_vss_4 on the east side.

.. list-table:: Most used part of each kind at 1.25 times virus power
   :header-rows: 1

   * - part
     - layer
     - limit
     - VDD
     - VSS
   * - ring, north side, 10 um
     - TopMetal2
     - 16 mA/um
     - 10.23 mA, 6.4 %
     - 6.96 mA, 4.4 %
   * - ring, west side, 10 um
     - TopMetal1
     - 15 mA/um
     - 5.38 mA, 3.6 %
     - 3.83 mA, 2.6 %
   * - core strap, 10 um
     - TopMetal1
     - 15 mA/um
     - 6.01 mA, 4.0 %
     - 4.74 mA, 3.2 %
   * - core strap, 10 um
     - TopMetal2
     - 16 mA/um
     - 5.95 mA, 3.7 %
     - 4.65 mA, 2.9 %
   * - SRAM strap, 4 um
     - Metal5
     - 2 mA/um
     - 0.427 mA, 5.3 %
     - 0.386 mA, 4.8 %
   * - Metal5 patch marked as DRC fill, 0.62 um
     - Metal5
     - 2 mA/um
     - 0.009 mA, 0.7 %
     - 0.046 mA, 3.7 %
   * - rail, 0.44 um
     - Metal1
     - 1 mA/um
     - 0.122 mA, 27.7 %
     - 0.115 mA, 26.2 %
   * - via array on the ring
     - TopVia2
     - 10 mA/cut
     - 1.58 mA in 5 cuts, 3.2 %
     - 4.73 mA in 25 cuts, 1.9 %
   * - via array on a strap, 44 cuts
     - TopVia1
     - 1.4 mA/cut
     - 1.21 mA, 2.0 %
     - 1.04 mA, 1.7 %
   * - via stack to a rail, 24 cuts a level
     - Via1 to Via3, on VSS to Via4
     - 0.4 mA/cut
     - 0.158 mA, 1.6 %
     - 0.140 mA, 1.5 %
   * - via array on an SRAM pin, 48 cuts
     - Via4
     - 0.4 mA/cut
     - 0.327 mA, 1.7 %
     - below the rail stacks

The local Metal5 straps (2 um) carry at most 0.045 mA on VDD and 0.085 mA
on VSS, 1.1 % and 2.1 % of their limit.

Limits
~~~~~~

The limits are the DC current densities of the SG13G2 Process
Specification (Rev. 1.2), section 2.15 Maximum Current Densities. Its
Attachment A: Measurement Conditions (note A.v) states that they hold for
less than 0.01 % failures in 11 years at 105 °C. The technology LEF carries
the same values.

.. list-table::
   :header-rows: 1

   * - layer
     - limit
   * - Metal1
     - 1 mA/um above 0.36 um width, 0.36 mA from 0.16 to 0.36 um
   * - Metal2 to Metal5
     - 2 mA/um above 0.3 um width, 0.6 mA from 0.2 to 0.3 um
   * - TopMetal1
     - 15 mA/um
   * - TopMetal2
     - 16 mA/um
   * - Via1 to Via4
     - 0.4 mA per cut
   * - TopVia1
     - 1.4 mA per cut
   * - TopVia2
     - 10 mA per cut

The SG13G2 Layout Rules (Rev. 0.4), section 6.9 Pad Dimensions, give the
pad geometry but no current, and the documentation of the sg13g2_io
library gives none for the supply pad cells or the bond pad. The pad
currents are therefore listed without a limit.

Method
~~~~~~

Each row of the ir run's current file is one resistor of the solved
network, with the layer and place of both its nodes and the magnitude of
its current (361,726 rows for VDD and 362,267 for VSS). Connections to cell
and pad pins are not among them. The current of a pad is the sum of the
branches that cross the edge of its source rectangle, which the run's Tcl
script gives. The six VDD pads give 72.04 mA and the six VSS pads
72.05 mA against the 72.08 mA drawn, so the sums close within 0.06 %.

A branch on one layer takes the width of the special wire of the layout DEF
that it lies along, and the narrowest where wires overlap. The via branches
of each array of the DEF are added up, and the array current is divided by
its cut count.

The report gives the pads as not compared if their sum misses the drawn
current by more than 1 %. It stops on a missing or empty file, a line it
cannot parse, a file with fewer rows than the log counts resistors and a
rail without sources, and it fails on any compared figure above its limit.
``make test-supply-currents-fails`` shows each of these on small cases, for
example::

    over_limit: fails as it must, exit 1: VDD followpin Metal1 at (300.00, 200.00)-(400.00, 200.00): 1.420 mA/um against 1

Not compared
~~~~~~~~~~~~

- The pad currents, because the kit's documents give no pad limit.
- Branches on shapes that are not special wires of the DEF, whose width
  the DEF does not give. These are the supply rails inside the I/O cells,
  the joins from the bond pads into the pad cells and from the pad buses
  into the pad straps (up to 15.5 mA in one branch at 1.25 times, on
  TopMetal2), and the SRAM pins on Metal4.
- The TopVia2 cuts of the two VSS pad straps. The layout places them one by
  one and not as an array of the DEF, so the report cannot group them. At
  most 12.6 mA passes the 50 cuts of one strap, 0.25 mA a cut against the
  kit's 10 mA.
- Single cuts. A via array is compared by its average current per cut,
  and each level of a stack as its own array.
- The Metal1 inside the cells. Only the follow-pin rails were compared.
- AC, RMS and peak limits. The specification gives DC limits only and the
  analysis is static.
- Temperature and lifetime. The limits hold at 105 °C for 11 years, and no
  derating to other temperatures was applied.
- Currents at the slow corner. The run solved the grid at 1.20 V only.

Figures
-------

The maps are drawn by ``make ir-maps`` with ``SIGNOFF_OUT`` set to the run
folder, which reads the ir node voltages and the layout DEF of the run and
writes doc/figures/ir_vdd.png and ir_vss.png. Each 10 um bin shows its
worst node. The script takes the supply from the VDD ir log and stops on a
missing or empty voltage file, a line it cannot parse, a missing rail or a
rail without pads. ``make test-ir-map-fails`` feeds it a truncated, an
empty and a header-only voltage file, a missing rail and a missing log, and
each must fail, for example::

    ir_map: build/flow/ir_cases/truncated/ir/VDD.voltage.csv:401: cannot parse 'cell_399,VDD,Meta'

Not checked
-----------

- The check runs at 1.20 V. At the slow corner's 1.08 V the same drop would
  be 0.50 % for VDD, still far from the limit, but slow-corner currents
  were not analysed.
- The analysis is static. Dynamic drop at clock edges was not looked at,
  so the decap cells that were tried could not be judged.
- The voltage files hold the cell terminals on Metal1 only, so the maps show
  no drop inside the ring or the stripes.
- The run that gave these figures ran the ir and timing groups alone. DRC,
  LVS and the grid and routing groups of the release layout are not part of
  this record.
- A local strap on the VDD rail at y 911 um, which now holds the peak, was
  not tried.
