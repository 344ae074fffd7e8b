Power of release 2.4
====================

Release 2.4 is measured as releases 2.0 to 2.3 were (run record "Power of
release 2.0"): the routed netlist simulated through each window with the
kit's cell models, every pin's activity set in OpenROAD with sign-off's
typical parasitics, and no clock definitions, so that stopped clocks count.

Build: the release build, a clean clone of commit cd0f519 built from an
empty folder with ``make gds`` and ``make signoff SIGNOFF_ARGS=--record``,
then ``make power-baseline`` at commit baabe85
(``runs/power_2_4_banks.csv``, the table of ``make enable-duty``, generated).
The windows are those of release 2.0: the virus busy window from 173,892 to
443,804 ns and the idle stream of ``+test=screen`` from 503,828 to 567,822
ns.

.. list-table::
   :header-rows: 1

   * - class, mW
     - 2.3 busy
     - 2.4 busy
     - 2.3 idle
     - 2.4 idle
   * - flip-flops
     - 37.779
     - 37.807
     - 16.898
     - 16.859
   * - clock buffers and gates
     - 15.409
     - 14.873
     - 9.471
     - 9.285
   * - macros
     - 32.002
     - 32.002
     - 24.180
     - 24.180
   * - logic
     - 6.861
     - 7.240
     - 4.806
     - 4.717
   * - pads
     - 0.714
     - 0.715
     - 0.014
     - 0.015
   * - total
     - 92.765
     - 92.637
     - 55.370
     - 55.056

Against release 1.2 (107.224 and 92.412 mW) the busy window is 13.6% lower
and the idle stream 40.42% lower, which meets the targets of at least 12%
and 40%, the idle stream by 0.391 mW. Sign-off's ``power`` gives 93.128 mW
on the busy window, which the script meets within -0.53%.

The ``clk`` tree of the new layout has 2,604 buffers against 2,615 (run
record "Layout of release 2.4"), and its buffers take 0.5 and 0.2 mW less.
The 144 registers of the wider sums sit behind the queue's gate of the
sums, which neither window opens, since every lane sweeps through the busy
window and no lane is alive in the idle stream. 219 clock gates drive
7,163 of the 8,244 ``clk`` flip-flops (86.9%).

Not done
--------

- The duty of each bank is counted on the RTL, and glitches are not
  counted, as before.
