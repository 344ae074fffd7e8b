Layout of release 2.1
=====================

Release 2.1 is a new layout of all layers for the repaired RTL (run record
"Repairs of release 2.1") and the SPI inputs timed from the falling edge.
The first layout with the flow of release 2.0 routed cleanly but ended
global routing 708 tracks over the adjusted capacity, and its clock skew
after the changes that cured that came out 0.010 ns over the 2.0 target.
This record gives the runs that decided the flow, and the layout that was
signed off.

Global route overflow
---------------------

Every variant was laid out from the same synthesized netlist to global
routing (``make grt`` in a worktree of its own, 8 threads, about 4
minutes), and its congestion report read with ``scripts/congestion_picture.py``.

.. list-table::
   :header-rows: 1

   * - flow
     - tracks over the adjusted capacity
     - setup at slow after the tree (placement parasitics)
   * - release 2.0: 40 um channels, Metal1 counted at 20%
     - 708 on 500 edges (Metal2 470, Metal1 97)
     - +1.28 ns
   * - channels 56 um
     - 253
     - +0.53 ns
   * - channels 56 um, Metal2 as lowest layer
     - 95
     - +0.67 ns
   * - the same, channels carried two gcell rows past their macros
     - 31
     - +0.43 ns
   * - the same with 40 um channels
     - 797
     - +1.02 ns
   * - 56 um, Metal2 lowest, channel ends, a delay chain per macro
     - 46
     - +1.04 ns
   * - the same with 59 um channels
     - 43
     - +1.15 ns
   * - 56 um, channel ends, delay chain per macro, Metal1 a signal layer
       with no track counted for global routing
     - 63
     - +1.22 ns

The same flow of release 2.0 on the RTL of release 2.0 with the new SPI
constraints gave 519 tracks, and on the released netlist of 2.0 with the
new constraints 99, so the count follows small changes of the netlist and
placement. In the first layout, 470 of the 708 tracks sat on Metal2 in the
40 um channel between the query SRAM of pair 1 and the queue SRAM, crossed
by the DTW bus, the write delay of the queue and the DTW lanes of pair 1,
whose cells the placement spreads on both sides of the centre row. Wider
channels and the channel ends, the cure the record "Global route overflow
of release 2.0" proposed, took most of it, and the Metal1 places over the
logic went with Metal1's share.

The Metal2-up variants leave Metal1 out of the signal layers, which the
requirements give as Metal1 to Metal5 and ``make check-placement`` holds
the flow to. The released flow keeps Metal1 as a signal layer for the
detailed router and gives the global router none of its tracks.

The macro clock branches
------------------------

With the channel ends, the tree builder put the clock pins of two SRAMs on
one branch (the envelope and query SRAMs of pair 0, and the history SRAM
with the query SRAM of pair 2). The delay buffer that ``flow/after_cts.tcl``
adds on such a branch then drove both macros through a long wire: the
history SRAM's clock came 0.4 ns late with a slew of 0.98 ns, and its read
data had +0.43 ns of setup at the tree. A delay chain for each macro on the
branch brought every macro pin within 0.1 ns of the register median and the
setup at the tree to +1.04 ns.

The clock tree
--------------

The layout of commit c3025b3 passed sign-off (SIGNOFF PASS, 30 checks), but
its tree had 41 levels with latencies of 3.71 to 4.02 ns at the builder,
against 3.17 to 3.44 ns in the Metal2-up variant, and routing took the skew
at slow from the builder's 0.31 ns to 0.460 ns, over the 0.45 ns of the 2.0
target:

.. list-table::
   :header-rows: 1

   * - skew bound of the tree builder
     - builder's latency and skew
     - routed skew at slow, extraction by ``make check-clock-skew``
   * - 0.3 ns
     - 3.71 to 4.02 ns, 0.309 ns
     - 0.450 ns (0.460 ns on sign-off's parasitics)
   * - 0.25 ns
     - 2.84 to 3.13 ns, 0.288 ns
     - 0.395 ns (0.421 ns on sign-off's parasitics)
   * - 0.2 ns
     - 3.56 to 3.77 ns, 0.211 ns
     - 0.475 ns

The bound of 0.25 ns gave the shallowest tree and the least skew, with
setup +1.027 ns and hold +0.074 ns by sign-off's slack check, so it was
taken. Keeping the clock nets off Metal1 for global routing
(``set_routing_layers -clock``) changed nothing: their Metal1 shapes are
the pin stubs of the sinks.

SPI inputs
----------

``spi_mosi`` and ``spi_csn`` are timed from the falling ``spi_sck`` edge
with 20 ns maximum and 0 ns minimum, and the ``spi_sck`` tree is balanced
to within 0.15 ns of the ``clk`` register median, as the ``if_clk`` tree is.
Repair no longer adds delay cells on these inputs (10 on ``spi_mosi`` and 3
on ``spi_csn`` in release 2.0). The figures of release 2.0 were measured
again on its layout with sign-off's parasitics and settings; those of 2.1
come from the release build, in ``func`` (``mbist`` gives the same):

.. list-table::
   :header-rows: 1

   * - check
     - release 2.0, from the rising edge
     - release 2.1, from the falling edge
   * - ``spi_mosi`` setup, slow / typical / fast
     - +25.891 / +27.357 / +28.194 ns
     - +5.675 / +5.339 / +5.195 ns
   * - ``spi_mosi`` hold, slow / typical / fast
     - +1.915 / +1.180 / +0.784 ns
     - +22.714 / +23.538 / +23.977 ns
   * - ``spi_csn`` recovery, slow / typical / fast
     - +27.475 / +28.333 / +28.838 ns
     - +4.667 / +4.698 / +4.758 ns
   * - ``spi_csn`` removal, slow / typical / fast
     - +1.269 / +0.769 / +0.472 ns
     - +23.942 / +24.314 / +24.484 ns

The 5 ns that a mode 0 host leaves is met with the ``spi_sck`` tree's
latency added to it. The worst ``spi_csn`` path is now its recovery at the
reset of ``shift_out``, which also takes the chip reset pin. A high phase
of ``spi_sck`` longer than half the period takes its excess from these
figures one for one.

Not checked
-----------

- The floorplan variants were judged at global routing and after the tree,
  on the router's counts and placement parasitics. The layouts of commits
  643eee7 and c3025b3 and the released one went through the whole sign-off;
  the tree bound variants and the clock layer setting were routed and
  measured by ``make check-clock-skew`` only, and the bound of 0.25 ns by
  sign-off's slack and clocks checks too.
- The local Metal5 straps are laid from the hot bins of the 2.0 layout of
  commit 98cef1e, as in release 2.0. They were not placed again from a map
  of this layout.
