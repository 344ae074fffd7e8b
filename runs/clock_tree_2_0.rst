Clock tree of release 2.0
=========================

The ``clk`` tree of release 2.0 runs through 213 clock gates. The tree
builder takes each gate's clock pin as a sink of the tree above it and builds
a branch below it, balanced against the free registers. Each gate is placed
at the mean position of the clock pins it drives after global placement
(``flow/gate_place.tcl``). Figures are those of the build of commit ac9ce8e
unless another run is named.

How the tree came to its shape
------------------------------

.. list-table::
   :header-rows: 1

   * - layout
     - gates, largest bank
     - latency at slow, builder
     - skew at slow (``make check-clock-skew``, kit Liberty 0.1.4)
     - shift setup at slow
   * - release 1.1 (no gates)
     - 0
     - 2.20 to 2.79 ns
     - 0.336 ns
     - +1.467 ns
   * - first gated trial (commit 8d1e0de's RTL before the split)
     - 55, 488 flip-flops
     - 3.70 to 4.06 ns
     - 0.689 ns
     - -1.005 ns (spi_mosi)
   * - banks split to at most 64 flip-flops (commit 8d1e0de)
     - 209, 64
     - 2.98 to 3.31 ns
     - not measured
     - +0.277 ns (spi_mosi)
   * - spi_sck tree 1.0 ns short of clk (commit 98cef1e)
     - 209, 64
     - 2.98 to 3.31 ns
     - 0.676 ns
     - +1.195 ns
   * - lockup latches delayed, final (commit ac9ce8e)
     - 213, 64
     - 3.04 to 3.37 ns
     - 0.370 ns
     - +1.489 ns

- A gate that drives a large bank needs three or four buffer levels below
  it, and the builder delays every free register to match the deepest
  branch. With 488 flip-flops behind the largest gate the tree reached 4.58
  ns at slow, and the hold delay that the spi_sck tree's match then put on
  ``spi_mosi`` broke its one-period bound in shift mode. Banks of at most 64
  flip-flops keep every branch to the gate and one buffer level.
- The spi_sck tree was brought to within 0.15 ns of clk's median in release
  1.1. With the gated tree about 0.8 ns deeper, ``flow/after_cts.tcl`` now
  leaves it 1.0 ns short, within the port skew allowed in shift mode
  (1.5 ns); the chains cross between the trees through lockup latches.
- A lone lockup latch on clk reached its clock pin 0.30 ns before every
  other sink and set the skew at 0.676 ns; delay buffers up to 0.1 ns of the
  register median, as on the macro clock pins, took it to 0.370 ns.

Final tree
----------

::

    [INFO CTS-0010]  Clock net "clk" has 7762 sinks.
    [INFO CTS-0018]     Created 2380 clock buffers.
    [INFO CTS-0901]  Latency 3036.8 - 3373.6 ps, skew 336.8 ps, largest slew at a register 101.6 ps
    [WARNING CTS-0927] clk reaches a clock gate or divider 1192.1 ps before its last register.
    [INFO FLW-0931] 8 buffers on the macro clock branches
    [INFO FLW-0934] 4 buffers on the lockup latch clock pins
    [INFO FLW-0932] if_clk: 15 root buffers, median arrival 3.286 ns against 3.379 ns on clk
    [INFO FLW-0932] spi_sck: 14 root buffers, median arrival 2.406 ns against 3.379 ns on clk

Sign-off's mean clock arrival at the registers is 3.183 ns at slow. The skew
over all 7,771 ``clk`` sinks, gated and free, registers and macro pins, is
0.370 ns at slow, 0.200 ns at typical and 0.116 ns at fast, within the
specification's 0.6 ns and the 0.45 ns target of release 2.0 at slow. These
figures and those of the table above were read with the kit's standard-cell
Liberty (revision 0.1.4); for the figures with sign-off's, see "Own checks
on sign-off's Liberty" below.

Clock gate enables
------------------

The enable of a gate is checked against its clock pin, a tree level and up
to 1.2 ns earlier than its registers' clocks. ``make check-gate-enables``
reports every gate's setup and hold at each corner on sign-off's
parasitics::

    gate enable slack: slow_1p08V_125C, 213 gates, worst setup +2.503 ns, worst hold +0.562 ns
    gate enable slack: typ_1p20V_25C, 213 gates, worst setup +4.470 ns, worst hold +0.292 ns
    gate enable slack: fast_1p32V_m40C, 213 gates, worst setup +5.502 ns, worst hold +0.153 ns

Sign-off's timing loads the gate's setup and hold arcs on ``GATE`` and
``SCE`` against ``CLK`` from the kit's Liberty (they are listed among the
timed cell arcs of its report), and its slack check covers them with every
other check; none of them is among the worst paths it prints, so the
per-gate figures above come from the project's own report.

Own checks on sign-off's Liberty
--------------------------------

Until commit 4741a87 the skew check, the gate enable check and the placed
timing read the kit's standard-cell Liberty (revision 0.1.4), while the
layout, sign-off and the hand-off read the platform's (revision 0.1.3).
From that commit they read the same files as sign-off. Run on the build of
commit 6eb4327 (clean clone, the same routed DEF as the build of commit
ac9ce8e, sign-off's parasitics at each corner)::

    clock skew: clk at slow_1p08V_125C, 7771 sinks, arrival 3.236 to 3.611 ns, skew 0.375 ns (limit 0.600)
    clock skew: clk at typ_1p20V_25C, 7771 sinks, arrival 2.046 to 2.251 ns, skew 0.205 ns (limit 0.600)
    clock skew: clk at fast_1p32V_m40C, 7771 sinks, arrival 1.378 to 1.494 ns, skew 0.116 ns (limit 0.600)
    gate enable slack: slow_1p08V_125C, 213 gates, worst setup +2.724 ns, worst hold +0.726 ns
    gate enable slack: typ_1p20V_25C, 213 gates, worst setup +4.625 ns, worst hold +0.408 ns
    gate enable slack: fast_1p32V_m40C, 213 gates, worst setup +5.629 ns, worst hold +0.241 ns
    gate enable slack: fails as it must with a 2 ns clock
    placed timing: func WNS 0.268 ns TNS 0.000 ns
    placed timing: mbist WNS 0.268 ns TNS 0.000 ns
    placed timing: shift WNS 0.987 ns TNS 0.000 ns

.. list-table::
   :header-rows: 1

   * - figure
     - kit Liberty 0.1.4
     - sign-off's Liberty 0.1.3
   * - skew at slow / typical / fast
     - 0.370 / 0.200 / 0.116 ns
     - 0.375 / 0.205 / 0.116 ns
   * - gate enables, worst setup at slow
     - +2.503 ns
     - +2.724 ns
   * - gate enables, worst hold at fast
     - +0.153 ns
     - +0.241 ns

Skew stays within the 0.45 ns target at slow and the specification's 0.6 ns
at every corner, and every enable check is met. The latest sink at slow and
typical is the same register as before, and the gates with the worst
enable slack are the same.
