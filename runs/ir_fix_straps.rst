IR fix: local Metal5 straps on rails fed from one end
=====================================================

The virus map of the signed-off layout is a saddle, and its worst nodes sit
in the column right of ``pair[2].query_ram`` and in the gap between
``normalizer.history_ram`` and the query memories. In both places the
Metal1 rails end at a macro's halo, so each reaches a TopMetal1 strap of its
net at one end only, 133 um (column) and 140 um (gap) away. A rail clear of
the macros is fed from both sides, at most 75 um away. We took this fix
first because it is the only cause the map shows as local: subtracting from
each node the drop at the strap crossings of its own rail leaves 0.55 mV at
the worst VDD node and 0.50 mV at the worst VSS node, while the crossings
themselves already sit at 7.1 and 5.0 mV. The rest of the drop is in the
ring and the mesh, which a local fix does not touch.

Fix
---

``flow/ir_straps.tcl`` runs after the grid is built. It reads the hot-spot
bins of the signed-off run (``flow/ir_hot_bins.csv``, the worst node of each
50 um stretch of each row within 0.35 mV of its rail's worst, written by
``flow/ir_hot_bins.py``), finds the rails under them from the grid as built,
and keeps the bins that lie between a rail's end and its last strap. Each such
rail gets a 2 um Metal5 strap from its end to that strap, with a five-cut via
stack down to the rail every 15 um. Where no other net's Metal5 lies in the
way, the strap runs on over the macro to the next strap of its net and drops
a TopMetal1 via there, so the rail is then fed from both ends.

The width follows from the map. The worst stretch carries 0.55 mV of its own
over 133 um of 0.44 um Metal1 (0.31 ohm/um). A 2 um Metal5 strap (0.05
ohm/um) in parallel leaves 14% of that resistance, and a second feed at the
far end a quarter of the rest, which puts each stretch under 0.1 mV.

::

    [INFO FLW-0943] VDD strap at y 873.18 um from x 1380.08 to 1540.08 um, fed at both ends
    [INFO FLW-0943] VDD strap at y 888.30 um from x 1402.08 to 1540.08 um, fed at one end
    [INFO FLW-0943] VSS strap at y 952.56 um from x 1755.08 to 1894.56 um, fed at one end
    [INFO FLW-0944] 12 local Metal5 straps with 94 via stacks down to the rails

Eight straps are on VDD (seven in the column, one in the gap) and four on VSS
(one in the column, three left of ``queue.queue_ram``). Five stop at the rail
end because an SRAM strap of the other net lies in the way over the macro.
The first build failed in the repair after routing with five Metal5 shorts
against those SRAM straps, because the clearance check had read the wrong
shapes. It was mended before the run below.

Metal5 for the broadcast
------------------------

``flow/metal5_crossings.py`` counts the nets with a Metal5 guide across the
middle of each strapped region in the global route, and the Metal5 length of
the broadcast nets (names with ``pass_`` or ``dtw_``) in the routed DEF::

    x 1380-1540, y 839-907 um: 141 Metal5 tracks, 6 straps over 36 of them; nets on Metal5 across x 1460: 11, of them broadcast: none
    x 1755-1895, y 987-994 um: 15 Metal5 tracks, 1 straps over 6 of them; nets on Metal5 across x 1825: 7, of them broadcast: u_core.u_queue.dtw_c[10] u_core.u_queue.dtw_c[12] u_core.u_queue.dtw_c[9]

.. list-table::
   :header-rows: 1

   * - region (straps)
     - Metal5 tracks, under straps
     - nets across, before
     - nets across, after
   * - gap, x 930-1090, y 975-983 um (1)
     - 15, 6
     - 6
     - 3
   * - column, x 1380-1540, y 839-907 um (6)
     - 141, 36
     - 9 (1 broadcast)
     - 11
   * - column, x 1380-1540, y 937-953 um (2)
     - 31, 12
     - 11
     - 6
   * - queue, x 1755-1915, y 934-956 um (2)
     - 47, 12
     - 16 (1 broadcast)
     - 8
   * - queue, x 1755-1895, y 987-994 um (1)
     - 15, 6
     - 11 (3 broadcast)
     - 7 (3 broadcast)

Global routing had no Metal5 overflow before or after, and its overflow
against the adjusted capacity fell from 1,123 to 910 tracks. Every strapped
region keeps more free Metal5 tracks than it has nets across it. Over the
whole chip 35 of the 257 broadcast nets used Metal5 for 14.5 mm before and 32
for 13.4 mm after. The nets that left Metal5 and the ones that took it up lie
all over the die, since the whole layout was placed again, so we read the
change as the new placement's and not as a lack of tracks under the straps.

Results
-------

Before is the signed-off run of the clean checkout at commit ce7e6ed
(``build/signoff/atrato`` of that checkout). The flow settings have not
changed since (``flow/config.mk`` changed only in a comment), and a rebuild
of the tree without the straps gave a byte-identical DEF. After is the
layout built at commit 66fb470 in ``build/ir_fix`` and judged with
``signoff run signoff/atrato.toml --only ir,timing,grid,routing -j 6 --out
build/ir_fix/signoff_straps``, which passed all 11 groups it ran. Skew is
``make check-clock-skew`` on each run's parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst VDD drop, node
     - 7.64 mV (0.64%), ``u_core.u_queue.dtw_read_addr[5]`` (1418.8, 872.7)
     - 7.38 mV (0.62%), ``clkbuf_leaf_600__00356_`` (1421.2, 934.1)
   * - worst VSS drop, node
     - 5.48 mV (0.46%), ``u_core.u_queue.u_queue_ram.b_rdata[1]`` (1878.8, 952.3)
     - 5.39 mV (0.45%), ``clkbuf_leaf_539__00356_`` (1245.0, 1179.0)
   * - setup WNS at slow, func and mbist / shift
     - +0.970 / +1.271 ns
     - +0.933 / +0.644 ns
   * - setup TNS at slow
     - 0
     - 0
   * - hold WNS at fast
     - +0.076 ns
     - +0.080 ns
   * - clock skew at slow (typical, fast)
     - 0.351 ns (0.173, 0.093)
     - 0.435 ns (0.226, 0.127)
   * - global route overflow (Metal5)
     - 1,123 tracks on 709 edges (0)
     - 910 tracks on 537 edges (0)
   * - cells, without fill
     - 46,165
     - 46,628

The straps took 0.26 mV off VDD and 0.09 mV off VSS. Along the strapped rows
of the column the drop now varies by 0.02 to 0.08 mV, against up to 0.55 mV
before. The new worst nodes lie on rails that the
straps left alone: VDD on rows 933.66 and 956.34 um of the column, which were
0.4 mV under the worst before and now carry leaf clock buffers, and VSS on
row 1179.36 um between two straps. The placement moved because the grid
changed, so the load of each row moved too.

The clock tree came out about 0.5 ns longer (arrivals at slow 2.51 to 2.86 ns
before, 3.03 to 3.47 ns after), and the shift setup slack fell by 0.63 ns,
both still within their limits. The worst shift path is now the input
``spi_mosi`` to ``u_core.u_spi.shift_in[0]`` at the west edge, far from the
straps. We did not trace the longer tree further and count it as the new
placement's.

Not checked
-----------

- DRC and LVS were not run on this layout. The routing group found no short
  or open, and the router closed with no violation.
- The power group was not run on its own. The ir group ran the virus power
  of this netlist (86.5 mW) for its drop.
- The current density in the new vias was not compared with the kit's limits.
