Power of release 2.3
====================

Release 2.3 is measured as releases 2.0 to 2.2 were (run record "Power of
release 2.0"): the routed netlist simulated through each window with the
kit's cell models, every pin's activity set in OpenROAD with sign-off's
typical parasitics, and no clock definitions, so that stopped clocks count.

Build: the release build, a clean clone of commit 28e47a7 built from an
empty folder with ``make gds`` and ``make signoff SIGNOFF_ARGS=--record``,
then ``make power-baseline`` at commit ed05a1a
(``runs/power_2_3_banks.csv``, the table of ``make enable-duty``, generated).
The windows are those of release 2.0: the virus busy window from 173,892 to
443,804 ns and the idle stream of ``+test=screen`` from 503,828 to 567,822
ns.

.. list-table::
   :header-rows: 1

   * - class, mW
     - 2.2 busy
     - 2.3 busy
     - 2.2 idle
     - 2.3 idle
   * - flip-flops
     - 37.778
     - 37.779
     - 16.865
     - 16.898
   * - clock buffers and gates
     - 14.031
     - 15.409
     - 8.619
     - 9.471
   * - macros
     - 32.002
     - 32.002
     - 24.180
     - 24.180
   * - logic
     - 7.068
     - 6.861
     - 4.767
     - 4.806
   * - pads
     - 0.714
     - 0.714
     - 0.014
     - 0.014
   * - total
     - 91.593
     - 92.765
     - 54.445
     - 55.370

Against release 1.2 (107.224 and 92.412 mW) the busy window is 13.5% lower
and the idle stream 40.08% lower, which meets the targets of at least 12%
and 40%, the idle stream by 0.077 mW. Sign-off's ``power`` gives 93.235 mW on
the busy window, which the script meets within -0.50%.

The rise against release 2.2 lies in the clock buffers. The ``clk`` tree of
the new layout has 2,615 buffers against 2,536 (run record "Layout of
release 2.3"). The queue's new sums and query registers sit behind their
own gates, which neither window opens, since every lane sweeps through the
busy window and no lane is alive in the idle stream. 219 clock gates drive
7,019 of the 8,100 ``clk`` flip-flops (86.7%).

Not done
--------

- The duty of each bank is counted on the RTL, and glitches are not
  counted, as before.
- The tree was not built again against its buffer count.
