Power of release 2.2
====================

Release 2.2 is measured as releases 2.0 and 2.1 were (run record "Power of
release 2.0"): the routed netlist simulated through each window with the
kit's cell models, every pin's activity set in OpenROAD with sign-off's
typical parasitics, and no clock definitions, so that stopped clocks count.

Build: the release build, a clean clone of commit d469db3 built from an
empty folder with ``make gds`` and ``make signoff SIGNOFF_ARGS=--record``,
then ``make power-baseline`` and ``make update-power-record``
(``runs/power_2_2_banks.csv``, generated). The windows are those of release
2.0: the virus busy window from 173,892 to 443,804 ns and the idle stream of
``+test=screen`` from 503,828 to 567,822 ns. The first build of the
repaired RTL (commit f436ba7) is given beside it.

.. list-table::
   :header-rows: 1

   * - class, mW
     - 2.1 busy
     - 2.2 first / released, busy
     - 2.1 idle
     - 2.2 first / released, idle
   * - flip-flops
     - 37.763
     - 37.795 / 37.778
     - 16.759
     - 16.854 / 16.865
   * - clock buffers and gates
     - 15.391
     - 16.654 / 14.031
     - 9.486
     - 10.517 / 8.619
   * - macros
     - 32.002
     - 32.002 / 32.002
     - 24.180
     - 24.180 / 24.180
   * - logic
     - 6.849
     - 7.369 / 7.068
     - 4.790
     - 5.276 / 4.767
   * - pads
     - 0.715
     - 0.715 / 0.714
     - 0.015
     - 0.015 / 0.014
   * - total
     - 92.719
     - 94.535 / 91.593
     - 55.230
     - 56.842 / 54.445

Against release 1.2 (107.224 and 92.412 mW) the busy window of the released
layout is 14.6% lower and the idle stream 41.1% lower, which meets the
targets of at least 12% and 40%. Sign-off's ``power`` gives 92.133 mW on the
busy window, which the script meets within -0.59%.

The first build missed both targets (-11.8% and -38.5%):

- Its ``clk`` tree had 2,795 buffers in 37 levels against 2,627 in 32 in
  release 2.1, with the registers 0.4 ns later, and a trunk of ten drive-16
  inverters in a row. The tree's free part took 6.568 mW in the idle stream
  against 5.685 mW. The tree builder had noted that its bound of 0.25 ns
  left no room (CTS-0911). With a bound of 0.3 ns the tree has 2,536 buffers
  in 33 levels, and the clock buffers take 14.031 / 8.619 mW.
- The exact-lane checks of six lanes took ``write_z`` at stage 4 in every
  pass and port B's read data through every sweep, so their subtractors
  toggled while no lane was checked. Their inputs are now held at 0 unless
  the pass reads the query, and the logic takes 7.068 / 4.767 mW.

The run record "Layout of release 2.2" gives the variants between the two
builds with their timing and skew.

Not done
--------

- The duty of each bank is counted on the RTL, and glitches are not
  counted, as before.
