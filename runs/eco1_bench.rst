Bench run of CTRL.irq_overrun
=============================

Release 1.2 adds ``CTRL.irq_overrun`` (bit 3), which lets a set
``STATUS.overrun`` raise ``irq``. The frozen bench gains one run,
``+test=irq_overrun``, through the bench patch of the ECO, which
``make eco-sources`` applies beside the RTL patch. The run is written from
the interface note, sections "Register map", "Interrupt" and "Requests that
meet". It makes every overrun with a burst of twenty samples at one per
``if_clk`` cycle, which overfills the sample FIFO whatever ``CTRL.run`` and
the fill phase. It checks the following:

- ``CTRL`` reads 0x02 after reset, and bit 3 is written and read back beside
  ``prune`` and ``bank`` (0x0A, 0x08, 0x06, 0x0C). This is also the
  firmware's test for release 1.2.
- With the bit at 0 an overrun leaves ``irq`` low on every ``clk`` cycle, as
  in release 1.1.
- With the bit at 1, ``irq`` rises on an overrun and when the bit is set over
  a pending overrun. It falls after a write of 1 to ``STATUS.overrun``, after
  the bit is written 0 and after a clear (0x8A or 0x82). Writes of 0 to
  ``STATUS.overrun`` and of 1 to ``match`` and ``refused`` leave it high.
- With ``STATUS.match`` set, ``irq`` stays high when the overrun term ends,
  and it falls when ``match`` is cleared. The match comes from one window
  swept with pruning off and thresholds at maximum, which gives one record
  per lane.
- Clears written as 0x88 and 0x8A over a set ``STATUS.overrun`` with the bit
  at 0 show no high cycle of ``irq``. It is sampled on every ``clk`` cycle
  from 20 cycles before the frame to 40 cycles after it, with
  ``STATUS.match`` at 0 before and after and no record on the bus. After a
  clear written as 0x8A or 0x88 the bit is kept and a new overrun raises
  ``irq`` again. After 0x82 it does not.
- The bit survives a whole self-test. A write of 0x09 during the test is
  refused for ``run`` and still writes bit 3.
- ``rst_n`` takes ``irq`` low within 1 ns, and ``CTRL`` reads 0x02 again.

Frames that change ``irq`` are started 1 ns after a ``clk`` edge, so each
reaches the register file a fixed number of cycles after its last bit. Every
such write must change ``irq`` in the same cycle as the first one did. On the
patched RTL all ten do so, 6 ``clk`` cycles after the last rising
``spi_sck`` edge. This covers the clear rule of the interface note, which
ends the overrun term in the cycle of the write, one cycle before
``STATUS.overrun`` reads 0.

The run simulates 271 us (about 36,100 ``clk`` cycles) in 0.17 s. The twelve
runs together take 5.3 s of simulation, and the bench group 37 s with the
build.

Results
-------

.. list-table::
   :header-rows: 1

   * - design
     - folder
     - ``+test=irq_overrun``
     - other eleven runs
   * - release 1.2 RTL
     - ``build/signoff/tb_bench``
     - pass
     - pass
   * - release 1.1 RTL
     - ``build/signoff/tb_bench_rtl11``
     - fail, 21 errors
     - pass
   * - release 1.1 final netlist, all ones and three random starts
     - ``build/eco_tb/gates11``
     - fail, 21 errors in each start
     - ``+test=spi`` from all ones passes

On the release 1.1 RTL and netlist the first check to fail is the read-back::

    BENCH FAIL CTRL.irq_overrun written 1 and read back: read 0x2, expected 0xa (at 6226.2 ns, clk cycle 830)

The first ``irq`` check to fail follows at clk cycle 4382::

    BENCH FAIL CTRL.irq_overrun set over a pending overrun: irq 0, expected 1 (at 32868.8 ns, clk cycle 4382)

The 1.1 RTL ran under a design description that names ``rtl/`` with the
patched bench (``build/eco_tb/rtl11/design.json``). The netlist ran from
``flat.sv`` and ``models.sv`` of the 1.1 gate simulation with the sign-off
command, and the commands are kept beside the logs.

Mutants and coverage
--------------------

The mutant check of atrato-eco1 (``build/signoff/tb_mutants``) caught 26 of
30 mutants over all modules and 16 of 20 in control logic. One mutant lies in
the new logic of the register file, ``ctrl_irq_overrun`` stuck at 0, and the
new run caught it. The bench of release 1.1 never sets bit 3, so it could not
have caught it. Three more draws (``build/signoff/tb_mutants_seed2`` to
``seed4``, made before the cycle comparison was added) placed one more mutant
there (``ctrl_irq_overrun_next`` stuck at 0 in ``irq_next``), also caught.

Because the draws hardly reach the new logic, we also ran fourteen changes
made by hand in it (``build/eco_tb/hand_mutants``). Among them are the clear
hold removed, the term taken from the current flags or bit instead of their
next state, lost resets and the read byte. Thirteen fail the run. The
register file that loads ``irq`` from the current flags shows the
one-cycle pulse at the 0x88 and 0x8A writes::

    BENCH FAIL clear written as 0x88 with the bit at 0: irq rose 1 times and was high for 1 cycles around the CTRL write of 0x88 (at 82927.5 ns, clk cycle 11057)

The one that survives gives a write of 1 to ``STATUS.overrun`` priority over an
overrun in the same cycle.

.. list-table:: Coverage of the patched RTL
   :header-rows: 1

   * - bench
     - folder
     - lines
     - branches
   * - eleven runs of release 1.1
     - ``build/signoff/tb_coverage_base``
     - 99.05 % (1,348 of 1,361)
     - 98.19 % (542 of 552)
   * - twelve runs
     - ``build/signoff/tb_coverage``
     - 99.19 % (1,350 of 1,361)
     - 98.37 % (543 of 552)

Not checked
-----------

- A set and a clear of ``STATUS.overrun`` in the same cycle. An overrun
  cannot be placed on a chosen ``clk`` cycle from the pins, so the survivor
  above stays.
- That ``irq`` changes in the same cycle as the register bits. The run
  compares writes with each other, and reads of ``STATUS`` do not show the
  cycle.
- ``STATUS.overrun`` across the self-test. The run clears it before the
  test. The interface note had said that the self-test exit clears as
  ``CTRL.clear`` does but for the counters. On the patched RTL a flag set
  before the test stayed set after it, as the released register file has it
  (only ``CTRL.clear`` and a write of 1 clear the flag), and with the bit at
  1 ``irq`` stayed high through the whole test. The interface note now says
  that the self-test exit leaves ``STATUS.overrun``.
- The gate simulation of the ECO netlist, which the full sign-off runs.
