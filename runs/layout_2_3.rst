Layout of release 2.3
=====================

Release 2.3 is a new layout of all layers for the repaired candidate queue
(run record "Repairs of release 2.3"), with the flow of release 2.2
unchanged. One worktree build of commit fcdc58d decided it, and the clean
release build of commit 28e47a7 gave the same routed DEF (SHA-256
``bfacfbaa348ffcad34d023cbedd8b40a617f48fb1971e7ff2fad8b1555949997``).

Floorplan
---------

The 7-bit sums of every lane take the place of release 2.2's exact flags
and one-lane sums. The floorplan count is 1,365,835 um2 of cells and macros,
1,372 um2 more than release 2.2, and the outline of the RTL freeze holds it
in the same 325 rows at 52.95%, within the check's 52 +/- 1%. Synthesis
gives 35,554 cells and 8,190 registers.

Global route overflow
---------------------

Global routing ends 127 tracks over the adjusted capacity on 111 edges
(Metal2 47, Metal3 42, Metal4 24, Metal5 14 in the router's report),
against 123 on 108 in release 2.2. The tightest area lies at (945, 995) to
(970, 1020) um, 109% of what detailed routing can fill, and 0.2% of the die
is above 100%. After the repairs the last global route before detailed
routing leaves 135 tracks over the capacity, which
``doc/figures/global_route_2_3.png`` shows with its guides (Metal2 81,
Metal3 46, Metal5 8, inset at the centre of the core)::

    R=build/flow/results/ihp-sg13g2/atrato/base
    LEF=$FLOW_HOME/platforms/ihp-sg13g2/lef
    SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef
    python3 scripts/congestion_picture.py build/flow/reports/ihp-sg13g2/atrato/base/congestion_post_recover_power.rpt \
        $R/6_final.def doc/figures/global_route_2_3.png --guides $R/route.guide \
        --lef $LEF/sg13g2_tech.lef --lef $LEF/sg13g2_io.lef --lef $LEF/bondpad_70x70.lef \
        --lef $SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.lef --lef $SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
        --lef $SRAM/RM_IHPSG13_2P_256x16_c2_bm_bist.lef \
        --share Metal1=0.2 --share Metal2=0.35 --share Metal3=0.5 --share Metal4=0.85 --share Metal5=0.85 \
        --inset 900 950 1020 1070

The main report names no layer, and the guides that the build keeps are
those of the last incremental route, so the picture is drawn from that
route's report. Detailed routing ended with no violation. No flow change
was tried against the overflow, and the figure stays unmet.

Clock tree and power
--------------------

The ``clk`` tree has 2,615 buffers against 2,536 in release 2.2. The tree
builder estimated 0.419 ns of skew after the tree. The final stage gave
drive 4 to 21 tree buffers of 8 registers that arrived more than 0.42 ns
after the earliest, found no signal cuts side by side less than 0.225 um
apart, and added, resized or moved 917 cells in its repairs after detailed
routing. ``make check-clock-skew``
reads 0.386 / 0.200 / 0.119 ns at slow / typical / fast.

The larger tree costs power in both windows of the project's script (``make
power-baseline`` on the release build):

.. list-table::
   :header-rows: 1

   * - class, busy / idle window
     - release 2.2
     - release 2.3
   * - flip-flops
     - 37.778 / 16.865 mW
     - 37.779 / 16.898 mW
   * - clock buffers
     - 14.031 / 8.619 mW
     - 15.409 / 9.471 mW
   * - macros
     - 32.002 / 24.180 mW
     - 32.002 / 24.180 mW
   * - logic and pads
     - 7.782 / 4.781 mW
     - 7.575 / 4.820 mW
   * - total
     - 91.593 / 54.445 mW
     - 92.765 / 55.370 mW

Both targets of release 2.0 still hold: the busy window is 13.5% below
release 1.2 (target 12%), and the idle stream 40.08% below (target 40%,
55.447 mW), 0.077 mW inside it. Sign-off computes 93.235 mW for the busy
window, 0.50% above the script.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2
     - release 2.3
   * - setup at slow, ``func`` and ``mbist`` / ``shift``
     - +0.888 / +1.337 ns
     - +0.908 / +1.322 ns
   * - hold at slow / typical / fast
     - +0.245 / +0.155 / +0.098 ns
     - +0.275 / +0.174 / +0.059 ns
   * - static IR drop, VDD / VSS
     - 0.471% / 0.362%
     - 0.463% / 0.414%
   * - logic cells at sign-off, routed utilization
     - 34,446, 56.1%
     - 34,598, 56.4%

The worst hold path is in ``shift`` at fast, +0.059 ns.

Not checked
-----------

- The overflow was not worked on, and the tree was not built again against
  its buffer count. The layout was judged by the router's counts and the
  sign-off checks.
- The local Metal5 straps are laid from the hot bins of the 2.0 layout of
  commit 98cef1e, as in releases 2.0 to 2.2, and were not placed again from
  a map of this layout.
