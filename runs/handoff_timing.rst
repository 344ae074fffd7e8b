Hand-off timing against sign-off
================================

The read-back of the release 1.0 hand-off views gave +0.061 ns of setup slack
in ``func`` at slow, where the sign-off run of the same layout (commit
bde3c17) gave +0.567 ns. We rebuilt the views from the routed results of that
build into ``build/handoff_dev/rel1_0``, with links to its results and to its
sign-off run, and compared the read-back with the sign-off run's own scripts,
parasitics and reports, mode by mode and corner by corner. Three causes were
found. Two were settings of ours, and the third was the extraction model of
the layout tool. All three are removed, and every figure now equals
sign-off's.

Causes
------

**Standard-cell libraries.** The read-back took the standard cells from the
kit's ``libs.ref`` (revision 0.1.4), while sign-off and the layout flow take
them from the platform (revision 0.1.3). The newer revision has other delay
tables and wider rise and fall capacitance ranges, which widen the spread
between late and early arcs. With sign-off's own parasitics and nothing else
changed, the kit's cells gave setup +0.198 ns and hold +0.033 ns at slow in
``func``, against +0.567 and +0.160 with the platform's. The hand-off now
reads the platform's cells with the kit's pads and memories, as sign-off
does, for the read-back and for the timing models.

**Pad ring nets.** Each of the 44 signal ports reaches its pad cell through a
bond pad placed over the pad's pin, by abutment and without a routed wire.
Sign-off's extraction has no wire to extract there, so the board driver sees
only the pins' Liberty capacitance (0.22 pF on an input pad). The layout
tool's extraction took the pin metal of both cells as wire, 0.389 pF per net
at nominal, which the slow corner scales to 0.436 pF. The first stage of an
input then took 0.671 ns instead of 0.246 ns. The old read-back timed
``shift`` only at fast, where this cost 0.27 ns, but at slow ``spi_mosi``
to ``u_spi.shift_in[0]`` read -0.240 ns against sign-off's +0.618 ns. The
hand-off SPEF now leaves these nets out, and the read-back accepts missing
parasitics on them alone.

**Extraction model.** Both extractions used the same rules. The platform's
``rcx_patterns.rules`` is a link to ``IHP_rcx_patterns.rules``, whose
contents equal the kit's ``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``
that sign-off reads. Both set the cut resistances of the technology LEF and
scale capacitance by 1.12, 1.0 and 0.88. The layout tool's options were
given at the values that sign-off's extractor uses by default (maximum
resistance 50 ohm, coupling threshold 0.1 fF, coupling reach 10 tracks,
context depth 5), and the SPEF came out byte for byte the same as without
them. What was left is the layout tool's own model. On the 45,841 nets that
both files hold, its SPEF had 4.5% more capacitance in total and 8% more on
the median net. The rise was 11% on nets under 5 fF and 1.5% on nets over
50 fF. Coupling was 40 to 53% of each net's capacitance there, against 28 to
30% in sign-off's file. The worst ``func`` path at slow, from ``term_q[0]``
to ``out_bound[6]`` in screening lane 0 of pair 0, lost 0.136 ns to it, most
of it on ``term_q[0]`` itself (241.0 fF with 66.1 fF coupled, against
232.1 fF with 2.1 fF coupled).

The layout tool's extraction was seen to fail this step, 0.136 ns under
sign-off in ``func`` and ``mbist`` at slow, so OpenROAD's own extractor,
OpenRCX, now writes the hand-off SPEF. It reads the LEFs and the final DEF,
which keep the technology LEF's via resistances, with the same rules and
corner scaling. The DEF lists the 44 pad ring nets as special nets, which
OpenRCX does not extract, so they stay out of the SPEF without a net list.
The three files equal sign-off's below the header::

    [INFO RCX-0045] Extract 45887 nets, 311014 rsegs, 311014 caps, 472597 ccs
    wrote .../atrato_chip_slow_1p08V_125C.spef with C_UNIT 1.12 PF
    44 pad ring drivers without parasitics, every other driver annotated

The timer settings were equal. Both timers run on-chip variation with
common path pessimism removal (``same_pin``), the derates of the board
constraints, propagated clocks, recovery, removal and gated-clock checks, and
SPEF couplings grounded at full value. The SDC that the read-back holds, as
``write_sdc`` gives it back, equals sign-off's ``effective.sdc`` in every mode
but for the unit of ``set_load``. The read-back now sets these timer options
itself and reads the SPEF after the constraints, as sign-off does, so that
``set_load`` reaches the reduced nets.

Result
------

``make handoff`` now times every mode at every corner and holds each worst
slack to the figure in the sign-off run's ``report.json``, with a limit of
0.1 ns. The views and the nine read-backs took four to five minutes, one after
the other, of which the extraction took about a minute::

    handoff timing: func at slow_1p08V_125C, setup WNS 0.567 ns, sign-off 0.567 ns, difference +0.000 ns
    handoff timing: shift at slow_1p08V_125C, setup WNS 0.618 ns, sign-off 0.618 ns, difference -0.000 ns
    handoff: every view read back, manifest in .../handoff/manifest.csv

Worst slack in ns, before with the release 1.0 scripts and after:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup before
     - setup after
     - setup sign-off
     - hold before
     - hold after
     - hold sign-off
   * - ``func``, slow
     - +0.061
     - +0.567
     - +0.567
     - +0.028
     - +0.160
     - +0.160

   * - ``func``, typical
     - +2.825
     - +3.086
     - +3.086
     - +0.038
     - +0.125
     - +0.125

   * - ``func``, fast
     - +3.296
     - +3.273
     - +3.273
     - +0.046
     - +0.090
     - +0.090

   * - ``mbist``, slow
     - +0.061
     - +0.567
     - +0.567
     - +0.028
     - +0.160
     - +0.160

   * - ``mbist``, typical
     - +2.825
     - +3.086
     - +3.086
     - +0.038
     - +0.125
     - +0.125

   * - ``mbist``, fast
     - +3.296
     - +3.273
     - +3.273
     - +0.046
     - +0.090
     - +0.090

   * - ``shift``, slow
     - -0.240
     - +0.618
     - +0.618
     - +0.028
     - +0.160
     - +0.160

   * - ``shift``, typical
     - +2.767
     - +3.216
     - +3.216
     - +0.038
     - +0.125
     - +0.125

   * - ``shift``, fast
     - +4.395
     - +4.669
     - +4.669
     - +0.017
     - +0.090
     - +0.090


With the libraries and the pad ring mended, the extraction alone made the
difference at slow:

.. list-table::
   :header-rows: 1

   * - hand-off SPEF
     - setup in ``func`` at slow
     - largest difference
     - figures within 0.1 ns
   * - layout tool's extraction
     - +0.431
     - -0.136
     - 16 of 18
   * - OpenRCX
     - +0.567
     - 0.000
     - 18 of 18

All eighteen figures now equal sign-off's to the picosecond. The fault cases
still fail as they must. The typical SPEF with four times the ground
capacitance on ``term_q[0]`` reads 1.325 ns under sign-off, and the truncated
fast SPEF leaves 35,372 drivers off the pad ring unannotated.

On the release 1.1 layout ``term_q[0]`` no longer lies on a worst path, and a
heavier copy of it left the typical figure unchanged, so that fault case was
missed. The case now doubles the ground capacitance of every net, which reads
0.672 ns under sign-off. The spare cells of release 1.1 have open outputs,
which drive no net and have nothing to annotate. The read-back counts them
apart (924 pins) and still fails on any other driver without parasitics.
On the record build of release 1.1 all eighteen figures again equal
sign-off's.

Timing models against the flat design
-------------------------------------

A timing model written in a session that holds several corners can carry
the slow corner's delays in its fast view, which hides hold misses at the
level above. The hand-off writes each model in a session of its own, and
since commit 6eb4327 ``make handoff`` also reads each model back port by
port (``scripts/handoff_read_model.tcl``, ``make
check-handoff-model-CORNER``). A first session loads the final netlist with
the corner's SPEF and the constraints that the model was written with
(``func`` without the board driver), and writes the worst setup and hold
slack of the paths from each input and to each output. A second session
loads the model as one cell under the same constraints and holds every
port's slacks to those within 0.1 ns. The ports that ``set_max_delay
-ignore_clock_latency`` bounds (``rst_n``, ``bist_en``, ``irq``,
``bist_done``, ``bist_fail``) are listed and not compared, because a model
keeps no exception. On the views of the release 2.0 build of commit
c4bc923, with the scripts of commit 6eb4327:

.. list-table::
   :header-rows: 1

   * - model
     - port slacks compared
     - largest difference
   * - ``atrato_chip_slow_1p08V_125C.lib`` at slow
     - 50 (25 ports, setup and hold)
     - +0.018 ns
   * - ``atrato_chip_fast_1p32V_m40C.lib`` at fast
     - 50
     - +0.005 ns

The clock-to-output of ``res_data[0]`` at the smallest load of its table
is 2.56 ns in the fast model and 6.25 ns in the slow one. ``make test-handoff-model-fails`` puts the slow model in
place of the fast one, as a session with both corners loaded would write it,
and the check fails by up to 5.25 ns (``res_data[0]`` hold +7.465 ns in the
model against +2.910 ns flat).

Not checked
-----------

- The metal fill is drawn into the GDS only, so neither extraction counts it.
- The timing models are compared port by port with the flat design only
  since commit 6eb4327, and only at their own two corners in ``func``; the
  ports bounded by ``set_max_delay -ignore_clock_latency`` are not compared.
  Until release 2.0 they were read back (44 pins, 86 arc sets each) but not
  compared with sign-off's timing. Sign-off's rebuilt check holds the
  committed copies in ``views/`` to the ones each build writes.
- The SPEF is extracted from the final DEF, and the netlist and timing
  models from the layout database. Both come from the same routed run, but
  nothing checks that they agree net for net beyond the read-back's
  annotation count.
- The pad ring nets now carry no wire, so a board model must count the bond
  pad itself. The layout tool's reading of 0.39 pF per port at nominal is an
  upper bound, because part of it is the pad cell's own pin, which its
  Liberty capacitance already holds.
- Only OpenSTA read the views. Another timer may differ in its defaults for
  the settings listed above.
- Each fault case was run once on each layout: a typical SPEF with heavier
  nets, and a sign-off report without the ``func`` figure at slow. The extraction stops on a rules file it can't read, which
  was seen once.
