Atrato-DTW integration notes
============================

Atrato-DTW is a complete die in IHP SG13G2. It contains the matcher core
with six lanes, 8 SRAM macros and a ring of 64 pads, and it is delivered as
one flat layout with its seal ring and metal fill. The die of release 2.4 is
2,840 x 1,969 um, as are those of releases 2.1 to 2.3 and 1.0 to 1.2, and release
2.0 measures 2,840 x 1,954 um, with the same pads in the same order.

Release 2.4 is signed off. The measured figures in these notes come from
its release build (clean clone of commit cd0f519, SIGNOFF PASS and a passing
``--release`` run); release 1.2 figures are marked as such. A figure from the plan is called an estimate. The behaviour at the pins and the
register map are given in "Atrato-DTW interface". This note covers what the
board, the tester and the integrator of the die need.

Board
-----

Pinout
~~~~~~

The pad cells are 80 x 180 um. Each has a 70 x 70 um bond pad outside it,
and the seal ring lies outside the bond pads. The south edge is packed at an
80 um pitch, with a 10 um I/O filler wherever a supply pad meets another pad.
The pads of the other edges are spread evenly along them.

======== ===== ====================================
pads     count cell
======== ===== ====================================
VDD      6     ``sg13g2_IOPadVdd``
VSS      6     ``sg13g2_IOPadVss``
IOVDD    4     ``sg13g2_IOPadIOVdd``
IOVSS    4     ``sg13g2_IOPadIOVss``
inputs   22    ``sg13g2_IOPadIn``
outputs  22    ``sg13g2_IOPadOut16mA``
total    64
======== ===== ====================================

The south edge is the interface edge. It keeps the previous part's order, so
the board and the front end carry over. ``bist_fail[9:8]`` also keep the
previous part's pins on the north edge and are tied low. The pads of each
edge are, in order:

- South, from west to east: IOVSS, IOVDD, ``smp_data[0]`` to
  ``smp_data[11]``, ``smp_valid``, ``if_clk``, ``res_valid``, ``res_data[0]``
  to ``res_data[7]``, IOVDD, IOVSS.
- West, from south to north: VDD, VSS, IOVSS, IOVDD, ``rst_n``,
  ``test_mode``, ``scan_en``, ``spi_sck``, ``spi_csn``, ``spi_mosi``,
  ``spi_miso``, VDD, VSS.
- North, from west to east: an empty slot, ``irq``, VDD, ``bist_en``, VSS,
  ``clk``, VDD, ``bist_done``, VSS, ``bist_fail[9]``, ``bist_fail[8]``. The
  empty slot puts ``clk`` at the middle of the edge.
- East, from south to north: VDD, VSS, IOVDD, IOVSS, ``bist_fail[0]`` to
  ``bist_fail[7]``, VDD, VSS.

The table below is the pinout file of the hand-off views, traced from the
final layout. It lists every pad with its slot on its side, its instance, its
port or supply net, its cell and the centre of its bond pad in um from the
lower left corner of the die. Slots are counted along each edge in the order
above, so the empty north slot 1 has no row.

.. csv-table:: Pads and bond pad centres
   :file: ../views/atrato_pinout.csv
   :header-rows: 2

Supplies
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - supply
     - nominal
     - timing corners
     - pads
     - current at virus power
     - at 1.25 times virus power
   * - VDD, VSS (core)
     - 1.2 V
     - 1.08 V at 125 C (slow), 1.32 V at -40 C (fast)
     - 6 + 6, two of each on the west, north and east edges
     - 77.0 mA a rail, 9.17 to 18.12 mA a pad
     - 96.3 mA a rail, 11.46 to 22.65 mA a pad
   * - IOVDD, IOVSS (pad ring)
     - 3.3 V
     - 3.0 V (slow), 3.6 V (fast)
     - 4 + 4, two pairs south, one west, one east
     - not analysed
     - not analysed

The figures are those of release 2.4. Its sign-off run computed 93.1 mW for
the power workload, the busy window of the virus run in which every lane
works, at the typical corner (1.2 V, 25 C). The SRAM macros draw 32.1 mW of
it, the clock network 14.9 mW and the pad cells 0.72 mW. The IR analysis
leaves out the pads' own power, so each core rail carries 92.4 / 1.2 = 77.0
mA at that load, and 1.25 times that is 96.3 mA. An idle
stream (every window pruned, no candidate) draws 55.1 mW by the project's
own script, against 92.4 mW in release 1.2, because the clock gates stop the
DTW lanes and the banks that load rarely. Releases 1.1 and 1.2 signed off 86.9 mW on the
whole virus run; on its busy window they draw 107.7 mW (release notes,
Correction). The current of each pad comes from the branch currents of the same
analysis (``make supply-currents``). It is an estimate, and its method and
limits are given in run record "IR drop hot spots", section Supply currents.

.. list-table::
   :header-rows: 1

   * - pad
     - side
     - mA at virus power
     - mA at 1.25 times
   * - ``u_pad_vdd_0``
     - west
     - 9.59
     - 11.99
   * - ``u_pad_vdd_1``
     - west
     - 9.17
     - 11.46
   * - ``u_pad_vdd_2``
     - north
     - 15.15
     - 18.94
   * - ``u_pad_vdd_3``
     - north
     - 17.61
     - 22.01
   * - ``u_pad_vdd_4``
     - east
     - 13.10
     - 16.38
   * - ``u_pad_vdd_5``
     - east
     - 12.39
     - 15.49
   * - ``u_pad_vss_0``
     - west
     - 16.00
     - 20.00
   * - ``u_pad_vss_1``
     - west
     - 10.06
     - 12.58
   * - ``u_pad_vss_2``
     - north
     - 11.02
     - 13.77
   * - ``u_pad_vss_3``
     - north
     - 10.89
     - 13.61
   * - ``u_pad_vss_4``
     - east
     - 18.12
     - 22.65
   * - ``u_pad_vss_5``
     - east
     - 10.92
     - 13.65

The kit's documents give no current limit for the pad cells or the bond
pads, so these figures are not judged. Every branch of the grid that the
report compares stays within the kit's DC current density limits.

The plan estimated the virus at about 76 mW, most of it in the SRAMs, and
the grid was sized from that estimate at floorplan. The busy window of
release 2.4 draws 23% more, and the SRAMs a third of it.

No core supply pad sits on the south edge. The core is fed from the other
three edges, and the south half of the core is the far end of the grid. The
static IR drop limit is 2% of 1.2 V per rail at 1.25 times the virus power,
which is 1.6% at the virus power. The sign-off run of release 2.4 found
5.10 mV (0.43%) on VDD and 4.24 mV (0.35%) on VSS on the busy window, or
0.53% and 0.44% at 1.25 times. The worst VDD node lies in the logic of that
south half, about 160 um above the south edge of the core and below the
west end of the queue RAM. The worst VSS node lies in the logic just north
of pair 1's query SRAM, near its east end (``doc/figures/ir_vdd.png``,
``ir_vss.png``).

The I/O supply current depends on the board's loads and on how often the
outputs switch, and it was not analysed. Every output is a 16 mA pad driving
up to 10 pF.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
   * - ``clk``
     - 133 MHz (7.5 ns)
     - board oscillator, to the middle of the north edge
   * - ``if_clk``
     - 33 MHz (30.3 ns)
     - the front end, on the south edge with the buses it times
   * - ``spi_sck``
     - 20 MHz at most
     - the host, only while ``spi_csn`` is low
   * - scan clock
     - 20 MHz at most
     - the tester, on all three clock pads together, in shift mode only

The three functional clocks are asynchronous to each other and need no
phase relation. The sample rate of 1 MS/s follows from ``smp_valid``, and
the chip keeps up with a sample source up to 2% fast against ``clk``. At
these periods the sign-off run met setup with +0.846 ns at the slow corner
and hold with +0.022 ns at the fast corner.

Reset and start-up
~~~~~~~~~~~~~~~~~~

``rst_n`` asserts at once in every domain and needs no clock edge. Each
domain leaves reset through its own two-flop synchronizer.

.. list-table::
   :header-rows: 1

   * - domain
     - reset
     - minimum length
     - leaves reset
   * - ``clk`` (core, register file, MBIST)
     - ``rst_n`` low
     - 100 ns
     - on the second ``clk`` edge after the release, at most 15 ns later
   * - ``if_clk`` (sample capture, result bus)
     - ``rst_n`` low
     - 100 ns
     - on the second ``if_clk`` edge after the release, at least 30.3 ns
       later
   * - ``spi_sck`` (SPI port)
     - ``rst_n`` low, then ``spi_csn`` high
     - 100 ns, then ``spi_csn`` high for 100 ns after the release
     - on the first two ``spi_sck`` edges of the next frame
   * - SPI frame
     - ``spi_csn`` high
     - 50 ns between frames
     - at the next falling ``spi_csn``
   * - MBIST exit
     - ``bist_en`` high, then low
     - 2 ``clk`` cycles (15 ns) for each level
     - with a fill phase
   * - matcher
     - ``CTRL.clear``
     - one register write
     - with a fill phase

The board brings the chip up as follows:

1. Bring up both supplies and start ``clk`` and ``if_clk``. Hold ``rst_n``
   low, ``bist_en`` low and ``spi_csn`` high.
2. Release ``rst_n`` after at least 100 ns.
3. Keep ``spi_csn`` high for at least 100 ns after the release before the
   first frame. A frame that starts earlier may be ignored whole.
4. Write ``FLOOR``, the thresholds of both banks, the queries and the
   envelopes while ``CTRL.run`` is 0.
5. Set ``CTRL.run``. The first 128 samples after the reset only fill the
   history. The first window ends with sample 127, about 128 us after the
   samples start.

``CTRL.clear`` restarts the matcher without touching the configuration or the
memories, and it also begins with a fill phase. ``rst_n`` does not clear the
SRAMs.

Board timing
~~~~~~~~~~~~

The port budgets were signed off in the ``func`` and ``mbist`` modes with
every input driven by ``sg13g2_buf_4`` and every output loaded with 10 pF.
The board must keep its loads at or below 10 pF. The last column gives the
worst slack of the sign-off run, setup at the slow corner and hold at the
fast corner, which is the same in both modes.

.. list-table::
   :header-rows: 1

   * - ports
     - the board provides
     - the chip provides
     - sign-off slack
   * - ``smp_data``, ``smp_valid``
     - valid at most 13 ns after the rising ``if_clk`` edge and held at
       least 2 ns after it
     - capture on the next rising ``if_clk`` edge
     - setup +14.21 ns, hold +2.11 ns
   * - ``res_data``, ``res_valid``
     - capture on the next rising ``if_clk`` edge
     - valid at most 12 ns after the launching edge, into 10 pF
     - setup +2.76 ns, hold +2.91 ns
   * - ``spi_mosi``, ``spi_csn``
     - SPI mode 0 at up to 20 MHz with a 50% duty cycle, changed no earlier
       than the falling ``spi_sck`` edge and valid at most 20 ns after it
     - capture on the next rising ``spi_sck`` edge
     - at the worst corner: ``spi_mosi`` setup +5.36 ns (fast), its hold
       not among the worst paths that sign-off lists (above +2.3 ns, and
       +22.33 ns at slow in a report from the port), ``spi_csn`` recovery
       +4.97 ns (fast) and removal +23.38 ns (slow)
   * - ``spi_miso``
     - capture on the next rising ``spi_sck`` edge
     - valid within the 20 ns output delay
     - setup +21.10 ns, hold +2.92 ns
   * - ``irq``, ``bist_done``, ``bist_fail``
     - read as levels
     - at most 7.5 ns from the register beside the pad
     - +1.89 ns (``bist_fail[3]``)
   * - ``rst_n``, ``bist_en``
     - levels with no clock relation
     - at most 7.5 ns to the first synchronizer stage
     - +5.88 ns (``bist_en``), +5.31 ns (``rst_n``)
   * - ``test_mode``, ``scan_en``
     - tied or driven low in operation
     -
     - set by case analysis

The result bus has the least margin. The specification asks for at most
12 ns from the rising ``if_clk`` edge at the pin to valid data at the pin,
which is the 18.3 ns output delay of the constraints in a 30.3 ns period.
The worst path of the sign-off run is ``res_data[3]`` at the slow corner:

=============================================== ======
stage                                           ns
=============================================== ======
``if_clk`` pad, root delay and tree to register 3.36
register clock to output                        0.42
scan output mux and buffers to the pad          0.74
``sg13g2_IOPadOut16mA`` into 10 pF              4.48
clock to output at the pin                      8.99
=============================================== ======

Against 12 ns less the 0.25 ns clock uncertainty that leaves +2.76 ns. The
``if_clk`` tree is held within 0.15 ns of the ``clk`` register median for
shift mode, and its root delay chain gives 1.57 ns of the first row. At the
fast corner the output hold slack against a 0 ns minimum output delay is
+2.91 ns, so the bus changes no earlier than about 2.9 ns after the edge.

Firmware
--------

Release 1.2 adds ``CTRL`` bit 3, ``irq_overrun``, which lets a sample
overrun raise ``irq``. Release 1.1 reports an overrun only in
``STATUS.overrun``, which firmware must poll.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - release 1.1
     - release 1.2
   * - ``CTRL`` bit 3
     - ignores writes, reads 0
     - ``irq_overrun``, read and write, reset 0
   * - ``irq`` high while
     - ``STATUS.match`` is 1
     - ``STATUS.match`` is 1, or ``STATUS.overrun`` and ``irq_overrun`` are
       both 1
   * - ``CTRL`` after reset
     - 0x02
     - 0x02

Firmware should follow these rules:

- Every write to ``CTRL`` writes ``irq_overrun``, as it writes ``prune`` and
  ``bank``. To clear with the interrupt kept, write ``clear`` with the bit
  set (0x8A with pruning on). The 1.1 clear, 0x82, turns the bit off.
- On ``irq``, read ``STATUS``. A set ``match`` bit means records are
  waiting; a set ``overrun`` bit means samples were lost, and
  ``OVERRUNS`` counts them. Write 1 to the bit that was handled. ``irq``
  falls once neither term is left.
- Writing ``irq_overrun`` and ``clear`` together over a set
  ``STATUS.overrun`` raises no pulse on ``irq``, so no order of the two is
  needed.
- The self-test leaves ``irq_overrun`` as it is. It also leaves
  ``STATUS.overrun``, so an overrun flagged before the test still holds
  ``irq`` high after it until it is cleared.
- To tell the releases apart, write ``CTRL`` with bit 3 set and read it
  back. Release 1.2 returns the bit and release 1.1 returns 0. Restore
  ``CTRL`` afterwards.

In release 1.2, ``irq`` leaves its own register 2.24 ns inside its 7.5 ns
bound at the slow corner (run record "ECO of release 1.2"). The board timing
figures above are those of release 2.4.

Firmware written for release 1.1 runs unchanged on release 1.2 as long as
it writes 0 to ``CTRL`` bit 3, because with the bit at 0 every pin of
release 1.2 behaves cycle for cycle as in release 1.1.

Releases 2.0 to 2.4 need nothing from firmware. Their clock gates open and
close on the activity of their units (a sample arriving, a window screened,
a candidate in flight, an SPI write, the self-test running), with no
register or command of their own. Every pin of release 2.4 behaves cycle for
cycle as in release 1.2 except where the repairs of 2.1 to 2.4 act:
survivors of equal key in a run are told apart by the smallest diagonal
distance over the lanes of the pass mask, taken on exact 16-bit diagonal
sums, bounds are compared only within one bank, a held window waits for a
pass that started before ``CTRL.run`` fell, and ``spi_miso`` is low from the
fall of ``rst_n`` to the end of its frame. The lockstep check of the
verification notes compares the chip register by register in every bench run
with release 1.2 carrying the same repairs. Firmware for release 1.2 runs
unchanged; where it relied on the first window of a run of equal keys, the
reported end sample can now be another window of that run. A noisy copy
whose diagonal sum is 127 or more is now reported where release 2.3 reported
the first window of the run's key.

Test
----

Modes
~~~~~

The chip has three modes, set by three input pins. ``test_mode`` and
``scan_en`` are static in each mode.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - 0
     - ``clk``, ``if_clk``, ``spi_sck``
   * - ``mbist``
     - 0
     - 0
     - raised and held
     - ``clk`` at 133 MHz, and ``if_clk`` until the result FIFO is empty
   * - ``shift``
     - 1
     - 1
     - 0
     - one scan clock at up to 20 MHz on the ``clk``, ``if_clk`` and
       ``spi_sck`` pads

Memory self-test
~~~~~~~~~~~~~~~~

MBIST runs in functional mode with ``clk`` running. One March C- sequencer
tests all eight macros in parallel through their BIST ports.

1. Raise ``bist_en`` and hold it. ``CTRL.run`` is cleared, and the test
   starts once the chip is idle. With traffic, the candidates in flight
   drain and report first, and records still in the result FIFO must leave,
   which needs ``if_clk``.
2. Wait for ``bist_done``. From ``bist_en`` on an idle chip a run takes
   5,144 ``clk`` cycles (38.6 us at 133 MHz): ``bist_done`` rises on the
   5,143rd rising ``clk`` edge after ``bist_en`` rises (one edge later where
   the synchronizer misses the first).
3. Read ``bist_fail[7:0]``. A bit at 1 marks a failing macro, and it rises
   at the first mismatch on that macro.
4. Lower ``bist_en`` for at least 2 ``clk`` cycles. Both outputs clear, and
   the matcher restarts with a fill phase.

======= ======================================= ===================================
bit     macro                                   master
======= ======================================= ===================================
0 to 2  query SRAM of lane pairs 0 to 2         ``RM_IHPSG13_1P_256x32_c2_bm_bist``
3 to 5  envelope SRAM of lane pairs 0 to 2      ``RM_IHPSG13_1P_256x64_c2_bm_bist``
6       history SRAM                            ``RM_IHPSG13_2P_256x16_c2_bm_bist``
7       candidate queue SRAM                    ``RM_IHPSG13_2P_256x16_c2_bm_bist``
8, 9    none, tied low
======= ======================================= ===================================

The test overwrites every macro, both ports of the two-port macros included,
and leaves each at zero. Queries and envelopes must be loaded again
afterwards. The sign-off run simulated the bench's self-test on the RTL and
on the final netlist, which passed with ``bist_fail`` at 0. A stuck bit in
the envelope SRAM of lane pair 2 raised exactly ``bist_fail[5]`` on both.

Scan
~~~~

The layout has 8,334 scan flip-flops in eight chains. Chain k is driven on
``smp_data[k]`` and observed on ``res_data[k]``, where ``test_mode`` selects
the scan output through a mux beside each result pad. Chain 7 passes from
``clk`` to ``if_clk`` and on to ``spi_sck``, with a lockup latch at each
change. The latches add no shift cycle, and no chain inverts its data.

======= ================ ================= ========== ===============
chain   scan in          scan out          flip-flops lockup latches
======= ================ ================= ========== ===============
0 to 5  ``smp_data[k]``  ``res_data[k]``   1,042 each 0
6       ``smp_data[6]``  ``res_data[6]``   1,041      0
7       ``smp_data[7]``  ``res_data[7]``   1,041      2
======= ================ ================= ========== ===============

The lengths are those that the chain trace of the sign-off run read from the
final netlist. The trace walks each chain from its ``res_data`` pad back to
its ``smp_data`` pad, and ``scripts/scan_chains.py`` gives the same list for
the netlist of any hand-off.

To shift:

- Set ``test_mode`` and ``scan_en`` high and keep ``rst_n`` high. In test
  mode the reset synchronizers are bypassed, and ``rst_n`` drives the resets
  directly. From release 2.0 ``scan_en`` is the test enable of every clock
  gate, so every flip-flop is clocked while it is high. The gates' latches
  are inside the gate cells and are in no chain.
- Apply the scan clock at up to 20 MHz to ``clk``, ``if_clk`` and
  ``spi_sck`` together.
- Drive the scan inputs at most 20 ns after the rising scan clock edge and
  sample the scan outputs 20 ns before the next one. A bit driven on
  ``smp_data[k]`` appears on ``res_data[k]`` after exactly the chain's
  length in scan clock cycles.

The sign-off run of release 2.4 timed shift mode at all three corners, with
setup slack of +1.889 ns at the slow corner and hold slack of +0.022 ns at
the fast corner.
Its own scan check shifted a random stream through every chain of the final
netlist and compared every bit at the scan outputs.

What test does not cover
~~~~~~~~~~~~~~~~~~~~~~~~

- No ATPG patterns exist, so there is no fault coverage figure for the
  logic. Scan capture is neither simulated nor timed, in particular between
  the three clock domains.
- The scan check ran without delays and held ``scan_en`` and ``rst_n`` high
  throughout. A switch of ``scan_en``, the reset bypass and hold on the scan
  paths were not simulated. Hold in shift mode rests on static timing.
- The SRAM macros are not in the chains. MBIST reaches them through their
  BIST ports only, so the functional address, data and enable paths from the
  lanes to the macros are tested by neither scan nor MBIST.
- MBIST runs March C- only, with the macros' ``*_DLY`` pins tied to 1. It
  does not test retention, and it gives only a pass or fail per macro.

Integration
-----------

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` builds the views into ``build/handoff/`` from the routed
design of the current build, without running the flow again, and reads each
one back in the tool that a user would load it into. ``make virus-vectors``
adds the virus activity to the same folder. For release 2.4 both ran on the
build of the clean checkout of commit cd0f519, for release 2.3 on that of
commit 28e47a7, for release 2.2 on that of
commit d469db3, for release 2.1 on that of
commit b44c98a, for release 2.0 on that of commit c4bc923 and for release
1.1 on that of commit 36dc1dd; each manifest
names its commit with no uncommitted change.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - GDS
     - ``atrato_chip.gds``
     - the final die with seal ring and metal fill, the file that DRC and
       LVS judge
   * - LEF
     - ``atrato_chip.lef``
     - abstract of the die, with the bond pad openings as pins and the rest
       as obstructions
   * - Liberty, slow and fast
     - ``atrato_chip_slow_1p08V_125C.lib``, ``atrato_chip_fast_1p32V_m40C.lib``
     - timing model of the chip from the routed design, with the port
       budgets of the ``func`` mode and no board driver
   * - Liberty of the bond pad
     - ``bondpad_70x70.lib``
     - the bond pad cell, which the kit gives no Liberty for and the
       netlist keeps
   * - Verilog netlist
     - ``atrato_chip.v``
     - routed netlist of ``atrato_chip`` with pads and stitched scan chains
   * - Verilog netlist with supply pins
     - ``atrato_chip_lvs.v``
     - the same netlist with supply connections, for LVS at the level above
   * - SPEF, slow, typical and fast
     - ``atrato_chip_slow_1p08V_125C.spef`` and the same for
       ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
     - parasitics of the routed layout at each corner
   * - SDC
     - ``atrato_func.sdc``, ``atrato_mbist.sdc``, ``atrato_shift.sdc``
     - the constraints of each mode, flattened into one file
   * - pinout
     - ``atrato_pinout.csv``
     - the table shown under Pinout
   * - manifest
     - ``manifest.csv``
     - size and SHA-256 of every file above, and the commit the views were
       built from
   * - virus vectors
     - ``virus.vcd``, ``virus.saif``, ``virus_window.txt``
     - activity of the virus on the final netlist and its busy window

The SPEF of every corner comes from OpenROAD's extractor with the kit's
rules, reading the LEFs and the final DEF. The slow and fast files scale
the nominal capacitance by 1.12 and 0.88 and keep the nominal resistance,
as sign-off's own extraction does. The 44 nets that join each port to its
bond pad and pad cell by abutment carry no wire and are left out, so the
board model must count the bond pad. The timing models leave out path
exceptions given with ``-through`` or ``-to``, as the layout tool warned
when it wrote them, so a model can be tighter than the constraints of the
chip. The committed copies of the LEF, the timing models and the pinout in
``views/`` are held to the ones that ``make signoff`` builds.

The read-back times the hand-off netlist, SPEF and SDC in every mode at
every corner, with the libraries that sign-off reads (the platform's
standard cells, the kit's pads and memories), on-chip variation with common
path pessimism removal, propagated clocks and the couplings of the SPEF
grounded. It fails if any worst setup or hold slack lies more than 0.1 ns
from the sign-off run's figure. For release 2.4 every figure equals
sign-off's, so an integrator who times the chip from the hand-off views
should see these (release 2.3 in brackets):

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS, slow / typical / fast
     - hold WNS, slow / typical / fast
   * - ``func`` and ``mbist``
     - +0.846 / +3.305 / +3.413 ns (+0.908 / +3.315 / +3.444)
     - +0.144 / +0.087 / +0.022 ns (+0.275 / +0.174 / +0.060)
   * - ``shift``
     - +1.889 / +4.079 / +5.121 ns (+1.322 / +3.764 / +4.977)
     - +0.143 / +0.087 / +0.022 ns (+0.275 / +0.174 / +0.059)

Each timing model is written in a session that loads its corner alone, and
the read-back holds it to the flat design at that corner: the worst setup
and hold slack of the paths from each input and to each output, with the
model as one cell and with the netlist and SPEF, under the constraints the
model was written with, within 0.1 ns. The ports bounded by
``set_max_delay -ignore_clock_latency`` (``rst_n``, ``bist_en``, ``irq``,
``bist_done``, ``bist_fail``) are left out of that comparison, since a model
keeps no exception; time them from the netlist and SPEF. For release 2.4
the 50 compared slacks of each model agree within 0.006 ns at slow and
0.001 ns at fast.

With the kit's newer standard cells (revision 0.1.4) in place of the
platform's (0.1.3), the slow corner reads about 0.37 ns less setup and
0.13 ns less hold. Release 1.0 was handed off with those cells, pad metal on
the pad-ring nets and the layout tool's own extraction, and its read-back
gave +0.061 ns of setup at slow in ``func`` against sign-off's +0.567 ns
(run record "Hand-off timing against sign-off").

Power-virus vectors
~~~~~~~~~~~~~~~~~~~

``make virus-vectors`` runs the virus on the final netlist and writes its
activity as VCD and SAIF files into ``build/handoff/``, together with the
busy window. The virus is the bench run ``+test=virus``:

- the queries and envelopes are preloaded in the SRAM models, and the
  thresholds are at their maximum,
- pruning is off, so every window survives for every query,
- the samples and queries are uncorrelated random full-scale values, so
  every lane sweeps back to back.

The bench checks every record against the reference model during the run.
Power is taken over the window in which every lane is busy, from the 150th
sample to the end of the stream. The run prints the window as ``FIGURE
virus_busy_from_ns`` and ``FIGURE virus_busy_to_ns``. In the sign-off run of
release 1.1 it ran from 173,892 ns to 443,804 ns, the same window as in
release 1.0, and ``make virus-vectors`` on the release 1.1 build found it
too. The bench rounds the
window to whole nanoseconds, so the VCD and SAIF files cover 173,891 to
443,805 ns, and ``virus_window.txt`` gives both. To rebuild the vectors for
another netlist, route it and run ``make virus-vectors`` again. The window
then comes from that run.

Operating limits
----------------

- The result bus has no flow control. The receiver must take a byte on every
  ``if_clk`` edge with ``res_valid`` high, and it frames records by counting
  bytes from the first ``res_valid`` after reset.
- Samples faster than 2% above 1 MS/s overrun the sample FIFO and are
  counted in ``OVERRUNS``.
- The DTW lanes sweep one candidate per 1,664 core cycles. Survivors beyond
  that are dropped and counted in ``CAND_DROPS``.
- The pads' Liberty capacitance limit (about 2.1 pF) lies below the 10 pF
  board load. The outputs were timed into 10 pF with the pad pins treated as
  macro pins, and the pad delay into that load rests on the kit's
  characterization.

Not analysed
------------

- Dynamic IR drop. The IR analysis is static, at 1.2 V and typical currents.
- Electromigration beyond the DC estimate of the supply currents. AC, RMS
  and peak currents, signal nets, the pad cells and slow-corner currents
  were not compared with any limit.
- Coupling to the metal fill. The fill is in the GDS only, so the SPEF
  leaves it out. As a bound on the release build of 2.4, with every
  capacitance of the SPEF 10% and 20% higher setup at slow is +0.626 and
  +0.408 ns in ``func`` (under the +0.75 ns target at 10%) and +1.834 and
  +1.771 ns in ``shift``, and hold at fast +0.029 and +0.036 ns
  (``make capacitance-margin``, run record "Capacitance margin for the
  metal fill").
- Process spread of the parasitics. The SPEF corners scale the capacitance
  of one nominal rule set, as the sign-off command's own extraction does.
- Path exceptions with ``-through`` or ``-to`` in the timing models, which
  leave them out.
- The kit's extra DRC rules in the sign-off run, which a release of over
  10,000 cells leaves out; ``make drc-extra`` ran them on the release build
  of 2.4 with no marker (863 rules), as on those of 2.1 to 2.3. The 828 Pad.fR
  markers where a bond pad meets its I/O cell, which
  the sign-off command notes and does not count.
- Scan capture, as listed under What test does not cover.
- The I/O supply current.
