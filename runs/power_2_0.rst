Power of release 2.0
====================

Release 2.0 gates the ``clk`` domain. This record measures it by the same
means and on the same windows as the baseline of release 1.2 (run records
"Power baseline of release 1.2" and "Busy-window power and IR drop of
releases 1.1 and 1.2"): the routed netlist simulated through a named window
of a bench run with the kit's cell models (the clock gate from its Verilog
model), every pin's activity set in OpenROAD with sign-off's typical
parasitics and no clock definitions, so that stopped clocks count.

Build: a clean clone of commit ac9ce8e built from an empty folder with
``make signoff SIGNOFF_ARGS=--record``, then ``make power-baseline`` and
``make update-power-record`` (``runs/power_2_0_banks.csv``, generated).

Windows
-------

- Virus busy window: ``+test=virus`` from ``FIGURE virus_busy_from_ns``
  (173,892 ns) to ``virus_busy_to_ns`` (443,804 ns), every lane busy. It is
  sign-off's power workload.
- Idle stream: ``+test=screen`` from ``FIGURE idle_from_ns`` (503,828 ns)
  to ``idle_to_ns`` (567,822 ns), 64 samples at 1 MS/s, pruning on, every
  window pruned, no candidate.

Results
-------

.. list-table::
   :header-rows: 1

   * - class, mW
     - 1.2 busy
     - 2.0 busy
     - 1.2 idle
     - 2.0 idle
   * - flip-flops
     - 51.157
     - 37.594
     - 46.534
     - 16.562
   * - clock buffers and gates
     - 16.912
     - 14.776
     - 16.912
     - 9.390
   * - macros
     - 32.045
     - 32.002
     - 24.180
     - 24.180
   * - logic
     - 6.395
     - 6.602
     - 4.771
     - 4.922
   * - pads
     - 0.715
     - 0.714
     - 0.015
     - 0.014
   * - total
     - 107.224
     - 91.688 (-14.5%)
     - 92.412
     - 55.067 (-40.4%)

Sign-off's ``power`` gives 92.143 mW on the busy window, which the script
meets within -0.49%. The busy window draws 36.6 mW more than the idle
stream. The targets (busy window at least 12% lower, idle stream at least
40% lower, sign-off within 2% of the script, busy above idle) are met.

Macro instances, mW:

.. list-table::
   :header-rows: 1

   * - instance
     - 1.2 busy
     - 2.0 busy
     - 1.2 idle
     - 2.0 idle
   * - envelope RAM of each pair (3)
     - 6.399
     - 6.399
     - 6.400
     - 6.400
   * - query RAM of each pair (3)
     - 3.426
     - 3.426
     - 0.081
     - 0.081
   * - history RAM of the normalizer
     - 1.969
     - 1.969
     - 1.969
     - 1.969
   * - candidate queue RAM
     - 0.602
     - 0.559
     - 2.770
     - 2.770

Every macro is selected only in cycles that read or write it, in release
1.2 as in 2.0: the envelope RAMs are read for every element of every
screened window, the query RAMs only while a candidate is swept, the
history RAM once a sample and through each pass, and the queue RAM is
written with every window's z values while the window is screened, before
its verdict is known. That write is why the queue RAM draws more in the idle
stream, where every window is screened and none is swept, than under the
virus, whose windows wait while the slots are full. Macro power is
therefore unchanged, and it is 44% of the idle stream in 2.0.

Clock gates
-----------

213 gates drive 6,784 of the 7,848 ``clk`` flip-flops of the RTL (86.4%);
the rest are 30 free banks of 8 or more flip-flops with a load condition
and the pulse registers, state machines and counters. The table has a row
for each gate and each free bank, with its flip-flops, its duty in both
windows (cycles in which its enable was high) and the power of its branch
(the gate, its clock buffers and the flip-flops it clocks). Summed by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - gates
     - flip-flops
     - duty busy / idle
     - mW busy / idle
   * - DTW lanes (stages, recurrence, result)
     - 36
     - 1,398
     - 0.90 / 0.00
     - 12.82 / 0.13
   * - DTW row buffers
     - 30
     - 1,440
     - 1.00 / 0.00
     - 13.98 / 0.08
   * - screening lanes
     - 24
     - 636
     - 0.99 / 0.99
     - 4.41 / 5.69
   * - pairs (buses, reply, bound, write data)
     - 18
     - 765
     - 0.18 / 0.07
     - 1.73 / 1.38
   * - SRAM read and access registers
     - 10
     - 352
     - 0.08 to 0.98
     - 2.51 / 2.00
   * - per-macro self-test stages and MBIST bus
     - 11
     - 161
     - 0 / 0
     - 0.04 / 0.04
   * - normalizer and inverse square root
     - 8
     - 353
     - 0.29 to 0.52
     - 1.23 / 1.25
   * - queue (write line, slots, keys, bounds, sequencer)
     - 15
     - 622
     - 0.02 to 1.00
     - 2.38 / 2.10
   * - result FIFO words and reporter results
     - 12
     - 665
     - 0.00
     - 0.05 / 0.08
   * - register file (thresholds, FLOOR, host data)
     - 49
     - 392
     - 0.00
     - 0.12 / 0.12

In the idle stream the DTW lanes, which drew 16.5 mW of flip-flop power in
release 1.2, stop: their 66 gates draw 0.2 mW. The screening lanes work in
both windows, as the plan expected, and the queue's write line loads with
every screened window. Under the virus every lane is busy, so the gain there
comes from the banks that load rarely (pairs, register file, FIFO, self-test)
and from the clock buffers of their stopped branches; 1,064 flip-flops stay
on the free clock.

Not counted: glitches, as in sign-off's own check, and the duty is counted
on the RTL, not the netlist.
