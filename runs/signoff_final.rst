Full sign-off from a clean checkout
===================================

Release 2.4, signed off
-----------------------

We cloned the repository at commit cd0f519 into an empty folder beside the
locked files, linked ``build`` to an empty cache folder and ran ``make gds``
(10 minutes) and ``make signoff SIGNOFF_ARGS=--record`` (8 threads, 26
minutes). The record was committed as baabe85, the clone was brought to
that commit, and ``signoff run signoff/atrato.toml --release -j 8 --out
build/signoff/atrato-release`` ran on the same build (25 minutes). Then
``make handoff``, ``make virus-vectors``, ``make power-baseline``, ``make
capacitance-margin``, ``make mutants-second-draw`` and ``make drc-extra``.
The routed DEF has the SHA-256
``fb32a952ccfe6daccf11b58a50a219b2d79284bf621dcdf360ac4d50e13d9add``, the
same as that of the worktree build that decided the layout.

``make signoff SIGNOFF_ARGS=--record``::

    PASS  gatesim      24 of 24 items passed, 754 s
    PASS  drc          3 of 3 items passed, 972 s
    PASS  lvs          26 of 26 items passed, 1222 s
    PASS  mutants      2 of 2 items passed, 1244 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS atrato: 30 passed; not applicable: frozen, levels, faults, record

Every own check of ``make signoff`` passed: placement targets (52.20% at the
floorplan), skew 0.412/0.217/0.121 ns, gate enables +2.060 ns setup and
+0.188 ns hold at worst, TopMetal2 spacing, scan shift of 8,334 flip-flops,
``make check-netlist-runs`` on both netlists, and each planted fault failed
as it must.

``--release`` run::

    PASS  gatesim      24 of 24 items passed, 995 s
    PASS  drc          3 of 3 items passed, 1131 s
    PASS  mutants      2 of 2 items passed, 1384 s
    PASS  lvs          26 of 26 items passed, 1501 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS atrato: 31 passed; not applicable: frozen, levels, faults

``make handoff`` read every view back with each timing figure equal to
sign-off's, the views equal to the committed ones, and the timing models
within 0.006 ns at slow and 0.001 ns at fast of the flat design, port by
port. ``make virus-vectors`` passed with the busy window 173,892 to 443,804
ns, and ``make power-baseline`` gave 92.637 mW for it (sign-off -0.53%) and
55.056 mW for the idle stream. ``make capacitance-margin`` gave +0.626 and
+0.408 ns of ``func`` setup at slow with every capacitance 10% and 20%
higher (run record "Capacitance margin for the metal fill"). ``make
mutants-second-draw`` caught 27 of 30 and 14 of 20. ``make drc-extra``,
run after the ``--release`` run, wrote the GDS again and ran the kit's
extra rules alone in 55 minutes::

    PASS  drc          3 of 3 items passed, 3271 s
            note: not counted: 828 markers inside black boxes, where a bond pad meets its I/O cell

with 863 rules and no marker, on the same routed DEF. A CI dry run
(``.ci/run`` with an empty ``HOME``) on a clean clone of commit 9102d75
passed in 22 minutes.

Before it, the worktree build of the RTL of commit 84d1238 with the flow of
commit a518b49 went through ``make signoff``. Every check passed but
``rebuilt`` and ``record``, which then still held the views and the record
of release 2.3 (run record "Layout of release 2.4").

Release 2.3, signed off
-----------------------

We cloned the repository at commit 28e47a7 into an empty folder beside the
locked files, linked ``build`` to an empty cache folder and ran ``make gds``
(4 minutes) and ``make signoff SIGNOFF_ARGS=--record`` (8 threads, 17
minutes). The record was committed as ed05a1a, the clone was brought to that
commit, and ``signoff run signoff/atrato.toml --release -j 8 --out
build/signoff/atrato-release`` ran on the same build (14 minutes). Then
``make handoff``, ``make virus-vectors``, ``make power-baseline``, ``make
capacitance-margin``, ``make mutants-second-draw`` and, beside the
``--release`` run, ``make drc-extra``. The routed DEF has the SHA-256
``bfacfbaa348ffcad34d023cbedd8b40a617f48fb1971e7ff2fad8b1555949997``, the
same as that of the worktree build of commit fcdc58d that decided the
layout.

``make signoff SIGNOFF_ARGS=--record``::

    PASS  gatesim      24 of 24 items passed, 522 s
    PASS  drc          3 of 3 items passed, 682 s
    PASS  lvs          26 of 26 items passed, 823 s
    PASS  mutants      2 of 2 items passed, 856 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS atrato: 30 passed; not applicable: frozen, levels, faults, record

Every own check of ``make signoff`` passed: placement targets (52.95% at the
floorplan), skew 0.386/0.200/0.119 ns, gate enables +2.169 ns setup and
+0.236 ns hold at worst, TopMetal2 spacing, scan shift of 8,190 flip-flops,
``make check-netlist-runs`` on both netlists, and each planted fault failed
as it must.

``--release`` run::

    PASS  gatesim      24 of 24 items passed, 566 s
    PASS  drc          3 of 3 items passed, 658 s
    PASS  lvs          26 of 26 items passed, 666 s
    PASS  mutants      2 of 2 items passed, 854 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS atrato: 31 passed; not applicable: frozen, levels, faults

``make handoff`` read every view back with each timing figure equal to
sign-off's, the views equal to the committed ones, and the timing models
within 0.006 ns at slow and 0.001 ns at fast of the flat design, port by
port. ``make virus-vectors`` passed with the busy window 173,892 to 443,804
ns, and ``make power-baseline`` gave 92.765 mW for it (sign-off -0.50%) and
55.370 mW for the idle stream. ``make capacitance-margin`` gave +0.631 and
+0.270 ns of ``func`` setup at slow with every capacitance 10% and 20%
higher (run record "Capacitance margin for the metal fill"). ``make
mutants-second-draw`` caught 27 of 30 and 14 of 20. ``make drc-extra``,
started beside the ``--release`` run, wrote the GDS again and ran the kit's
extra rules alone in 34 minutes::

    PASS  drc          3 of 3 items passed, 2026 s
            note: not counted: 828 markers inside black boxes, where a bond pad meets its I/O cell

with 863 rules and no marker, on the same routed DEF.

Before it, the worktree build of commit fcdc58d went through ``make
signoff`` (SIGNOFF PASS, 31 passed, with the record of release 2.2
compared) on the bench before the near-copy streams; its mutant check left
the held window's store condition alive, which ``held_kept`` now catches
(run record "Repairs of release 2.3").

Release 2.2, signed off
-----------------------

We cloned the repository at commit d469db3 into an empty folder beside the
locked files, linked ``build`` to an empty cache folder and ran ``make gds``
and ``make signoff SIGNOFF_ARGS=--record`` (8 threads, 23 minutes). The
record was committed as 496c1b6, the clone was brought to that commit, and
``signoff run signoff/atrato.toml --release -j 8 --out
build/signoff/atrato-release`` ran on the same build (15 minutes). Then
``make handoff``, ``make virus-vectors``, ``make power-baseline`` and ``make
capacitance-margin``. The routed DEF has the SHA-256
``8b301ac4f878af5902060647da72696aa68d836a8a45b723ab8680d19f295755``, the
same as that of the worktree build that decided the flow.

``make signoff SIGNOFF_ARGS=--record``::

    PASS  gatesim      24 of 24 items passed, 636 s
    PASS  lvs          26 of 26 items passed, 704 s
    PASS  drc          3 of 3 items passed, 722 s
    PASS  mutants      2 of 2 items passed, 906 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS atrato: 30 passed; not applicable: frozen, levels, faults, record

Every own check of ``make signoff`` passed: placement targets (52.90% at the
floorplan), skew 0.394/0.212/0.130 ns, gate enables +1.758 ns setup and
+0.256 ns hold at worst, TopMetal2 spacing, scan shift of 8,176 flip-flops,
``make check-netlist-runs`` on both netlists, and each planted fault failed
as it must.

``--release`` run::

    PASS  gatesim      24 of 24 items passed, 486 s
    PASS  drc          3 of 3 items passed, 780 s
    PASS  lvs          26 of 26 items passed, 782 s
    PASS  mutants      2 of 2 items passed, 917 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS atrato: 31 passed; not applicable: frozen, levels, faults

``make handoff`` read every view back with each timing figure equal to
sign-off's, and the timing models within 0.008 ns at slow and 0.003 ns at
fast of the flat design, port by port. ``make virus-vectors`` passed with the
busy window 173,892 to 443,804 ns, and ``make power-baseline`` gave 91.593
mW for it (sign-off -0.59%) and 54.445 mW for the idle stream. ``make
drc-extra``, started beside the ``--release`` run, wrote the GDS again and
ran the kit's extra rules alone in 37 minutes::

    PASS  drc          3 of 3 items passed, 2103 s
            note: not counted: 828 markers inside black boxes, where a bond pad meets its I/O cell

with 863 rules and no marker, on the same routed DEF.

Before it, three builds of the repaired RTL went through the whole
sign-off on clones (run record "Layout of release 2.2"): that of commit
57f4021 failed LVS with one short at two Via1 cuts 0.22 um apart, which the
extraction joins, the mutant check at 25 of 30, and the views check, since
the committed views were still those of release 2.1; that of commit 303567d
passed with 0.484 ns of skew at slow, over the 0.45 ns target; and that of
commit f436ba7 passed, with a ``--release`` run at commit 407bfde, but
missed both power targets.

Release 2.1, signed off
-----------------------

We cloned the repository at commit b44c98a into an empty folder beside the
locked files, linked ``build`` to an empty cache folder and ran ``make gds``
and ``make signoff SIGNOFF_ARGS=--record`` (8 threads, 28 minutes). The
record was committed as 9db52ad together with the second half of the
``held_distance`` case (commit d65c934, bench files only), the clone was
brought to commit 9db52ad, and ``signoff run signoff/atrato.toml --release
-j 8 --out build/signoff/atrato-release`` ran on the same build. Then ``make
handoff``, ``make virus-vectors`` and ``make power-baseline``. The routed DEF
has the SHA-256
``8b3fea65677e91e2fc71cb1d2d6b30d81e1eddd5ef11cea68e88d113f0359e4e``.

``make signoff SIGNOFF_ARGS=--record``::

    PASS  gatesim      24 of 24 items passed, 733 s
    PASS  drc          3 of 3 items passed, 920 s
    PASS  lvs          26 of 26 items passed, 922 s
    PASS  mutants      2 of 2 items passed, 1029 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS atrato: 30 passed; not applicable: frozen, levels, faults, record

Every own check of ``make signoff`` passed: placement targets (51.97% at the
floorplan), skew 0.421/0.238/0.160 ns, gate enables +2.033 ns setup and
+0.274 ns hold at worst, TopMetal2 spacing, scan shift of 8,058 flip-flops,
``make check-netlist-runs`` on both netlists, and each planted fault failed
as it must.

``--release`` run::

    PASS  gatesim      24 of 24 items passed, 683 s
    PASS  lvs          26 of 26 items passed, 1159 s
    PASS  drc          3 of 3 items passed, 1166 s
    PASS  mutants      2 of 2 items passed, 1195 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS atrato: 31 passed; not applicable: frozen, levels, faults

It took 20 minutes.

``make handoff`` read every view back with each timing figure equal to
sign-off's, and the timing models within 0.009 ns at slow and 0.004 ns at
fast of the flat design, port by port. ``make virus-vectors`` passed with the
busy window 173,892 to 443,804 ns. ``make drc-extra`` then wrote the GDS
again and ran the kit's extra rules alone in 58 minutes::

    PASS  drc          3 of 3 items passed, 3283 s
            note: not counted: 828 markers inside black boxes, where a bond pad meets its I/O cell

with 863 rules and no marker, on the same routed DEF.

Before it, the layout of commit c3025b3, with a tree builder bound of 0.3
ns, passed ``make signoff SIGNOFF_ARGS=--record`` in the working folder
(SIGNOFF PASS, 30 checks, every own check passing) with 0.460 ns of skew at
slow, over the 0.45 ns of the 2.0 target, and the one of commit 643eee7,
with Metal2 as the lowest signal layer, failed the crossings check on the
new reset of the SPI shift register and the placement target check on its
signal layers (run record "Layout of release 2.1").

Release 2.0, signed off
-----------------------

We cloned the repository at commit fbb6c32 into an empty folder beside the
locked files, linked ``build`` to an empty cache folder and ran ``make gds
handoff-views`` and ``make signoff`` (8 threads), then ``signoff run
signoff/atrato.toml --release -j 8 --out build/signoff/atrato-release``,
``make handoff``, ``make test-handoff-model-fails`` and ``make
virus-vectors``. This is the first build with the bench of commit 0723baf
(run record "Gate-level runs from every start") and an empty pending list.
The routed DEF has the SHA-256 of every 2.0 build,
``95183642cc668fce877f1ae7a0de027648804f863f934221978c7621f81b4bb2``, so no
figure moved and the record was not renewed.

``make signoff``::

    PASS  gatesim      24 of 24 items passed, 843 s
    PASS  drc          3 of 3 items passed, 1157 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  lvs          26 of 26 items passed, 1423 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS atrato: 31 passed; not applicable: frozen, levels, faults

Every own check of ``make signoff`` passed as in the builds before (placement
targets, skew 0.375/0.205/0.116 ns, gate enables +2.724 ns setup and +0.241
ns hold at worst, TopMetal2 spacing, scan shift of 7,938 flip-flops,
``make check-netlist-runs`` on both netlists), and each planted fault failed
as it must. The ``--release`` run::

    PASS  gatesim      24 of 24 items passed, 659 s
    PASS  drc          3 of 3 items passed, 1271 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS atrato: 31 passed; not applicable: frozen, levels, faults

``make handoff`` read every view back, with all 18 hand-off timing figures
equal to sign-off's and the timing models within 0.018 ns at slow and
0.005 ns at fast of the flat design port by port, and its manifest names
commit fbb6c32. ``make test-handoff-model-fails`` failed as it must, and
``make virus-vectors`` passed with sign-off's busy window (173,892 to
443,804 ns). Its SAIF equals that of the build of commit f56c1f4 byte for
byte, so the bench's reset from time 0 moved no activity in the window. The
clone had no uncommitted change at the end.

A build of commit 890f128 before it, with the same bench, passed every
check of ``make signoff`` up to DRC (gatesim 24 of 24, LVS 26 of 26,
mutants 2 of 2), and was stopped after 43 minutes in the longest part of
the kit's extra DRC rules (section "The kit's extra DRC rules" below).

Release 2.0 build
-----------------

We cloned the repository at commit ac9ce8e into an empty folder beside the
locked files, linked ``build`` to an empty cache folder and ran ``make
signoff SIGNOFF_ARGS=--record`` (8 threads), then ``make power-baseline``,
``make update-power-record``, ``make figures``, ``make gate-picture``,
``make ir-maps`` and ``make supply-currents``. The routed DEF has the
SHA-256 ``95183642cc668fce877f1ae7a0de027648804f863f934221978c7621f81b4bb2``.
The record, the views and the pictures were committed from this build (commit
5486a77 and later). The sign-off verdicts::

    FAIL  rebuilt      2 of 4 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        17 of 17 items passed, 213 s
    PASS  equiv        6 of 6 items passed, 318 s
    PASS  slack        60 of 60 items passed, 494 s
    PASS  coverage     3 of 3 items passed, 510 s
    PASS  clocks       21 of 21 items passed, 742 s
    OPEN  gatesim      23 of 24 items passed, 780 s
    PASS  power        5 of 5 items passed, 827 s
    PASS  rtl          7 of 7 items passed, 885 s
    PASS  ir           2 of 2 items passed, 1048 s
    PASS  mutants      2 of 2 items passed, 1529 s
    PASS  drc          3 of 3 items passed, 1632 s
    PASS  lvs          26 of 26 items passed, 1742 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL atrato (not signed off): 28 passed; failed: rebuilt; open: gatesim;

``rebuilt`` failed because the committed timing models were those of the
build of commit 03cd7df, before the reporter's gates; the views are now
those of this build. ``gatesim`` is open on its ``tool:`` row
(``signoff/pending``)::

    fail final/test=mbist_fault,sram_fault=env2 fails from seed1: BENCH FAIL bist_fail of self-test 3,
         stuck bits in 0x055 and 5: read 0x62, expected 0x75 (at 157106.2 ns, clk cycle 20947)

The own checks all passed::

    utilization at floorplan 51.99% (1324490 of 2547516 um2)
    placement targets: met
    clock skew: clk at slow_1p08V_125C, 7771 sinks, arrival 3.363 to 3.733 ns, skew 0.370 ns (limit 0.600)
    clock skew: clk at typ_1p20V_25C, 7771 sinks, arrival 2.145 to 2.345 ns, skew 0.200 ns (limit 0.600)
    clock skew: clk at fast_1p32V_m40C, 7771 sinks, arrival 1.457 to 1.573 ns, skew 0.116 ns (limit 0.600)
    gate enable slack: slow_1p08V_125C, 213 gates, worst setup +2.503 ns, worst hold +0.562 ns
    gate enable slack: fast_1p32V_m40C, 213 gates, worst setup +5.502 ns, worst hold +0.153 ns
    gate enable slack: fails as it must with a 2 ns clock
    scan chains: 7938 flops in 8 chains
    scan shift: PASS in 4 s
    netlist run: PASS '+test=mbist_fault +sram_fault=env2' on build/flow/synth/atrato_chip.v in 3 s
    netlist run: PASS '+test=mbist_fault +sram_fault=env2' on build/flow/results/ihp-sg13g2/atrato/base/6_final.v in 7 s
    netlist run: fails as it must on a netlist whose envelope RAM of pair 2 never enters its self-test
    TopMetal2 spacing: PASS
    supply currents: every compared figure within its limit

A second build from a clean clone of commit c4bc923, which holds the record
and views of the first and no flow change, ran ``make signoff`` from an
empty folder (exit 0, 46 minutes beside other work). Its routed DEF has the
same SHA-256, and its sign-off run gave the same figures::

    PASS  rebuilt      4 of 4 items passed, 0 s
    OPEN  gatesim      23 of 24 items passed, 753 s
    PASS  lvs          26 of 26 items passed, 1746 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN atrato (not signed off): 30 passed; open: gatesim; not applicable: frozen, levels, faults

On the same build, ``make handoff`` read every view back (GDS, abstract,
LVS netlist, and the hand-off netlist, SPEF and SDC in every mode at every
corner, each figure equal to sign-off's to the picosecond) and wrote its
manifest, which names commit c4bc923 with no uncommitted change; ``make
virus-vectors`` passed in 551 s and found the busy window at 173,892 to
443,804 ns, as sign-off did. The gate-level row was then tried again, first
with ``--only gatesim`` and then in a whole ``--release`` run (8 threads,
29 minutes), with the same version of the sign-off command. The same start
failed in the same way, and nothing else::

    FAIL  gatesim      23 of 24 items passed, 729 s
            fail final/test=mbist_fault,sram_fault=env2: fails from seed1: BENCH FAIL bist_fail of self-test 3,
                 stuck bits in 0x055 and 5: read 0x62, expected 0x75 (at 157106.2 ns, clk cycle 20947)
    PASS  mutants      2 of 2 items passed, 1432 s
    PASS  lvs          26 of 26 items passed, 1741 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL atrato (not signed off): 30 passed; failed: gatesim; not applicable: frozen, levels, faults

A ``--release`` run counts an open row as a failure, so release 2.0 has no
passing release run, and release 1.2 stays the signed-off release. The
timing models of this build were then read back port by port with the
scripts of commit 6eb4327 (run record "Hand-off timing against sign-off",
section Timing models against the flat design): every compared port slack
within 0.018 ns of the flat design at slow and 0.005 ns at fast.

A third build, a clean clone of commit 6eb4327 (the port-by-port read-back
of the timing models added to ``make handoff``, no flow change), ran ``make
gds``, then ``make signoff`` once the release run above had ended, then
``make handoff``, ``make test-handoff-model-fails`` and ``make
virus-vectors``, from an empty folder. The routed DEF has the same SHA-256
``95183642...81b4bb2``; the sign-off run ended as the second's did::

    OPEN  gatesim      23 of 24 items passed, 667 s
    SIGNOFF OPEN atrato (not signed off): 30 passed; open: gatesim; not applicable: frozen, levels, faults

``make signoff`` exited 0 with every own check giving the figures above.
``make handoff`` read every view back, each timing figure equal to
sign-off's, wrote a manifest naming commit 6eb4327 with no uncommitted
change, and held the timing models to the flat design::

    handoff model: atrato_chip_slow_1p08V_125C.lib at slow_1p08V_125C, 50 port slacks compared with the flat design,
         largest difference +0.018 ns (bound 0.100 ns); not compared: bist_done bist_en bist_fail[0..9] irq rst_n
    handoff model: atrato_chip_fast_1p32V_m40C.lib at fast_1p32V_m40C, 50 port slacks compared with the flat design,
         largest difference +0.005 ns (bound 0.100 ns); not compared: bist_done bist_en bist_fail[0..9] irq rst_n

``make test-handoff-model-fails`` failed the fast model replaced by the slow
one, as it must. ``make virus-vectors`` passed in 548 s with the busy
window of sign-off (173,892 to 443,804 ns), and its SAIF file equals the
second build's byte for byte. The clone had no uncommitted change at the
end.

A fourth build, a clean clone of commit f56c1f4 (the skew, clock gate
enable and placed timing checks reading sign-off's standard-cell Liberty
since commit 4741a87, no flow change), ran ``make gds``, ``make signoff``,
``make handoff``, ``make test-handoff-model-fails`` and ``make
virus-vectors`` from an empty folder (``make gds`` 12 minutes, ``make
signoff`` 30 minutes on 8 threads, beside a drc run of its own on 6
threads). The routed DEF has the same SHA-256 ``95183642...81b4bb2``, and
the sign-off run ended as the second's and third's did, with the same
figures::

    OPEN  gatesim      23 of 24 items passed, 644 s
    SIGNOFF OPEN atrato (not signed off): 30 passed; open: gatesim; not applicable: frozen, levels, faults

The own checks of ``make signoff`` passed, the skew and gate enables now on
sign-off's Liberty::

    clock skew: clk at slow_1p08V_125C, 7771 sinks, arrival 3.236 to 3.611 ns, skew 0.375 ns (limit 0.600)
    clock skew: clk at typ_1p20V_25C, 7771 sinks, arrival 2.046 to 2.251 ns, skew 0.205 ns (limit 0.600)
    clock skew: clk at fast_1p32V_m40C, 7771 sinks, arrival 1.378 to 1.494 ns, skew 0.116 ns (limit 0.600)
    gate enable slack: slow_1p08V_125C, 213 gates, worst setup +2.724 ns, worst hold +0.726 ns
    gate enable slack: fast_1p32V_m40C, 213 gates, worst setup +5.629 ns, worst hold +0.241 ns
    netlist run: PASS '+test=mbist_fault +sram_fault=env2' on build/flow/results/ihp-sg13g2/atrato/base/6_final.v in 7 s

``make handoff`` read every view back with the manifest naming commit
f56c1f4, and the timing models again within 0.018 ns at slow and 0.005 ns
at fast; ``make test-handoff-model-fails`` failed as it must; ``make
virus-vectors`` passed in 547 s with sign-off's busy window, and its SAIF
file equals the third build's byte for byte. The clone had no uncommitted
change at the end.

The kit's extra DRC rules
~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` leaves the kit's extra rules out, as a release of over
10,000 cells does. ``make drc-extra`` (since commit 67843d1) runs them with
the main rules by ``signoff/atrato_extra_drc.toml``, the level ``atrato``
with ``decks.extra_rules`` and six times the time-outs, into an out folder
of its own. In the fourth build's folder, with the clone checked out at
commit 67843d1 (the flow had nothing to redo; the routed DEF and the GDS
unchanged, GDS SHA-256 ``45c20000...3c47dc8``), on 6 threads beside
nothing else of weight, in 76 minutes::

    signoff 1.6d: atrato (block, ihp-sg13g2); logs in .../signoff/atrato-extra-drc
    PASS  drc          3 of 3 items passed, 4290 s
            note: not counted: 828 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

The deck item reads ``ran 863 KLayout rules, density`` (591 without the
extra ones), with no marker. Its longest part took 66 minutes. An earlier
run of the same settings from a scratch copy of the configuration, on the
third build (commit 6eb4327, the same DEF), gave the same result in 73
minutes.

That configuration included ``signoff/atrato.toml``, and included files
cannot override each other, so ``decks.extra_rules = false`` had been taken
out of ``signoff/atrato.toml``. Since the kit's default is to run the extra
rules, ``make signoff`` ran them from commit 67843d1 on, at the default
time-outs. This showed on the build of commit 890f128, whose DRC was still
in the longest extra part after 43 minutes when we stopped it. Commit
fbb6c32 puts the setting back, and ``make drc-extra`` now runs a copy of
``signoff/atrato.toml`` made in the build folder with the rules on, the
level's name and six times the time-outs. The settings are those of the run
above. On the release build of commit fbb6c32, after its other runs, ``make
drc-extra`` made the copy and passed in 80 minutes (76 in DRC, the rest the
GDS merge and fill that ``make gds`` repeats)::

    PASS  drc          3 of 3 items passed, 4536 s
            note: not counted: 828 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

The deck item again reads ``ran 863 KLayout rules, density``. Because
``make drc-extra`` writes the GDS again through ``make gds``, it must not run
beside another run that reads the GDS.

Regression of release 1.2
-------------------------

The bench of commit b98b336 holds the checks that release 2.0 needs, and
neither the RTL nor the layout changed. We cloned the repository at that
commit into an empty folder beside the locked files, linked ``build`` to an
empty cache folder and ran ``make signoff SIGNOFF_ARGS=--release`` (74
minutes on 8 threads, exit 0), then ``make mutants-second-draw``, ``make
power-baseline``, ``make eco-handoff`` and ``make eco-virus-vectors``. Both
routed DEFs came out byte for byte as released::

    1eba2ffc8abd815cbd8f508046fec2244c611e2386be9b2aafdbe227952dcb23  build/flow/results/ihp-sg13g2/atrato/base/6_final.def
    ebe7d1891d66eea771f9144018ac38b35eb38f1350a74e8895ed0c33758500b9  build/flow/results/ihp-sg13g2/atrato/eco1/6_final.def

The verdicts and the function group::

    PASS  bench        16 of 16 items passed, 67 s
    PASS  coverage     3 of 3 items passed, 230 s
    PASS  gatesim      22 of 22 items passed, 628 s
    PASS  mutants      2 of 2 items passed, 1148 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS atrato: 31 passed; not applicable: frozen, levels, faults
    eco: the start DEF is that of release 1.1 (SHA-256 1eba2ffc8abd815cbd8f508046fec2244c611e2386be9b2aafdbe227952dcb23)
    PASS  bench        17 of 17 items passed, 92 s
    PASS  frozen       14 of 14 items passed, 326 s
    PASS  gatesim      24 of 24 items passed, 653 s
    PASS  mutants      2 of 2 items passed, 1152 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS atrato-eco1: 32 passed; not applicable: levels, faults

The second draw (``--seed 2``, folders ``build/signoff/atrato-seed2`` and
``build/signoff/atrato-eco1-seed2``)::

    PASS  mutants      2 of 2 items passed, 186 s
    PASS  mutants      2 of 2 items passed, 181 s

Every own check of both levels passed as in the release 1.2 build. The
timing, power and IR figures of both levels equal those of the release 1.2
build, since the layouts are the same. The bench, coverage and mutant
figures are in the README and the verification notes, and the power
baseline in the run record "Power baseline of release 1.2".

Release 1.2
-----------

Release 1.2 is this build. We cloned the repository at commit 89c26a9 into
an empty folder beside the locked files, linked ``build`` to an empty cache
folder and ran ``make signoff SIGNOFF_ARGS=--release``, so that the sign-off
run of each level held the release bars. That built release 1.1 from the
frozen RTL, bench and flow, whose routed DEF came out with the SHA-256 of
the release 1.1 build, signed it off at ``atrato`` with its own checks, then
patched copies of the RTL and bench, synthesized the reference netlist, made
the ECO on the routed database, built the views of release 1.2 and signed it
off at ``atrato-eco1`` with the ECO's own checks. The whole ``make signoff``
took 70 minutes on 8 threads, and ended with exit 0.

The verdicts::

    SIGNOFF PASS atrato: 31 passed; not applicable: frozen, levels, faults
    eco: the start DEF is that of release 1.1 (SHA-256 1eba2ffc8abd815cbd8f508046fec2244c611e2386be9b2aafdbe227952dcb23)
    eco splice: wiring of 59 nets taken from the scratch routing
    PASS  frozen       14 of 14 items passed
    PASS  lvs          26 of 26 items passed, 1537 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS atrato-eco1: 32 passed; not applicable: levels, faults
    eco masks: changed Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4
    eco targets: PASS

The own checks of release 1.1 passed as in its own build (placement targets,
skew 0.336, 0.188 and 0.126 ns, TopMetal2 spacing, scan shift and its
planted faults), and so did those of release 1.2 (proof and its planted
fault, masks, new paths, skew 0.336, 0.188 and 0.126 ns with 7,710 sinks
against 0.35 ns, targets and their planted fault, scan shift). Afterwards,
on the same build, ``make eco-handoff`` took 3 minutes and read every mode
and corner back equal to sign-off, with a manifest that names commit
89c26a9 and the start DEF's SHA-256, and ``make eco-virus-vectors`` passed.
The figures are in the README and the release notes, and the ECO's in the
run record "ECO of release 1.2".

Release 1.1
-----------

Release 1.1 is this build. We cloned the repository at commit 36dc1dd into
an empty folder beside the locked files, linked ``build`` to an empty cache
folder and ran ``make signoff``. That built the layout from the RTL of
commit ea50297 through synthesis, the flow of the base with the local
Metal5 straps laid after the tree, the repair after routing, the seal ring
and the tile fill, then the committed hand-off views, and ran the sign-off
command and the own checks. The routed DEF is byte for byte the one of the
straps run on the held placement of the base (``build/fix_straps``) and of
the record build of commit cdb5f1e, whose ``make signoff
SIGNOFF_ARGS=--record`` renewed ``runs/signoff.csv`` at commit 36dc1dd. The
whole ``make signoff`` took 40 minutes on 8 threads.

The verdict::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        60 of 60 items passed, 347 s
    PASS  ir           2 of 2 items passed, 820 s
    PASS  drc          3 of 3 items passed, 1543 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: not counted: 828 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    PASS  lvs          26 of 26 items passed, 1674 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS atrato: 31 passed; not applicable: frozen, levels, faults

Every other group passed too (design, size, structure, bench, antenna,
equiv, crossings, grid, coverage, placement, parasitics, electrical,
corners, exceptions, constrained, clocks, sdc, power, gatesim, macros,
routing, rtl, mutants). The goals group held the die to the locked outline
(5,591,960 um2 against at most 5,592,000), and the record group found every
main figure equal to the record build's.

A second run on the same build with ``--release``, the release bars, held
nothing open, compared its figures with ``runs/signoff.csv`` and also ended
in a pass. It took 26 minutes::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS atrato: 31 passed; not applicable: frozen, levels, faults

Timing
------

Worst slack by mode and corner. TNS is 0 in every mode, since no endpoint
fails.

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typ
     - setup fast
     - hold slow
     - hold typ
     - hold fast
   * - func
     - +1.038 ns
     - +3.232 ns
     - +3.348 ns
     - +0.131 ns
     - +0.112 ns
     - +0.075 ns
   * - mbist
     - +1.038 ns
     - +3.232 ns
     - +3.348 ns
     - +0.131 ns
     - +0.112 ns
     - +0.075 ns
   * - shift
     - +1.467 ns
     - +3.843 ns
     - +5.011 ns
     - +0.131 ns
     - +0.112 ns
     - +0.075 ns

The own skew check on sign-off's parasitics gave 0.336, 0.188 and 0.126 ns
for the 7,708 registers and macro clock pins of ``clk`` at slow, typical and
fast, against 0.6 ns and the revision's 0.35 ns at slow. Against release
1.0, setup at slow gained 0.47 ns in ``func`` and 0.85 ns in ``shift``: the
tree is about 0.65 ns shorter, since the base is no longer placed around
straps laid before placement (``clock_tree.rst``), and hold at fast lost
15 ps.

Layout, power and IR drop
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die, core
     - 2,840 x 1,969 um, 2,099.5 x 1,228.5 um
   * - utilization
     - 51.9 % at floorplan, 54.8 % routed
   * - cells (synthesis, counted without buffers and ties)
     - 35,422, and 34,110 logic cells at sign-off, with 1,176 spare cells
   * - flip-flops, scan chains
     - 7,875 in eight chains of 984 or 985, two lockup latches
   * - global route overflow, router violations, DRC markers counted, LVS
     - 220 tracks, 0, 0, 26 of 26 items
   * - power at virus activity, typical corner
     - 86.9 mW (macros 19.4 mW, clock 16.9 mW, pads 0.5 mW)
   * - static IR drop at virus power, VDD and VSS
     - 5.44 mV (0.45 %) and 4.18 mV (0.35 %), limit 1.6 %

Static drop scales with current, so at 1.25 times virus power the rails
would drop 0.57 % and 0.44 %, against the 2 % of the specification. The
maps, hot spots, fixes and supply currents are in ``ir_hotspots.rst``.

Own checks
----------

``make signoff`` then ran the own checks on the same build. All passed:

::

    placement targets: met
    clock skew: clk at slow_1p08V_125C, 7708 sinks, arrival 2.428 to 2.765 ns, skew 0.336 ns (limit 0.600)
    clock skew: clk at typ_1p20V_25C, 7708 sinks, arrival 1.550 to 1.737 ns, skew 0.188 ns (limit 0.600)
    clock skew: clk at fast_1p32V_m40C, 7708 sinks, arrival 1.042 to 1.167 ns, skew 0.126 ns (limit 0.600)
    TopMetal2 spacing: atrato_chip, 1.590 mm2 of TopMetal2, 157 wide parts, 0 pairs under 5.0 um over 50.0 um
    scan shift: PASS in 6 s
    broken chain (swap): the trace and the shift check fail in chains 3 4 as they must
    broken chain (skip): the trace and the shift check fail in chains 6 as they must

Hand-off views and virus vectors
--------------------------------

On the same build ``make handoff`` then wrote the views into
``build/handoff/`` and read each one back (3 minutes after the views that
``make signoff`` had built)::

    handoff GDS: PASS
    handoff abstract: atrato_chip is 2840.0 x 1969.0 um, 48 pins on TopMetal2, 64 pads as in the pinout
    handoff LVS netlist: 132248 cells, supply pins by net: VDD 132192 VSS 132184 IOVDD 224 IOVSS 224
    handoff timing: func at slow_1p08V_125C, setup WNS 1.038 ns, sign-off 1.038 ns, difference +0.000 ns
    handoff timing: func at slow_1p08V_125C, hold WNS 0.131 ns, sign-off 0.131 ns, difference -0.000 ns
    handoff timing: shift at slow_1p08V_125C, setup WNS 1.467 ns, sign-off 1.467 ns, difference -0.000 ns
    handoff: every view read back, manifest in build/flow/../handoff/manifest.csv

The read-back timed the hand-off netlist with the hand-off SPEF and SDC in
every mode at every corner, and all eighteen worst setup and hold figures
equal sign-off's. Only the 44 pad-ring nets and the 924 open outputs of the
spare cells carry no parasitics. The manifest names commit 36dc1dd with no
uncommitted change.

``make virus-vectors`` then ran the bench's virus on the final netlist
(8 minutes)::

    virus vectors: PASS in 489 s, busy window 173892 to 443804 ns, in build/flow/../handoff

The VCD holds 45,493 signals and 296 million value changes over the busy
window (1.5 GB), and the SAIF the same window. The vectors are not in the
manifest, since they are written after it.

Not run or left out
-------------------

- The kit's extra DRC rules, which a release of over 10,000 cells leaves
  out. On the layout of commit dcf303b four of their six parts found nothing
  and two had not ended after 40 minutes.
- The 828 Pad.fR markers where a bond pad meets its I/O cell, which the
  command notes and does not count.
- Metal fill is in the GDS only, so the extracted parasitics leave out its
  coupling.
- Dynamic IR drop, electromigration beyond the DC estimate of the supply
  currents, and capture in scan mode.
- The revision's VSS target, missed by 0.020 mV inside its noise band
  (``ir_fixes_1_1.rst``).

Release 1.0 was the clean checkout of commit bde3c17, built and judged the
same way: SIGNOFF PASS with 30 passed, and a ``--release`` run with 31
passed. Its figures are in the release notes.
