Metal and front-end fill
========================

The kit's density rules hold the whole die, and the merged GDS with the seal
ring but no fill was under five of the minimums:

.. list-table::
   :header-rows: 1

   * - Layer
     - Minimum
     - No fill
     - Fill off the pad ring
     - Fill over the pad ring
   * - Activ
     - 35 %
     - 31.0 %
     - 40.2 %
     - 40.2 %
   * - GatPoly
     - 15 %
     - 11.0 %
     - 18.5 %
     - 18.5 %
   * - Metal1
     - 35 %
     - 28.3 %
     - 35.3 %
     - 38.1 %
   * - Metal2
     - 35 %
     - 16.2 %
     - 27.7 %
     - 37.4 %
   * - Metal3 / Metal4 / Metal5
     - 35 %
     - 34.3 / 32.9 / 32.9 %
     - 45.9 / 47.4 / 46.8 %
     - 46.9 / 48.4 / 47.8 %
   * - TopMetal1 / TopMetal2
     - 25 %
     - 34.2 / 28.4 %
     - unchanged
     - unchanged

Activ and GatPoly fill can only go where no cell lies, which leaves the band
between the pad ring and the core, the gaps between bond pads and the strip
inside the seal ring (0.95 mm2 in all). Squares of 4.6 um Activ with 4.2 um
GatPoly inside them, on a 5.6 um pitch, and 1.6 um squares in what is left,
brought both over their minimums. Metal fill kept off the pad ring left
Metal2 at 27.7 %, because the ring is nearly half of the 2.84 x 1.97 mm die.
Metal fill now goes over the I/O cells too.

The first fill script used KLayout's fill_region on the free area, which is
one polygon with about a million holes, and had not finished Metal1 after
30 minutes. The Activ and GatPoly squares are placed by a boolean of the
free area with small markers on the grid, and the metal fill is placed tile
by tile (see below). The densities above are our own measure of the
flattened GDS over the die. The kit's deck, which sign-off
runs, is the judge of the local windows.

The kit's density deck in the whole sign-off run then found seven windows of
800 um over the SRAM rows under the local minimum of 25 %, on Metal2 (worst
21.57 %), Metal3 and Metal5, because the fill stayed off the SRAMs::

    'M2Fil.h' window (800.000,400.000) - (1600.000,1200.000) ratio_percent : 21.570 limit_percent : 25.000 (min)

The SRAMs themselves hold 37 % of Metal2 and 41 % of Metal3, and the windows
were short in the logic around them, where the routes leave no room for the
1.8 um squares. The fill now also goes over the SRAMs, 0.6 um from their own
metal and 1 um from TRANS, and adds 1.0 um squares on a 1.6 um pitch on
Metal2, Metal3 and Metal5, which took Metal2 from 107,980 to 188,049 squares.

Local density windows
---------------------

On the rebuilt layout the kit's density deck still found seven windows of
800 um under the local minimum of 25 %, five on Metal2 and two on Metal3,
over the south SRAM and the centre of the core::

    'M2Fil.h' window (1200.000,400.000) - (2000.000,1200.000) ratio_percent : 20.628 limit_percent : 25.000 (min)
    'M3Fil.h' window (1200.000,400.000) - (2000.000,1200.000) ratio_percent : 23.111 limit_percent : 25.000 (min)

We measured each metal and its fill in tiles of 100 um. The SRAMs leave
almost no room for fill, but most of the area in these windows is logic,
which held 10 to 15 % of drawn Metal2 and only 1 to 8 % of fill. The routes
there leave channels of 1 to 2 um, and a square on a fixed grid seldom lines
up with one. In a logic tile at (1500, 600) um, 33 % of the area was free and
at least 1 um wide with a keep-off of 0.45 um, against 2.7 % filled.

The metal fill is now placed per tile of 100 um, four tiles at a time. Squares
of 3.6 um on the 5 um grid take the open areas as before. What is left is cut
into rectangles, first by lines across the layer's routing direction and then
by lines along it, so that a channel between two routes stays in one piece.
Each rectangle of at least 1.42 um takes a bar shrunk by 0.21 um on every
side, up to 5 um long, which keeps bars of different rectangles 0.42 um apart.
The keep-off to the layer's own metal and pins went from 0.6 to 0.45 um. The
Metal2 fill in the logic tile above went from 2.7 % to 22.8 %.

Filling every channel took Metal4 and Metal5 to 66 % over the die, above the
global maximum of 60 %. Each tile is therefore filled to 40 % of drawn metal
and fill and no further, and the pieces beyond that are dropped evenly over
the tile. The whole script takes about four minutes, where the grid
version took nine on the same machine.

The kit's density deck gave the following on the merged GDS of the final2
layout, filled by the grid script (before) and by the tile script (after):

.. list-table::
   :header-rows: 1

   * - Layer
     - Windows under 25 %, before
     - Windows under 25 %, after
     - Lowest window, after
     - Global, before
     - Global, after
   * - Metal1
     - 0
     - 0
     - 38.4 %
     - 38.10 %
     - 42.11 %
   * - Metal2
     - 5 (worst 20.63 %)
     - 0
     - 37.9 %
     - 38.96 %
     - 39.59 %
   * - Metal3
     - 2 (worst 23.11 %)
     - 0
     - 37.4 %
     - 48.13 %
     - 48.38 %
   * - Metal4
     - 0
     - 0
     - 40.1 %
     - 48.54 %
     - 49.23 %
   * - Metal5
     - 0
     - 0
     - 40.0 %
     - 50.51 %
     - 49.03 %

The lowest windows are our own measure on the grid of 100 um tiles, because
the deck reports only the windows that fail. The deck found no window over
the local maximum of 75 %. The Activ and GatPoly fill is unchanged (40.23 %
and 18.54 %).

The fill tables of the kit's main deck (MFil.a2, MFil.c and the Activ and
GatPoly filler rules) found nothing on the filled GDS. A short DRC run of our
own checked the filler rules of the maximal deck (width 1.0 um, space
0.42 um, 1.0 um to TRANS), 0.42 um to pins and the 5 nm grid, and found
nothing either. Note that the layout has no TRANS shapes. The whole maximal
deck, LVS and timing with the fill were not run on this GDS.
