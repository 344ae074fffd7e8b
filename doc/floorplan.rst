Atrato-DTW floorplan
====================

Atrato-DTW is one flat layout with its pad ring. The die is pad-limited along
the interface edge, so that edge sets the width, and the core height follows
from the utilization target. The scripts in ``flow/`` compute every figure
below from the synthesized netlist and the pad order, and
``scripts/check_placement_targets.py`` holds the placed design to them.

Die and core
------------

Each die edge spends 320 um on the ring: 70 um of seal ring offset, a 70 um
bond pad and a 180 um pad cell. The south edge holds 27 pads of 80 um and four
10 um I/O fillers beside its supply pads, so

- die width = 2 x 320 + 27 x 80 + 4 x 10 = 2,840 um,
- core width = 2,840 - 2 x (320 + 50) = 2,100 um (2,099.52 um on the 0.48 um
  site grid).

The 50 um between the pad cells and the core holds the supply ring. The core
height gives 52% utilization, measured over standard cells and macros at the
floorplan. Flip-flops are counted at the size of their scan twins, since they
are swapped before placement, and the buffers of synthesis are left out, since
the floorplan removes them and placement buffers anew:

- height = (macro area + cell area) / (0.52 x 2,100 um), rounded up to whole
  rows of 3.78 um, but no more rows than the specification's die area
  (5,592,000 um2, the outline of the RTL freeze) allows.

Every flip-flop without a reset takes a tie on its ``RESET_B``. The
floorplan's tie repair gives each tied pin a cell of its own, and
``flow/tie_share.tcl`` then joins the reset pins of each clock net, in name
order, eight to a tie (the fanout limit of the library), so that the bits of
one register share one. The count does the same: a tie counts once for each
pin it ties, and once for each group of eight reset pins.

For the synthesized netlist of release 2.4 the floorplan counts 0.803 mm2
of cells, with flip-flops at their scan size, shared ties and no buffers,
and 0.543 mm2 of macros. At 52% the core would need 1.346 / 0.52 = 2.589
mm2, or 1,233.4 um of height, which rounded up to 327 rows makes a die of
2,840 x 1,977 um, past the outline. The core therefore keeps the 325 rows
(1,228.5 um) that fit. It starts 370.44 um from each die edge, on the row
grid, so the die is 2,840 x 1,969 um (5,591,960 um2, within the outline by
40 um2), and the utilization at the floorplan is 52.20%. The utilization
check allows 52 +/- 1% at the floorplan.

Release 2.0 replaced the hold multiplexers of most enabled registers by the
clock gates that already open on their loads, so its cells counted 0.780
mm2 in 321 rows (a die of 2,840 x 1,954 um). Release 2.1 added the diagonal
distance of the candidate queue (about 0.017 mm2 of cells), which brought
the core back to the 325 rows of releases 1.0 to 1.2 at 51.97%. Releases
2.2 and 2.3 added 0.025 mm2 more, and 2.3 stood at 52.95% with a tie on
every reset pin. Release 2.4 widens the diagonal sums to 16 bits (0.021 mm2
of cells, 144 registers) and shares the reset ties, which takes 5,736 tie
cells (0.042 mm2) out of the count.

Macro placement
---------------

Macros are found by their master and by the words query, env, history and
queue with the pair digit in their instance names. Pairs 0 and 1 take the
north half and pairs 2 and 3 the south half, even pairs to the west, so three
pairs leave the east place of the south half empty. Channels between macros
are 56 um. Locations snap to the site and row grid, away from the centre.

Every wire that crosses the centre row below Metal5, which runs
horizontally, passes through the channels between its macros. Where two
macros stand side by side less than 60 um apart, the channel between them is
kept free of cells over the height of both and two gcell rows (12.6 um)
past their ends (five channels), and the row pieces shut in between them
are removed, so that the grid builder does not feed their rails with straps
and via stacks of its own. The global router counts Metal2 in these
channels as it counts Metal4, at 85% of its tracks, and at 35% elsewhere,
where the cell pins need their escapes. It counts no Metal1 track, which the
detailed router keeps for the pins and short local wires. This took the
global route overflow from 968 tracks in release 1.0 to about 220 (run
record "Base of release 1.1"). Release 2.1 widens the channels from 40 to
56 um and carries them past the macro ends, because its first layout
overflowed by 708 tracks, most of them in the channel between the query
SRAM of pair 1 and the queue SRAM (run record "Layout of release 2.1").

.. list-table::
   :header-rows: 1

   * - Macro
     - Place
     - Orientation
     - Pins face
   * - envelope SRAM, pairs 0 and 1
     - row along the north core edge, pair 0 west
     - R0
     - south
   * - envelope SRAM, pair 2
     - south core edge, west
     - MX
     - north
   * - query SRAM, pairs 0 and 1
     - upper half of the centre block, pair 0 west
     - MX
     - north
   * - query SRAM, pair 2
     - lower half of the centre block, west, back to back with pair 0
     - R0
     - south
   * - history SRAM
     - west of the query block, 56 um away
     - R0
     - south
   * - queue SRAM
     - east of the query block, 56 um away
     - R0
     - south

Pairs 0 and 1 use the band between the north row and the centre block, and
pair 2 the south band. The history and queue SRAMs face south, towards the
sample and result FIFOs at the interface edge.

Each macro has a hard placement halo of 10 um on its three sides without pins.
In front of its pin edge a band of 30 um is held to 50% density, so that the
address, enable and read registers and their hold cells find room within
reach of the pins. The stock macro halo of the flow is set to zero, since it
would block that band.

Pad ring
--------

``flow/pad_order.txt`` lists the pads of each side in the order of the
previous part, supply pads by instance and signal pads by port. The pad script
finds each signal pad through the net of its port.

- South (west to east): IOVSS, IOVDD, ``smp_data[0..11]``, ``smp_valid``,
  ``if_clk``, ``res_valid``, ``res_data[0..7]``, IOVDD, IOVSS.
- West (south to north): VDD, VSS, IOVSS, IOVDD, ``rst_n``, ``test_mode``,
  ``scan_en``, the four SPI pads, VDD, VSS.
- North (west to east): one empty slot, ``irq``, VDD, ``bist_en``, VSS,
  ``clk``, VDD, ``bist_done``, VSS, ``bist_fail[9]``, ``bist_fail[8]``. The
  empty slot puts ``clk`` at the middle.
- East (south to north): VDD, VSS, IOVDD, IOVSS, ``bist_fail[0..7]``, VDD,
  VSS.

Neighbours of a supply pad are 10 um away, and the gap is closed with I/O
fillers. Space left on a side is spread evenly over its gaps in whole
microns. The flow stops if a side does not fit. West needs 1,100 um and east
1,180 um of the 1,314 um between the corners (1,329 um before release 2.0).

Power grid
----------

The grid has a core ring, straps on TopMetal1 (vertical) and TopMetal2
(horizontal), Metal1 rails along the rows and Metal5 straps over the SRAMs.
On the west and east sides the TopMetal2 straps run on across the ring to the
supply buses of the pad ring. On the north side no ring layer crosses a bus,
so a short strap in front of each of the four north supply pads joins the pad
to its ring. Rails that end beside a macro where the virus run was hot get
local Metal5 straps, laid after the clock tree on the placed design.

.. list-table::
   :header-rows: 1

   * - Part
     - Layer
     - Width
     - Pitch for each net
   * - ring, 10 um off the core, 5 um between VDD and VSS
     - TopMetal1, TopMetal2
     - 10 um
     -
   * - core straps
     - TopMetal1, TopMetal2
     - 10 um
     - 150 um
   * - rails
     - Metal1
     - 0.44 um
     - every row
   * - SRAM straps, crossing the Metal4 pins
     - Metal5
     - 4 um
     - 20 um
   * - pad straps, VDD from the outer ring to the pad's bus
     - TopMetal2
     - 20 um
     - one for each north VDD pad
   * - pad straps, VSS under the VDD ring to the pad's bus, 5 x 10 TopVia2
       cuts on the VSS ring
     - TopMetal1
     - 20 um
     - one for each north VSS pad
   * - local straps on hot rails fed from one end, via stacks every 15 um
     - Metal5
     - 2 um
     - 1 VDD and 25 VSS rails, chosen from the virus run of the base

No decap cells are placed. Decap cells were tried beside the hottest rails
of the base, on its held placement, and left out, because they act only on
dynamic drop, which is not analysed, and with the other fixes they took
setup under the revision's target (run record "IR fixes on the held
placement of release 1.1"). ``flow/fix_decaps.tcl`` can place them in a
later revision.

The grid was first sized from the virus estimate of 76 mW. The sign-off run
of release 1.1 (clean checkout of commit 36dc1dd) measured the virus at
86.9 mW at typical, of which the macros draw 19.4 mW, so each rail carries
72.4 mA. The limit is 1.6% of 1.2 V (19.2 mV) at the virus power. Over the
2.10 x 1.23 mm core that is 28.1 mA/mm2 on average. Current enters only from
the west, north and east edges.

- TopMetal1 (0.021 ohm/sq), 10 um every 150 um, gives 0.32 ohm/sq. Fed from
  the north ring alone across 1.23 mm, a uniform load drops
  0.32 x 28.1 mA/mm2 x (1.23 mm)^2 / 2 = 6.8 mV at the south edge.
- TopMetal2 (0.0145 ohm/sq) gives 0.22 ohm/sq. Fed from the west and east
  rings across 1.05 mm each, the drop is 0.22 x 28.1 mA/mm2 x (1.05 mm)^2 / 2
  = 3.4 mV.
- The two layers share the current, so the mesh drops less than 3.4 mV. The
  ring between pads (about 300 um of 10 um TopMetal2 at 12.1 mA a pad) adds
  about 2.6 mV, a Metal1 rail between straps 75 um apart well under 1 mV, and
  the Metal5 straps over an SRAM about 1 mV.

That totals about 7 mV. Before the pad straps, the signed-off layout of commit
ce7e6ed measured 7.64 mV on VDD and 5.48 mV on VSS, and 3 to 5 mV of it was
already reached at the core edge, more than the ring term, because the north
pads reached the ring only around the die corners and fed almost nothing
(run record "IR fix: straps from the north supply pads to the core ring").
Rails that end beside a macro reach a strap at one end only, up to 140 um
away, and added up to 0.55 mV. The local straps feed those rails along their
length (run record "IR fix: local Metal5 straps on rails fed from one end").
With the pad straps, local straps laid before placement and the spread of
clustered clock buffers, release 1.0 measured 5.59 mV on VDD and 4.23 mV on
VSS.

In release 1.1 the local straps are laid after the clock tree, on the held
placement of the base. The base, with the pad straps and without local
straps, measured 5.99 mV on VDD and 4.16 mV on VSS (run record "Base of
release 1.1"). In the sign-off run of release 1.1 the local straps took
VDD to 5.44 mV, and VSS came out at 4.18 mV, 0.02 mV above the base and
inside the noise of the runs on its held placement. That is 28% and 22% of
the limit. The worst VDD node now lies on the rail at y 911 um, which starts
at the east edge of the south query SRAM and is fed from one end. The worst
VSS node lies midway between two straps in the south half, where the
TopMetal mesh from the core edges sets the drop (run record "IR drop hot
spots"). Metal5 carries no straps over the rest of the logic, because the
broadcast nets need its tracks.

TopMetal2 spacing
-----------------

TopMetal2 lines wider than 5 um must keep 5 um apart where they run side by
side for more than 50 um. In the grid as built:

- the VDD and VSS ring lines are 10 um wide and 5 um apart,
- VDD and VSS straps alternate at 75 um, so 65 um lies between them,
- the ring sits 10 um off the core, so no strap runs closer than 10 um beside
  it,
- the two VDD pad straps (20 um wide, 63.5 um long) lie between the ring and
  the pad row, with no other TopMetal2 line beside them.

The placement check measures every pair of TopMetal2 lines wider than 5 um in
the placed DEF and fails on any pair closer than 5 um over a run of more than
50 um. ``make check-topmetal2`` does the same on the final GDS. In the
sign-off run of release 1.1 it found 157 wide TopMetal2 parts and no pair
under 5 um.

Scan
----

Flip-flops become scan flip-flops after the floorplan and before the power
grid. After global placement the flip-flops are ordered by clock domain and
along 50 um rows, and cut into eight chains of equal length, from the
``smp_data[0..7]`` pads to A1 of the scan output muxes. A chain that changes
clock gets a ``sg13g2_dllrq_1`` lockup latch, open while the earlier clock is
low, and no chain ends on the first stage of a synchronizer. The scan enable
gets a tree of buffers by location, at most eight loads each, which is the
fanout limit of the library.

Clock gates
-----------

Release 2.0 has 213 clock gates of 8 to 64 flip-flops. After global
placement each gate goes to the mean position of the clock pins it drives
(``flow/gate_place.tcl``), so that its branch starts beside its bank, and
the detailed placer legalizes it. The clock tree is built through the gates
and balanced over all ``clk`` sinks, gated and free; a bank of at most 64
flip-flops keeps each gated branch to the gate and one buffer level (run
record "Clock tree of release 2.0"). ``doc/figures/clock_gates.png`` shows
the gates in red, the flip-flops behind them in blue and the free ones in
grey.

Spare cells
-----------

Groups of spare cells are spread over the standard-cell area, so that a later
functional fix can be made in the metal layers alone. They are added after
global placement, once the scan chains are stitched, and placed at their grid
points for detailed placement to legalize. Every input is tied and every
output is left open. Each tie cell drives at most eight pins, the fanout limit
of the library, so a group has four of them.

.. list-table::
   :header-rows: 1

   * - Cells of a group
     - Kit cell
     - Inputs
   * - ``nand2_1``, ``nand2_2``, ``nor2_1``, ``nor2_2``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - low, from ``tielo_1``
   * - ``inv_1``, ``inv_2``, ``mux2_1``, ``xor2_1``, ``buf_1``
     - ``sg13g2_inv_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``,
       ``sg13g2_buf_1``
     - low, from ``tielo_2``
   * - ``dfrbp_1``
     - ``sg13g2_dfrbp_1``
     - ``D`` and ``CLK`` low, from ``tielo_3``, and ``RESET_B`` high, from
       ``tiehi_1``
   * - ``tielo_1``, ``tielo_2``, ``tielo_3``, ``tiehi_1``
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     -

A cell is named ``spare_rRR_cCC_`` followed by its name in the table, for
example ``spare_r03_c07_nand2_1``. Grid rows count from 00 at the south core
edge and columns from 00 at the west edge. The tie nets are named
``spare_rRR_cCC_low_1`` to ``_low_3`` and ``spare_rRR_cCC_high``.

Every cell of a DTW lane, a screening lane, the queue, the reporter and the
register file must lie within 150 um of a group. The grid is sized for that:

- a pitch of 180 um cuts the 2,099.52 x 1,228.5 um core into 12 columns and
  7 rows of 175.0 x 175.5 um,
- no point of a grid cell is more than 124 um from its centre,
- the remaining 26 um is left for groups that must move out of a keep-out and
  for legalization.

A group takes the free place nearest the centre of its grid cell, 5 um clear
of macros, their halos and their pin bands. In the rows of envelope SRAMs
along the north and south edges, and beside the history and queue SRAMs, 19
groups lie 45 to 93 um off their centres. The grid holds 84 groups of 14
cells, which is 1,176 cells and 13,566 um2, or 1.7% of the cell area. They come
after the floorplan, so the utilization figure does not count them.

The flow stops after global placement if a cell of those blocks lies more
than 150 um from every group. In the flat netlist only the registers and
their ties keep their block's name, so they stand for the block. The farthest
of them, in front of the queue SRAM, was 135 um away after global placement
and 123 um in the final layout, where legalization had spread the largest
group over 72 x 38 um.

We keep the spare flip-flop out of the scan chains. It is a plain
``sg13g2_dfrbp_1`` and is added after stitching, so no chain reaches it, and
its clock is tied low, so the tree builder leaves it alone. It carries no
dont_touch, because the tree builder stops on a register with that mark.
The other spare cells are dont_touch, so the repairs in placement, after the
tree and after routing neither size, buffer nor remove them. The scan
figures count scan flip-flops alone. The 7,875 flip-flops in chains of 984
and 985 are the same with the spares in, and the 84 spare flip-flops are not
tested by scan.

A fix uses the spares as follows:

- Find the groups near the logic to be changed in the final database, by the
  name pattern ``spare_*`` and their locations.
- Clear dont_touch on each cell to be used, because the database refuses to
  disconnect a pin of a dont_touch cell or to delete one.
- Disconnect the inputs from their tie net and connect the cell to the nets
  of the fix. A tie cell that loses all its loads stays in place.
- For the flip-flop, connect ``CLK`` to a leaf net of the tree nearby that has
  fewer than eight loads, and ``RESET_B`` to the reset of that domain. Near
  the register file every leaf already drives eight sinks, so release 1.2
  made the group's ``buf_1`` a leaf buffer of its own, fed from a branch net
  that feeds leaf buffers beside it and has no wiring on Metal5.
- Route the changed nets again with the cells unmoved, and no other wire
  moved. Release 1.2 removed the wires of every net that gained or lost a
  pin and routed them on Metal1 to Metal4 in a scratch session opened from
  the DEF, with every other net held as special wiring, and took their
  wiring back into the DEF. A net with wiring on Via4 or above cannot be
  changed this way, so a gate that reads such a net is replaced by a spare
  twin instead. The nets whose Metal1 or Metal2 runs over a used spare are
  routed again too, because the spares' outputs were open in release 1.1 and
  nothing had to reach them.

No spare group holds a clock gate. A metal-only fix that needed one would
have to take its clock from a leaf of the tree and cut a bank of registers
from their leaf nets, which moves the tree's balance by more than a spare
buffer can restore; the fixes planned for spares are logic changes, whose
registers keep their clocks. Release 2.0 places the 84 groups anew and uses
none of them.

Spares used by release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 (``CTRL.irq_overrun`` and the ``irq`` register) takes 13 spare
cells in three groups of row 02, beside the register file. The ECO script
lists them in its log, with the nets that each joins.

.. list-table::
   :header-rows: 1
   :widths: 12 18 40 30

   * - group
     - cells used
     - function
     - left in the group
   * - r02_c03
     - ``dfrbp_1``, ``mux2_1``, ``buf_1``, ``nand2_1``, ``nand2_2``,
       ``inv_1``
     - the ``CTRL.irq_overrun`` register and its write multiplexer, its
       clock leaf buffer, and bit 3 of the register read byte
     - ``nor2_1``, ``nor2_2``, ``inv_2``, ``xor2_1``
   * - r02_c02
     - ``dfrbp_1``, ``buf_1``, ``nand2_1``, ``nor2_1``, ``nor2_2``, ``inv_1``
     - the ``irq`` register, its next state and its clock leaf buffer
     - ``nand2_2``, ``inv_2``, ``mux2_1``, ``xor2_1``
   * - r02_c01
     - ``nand2_1``
     - the read of ``STATUS.match``, in place of the gate that read it from
       the irq pad's buffer
     - every other cell

The other 81 groups are untouched. The tie cells of the three groups stay in
place, some of them with no load left.

Checks
------

The flow stops after global placement on an unconstrained endpoint, a
constraint that matches nothing, a macro that is not fixed, inside the core,
on the grid and clear of the others, and a supply pin that is not on a supply
net. ``make check-placement`` then holds the DEFs to the utilization,
keep-outs, pad sides and order, macro orientations, the eight chains, the
signal layers (Metal1 to Metal5) and the TopMetal2 spacing. ``make
check-global-placement`` does the same after global placement, where cells in
keep-outs are not judged yet. ``make test-checks`` shows both checks failing
on the cases in ``tests/cases``.
