Setup, limits and crossings after routing
=========================================

The layout of commit dcf303b missed setup by 82 ps on one endpoint, the
register file's read byte, and three pins lay just over their slew or load
limit. We closed these with one RTL change, a fix of the scan stitcher and a
repair stage after detailed routing. Each layout below was built with
``make gds`` into its own folder and judged by the sign-off command.

Register read decode
--------------------

The request address of the register file fans out to the threshold select,
the snapshots and the memory port, and its byte decode lost 82 ps at slow
after routing::

    fail setup/func/slow_1p08V_125C: -0.081554 ns, u_core.u_regfile.req_addr[1]$_DFFE_PN0P_/Q to u_core.u_regfile.read_register_byte[0]$_DFFE_PN0P_/D

The register byte is now chosen a cycle after the request, from an address
register of its own, and the counter snapshots are taken in that same cycle
so that both bytes of a count still agree (commit ea50297). The read latency
at the pins is unchanged, and the bench and coverage pass. The whole
sign-off run of that layout (folder ``so_final3``) met setup with +0.975 ns
at slow and every slew and load limit. Hold held with +0.004 ns in shift at
fast.

Crossings failed on the same run::

    fail reset/rst_n: rst_n to u_core.u_if_reset.meta: stage 1 of 2 (u_core.u_if_reset.meta) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_7_1, u_core.u_if_reset.held

The first stage of the ``if_clk`` reset synchronizer had become the last
``if_clk`` flip-flop of chain 7, so it drove the lockup latch into
``spi_sck``. The stitcher only knew first stages by a D from a pad or from
another clock, and a reset synchronizer's first stage loads a constant. It
now takes a flip-flop whose D comes from a tie cell as a first stage too,
and moves the last flip-flop of each domain that is no first stage to the
domain's end. The first attempt, with only the move, failed in the same way
(folder ``so_final4_part``), which showed the missing tie case.

Repair after routing
--------------------

The flow repairs at global routing with 30 to 40% of margin on load and
slew, and the routed nets still came out over it in a few places.
``flow/post_route_repair.tcl`` now runs in the final stage: it extracts the
routed parasitics, repairs slew, load, setup and hold with small margins,
legalises only the changed cells and routes the touched nets again. On a
copy of the dcf303b layout it cleared all three limits and the setup miss.
On the current RTL it changed 194 cells and routed 363 nets again::

    [INFO FLW-0952] before: 1 slew, capacitance and fanout violations in the core, 106 at pads and ports.
    [INFO FLW-0954] 194 cells added, resized or moved and 0 removed after detailed routing.
    [INFO FLW-0955] 363 nets to route again.
    [INFO FLW-0952] after: 0 slew, capacitance and fanout violations in the core, 106 at pads and ports.

The 106 at pads and ports are the board loads of the output pads, which
sign-off judges against the pads' delay tables.

Results
-------

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - dcf303b layout
     - register-read change (``so_final3``)
     - with stitcher fix and repair (``so_final5_part``)
   * - setup, func and mbist, slow
     - -0.082 ns
     - +0.975 ns
     - +0.970 ns
   * - setup, shift, slow
     - +1.30 ns
     - +1.25 ns
     - +1.27 ns
   * - hold, worst (fast)
     - +0.037 ns
     - +0.004 ns (shift)
     - +0.076 ns
   * - slew and load limits
     - 3 pins over
     - pass
     - pass
   * - crossings
     - pass
     - fail (reset synchronizer in a chain end)
     - pass
   * - routing, antennas
     - pass
     - pass
     - pass

The last layout was judged only on placement, crossings, antennas,
electrical limits, timing and routing. The whole run of the layout built
from a clean checkout is recorded in ``signoff_final.rst``.

Not checked
-----------

- The repair after routing reads the flow constraints, in which
  ``test_mode`` is free. There the path from ``rst_n`` through the reset
  bypass to the flip-flops' reset pins read -0.74 ns after routing on the
  dcf303b layout, and the repair spent about a hundred buffers on it,
  although the sign-off modes hold ``test_mode`` and do not fail it.
- Its own extraction takes the via resistance of the flow's technology
  LEF, which is lower than sign-off's for Via1, so its slack is not exactly
  sign-off's. It read the failing path 47 ps worse and the worst load 9 fF
  higher than sign-off did.
