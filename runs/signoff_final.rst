Full sign-off from a clean checkout
===================================

We cloned the repository at commit ce7e6ed into an empty folder, linked
``build`` to an empty cache folder and ran ``make route`` and then
``make signoff SIGNOFF_ARGS=--record``. The layout was built from the RTL of
commit ea50297 through synthesis, the flow, the repair after routing, the
seal ring and the tile fill, and the sign-off command ran every group in
the three modes and three corners. The routed DEF is byte for byte the one
of the earlier build from the same sources, so the flow repeats exactly.
Building to the routed design took 7 minutes and ``make signoff`` 50 on
8 threads.

The verdict::

    PASS  slack        60 of 60 items passed, 830 s
    PASS  electrical   28 of 28 items passed, 751 s
    PASS  crossings    12 of 12 items passed, 200 s
    PASS  drc          3 of 3 items passed, 2076 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: not counted: 828 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    PASS  lvs          26 of 26 items passed, 2307 s
    SIGNOFF PASS atrato: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other group passed too (lock, design, size, structure, bench,
coverage, mutants, gatesim, placement, equiv, rtl, grid, antenna,
parasitics, corners, routing, power, ir, macros, exceptions, constrained,
clocks, sdc, goals). The run wrote its main figures to ``runs/signoff.csv``
for the record check of later runs.

A second run on the same build with ``--release``, the release bars,
compared its figures with ``runs/signoff.csv`` and also ended in a pass::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS atrato: 30 passed; not applicable: frozen, rebuilt, levels, faults

Timing
------

Worst slack by mode and corner. TNS is 0 in every mode, since no endpoint
fails.

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typ
     - setup fast
     - hold slow
     - hold typ
     - hold fast
   * - func
     - +0.970 ns
     - +3.106 ns
     - +3.273 ns
     - +0.236 ns
     - +0.149 ns
     - +0.076 ns
   * - mbist
     - +0.970 ns
     - +3.106 ns
     - +3.273 ns
     - +0.236 ns
     - +0.149 ns
     - +0.076 ns
   * - shift
     - +1.271 ns
     - +3.630 ns
     - +4.951 ns
     - +0.236 ns
     - +0.149 ns
     - +0.076 ns

The own skew check on sign-off's parasitics gave 0.351, 0.173 and 0.093 ns
for the registers and macro clock pins of ``clk`` at slow, typical and
fast, against 0.6 ns.

Layout, power and IR drop
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die, core
     - 2,840 x 1,969 um, 2,099.5 x 1,228.5 um
   * - utilization
     - 51.9 % at floorplan, 54.1 % routed
   * - cells (synthesis, counted without buffers and ties)
     - 35,422, and 34,110 logic cells at sign-off
   * - flip-flops, scan chains
     - 7,875 in eight chains of 984 or 985, two lockup latches
   * - router violations, DRC markers counted, LVS
     - 0, 0, 26 of 26 items
   * - power at virus activity, typical corner
     - 87.1 mW (macros 19.4 mW, clock 17.0 mW)
   * - static IR drop at virus power, VDD and VSS
     - 7.64 mV (0.64 %) and 5.48 mV (0.46 %), limit 1.6 %

Static drop scales with current, so at 1.25 times virus power the rails
would drop 0.80 % and 0.57 %, against the 2 % of the specification. The
maps and hot spots are in ``ir_hotspots.rst``.

Own checks
----------

``make signoff`` then ran the own checks on the same build. All passed:

::

    placement targets: met
    clock skew: PASS (slow, typical, fast)
    TopMetal2 spacing: atrato_chip, 1.588 mm2 of TopMetal2, 159 wide parts, 0 pairs under 5.0 um over 50.0 um
    scan shift: PASS in 8 s
    broken chain (swap): the trace and the shift check fail in chains 3 4 as they must
    broken chain (skip): the trace and the shift check fail in chains 6 as they must

Not run or left out
-------------------

- The kit's extra DRC rules, which a release of over 10,000 cells leaves
  out. On the layout of commit dcf303b four of their six parts found nothing
  and two had not ended after 40 minutes.
- The 828 Pad.fR markers where a bond pad meets its I/O cell, which the
  command notes and does not count.
- Metal fill is in the GDS only, so the extracted parasitics leave out its
  coupling.
- Dynamic IR drop, electromigration, and capture in scan mode.
