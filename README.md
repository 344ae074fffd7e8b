# Atrato-DTW

Atrato-DTW is a streaming time-series similarity matcher in IHP SG13G2. It
takes one 12-bit vibration stream at 1 MS/s, z-normalizes every 128-sample
sliding window, screens it against six stored queries with the Keogh lower
bound, and runs dynamic time warping over a Sakoe-Chiba band of 13 cells on
the windows that survive. Matches leave as 8-byte records on the result bus,
and an SPI port loads the queries, envelopes and thresholds. The chip runs
its core at 133 MHz and is laid out flat with its 64-pad ring and eight SRAM
macros.

![Routed layout](doc/figures/atrato_routed.png)

The picture shows the routed chip of release 2.4 (bond pads, macros, power
grid and signal wiring). `make figures` makes it from the routed DEF with
`scripts/layout_picture.py`.

Release 2.4 repairs the diagonal sums of the candidate queue's tie-break,
in a new set of all masks with the pinout and outline of 2.3: a noisy copy
of a stored query whose sum, like those of the windows of equal key before
it, is 127 or more is now reported (`runs/repairs_2_4.rst`). Equal keys of
a run are told apart by the smallest diagonal distance over the lanes of
the pass mask, each lane's sum exact in 16 bits. The reset pins of
flip-flops without a reset share their tie cells, eight to a tie, so that
the outline holds the wider sums. 219 clock gates drive 7,163 of the 8,244
`clk` flip-flops. The die is 2,840 x 1,969 um. **Release 2.4 is signed
off**: a clean build of commit cd0f519 ended in SIGNOFF PASS and passed a
`--release` run (section "What is closed and what is open"). Release 2.3 is
built from commit 28e47a7, release 2.2 from d469db3, release 2.1 from
b44c98a, release 2.0 from fbb6c32, release 1.2 from 89c26a9, release 1.1
from 36dc1dd and release 1.0 from bde3c17 (`doc/release_notes.rst`). The
integration notes for the board, the firmware, the test floor and the
integrator are in `doc/integration.rst`.

## Targets and results

The layout and the figures below come from the release build: a clean
clone of commit cd0f519 built from an empty folder with `make gds` and
`make signoff SIGNOFF_ARGS=--record`, then a `--release` run on the same
build at commit baabe85, which adds the renewed record, and `make
handoff`, `make virus-vectors` and `make power-baseline` (routed DEF
SHA-256 `fb32a952ccfe6daccf11b58a50a219b2d79284bf621dcdf360ac4d50e13d9add`). The
targets are those of release 2.0.

| target | limit | release 2.4 |
|---|---|---|
| core clock, setup at slow (1.08 V, 125 C), 5% OCV, 0.25 ns uncertainty | 7.5 ns; 2.0 at least +0.75 ns in func and mbist, +1.0 ns in shift | func and mbist WNS +0.846 ns, shift +1.889 ns, TNS 0 |
| setup at typical and fast | 7.5 ns | func and mbist +3.305 and +3.413 ns, shift +4.079 and +5.121 ns |
| hold at slow, typical and fast | 0 | +0.144, +0.087 and +0.022 ns |
| clock gate enables, setup and hold, every corner (`make check-gate-enables`) | met | 219 gates; worst setup +2.060 ns (slow), worst hold +0.188 ns (fast) |
| core clock skew, registers and macro pins (`make check-clock-skew`) | 0.6 ns; 2.0 at most 0.45 ns at slow | 0.412 ns slow, 0.217 ns typical, 0.121 ns fast, 8,167 sinks, gated and free |
| SPI inputs from the falling `spi_sck` edge, 20 ns input delay | met | `spi_mosi` setup +5.36 ns, `spi_csn` recovery +4.97 ns (worst corner) |
| static IR drop on the virus run's busy window | 1.6% per rail | VDD 0.425% (5.10 mV), VSS 0.354% (4.24 mV) |
| power, busy window of the virus run, typical | (computed) | 93.128 mW by sign-off; 92.637 mW by the project's script (-0.53%) |
| power, idle stream (64 samples at 1 MS/s, pruning on, no candidate) | 2.0 at most 55.4 mW | 55.056 mW by the project's script |
| DTW cycles per candidate | at most 1,664 | 1,664 (bench `+test=virus`) |
| sample overruns at 1 MS/s | 0 | 0 |
| cells | about 33,000; ceiling 99,000 | 36,985 at synthesis, 36,003 logic cells at sign-off, 219 clock gates among them, 1,176 spare cells |
| utilization | 52% at start | 52.20% at floorplan in the outline of the RTL freeze (`doc/floorplan.rst`), 57.1% routed |
| die, core | die at most 5,592,000 um2 | 2,840 x 1,969 um (5,591,960 um2), core 2,099.5 x 1,228.5 um, 64 pads |
| global route overflow | none | **unmet**: 80 tracks over the adjusted capacity on 73 edges, against 127 in release 2.3 (`runs/layout_2_4.rst`) |
| router violations, antennas | 0 | 0, pass |
| DRC | clean | 0 markers counted (main rules and density); with the kit's extra rules (`make drc-extra`) no marker in 863 rules |
| LVS | clean | 26 of 26 items pass |
| bench, coverage, mutants | pass | 12 runs pass; lines 99.3%, branches 98.3%; mutants 27 of 30 and 17 of 20 in control (`--seed 2`: 27 of 30 and 14 of 20); `make test-wide-core` passes |
| gate-level simulation | pass | 24 of 24; `make check-netlist-runs` passes on both netlists |
| lockstep with release 1.2 and its repairs (`make lockstep`) | no difference | 12 of 12 runs, 794 registers and memory words, no difference outside the allowed row buffer entries |
| equivalence, RTL against layout | proved | equiv and rtl pass, with `scan_en` and `test_mode` at 0; `make equiv` proves the placed netlist equal to the RTL |
| scan | 8 chains, flushed | 8,334 flip-flops in chains of 1,042 and 1,041, shifted through the gates and flushed (`make check-scan-shift`) |

The sign-off command also reports a `clock_skew_ns` figure, which it does not
hold to a limit and which counts the clock gates' pins, a tree level above
the registers. The core skew of the specification is the spread of the
`clk` arrivals at the registers and macro clock pins, which `make
check-clock-skew` measures.

### Release 2.4 against release 1.2

Both releases are measured on the same windows by the project's script, on
the routed netlist with sign-off's typical parasitics (`make
power-baseline`). Release 1.2's figures come from its regression build
(commit b98b336) and the run record "Busy-window power and IR drop of
releases 1.1 and 1.2".

| window or figure | release 1.2 | release 2.4 | target | |
|---|---|---|---|---|
| virus busy window (`FIGURE virus_busy_from_ns` to `virus_busy_to_ns`) | 107.224 mW | 92.637 mW (-13.6%) | at least 12% lower | met |
| idle stream (`FIGURE idle_from_ns` to `idle_to_ns`) | 92.412 mW | 55.056 mW (-40.42%) | at least 40% lower | met, by 0.391 mW |
| busy window above the idle stream | yes | yes | yes | met |
| sign-off `power_mw`, and the script against it | 107.652 mW (1.1 layout; script -0.40%) | 93.128 mW (script -0.53%) | within 2% | met |
| flip-flops, busy / idle | 51.157 / 46.534 mW | 37.807 / 16.859 mW | | |
| clock buffers, busy / idle | 16.912 / 16.912 mW | 14.873 / 9.285 mW | | |
| macros, busy / idle | 32.045 / 24.180 mW | 32.002 / 24.180 mW | | |
| logic and pads, busy / idle | 7.110 / 4.786 mW | 7.955 / 4.732 mW | | |

The power record of release 2.4 (`runs/power_2_4.rst`) gives each class,
each macro instance and each clock gate with its duty and power in both
windows (`runs/power_2_4_banks.csv`). Against release 2.3 (92.765 and
55.370 mW) the clock buffers take 0.5 and 0.2 mW less, with 2,604 `clk`
tree buffers against 2,615 (run record "Layout of release 2.4"). The gates'
placement is `doc/figures/clock_gates.png` (gates red, flip-flops behind
gates blue, free flip-flops grey), and the IR maps of the busy window are
`doc/figures/ir_vdd.png` and `doc/figures/ir_vss.png`.

### Earlier releases

Release 2.3 (commit 28e47a7) repaired a near copy lost where its lane was
not the lowest alive, and was signed off with SIGNOFF PASS and a passing
`--release` run on a clean build; its sums saturated at 127, the fault that
release 2.4 repairs. Release 2.2 (commit d469db3) repaired an exact copy
lost where a lower lane shares its pass mask and the distance of lanes 8
and 9 of a 10-lane core, and was signed off the same way. Release 2.1
(commit b44c98a) repaired four faults of release 2.0 at the pins and its SPI
input constraints, and was signed off the same way. Release 2.0 (commit
fbb6c32) gated the `clk` domain. Their figures are in
`doc/release_notes.rst` and `runs/signoff_final.rst`.

Release 1.2 (commit 89c26a9) was signed off at two levels, `atrato` for
release 1.1 and `atrato-eco1` for its metal-only ECO, each with SIGNOFF PASS
and a passing `--release` run; release 1.1 was built from commit 36dc1dd and
release 1.0 from commit bde3c17. Their figures, the targets of each release
and how to build them are in `doc/release_notes.rst` and
`runs/signoff_final.rst`. Their power and IR drop were signed off on the
whole virus run; on its busy window they are 107.652 mW and VDD 0.550%, VSS
0.430%, within the IR limit (the correction in the release notes). Their
gate-level runs passed from sign-off's starts, but their bench fails
`mbist_fault` from some other starts on their netlists too, a fault of the
bench's judgement before the reset that no pin of the chip sees (release
notes, section "The bench change and releases 1.0 to 1.2").

## What is closed and what is open

Release 2.4 is signed off. The build of commit cd0f519, a clean clone built
from an empty folder, ran `make signoff SIGNOFF_ARGS=--record`: SIGNOFF PASS
with 30 checks passed (frozen, levels, faults and record not applicable),
`rebuilt` 4 of 4, and every own check passed. A `--release` run on the same
build at commit baabe85, with the renewed record, ended in SIGNOFF PASS with
31 checks passed, `record` 21 of 21. `signoff/pending` is empty. `make
handoff` and `make virus-vectors` passed on it, with the views equal to the
committed ones in `views/`, every hand-off timing figure equal to sign-off's,
and each timing model within 0.006 ns of the flat design port by port.
Every target of release 2.0 is met on the layout of 2.4, but for the global
route overflow below.

Closed:

- The repair of release 2.4 (`runs/repairs_2_4.rst`), with tests that
  failed on the RTL of commit 05d2334 and pass now: noisy copies whose
  diagonal sums, and those of the windows of equal key held before them,
  are all 127 or more, in `shared_mask` (the `flat` run; `shared_sum3` in
  bank 1, `shared_sum5` in bank 0) and in `make test-wide-core`
  (`wide_sum8` in bank 0, `wide_sum9` on lane 9 in bank 1). The
  specification and the interface note give the rule in the sections
  Candidate queue, Diagonal distance and Candidate selection.
- The repair of release 2.3 (`runs/repairs_2_3.rst`): near copies of
  `shared_mask` beside a noisy, shifted copy on a lower lane of its mask,
  and beside a lower lane alive in no mask, each in both lane orders, the
  same on lanes 6 to 9 of `atrato_core` at 10 lanes, and `held_kept` (in
  the `select` run), which holds the distance stored for a held window
  through verdicts that are not fresh.
- The repairs of release 2.2 (`runs/repairs_2_2.rst`): `shared_mask` with
  exact copies on lanes 0, 3, 4 and 5 and three exact windows in one run,
  and exact and noisy copies on lanes 8 and 9 of the 10-lane core.
- The repairs of release 2.1 (`runs/repairs_2_1.rst`): `exact_copy`,
  `bank_run`, `drain_edge`, `spi_reset` and `held_distance`, and the SPI
  inputs timed from the falling `spi_sck` edge.
- The lockstep check compares the RTL with release 1.2 carrying the
  repairs of 2.1 to 2.4 (`tests/cases/lockstep_repairs.patch`), so it
  allows exactly the repaired differences.
- The layout of 2.4 (`runs/layout_2_4.rst`) comes from the flow of 2.2
  with one step more: the reset pins of flip-flops without a reset share
  their ties, eight to a tie. In that flow (`runs/layout_2_2.rst`) the
  floorplan holds the outline of the RTL freeze, the tree builder's bound is 0.3 ns, and the
  final stage gives drive 4 to the weak tree buffers of `clk` leaves that
  arrive more than 0.42 ns after the earliest register, repairs setup to a
  margin of 0.8 ns, and routes again every signal net with a via cut side
  by side less than 0.225 um from another net's, because the sign-off
  extraction reads two cuts at the kit's minimum space of 0.22 um as one
  contact.
- The lock: the limits with the busy-window power workload and the bench of
  release 1.2 with its patch folded in; one level again, the ECO level of
  1.2 and its patches gone from main (they build from commit 89c26a9). The
  bench is no longer locked.
- The gate-level start: `rst_n` is low from time 0 and the bench's SRAM
  models change no state for pin edges within time 0, so a self-test
  counts only from the chip's first reset, and `make
  test-fault-schedule-fails` (in CI) shows a self-test that misses its
  scheduled failure failing (`runs/gatesim_starts.rst`).
- The busy-window baseline of releases 1.1 and 1.2 and the correction in
  their release notes (run record "Busy-window power and IR drop of
  releases 1.1 and 1.2").
- Clock gates in the RTL: 219 gates of 8 to 96 flip-flops over 7,163 of the
  8,244 `clk` flip-flops (86.9%), each open in every cycle in which one of
  its registers may change (specification, section Units). Pulse
  registers, state machines and their counters, `CTRL.run` and
  `CTRL.clear` stay free. The bench passes on the RTL and on both
  netlists.
- The flow with the gates: each placed at its bank's sinks, the tree built
  through them with skew measured over all sinks, the if_clk and spi_sck
  trees held within 0.15 ns of clk's register median, delay buffers on the
  macro clock branches and the scan lockup latches, Metal1 obstructions
  along the SRAM outlines (M1.e), the local Metal5 straps placed from 2.0's
  own map on the busy window (`runs/ir_fixes_2_0.rst`), the floorplan
  derived from the synthesized area within the outline (`doc/floorplan.rst`).
- The hand-off: `make handoff` and `make virus-vectors` on the clean build
  of commit cd0f519, as on the clean builds of 2.0 to 2.3 before it, each
  timing model written in a session of its own corner and held to the flat
  design port by port (`runs/handoff_timing.rst`).
- The own timing checks on sign-off's standard-cell Liberty (run record
  "Clock tree of release 2.0").
- 84 groups of spare cells as in release 1.1. No group holds a clock gate:
  a metal-only fix that needed one would have to take its clock from a leaf
  of the tree and cut a bank of registers from their leaf nets, which moves
  the tree's balance by more than a spare buffer can restore, while the
  fixes planned for spares are logic changes whose registers keep their
  clocks.

Unmet, left out or not done:

- Global routing ends 80 tracks over the adjusted capacity on 73 edges,
  where the plan asked for none before detailed routing, against 127 in
  release 2.3 and 49 in release 2.1 (`doc/figures/global_route_2_4.png`).
  Detailed routing ended with no violation. No cure was tried on this
  layout; those tried on 2.1 are in `runs/layout_2_1.rst`.
- Equal diagonal sums of two windows of a run are not aimed at by a test;
  the closest pair in the streams is 128 against 129. The tie cells of the
  reset pins are grouped by name, not by place.
- The sign-off extraction joins two via cuts side by side at the kit's
  minimum space (0.22 um, legal and DRC clean) into one contact. The final
  stage keeps signal cuts of two nets at least 0.225 um apart side by side,
  so LVS reads the layout as drawn; cuts of one net and the power grid's
  are not moved.
- Surviving mutants of the default draw and of `--seed 2` are answered in
  `doc/verification.rst`.
- The lockstep check starts every register at 0, samples once a cycle
  without delays, compares datapath registers only where the hand-written
  rules say they are consumed, and does not compare the registers that are
  new in 2.0. The repairs it compares against are ported by hand onto the
  release 1.2 RTL.
- The repairs other than the tie-break are shown by one directed test each;
  no random test aims at them.
- The bench's twelve runs take 60 s together in sign-off's simulator on
  the release build, against the 40 s above which sign-off notes that its
  gate-level and mutant checks slow down (44 to 47 s in release 2.3, before
  the sum streams).
- `make signoff` leaves the kit's extra DRC rules out, as a release of over
  10,000 cells does; `make drc-extra` runs them alone (55 minutes) and
  passed on the release build, 863 rules with no marker
  (`runs/signoff_final.rst`). The 828
  Pad.fR markers where a bond pad meets its I/O cell are noted by the
  sign-off command and not counted.
- No ECO or metal-change script stands in the tree. Releases 2.3 and 2.4
  are new layouts of all layers and needed none, and the metal-only ECO of
  release 1.2 builds from its own commit 89c26a9.
- Scan capture is neither simulated nor timed, and there are no ATPG
  patterns. Dynamic IR drop is not analysed, decaps are not placed, and
  electromigration is only a DC estimate of the supply currents against the
  kit's limits (`make supply-currents`). The kit gives no current limit for
  its pads.
- The local straps are placed from the hot bins of the layout of commit
  98cef1e, as in release 2.0 (`runs/ir_fixes_2_0.rst`). They were not
  placed again from a map of the layout of 2.4, whose drop is 0.425% and
  0.354% against the limit of 1.6%.
- The power script counts no glitches, as sign-off's own check does not, and
  the gate and bank duty is counted on the RTL.
- The hand-off SPEF comes from one nominal rule set with its capacitance
  scaled for the slow and fast corners, and the timing models leave out the
  exceptions that name `-through` or `-to` points. The models are held to
  the flat design port by port in `func` at their own corners only, and the
  ports that `set_max_delay -ignore_clock_latency` bounds are not compared.
- Metal fill is in the GDS only, so the parasitics leave out its coupling.
  It was not extracted. With every capacitance of the SPEF 10% and 20%
  higher (`make capacitance-margin`, a bound by scaling), setup at slow in
  `func` is +0.626 and +0.408 ns, under the +0.75 ns target of release 2.0
  though above zero, and hold at fast +0.029 and +0.036 ns on the release
  build (`runs/capacitance_margin.rst`). Release 2.1 kept +0.886 ns at 20%.
- The faults that no test at the pins can show, and the cases the bench
  does not aim at, are in `doc/verification.rst` under "Not covered".

The design is flat, so flat timing across a hierarchy does not apply.

Own checks beside the sign-off command: the four-state reset simulation
(`make fourstate`), the lockstep check (`make lockstep`), equivalence of
the placed netlist (`make equiv`), the proof of the `irq` register (`make
irq-proof`), the placement and scan targets (`make check-global-placement`,
`make check-placement`), clock skew per corner (`make check-clock-skew`),
the clock gate enables per corner (`make check-gate-enables`), TopMetal2
spacing (`make check-topmetal2`), the scan shift through every chain of the
final netlist (`make check-scan-shift`), the self-test run of both netlists
in four states (`make check-netlist-runs`), the IR maps (`make ir-maps`),
the supply currents (`make supply-currents`), the read-back of the hand-off
views with the timing models held to the flat design port by port (`make
handoff`), the timing with scaled capacitance (`make capacitance-margin`,
a report with no target), and the power of named bench windows (`make
power-baseline`, held to sign-off's `power_mw` within 2%), with the clock
gate model bench (`make test-cell-models`). Each is shown failing once on a
planted bad input (`make test-checks test-equiv-fails test-fourstate-fails
test-lockstep-fails test-irq-proof-fails test-layout-checks
test-scan-shift-fails test-gate-enables-fails test-netlist-runs-fails
test-ir-map-fails test-supply-currents-fails test-handoff-fails
test-handoff-timing-fails test-handoff-model-fails test-virus-vectors-fails test-power-window-fails
test-cell-models test-spef-scale-fails test-fault-schedule-fails`).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; top `atrato_chip`, core `atrato_core`, clock gate `atrato_clock_gate` |
| tb/ | self-checking chip testbench, which also takes a 10-lane core with `WIDE_CORE` defined, and the bench's SRAM models |
| model/ | bit-exact reference model, its tests and the case generator |
| tests/cases/ | generated bench cases and their generators, the checks' bad inputs, the lockstep rules and faults, and the release 1.2 RTL that the lockstep check runs beside `rtl/` (`tests/cases/lockstep_reference`, generated by `make lockstep-reference`) with the repairs of releases 2.1 to 2.4 (`tests/cases/lockstep_repairs.patch`) |
| formal/ | the proof of the `irq` register |
| constraints/ | SDC by mode |
| flow/ | floorplan, pad ring, power grid, scan, clock gate placement and layout scripts |
| scripts/ | own checks, the lockstep generator, the power scripts and the pictures |
| tools/ | synthesis script, make include, tool scripts and versions (see tools/README.rst) |
| signoff/ | sign-off configuration (`atrato.toml`, of which `make drc-extra` runs a copy with the kit's extra DRC rules), locked limits and the pending list |
| views/ | committed hand-off views of the current layout: die LEF, timing models at slow and fast, pinout (generated by `make update-views`); views/release_1_2/ those of release 1.2 |
| doc/ | specification, interface, floorplan, verification, integration notes, design review, release notes |
| runs/ | run table and run records |

## Running

The project needs the tools of tools/README.rst, OpenROAD-flow-scripts
(`FLOW_HOME`), the IHP SG13G2 PDK (`PDK_ROOT`), Python 3 with pytest, and
the `signoff` command, which is the project's sign-off. The IR maps also
need Pillow.

The test command, which CI runs through `.ci/run`:

```sh
make ci
```

It runs the model tests, the function group of sign-off (lock, design,
bench, coverage, mutants), the planted self-test that misses its scheduled
stuck bits, the proof of the `irq` register and its planted fault, the
lockstep check against release 1.2 with the repairs and its seeded faults,
the testbench's tie-break test on a 10-lane core (`make test-wide-core`), the
clock gate model bench, the four-state reset check, the planted faults of
the IR map and of the supply current report, the flow through global
placement with the floorplan, scan and constraint checks, the equivalence of
the placed netlist with the RTL, and the early sign-off of the placed
design.

Other targets: `make synth`, `make place`, `make gds`, and `make signoff`,
which builds the layout, the committed views and the whole sign-off run
with the own checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`,
`SIGNOFF_ARGS=--release` holds the run to the release bars). After it,
`make handoff` builds the hand-off views into `build/handoff/`, `make
virus-vectors` the virus vectors of the final netlist, `make
mutants-second-draw` the mutant check on the draw of `--seed 2`, `make
drc-extra` the kit's extra DRC rules (about an hour), `make
capacitance-margin` the timing with every capacitance 10% and 20% higher,
and `make
power-baseline` the power of the busy virus window and of the idle stream
by the project's own script with the duty of every clock gate and register
bank (`make update-power-record` copies the table into `runs/`). `make
figures`, `make gate-picture` and `make ir-maps` draw the pictures of
`doc/figures/`, and `scripts/congestion_picture.py` that of the global
route overflow. `scripts/gatesim_starts.py` runs sign-off's gate-level runs
again from more random starts through the repeat files of a `gatesim` run.
