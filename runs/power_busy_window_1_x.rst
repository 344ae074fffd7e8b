Busy-window power and IR drop of releases 1.1 and 1.2
=====================================================

Releases 1.0 to 1.2 signed off power and IR drop on the whole virus run,
whose busy part (every lane busy) is 54% of its length. From release 2.0
the locked power workload is the virus run's busy window, from its
``FIGURE virus_busy_from_ns`` to ``virus_busy_to_ns`` (173,892 to
443,804 ns, 35,988 ``clk`` cycles). This record measures releases 1.1 and
1.2 once on that window, before any RTL change of 2.0, and adds the idle
stream beside it.

What was run
------------

- Layouts: the regression build of commit b98b336 (a clean checkout built
  from an empty folder), whose routed DEFs of release 1.1 (SHA-256
  ``1eba2ffc...dcb23``) and release 1.2 (``ebe7d189...00b9``) are byte for
  byte those of the releases.
- Sign-off: ``signoff run signoff/atrato.toml --only power,ir`` on the
  release 1.1 layout, with the configuration of commit 6fad5bd and the
  limits locked for 2.0 (the same limits as commit b6fb4e1), out folder
  ``build/signoff/busy-1-1``.
- The project's power script (``make power-virus power-idle`` with the
  netlist, DEF and parasitics of each release), at commit b6fb4e1 with the
  window check of ``tools/window_activity.sh`` as committed after it: the
  release 1.1 netlist with the parasitics of the sign-off run above, the
  release 1.2 netlist with the typical parasitics of its own sign-off in
  the same regression build. Both are compared with the sign-off
  ``power_mw`` of release 1.1.

Sign-off power and IR were not run on the release 1.2 layout. Its ECO
changed 13 spare cells and 59 nets on Metal1 to Metal4 next to the register
file, left the grid, the placement and the other wiring as they were, and
adds 0.03 mW by the script, so its drop is taken from the release 1.1
layout. On the whole run, sign-off had given the two layouts the same drop
within 0.001 mV.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - sign-off ``power_mw``, busy window
     - 107.652 mW
     - (from 1.1)
   * - project's script, busy window
     - 107.195 mW (-0.42%)
     - 107.224 mW (-0.40%)
   * - project's script, idle stream
     - 92.383 mW
     - 92.412 mW
   * - IR drop, busy window, VDD
     - 0.550% (6.60 mV)
     - (from 1.1)
   * - IR drop, busy window, VSS
     - 0.430% (5.16 mV)
     - (from 1.1)
   * - IR limit
     - 1.6% a rail, met
     - met
   * - whole-run figures, as signed off
     - 86.9 mW, VDD 0.45%, VSS 0.35%
     - 86.9 mW, VDD 0.45%, VSS 0.35%

The busy window draws 16% more than the idle stream (107.2 against
92.4 mW), so the virus on its busy window is the heavier load, as the
workload needs. The whole run averaged 86.9 mW, below the idle stream.

Classes and macro instances
---------------------------

Release 1.2, project's script, mW.

.. list-table::
   :header-rows: 1

   * - class or instance
     - busy window
     - idle stream
   * - flip-flops
     - 51.157
     - 46.534
   * - clock buffers
     - 16.912
     - 16.912
   * - macros
     - 32.045
     - 24.180
   * - logic
     - 6.395
     - 4.771
   * - pads
     - 0.715
     - 0.015
   * - envelope RAM of each pair (3)
     - 6.399 each
     - 6.400 each
   * - query RAM of each pair (3)
     - 3.426 each
     - 0.081 each
   * - history RAM of the normalizer
     - 1.969
     - 1.969
   * - candidate queue RAM
     - 0.602
     - 2.770

Flip-flop and clock-buffer power is within 10% between the windows, because
every clock pin toggles in every cycle. The envelope RAMs are read for every
screened window in both. The queue RAM draws more in the idle stream than
under the virus, although no candidate is taken there: it is selected in
cycles that use nothing, which release 2.0 removes. The query RAMs draw
almost nothing while no candidate is swept.
