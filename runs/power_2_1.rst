Power of release 2.1
====================

Release 2.1 is measured as release 2.0 was (run record "Power of release
2.0"): the routed netlist simulated through each window with the kit's cell
models, every pin's activity set in OpenROAD with sign-off's typical
parasitics, and no clock definitions, so that stopped clocks count.

Build: the release build, a clean clone of commit b44c98a built from an
empty folder with ``make gds`` and ``make signoff SIGNOFF_ARGS=--record``,
then ``make power-baseline`` and ``make update-power-record``
(``runs/power_2_1_banks.csv``, generated). The windows are those of release
2.0: the virus busy window from 173,892 to 443,804 ns and the idle stream of
``+test=screen`` from 503,828 to 567,822 ns.

.. list-table::
   :header-rows: 1

   * - class, mW
     - 2.0 busy
     - 2.1 busy
     - 2.0 idle
     - 2.1 idle
   * - flip-flops
     - 37.594
     - 37.763
     - 16.562
     - 16.759
   * - clock buffers and gates
     - 14.776
     - 15.391
     - 9.390
     - 9.486
   * - macros
     - 32.002
     - 32.002
     - 24.180
     - 24.180
   * - logic
     - 6.602
     - 6.849
     - 4.922
     - 4.790
   * - pads
     - 0.714
     - 0.715
     - 0.014
     - 0.015
   * - total
     - 91.688
     - 92.719
     - 55.067
     - 55.230

Against release 1.2 (107.224 and 92.412 mW) the busy window is 13.5% lower
and the idle stream 40.2% lower, which meets the targets of at least 12% and
40%. Sign-off's ``power`` gives 93.244 mW on the busy window, which the
script meets within -0.56%.

The diagonal distance reads the query SRAMs only while a lane is alive at
the end of the pass before. In the idle stream no lane is, so the query
SRAMs draw the same 0.081 mW each as in release 2.0, and the queue SRAM the
same 2.770 mW. 219 clock gates drive 6,887 of the 7,968 ``clk`` flip-flops
(86.4%). The clock network draws 0.6 mW more in the busy window than in
release 2.0, with six more gates and the ``spi_sck`` tree now held to the
``clk`` median (21 root buffers against 14). The power of each part was
not split further. The idle stream stays 0.22 mW inside its target.
