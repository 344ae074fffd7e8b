Power baseline of release 1.2
=============================

Release 2.0 gates the ``clk`` domain to recover power, and its targets are
set against release 1.2: virus power at least 15% lower, and the power of an
idle stream at least 40% lower on the same window. This record measures
release 1.2 by the project's own means, on the routed ECO netlist of the
regression build (a clean checkout of commit b98b336 built from an empty
folder with ``make signoff``, then ``make power-baseline``), and sizes the
gate list from the load duty of each register bank.

Method
------

``make power-virus`` and ``make power-idle`` (``power.mk``) take one window of
a bench run each:

- The run is simulated on the routed netlist of release 1.2 with the kit's
  cell models and no delays, and the activity of every pin in the window is
  written as SAIF (``tools/window_activity.sh``). The run's figures up to the
  window's end must equal those of the same run on the RTL.
- ``scripts/saif_activity.py`` lists each cell pin's toggle rate and duty, and
  ``scripts/power_window.tcl`` sets it on the pin in OpenROAD, with the
  routed DEF, sign-off's typical parasitics and the board's loads and
  drivers (``constraints/board.sdc``). No clock is defined, because the
  timer would then take a clock pin's activity from its clock rather than
  from the window, and a gated or stopped clock would not count. This
  follows sign-off's own ``power`` check, which sets every pin's activity
  from its simulation of the final netlist.
- The script stops when the clock pad drives no toggling clock in the
  window, when no register clock pin toggles, or when fewer than 95% of the
  signal pins take their activity from the window.
- Each instance is put in one class: flip-flops (the timer's registers,
  latches included), clock buffers (buffers, inverters and clock gates
  reached from a clock pad through such cells alone), macros, pads, and the
  rest as logic (``scripts/power_summary.py``).

The cell models come from Liberty, and from the kit's Verilog models for the
two cells that Liberty gives only as a state table, ``sg13g2_lgcp_1`` and
``sg13g2_slgcp_1`` (``scripts/cell_models.py``). The virus vectors use the
same models. ``make test-cell-models``, in CI, shows the clock gate passing
eight edges with these models and failing with Liberty's alone, so the
scripts can measure release 2.0.

Windows
-------

.. list-table::
   :header-rows: 1

   * - window
     - run
     - from, to
     - length
   * - virus
     - ``+test=virus``, the whole run, which is sign-off's power workload
     - 0 to 498,653 ns
     - 66,487 ``clk`` cycles
   * - idle stream
     - ``+test=screen``, between ``FIGURE idle_from_ns`` and
       ``FIGURE idle_to_ns``: 64 samples at 1 MS/s, pruning on, queries
       loaded, every threshold at 0, no candidate, no record and no SPI frame
     - 503,828 to 567,822 ns
     - 8,532 ``clk`` cycles

Results
-------

.. list-table::
   :header-rows: 1

   * - class
     - virus window (mW)
     - share
     - idle stream (mW)
     - share
   * - flip-flops
     - 46.222
     - 53.3%
     - 46.534
     - 50.4%
   * - clock buffers
     - 16.916
     - 19.5%
     - 16.912
     - 18.3%
   * - macros
     - 19.355
     - 22.3%
     - 24.180
     - 26.2%
   * - logic
     - 3.816
     - 4.4%
     - 4.771
     - 5.2%
   * - pads
     - 0.459
     - 0.5%
     - 0.015
     - 0.0%
   * - total
     - 86.768
     - 100%
     - 92.412
     - 100%

On the virus window the script gives 86.768 mW against sign-off's
``power_mw`` of 86.939 mW in the same build (-0.20%, limit 2%)::

    power: 86.768 mW, '+test=virus' from 0 to 498653 ns
      flip_flops        46.222 mW  53.3 %
      clock_buffers     16.916 mW  19.5 %
      macros            19.355 mW  22.3 %
      logic              3.816 mW   4.4 %
      pads               0.459 mW   0.5 %
      sign-off          86.939 mW, difference -0.20 % (limit 2.0 %)

The idle stream draws more than the virus run's average. That average
covers the whole run, whose busy part (``FIGURE virus_busy_from_ns`` to
``virus_busy_to_ns``, 173,892 to 443,804 ns) is 54% of it. The rest is the
configuration over SPI, the fill phase and the drain. The idle stream is a steady state in which every window
is screened. Flip-flop and clock buffer power is the same in both windows
within 1%, because release 1.2 has no clock gate and every clock pin toggles
in every cycle, whether its register loads or not. That is the power that
release 2.0 aims at.

``make test-power-window-fails`` runs the script on the virus window with
the clock pad's pins held still, and with every clock pin held still. Both
stop the script::

    still_clock: the power script fails as it must
    still_registers: the power script fails as it must

Enable duty of the register banks
---------------------------------

``make enable-duty`` elaborates the RTL of release 1.2 flat with Yosys, with
memories as registers and each register's enable and synchronous reset
folded into its flip-flop, and groups the flip-flops of ``clk`` by their load
condition: the enable, or the synchronous reset, under which they may change
(``scripts/enable_banks.py``). The bench runs on that elaborated RTL and
counts, at each falling ``clk`` edge in the window, the banks whose
condition holds (``tools/enable_duty.sh``). The duty is the fraction of
``clk`` cycles in which a bank may load. Each bank's power is that of its
flip-flops in the window above, found in the routed netlist by register
name.

The clk domain holds 7,804 flip-flops in the elaborated RTL. 1,870 of them
lie in 116 banks of 8 or more that share a load condition, 891 in 815
smaller groups, and 5,043 load in every cycle, so they have no condition to
gate on in the RTL of release 1.2. The mean duty of a unit below weighs
each bank by its flip-flops.

.. list-table:: Banks with a load condition, by unit
   :header-rows: 1

   * - unit
     - banks
     - flip-flops
     - mean duty, virus
     - mean duty, idle
     - power, virus (mW)
     - power, idle (mW)
   * - ``u_core.g_pair[*].u_pair``
     - 56
     - 728
     - 0.0143
     - 0.0226
     - 4.19
     - 4.14
   * - ``u_core.u_regfile``
     - 23
     - 306
     - 0.0014
     - 0.0008
     - 1.68
     - 1.75
   * - ``u_core.u_normalizer``
     - 9
     - 268
     - 0.0427
     - 0.0621
     - 1.30
     - 1.35
   * - ``u_core.g_pair[*].u_pair.g_lane[*].u_dtw``
     - 6
     - 144
     - 0.0004
     - 0.0000
     - 0.72
     - 0.86
   * - ``u_core.g_pair[*].u_pair.g_lane[*].u_screen``
     - 6
     - 144
     - 0.5641
     - 0.9603
     - 0.83
     - 1.00
   * - ``u_core.u_normalizer.u_isqrt``
     - 4
     - 90
     - 0.0996
     - 0.1725
     - 0.48
     - 0.49
   * - ``u_core.u_queue``
     - 3
     - 83
     - 0.1464
     - 0.1475
     - 0.43
     - 0.47
   * - ``u_core.u_reporter.u_fifo``
     - 2
     - 41
     - 0.0007
     - 0.0000
     - 0.22
     - 0.24
   * - ``u_core.u_spi``
     - 3
     - 26
     - 0.0018
     - 0.0000
     - 0.15
     - 0.15
   * - ``u_core.u_normalizer.u_history_ram``
     - 2
     - 24
     - 0.1937
     - 0.3276
     - 0.12
     - 0.12
   * - ``u_core.g_pair[*].u_pair.u_env_ram.u_bist``
     - 1
     - 8
     - 0.0000
     - 0.0000
     - 0.05
     - 0.05
   * - ``u_core.u_mbist``
     - 1
     - 8
     - 0.0000
     - 0.0000
     - 0.05
     - 0.05

.. list-table:: Flip-flops that load in every cycle, by unit
   :header-rows: 1

   * - unit
     - flip-flops
     - power, virus (mW)
     - power, idle (mW)
   * - ``u_core.g_pair[*].u_pair.g_lane[*].u_dtw``
     - 2893
     - 19.09
     - 16.48
   * - ``u_core.g_pair[*].u_pair.g_lane[*].u_screen``
     - 606
     - 3.20
     - 4.34
   * - ``u_core.u_queue``
     - 457
     - 2.68
     - 2.87
   * - ``u_core.g_pair[*].u_pair.u_env_ram.u_bist``
     - 249
     - 1.33
     - 1.63
   * - ``u_core.g_pair[*].u_pair.u_env_ram``
     - 222
     - 1.27
     - 1.31
   * - ``u_core.u_normalizer``
     - 145
     - 0.93
     - 1.09
   * - ``u_core.g_pair[*].u_pair.u_query_ram``
     - 126
     - 0.74
     - 0.73
   * - ``u_core.g_pair[*].u_pair.u_query_ram.u_bist``
     - 54
     - 0.32
     - 0.32
   * - ``u_core.g_pair[*].u_pair``
     - 53
     - 0.32
     - 0.31
   * - ``u_core.u_normalizer.u_history_ram.u_bist_a``
     - 34
     - 0.18
     - 0.18
   * - ``u_core.u_normalizer.u_history_ram.u_bist_b``
     - 34
     - 0.23
     - 0.25
   * - ``u_core.u_queue.u_queue_ram``
     - 34
     - 0.22
     - 0.26
   * - ``u_core.u_queue.u_queue_ram.u_bist_a``
     - 34
     - 0.19
     - 0.21
   * - ``u_core.u_queue.u_queue_ram.u_bist_b``
     - 34
     - 0.19
     - 0.17
   * - other units, groups under 8
     - 33
     - 0.13
     - 0.14
   * - ``u_core.u_regfile``
     - 16
     - 0.08
     - 0.08
   * - ``u_core.u_mbist``
     - 11
     - 0.06
     - 0.06
   * - ``u_core.u_reporter.u_fifo.u_read_gray_sync``
     - 8
     - 0.04
     - 0.05

The full table, with each bank's registers, flip-flop count, duty in both
windows and power, is ``runs/power_1_2_banks.csv``, generated by
``make update-power-record`` from ``build/power/enable_duty.csv``. Its column
``placed`` counts the bank's flip-flops found in the routed netlist. The
rest were removed or merged by synthesis, and two (the ``irq`` register and
``CTRL.irq_overrun``) are spare flip-flops of the ECO under other names.

Not measured
------------

- Glitches are not counted, as in sign-off's own check, because the netlist
  runs without delays.
- The duty is counted on the RTL, not on the netlist, and a bank's condition
  is the one that the RTL states. A finer condition that synthesis might
  find is not looked for.
