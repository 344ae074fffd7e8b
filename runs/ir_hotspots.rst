IR drop hot spots
=================

The core is fed by six VDD and six VSS pads: two on the west side, two on the
east side and two on the north side for each rail, with none on the south
side. The pads drive a TopMetal1/TopMetal2 ring around the core, and 10 um
stripes on a 150 um pitch run across it in both directions, over the SRAMs
too. The cells take their supply from the Metal1 follow-pin rails below.

These figures come from the full sign-off run of the clean checkout at
commit ce7e6ed (``signoff_final.rst``). Its ir check ran a static analysis
at virus activity with a 1.20 V supply, and 87.1 mW in total::

    Net              : VDD
    Average IR drop  : 6.08e-03 V
    Worstcase IR drop: 7.64e-03 V
    Percentage drop  : 0.64 %

    Net              : VSS
    Average IR drop  : 4.13e-03 V
    Worstcase IR drop: 5.48e-03 V
    Percentage drop  : 0.46 %

Results
-------

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - of 1.20 V
     - at 1.25 times virus power
     - limit
     - worst node (um)
   * - VDD
     - 7.64 mV
     - 0.64 %
     - 0.80 %
     - 1.6 % (2 % at 1.25 times)
     - (1410, 873), queue logic right of pair[2].query_ram
   * - VSS
     - 5.48 mV
     - 0.46 %
     - 0.57 %
     - 1.6 % (2 % at 1.25 times)
     - (1884, 953), queue logic left of queue.queue_ram

The same run met setup with +0.970 ns and hold with +0.076 ns, so the drop
costs no timing that the cell libraries at their corner voltages do not
already cover. The drop at 1.25 times virus power is the static drop scaled
by the current.

.. figure:: ../doc/figures/ir_vdd.png

   VDD drop over the die, worst node circled, next hot spots numbered.

.. figure:: ../doc/figures/ir_vss.png

   VSS drop over the die.

Where the drop builds up
------------------------

The map is a smooth saddle. The drop is lowest at the east and west core
edges near the pads and highest in the column x = 1400 to 1500 um, halfway
between them. More than half of the worst drop is already reached at the
core edge, in the ring and in the path down to the cells.

The hot spot lies south of the die centre because no core supply pad is on
the south side. The SRAM columns meet in the middle column, and the channel
between them holds logic of the pairs and of the queue. Seven of the ten
VDD hot spots are in this column, and the other three are in the gap between
normalizer.history_ram and the query memories.

The SRAMs take 19.4 mW of the 87.1 mW. Their current enters through the
stripes over them, so they add to the drop around them but do not show as
hot spots of their own. Because the grid is uniform, the map follows the
distance from the pads rather than the placement of single blocks. The VSS
drop is lower everywhere (average 4.1 mV against 6.1 mV for VDD), and we
have not analysed why.

If more margin is needed later, a core VDD/VSS pad pair on the south side
near x = 1420 um would relieve the middle column the most.

Hot spots
---------

Worst node of each 50 um bin, as the map script prints them:

.. list-table::
   :header-rows: 1

   * - rail
     - rank
     - node (um)
     - drop (mV)
     - cells there
   * - VDD
     - 1
     - (1410, 873)
     - 7.64
     - u_core.u_queue.dtw_read_addr[5]
   * - VDD
     - 3
     - (1501, 873)
     - 7.60
     - u_core.g_pair[0].u_pair.g_lane[0].u_screen.valid_pipe[2]
   * - VDD
     - 4
     - (961, 979)
     - 7.59
     - u_core.u_normalizer.partial_first
   * - VDD
     - 8
     - (1427, 843)
     - 7.51
     - u_core.g_pair[2].u_pair.query_wdata[31]
   * - VSS
     - 1
     - (1884, 953)
     - 5.48
     - u_core.u_queue.u_queue_ram.b_rdata[1]
   * - VSS
     - 3
     - (1444, 832)
     - 5.36
     - u_core.u_queue.write_first[5]
   * - VSS
     - 6
     - (1391, 1172)
     - 5.23
     - u_core.g_pair[0].u_pair.g_lane[0].u_screen.square_hh_q[13]

Figures
-------

The maps were drawn by ``make ir-maps`` from that run's folder, which reads
the ir node voltages and the layout DEF of the run and writes
doc/figures/ir_vdd.png and ir_vss.png. Each 10 um bin shows its worst node.
The script takes the supply from the VDD ir log and stops on a missing or
empty voltage file, a line it cannot parse, a missing rail or a rail without
pads. ``make test-ir-map-fails`` feeds it a truncated, an empty and a
header-only voltage file, a missing rail and a missing log, and each must
fail, for example::

    ir_map: build/flow/ir_cases/truncated/ir/VDD.voltage.csv:401: cannot parse 'cell_399,VDD,Meta'

Not checked
-----------

- The check runs at 1.20 V. At the slow corner's 1.08 V the same drop would
  be 0.71 % for VDD, still far from the limit, but slow-corner currents were
  not analysed.
- The analysis is static. Dynamic drop at clock edges was not looked at.
- The voltage files hold the cell terminals on Metal1 only, so the maps show
  no drop inside the ring or the stripes.
- The largest branch currents were not compared with the kit's
  current-density limits.
