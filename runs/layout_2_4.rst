Layout of release 2.4
=====================

Release 2.4 is a new layout of all layers for the candidate queue with
16-bit diagonal sums (run record "Repairs of release 2.4"). The flow of
release 2.3 gains one step, the shared ties of the reset pins, and is
otherwise unchanged. One worktree build of the RTL of commit 84d1238 with
the flow of commit a518b49 decided it, and the clean release build of
commit cd0f519 gave the same routed DEF (SHA-256 ``fb32a952ccfe6daccf11b58a50a219b2d79284bf621dcdf360ac4d50e13d9add``).

Floorplan
---------

The 16-bit sums add 144 registers, and synthesis gives 37,013 cells with
8,334 registers in its log (35,554 and 8,190 in release 2.3). The
floorplan's tie repair gave each tied pin its own cell, and 6,590 of them
were the ``RESET_B`` pins of flip-flops without a reset, which at 7.26 um2 a
tie came to 0.048 mm2. ``flow/tie_share.tcl`` joins those pins of each clock
net in name order, eight to a tie, the fanout limit of the library::

    [INFO FLW-0900] cells 803436 um2, macros 543048 um2, core 2099.5 x 1228.5 um, die 0 0 2840.000 1969.000
    [INFO FLW-0901] 8334 flip-flops swapped for scan flip-flops
    [INFO FLW-0905] 854 tie cells serve the reset pins of flip-flops without a reset, 5736 removed

The floorplan count is 1,346,484 um2 of cells and macros, and the outline
of the RTL freeze holds it in the same 325 rows at 52.20% (52.95% in
release 2.3). At 52% the netlist would take 327 rows. The ties are placed
as cells of their own, and the router's repair after global routing gave
some reset pins their own tie again, so the final layout holds 787 ties of
eight pins and 1,568 of one, most of the latter on macro pins.

Global route overflow
---------------------

Global routing ends 80 tracks over the adjusted capacity on 73 edges
(Metal2 49, Metal3 10, Metal4 21 in the router's report), against 127 on
111 in release 2.3. The tightest area lies at (945, 995) to (970, 1021) um
again, 108% of what detailed routing can fill, and 0.1% of the die is
above 100%. After the repairs the last global route before detailed
routing leaves 104 tracks over the capacity on 97 edges (135 in 2.3), which
``doc/figures/global_route_2_4.png`` shows with its guides (Metal2 83,
Metal3 14, Metal4 3, Metal5 4, inset at the centre of the core), drawn with
the command of the run record "Layout of release 2.3" from the same report
of the last incremental route. Most of the Metal2 overflow lies in the
channel between the history SRAM and the query SRAMs of pairs 0 and 2. Detailed routing ended with no violation. The figure
stays unmet, and no flow change was made for it.

Clock tree and power
--------------------

The tree builder made 2,604 ``clk`` buffers (2,615 in release 2.3). The
final stage gave drive 4 to 41 tree buffers of 79 registers that arrived
more than 0.42 ns after the earliest, found no signal cuts side by side
less than 0.225 um apart, and added, resized or moved 1,062 cells after
detailed routing. ``make check-clock-skew`` reads 0.412 / 0.217 / 0.121 ns
at slow / typical / fast over 8,167 sinks (limit 0.45 ns at slow).

The project's script (``make power-baseline`` on the release build):

.. list-table::
   :header-rows: 1

   * - class, busy / idle window
     - release 2.3
     - release 2.4
   * - flip-flops
     - 37.779 / 16.898 mW
     - 37.807 / 16.859 mW
   * - clock buffers
     - 15.409 / 9.471 mW
     - 14.873 / 9.285 mW
   * - macros
     - 32.002 / 24.180 mW
     - 32.002 / 24.180 mW
   * - logic and pads
     - 7.575 / 4.820 mW
     - 7.955 / 4.732 mW
   * - total
     - 92.765 / 55.370 mW
     - 92.637 / 55.056 mW

Both targets of release 2.0 hold: the busy window is 13.6% below release
1.2 (target 12%), and the idle stream 40.42% below (target 40%, 55.447 mW),
0.391 mW inside it. Sign-off computes 93.128 mW for the busy window, 0.53%
above the script.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.3
     - release 2.4
   * - setup at slow, ``func`` and ``mbist`` / ``shift``
     - +0.908 / +1.322 ns
     - +0.846 / +1.889 ns
   * - hold at slow / typical / fast
     - +0.275 / +0.174 / +0.059 ns
     - +0.144 / +0.087 / +0.022 ns
   * - static IR drop, VDD / VSS
     - 0.463% / 0.414%
     - 0.425% / 0.354%
   * - logic cells at sign-off, routed utilization
     - 34,598, 56.4%
     - 36,003, 57.1%

The worst hold path is at fast, +0.022 ns in ``func`` and ``mbist``.

Not checked
-----------

- The overflow was not worked on. The layout was judged by the router's
  counts and the sign-off checks.
- The ties are grouped by name, not by place. Their wires were not
  measured apart from the router's totals.
- The local Metal5 straps are laid from the hot bins of the 2.0 layout of
  commit 98cef1e, as in releases 2.0 to 2.3, and were not placed again from
  a map of this layout.
