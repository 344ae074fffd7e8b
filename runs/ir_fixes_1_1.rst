IR fixes on the held placement of release 1.1
=============================================

The specification asks for the virus run's hot spots to be cleared locally,
with added straps and vias and by spreading clustered clock buffers, and not
with a heavier grid everywhere. In release 1.0 each fix was laid before
placement, so every fix placed the whole design again, and the row loads
moved by about as much as a fix gained. In release 1.1 every fix runs in the
hook before global routing (``flow/before_global_route.tcl``), on the base's
placed database with its clock tree. A strap, a bridge or a decap region
moves only the cells that its shapes overlap, legalized nearby with every
other cell locked, and a clock buffer move legalizes the moved buffers
alone. Each fix reads the hot bins of the base's own map
(``flow/ir_hot_bins.csv``, from ``build/base_tree/signoff``).

The macro antenna diodes are placed in the same hook before the fixes, with
a detailed placement of their own. That step is the same in the base and in
every run below, so the placement under the fixes is the base's.

Each run copies the base (``build/base_tree``, commit 9153570) and runs
``make final`` with ``LOCAL_FIXES`` set, which restarts the flow at global
routing, then ``signoff run signoff/atrato.toml --only ir,timing`` into the
run's ``signoff`` folder and ``make check-clock-skew`` on its parasitics.
Both groups passed in every run. The runs of the four fixes alone were made
at commit 6024822, the later ones at commit fbe2d97.

Noise
-----

Changes that should have no effect set the band against which every fix is
judged. With the placement held, the router's seed (``OR_SEED`` 1, 2 and 3)
moved setup by 3 ps at most and skew by 2 ps, and left both drops within
0.001 mV and the overflow as it was. A new placement at a target density of 0.61
instead of 0.60 moved every figure far more:

.. list-table:: Noise on the base (difference to the base)
   :header-rows: 1

   * - run
     - VDD, VSS
     - setup at slow, func / shift
     - hold at fast
     - skew at slow / typical / fast
     - overflow
   * - ``build/noise_seed1``, seed 1
     - 0, 0
     - +0.001 / 0 ns
     - +0.001 ns
     - -0.002 / 0 / 0 ns
     - 0
   * - ``build/noise_seed2``, seed 2
     - 0, 0
     - 0 / 0 ns
     - 0
     - 0 / 0 / 0 ns
     - 0
   * - ``build/noise_seed3``, seed 3
     - 0, 0
     - +0.003 / 0 ns
     - +0.001 ns
     - -0.002 / 0 / 0 ns
     - 0
   * - ``build/noise_density``, density 0.61
     - -0.30, -0.04 mV
     - -0.100 / +0.194 ns
     - -0.019 ns
     - +0.111 / +0.034 / +0.003 ns
     - -41

A fix on the held placement changes the routing around it much as a seed
does, but it also changes the repairs at global routing and after routing,
which then act on other paths. We therefore take the band from both kinds of
run, as the largest difference seen: 0.30 mV on VDD, 0.04 mV on VSS,
0.100 ns of setup in ``func`` and ``mbist``, 0.194 ns in ``shift``,
0.019 ns of hold and 0.111 ns of skew at slow. The targets of the revision
follow from the base and this band:

- setup at slow at least +0.990 ns in ``func`` and ``mbist`` (the floor of
  +0.80 ns is lower) and +1.240 ns in ``shift`` (floor +1.10 ns),
- skew at slow at most 0.35 ns (the base plus its band, 0.404 ns, is
  higher),
- VDD at most 5.99 mV and VSS at most 4.16 mV, the base's drops,
- hold met at every corner, and every locked limit and goal met.

Results
-------

The table gives each run's figures at the end of the flow. VDD and VSS are
the worst drops of the sign-off ir group, setup is the worst slack at slow
(TNS was 0 in every run), and the overflow is the global router's excess
over the adjusted capacity. The cells are the components of the final DEF
without fill and decap cells, and cells moved are those that a fix moved.

.. list-table:: Base and fixes on the held placement
   :header-rows: 1

   * - run
     - VDD, node (um)
     - VSS, node (um)
     - setup at slow, func / shift
     - hold at fast
     - skew at slow / typical / fast
     - overflow
     - cells
     - moved
   * - base, ``build/base_tree``
     - 5.99 mV (1410, 858)
     - 4.164 mV (1379, 794)
     - +1.090 / +1.434 ns
     - +0.086 ns
     - 0.293 / 0.169 / 0.117 ns
     - 220
     - 48,024
     - 
   * - a. straps, ``build/fix_straps``
     - 5.44 mV (1412, 911)
     - 4.184 mV (1376, 794)
     - +1.038 / +1.467 ns
     - +0.075 ns
     - 0.336 / 0.188 / 0.126 ns
     - 215
     - 47,981
     - 0
   * - b. bridges, ``build/fix_bridges``
     - 5.53 mV (1410, 858)
     - 4.170 mV (1394, 801)
     - +1.015 / +1.558 ns
     - +0.091 ns
     - 0.304 / 0.172 / 0.119 ns
     - 219
     - 47,350
     - 0
   * - c. clock spread, ``build/fix_clock_spread``
     - 5.64 mV (1410, 858)
     - 4.182 mV (1370, 801)
     - +1.005 / +1.499 ns
     - +0.078 ns
     - 0.345 / 0.187 / 0.118 ns
     - 220
     - 47,365
     - 14
   * - d. decaps, every hot bin, ``build/fix_decaps``
     - 7.97 mV (1411, 888)
     - 4.505 mV (1410, 915)
     - +0.858 / +1.428 ns
     - +0.080 ns
     - 0.294 / 0.163 / 0.107 ns
     - 178
     - 47,344
     - 0
   * - d. decaps, hottest bins, ``build/fix_decaps2``
     - 5.49 mV (1410, 858)
     - 4.194 mV (1065, 787)
     - +0.995 / +1.401 ns
     - +0.061 ns
     - 0.283 / 0.171 / 0.119 ns
     - 217
     - 48,019
     - 0
   * - a and b, ``build/combo_sb``
     - 5.44 mV (1412, 911)
     - 4.177 mV (1131, 786)
     - +1.005 / +1.388 ns
     - +0.068 ns
     - 0.299 / 0.171 / 0.116 ns
     - 211
     - 48,035
     - 0
   * - a, b and d, ``build/combo_sbd``
     - 5.43 mV (1412, 911)
     - 4.252 mV (1396, 801)
     - +0.989 / +1.594 ns
     - +0.069 ns
     - 0.333 / 0.189 / 0.121 ns
     - 213
     - 47,377
     - 0

Decap cells carry no static current, so whatever the decap runs did to the
static drop came from the routing and the repairs around them. The second
decap run moved the drop at the base's VDD peak node by 0.50 mV and at the
VSS peak node by 0.20 mV. We read that as the noise of a change on the held
placement at a single node, next to the band above. The drop at the base's
two peak nodes in each run:

.. list-table:: Drop at the base's peak nodes
   :header-rows: 1

   * - run
     - VDD at (1410, 858)
     - VSS at (1379, 794)
   * - base
     - 5.99 mV
     - 4.16 mV
   * - a. straps
     - 4.69 mV
     - 4.18 mV
   * - b. bridges
     - 5.53 mV
     - 4.10 mV
   * - c. clock spread
     - 5.64 mV
     - 4.09 mV
   * - d. decaps, hottest bins
     - 5.49 mV
     - 3.96 mV
   * - density 0.61, new placement
     - 5.14 mV
     - 4.00 mV

a. Local Metal5 straps
~~~~~~~~~~~~~~~~~~~~~~

``flow/fix_straps.tcl`` found 58 of the 531 hot bins between a rail end and
its last strap and laid 26 straps of 2 um with 134 via stacks, taking
19.4 mm of Metal5 tracks. No cell lay under their shapes, so none moved.
The straps took the VDD peak node from 5.99 to 4.69 mV, well clear of every
noise figure, and the rail's peak moved to the next rail ending at the same
SRAM edge (y 911 um), which was 5.43 mV in the base and is not a hot bin.
The cost is 0.052 ns of setup in ``func`` and 0.043 ns of skew at slow,
within the band, and VSS came out 0.020 mV higher, within its band of
0.04 mV. We keep the straps.

b. Metal5 bridges
~~~~~~~~~~~~~~~~~

``flow/fix_bridges.tcl`` found 495 bins between two straps of their net and
laid 58 bridges with 478 stacks (49.1 mm of Metal5 tracks). It left out
every bridge on the VSS peak rows (y 786 to 816 um) between x 855 and
1,915 um, because the Metal5 band there would have needed 105 to 136% of
its tracks, so the bridges fed rails around the peak and not on it. VDD
fell by 0.46 mV and the VSS peak node by 0.06 mV, both inside the noise of
a change on the held placement, and with the straps the bridges changed
VDD by nothing and VSS by 0.007 mV. The bridge run of release 1.0, made on
a new placement, left both rails worse. Two attempts gained nothing clear
of the noise, and the third that the VSS peak would need, bridges on its
own rows, has no Metal5 tracks to take. The bridges are left out.

c. Clock buffer spread
~~~~~~~~~~~~~~~~~~~~~~

``flow/fix_clock_spread.tcl`` spread 15 of the 16 clock buffer groups that
lie on hot bins (31 buffers) and moved 14 cells, all of them spread
buffers. No root delay chain lay on a hot bin. VDD fell by 0.35 mV, inside
the noise, while skew at slow rose by 0.052 ns to 0.345 ns, 5 ps under the
revision's target, and setup in ``func`` fell by 0.086 ns. The spread
runs of release 1.0 were made on new placements and cannot be compared.
The spread is left out.

d. Decap cells
~~~~~~~~~~~~~~

``flow/fix_decaps.tcl`` places ``sg13g2_decap_8`` and ``sg13g2_decap_4``
in free sites beside the hot rails before routing, locked, with no cell
moved. Their capacitance, from an AC analysis of each cell's netlist with
the kit's models at 1.2 V, is 35.5 fF and 17.9 fF (2.79 and 2.47 nF/mm2 of
cell area), and their leakage at typical is 0.79 and 0.40 nW.

- Filling every free site along all 531 bins took 5,410 cells. The repairs
  then had no room beside the hot rails: VDD came out 1.98 mV higher, VSS
  0.34 mV higher and setup in ``func`` 0.232 ns lower.
- Beside the bins within 0.1 mV of each rail's peak, with half of each free
  run of sites left for the repairs, 114 cells gave 3.39 pF and 76 nW of
  leakage in nine regions, between 0.07 and 0.75 nF/mm2 of the rows they
  fill (0.32 nF/mm2 in the VDD peak region, 200 x 11 um). The static drop
  moved within the noise, as it must, and setup in ``func`` fell by
  0.095 ns.

Decaps act on dynamic drop, which is not analysed here. With the straps and
bridges they took setup in ``func`` to +0.989 ns, under the revision's
target of +0.990 ns, and VSS to 4.252 mV. They are left out, and a later
revision that analyses dynamic drop can place them from this script.

Kept
----

The release keeps the local Metal5 straps alone (``LOCAL_FIXES = straps``
in the Makefile). Against the targets of the revision, the straps run
gives setup of +1.038 ns in ``func`` and ``mbist`` and +1.467 ns in
``shift``, skew of 0.336 ns at slow, VDD 5.44 mV and hold +0.075 ns, all
within them. VSS is 4.184 mV against the base's 4.164 mV: 0.020 mV over
the target, inside its noise band. The VSS peak lies in the flat middle of
the south half, between straps 150 um apart, where the drop is set by the
TopMetal mesh from the core edges and Metal5 has no tracks left for a
bridge. No local fix of this revision lowered it clear of the noise.
