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

The picture shows the routed chip of release 2.0 (bond pads, macros, power
grid and signal wiring). `make figures` makes it from the routed DEF with
`scripts/layout_picture.py`.

Release 2.0 gates the `clk` domain, as a new set of all masks with the
pinout and the function of release 1.2. 213 clock gates, the kit's
latch-based gate with a test enable, open on the activity of their units
and drive 6,784 of the 7,848 `clk` flip-flops; `scan_en` opens every one of
them. The die is 2,840 x 1,954 um. **Release 2.0 is signed off**: a clean
build of commit fbb6c32 ended in SIGNOFF PASS and passed a `--release` run
(section "What is closed and what is open"). Release 1.2 is built from
commit 89c26a9, release 1.1 from 36dc1dd and release 1.0 from bde3c17
(`doc/release_notes.rst`, which also corrects the power and IR drop of
releases 1.1 and 1.2 to the busy window of the virus run). The integration notes for the board, the firmware, the test
floor and the integrator are in `doc/integration.rst`.

## Targets and results

The layout and the figures below come from the build of commit ac9ce8e, a
clean clone built from an empty folder with `make signoff
SIGNOFF_ARGS=--record`, then `make power-baseline`. Four more clean builds,
of commits c4bc923, 6eb4327, f56c1f4 and fbb6c32, gave the same routed DEF
(SHA-256 `95183642cc668fce877f1ae7a0de027648804f863f934221978c7621f81b4bb2`)
and the same figures. The build of commit fbb6c32, with the changed bench
and the kit's extra DRC rules left out of `make signoff` again, is the
release build: SIGNOFF PASS, a passing `--release` run, `make handoff` and
`make virus-vectors` (`runs/signoff_final.rst`).
The skew and clock gate enable rows come from the build of commit f56c1f4,
the first in which those checks read sign-off's standard-cell Liberty (the
platform's revision 0.1.3, run record "Clock tree of release 2.0").

| target | limit | release 2.0 |
|---|---|---|
| core clock, setup at slow (1.08 V, 125 C), 5% OCV, 0.25 ns uncertainty | 7.5 ns; 2.0 at least +0.75 ns in func and mbist, +1.0 ns in shift | func and mbist WNS +1.119 ns, shift +1.489 ns, TNS 0 |
| setup at typical and fast | 7.5 ns | func and mbist +3.307 and +3.407 ns, shift +3.756 and +5.029 ns |
| hold at slow, typical and fast | 0 | +0.238, +0.146 and +0.078 ns |
| clock gate enables, setup and hold, every corner (`make check-gate-enables`, sign-off's Liberty, build of commit f56c1f4) | met | 213 gates; worst setup +2.724 ns (slow), worst hold +0.241 ns (fast) |
| core clock skew, registers and macro pins (`make check-clock-skew`, sign-off's Liberty, build of commit f56c1f4) | 0.6 ns; 2.0 at most 0.45 ns at slow | 0.375 ns slow, 0.205 ns typical, 0.116 ns fast, 7,771 sinks, gated and free |
| static IR drop on the virus run's busy window | 1.6% per rail | VDD 0.460% (5.52 mV), VSS 0.356% (4.27 mV) |
| power, busy window of the virus run, typical | (computed) | 92.143 mW by sign-off; 91.688 mW by the project's script (-0.49%) |
| power, idle stream (64 samples at 1 MS/s, pruning on, no candidate) | 2.0 at most 55.4 mW | 55.067 mW by the project's script |
| DTW cycles per candidate | at most 1,664 | 1,664 (bench `+test=virus`) |
| sample overruns at 1 MS/s | 0 | 0 |
| cells | about 33,000; ceiling 99,000 | 32,745 at synthesis, 31,823 logic cells at sign-off, 213 clock gates among them, 1,176 spare cells |
| utilization | 52% at start | 51.99% at floorplan, 55.3% routed |
| die, core | die at most 5,592,000 um2 | 2,840 x 1,954 um (5,549,360 um2), core 2,099.5 x 1,213.4 um, 64 pads |
| global route overflow | none | **unmet**: 101 tracks over the adjusted capacity on 77 edges, 36 of them at the south end of the channel between the query SRAMs of pairs 0 and 1 (`runs/global_route_2_0.rst`) |
| router violations, antennas | 0 | 0, pass |
| DRC | clean | 0 markers counted (main rules and density); with the kit's extra rules (`make drc-extra`, fourth build and release build) no marker in 863 rules |
| LVS | clean | 26 of 26 items pass |
| bench, coverage, mutants | pass | 12 runs pass; lines 99.3%, branches 98.2%; mutants 27 of 30 and 18 of 20 in control (`--seed 2`: 27 of 30 and 14 of 20) |
| gate-level simulation | pass | 24 of 24 (build of commit fbb6c32); every run passes from 40 more random starts and all ones on both netlists (`runs/gatesim_starts.rst`); `make check-netlist-runs` passes on both netlists |
| lockstep with release 1.2 (`make lockstep`) | no difference | 12 of 12 runs, 764 registers and memory words, no difference outside the allowed row buffer entries |
| equivalence, RTL against layout | proved | equiv and rtl pass, with `scan_en` and `test_mode` at 0; `make equiv` proves the placed netlist equal to the RTL |
| scan | 8 chains, flushed | 7,938 flip-flops in chains of 992 and 993, shifted through the gates and flushed (`make check-scan-shift`) |

The sign-off command also reports a `clock_skew_ns` figure of 1.43 ns, which
it does not hold to a limit and which counts the clock gates' pins, a tree
level above the registers. The core skew of the specification is the spread
of the `clk` arrivals at the registers and macro clock pins, which `make
check-clock-skew` measures.

### Release 2.0 against release 1.2

Both releases are measured on the same windows by the project's script, on
the routed netlist with sign-off's typical parasitics (`make
power-baseline`). Release 1.2's figures come from its regression build
(commit b98b336) and the run record "Busy-window power and IR drop of
releases 1.1 and 1.2".

| window or figure | release 1.2 | release 2.0 | target | |
|---|---|---|---|---|
| virus busy window (`FIGURE virus_busy_from_ns` to `virus_busy_to_ns`) | 107.224 mW | 91.688 mW (-14.5%) | at least 12% lower | met |
| idle stream (`FIGURE idle_from_ns` to `idle_to_ns`) | 92.412 mW | 55.067 mW (-40.4%) | at least 40% lower | met |
| busy window above the idle stream | yes | yes | yes | met |
| sign-off `power_mw`, and the script against it | 107.652 mW (1.1 layout; script -0.40%) | 92.143 mW (script -0.49%) | within 2% | met |
| flip-flops, busy / idle | 51.157 / 46.534 mW | 37.594 / 16.562 mW | | |
| clock buffers, busy / idle | 16.912 / 16.912 mW | 14.776 / 9.390 mW | | |
| macros, busy / idle | 32.045 / 24.180 mW | 32.002 / 24.180 mW | | |
| logic and pads, busy / idle | 7.110 / 4.786 mW | 7.316 / 4.935 mW | | |

The power record of release 2.0 (`runs/power_2_0.rst`) gives each macro
instance and each clock gate with its duty and power in both windows
(`runs/power_2_0_banks.csv`). The gates' placement is
`doc/figures/clock_gates.png` (gates red, flip-flops behind gates blue,
free flip-flops grey), and the IR maps of the busy window are
`doc/figures/ir_vdd.png` and `doc/figures/ir_vss.png`.

### Earlier releases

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

Release 2.0 is signed off. The build of commit fbb6c32, a clean clone built
from an empty folder, ran `make signoff`: SIGNOFF PASS with 31 checks
passed (frozen, levels and faults not applicable), `rebuilt` 4 of 4 and
`record` 21 of 21, and every own check passed. A `--release` run on the same
build also ended in SIGNOFF PASS with 31 checks passed. `signoff/pending`
is empty. `make
handoff` and `make virus-vectors` passed on it, with the views equal to the
committed ones in `views/`, every hand-off timing figure equal to
sign-off's, and each timing model within 0.018 ns of the flat design port
by port. Every target of release 2.0 against release 1.2 is met (tables
above), but for the global route overflow below.

Closed:

- The lock: the limits with the busy-window power workload and the bench of
  release 1.2 with its patch folded in; one level again, the ECO level of
  1.2 and its patches gone from main (they build from commit 89c26a9). The
  bench is no longer locked.
- The gate-level start: `rst_n` is low from time 0 and the bench's SRAM
  models change no state for pin edges within time 0, so a self-test
  counts only from the chip's first reset. Before, `mbist_fault` failed on
  the final netlist from sign-off's first random start (35 of 41 starts
  passed): the command's netlist model loads a flip-flop with an
  asynchronous reset at power-on, so `A_BIST_EN` rose at time 0, and the
  models counted it. Now every run passes from 41 starts on the synthesized
  and final netlists of 2.0 and the final netlist of 1.2, and `make
  test-fault-schedule-fails` (in CI) shows a self-test that misses its
  scheduled failure failing (`runs/gatesim_starts.rst`). The `tool:` row
  is gone.
- The busy-window baseline of releases 1.1 and 1.2 and the correction in
  their release notes (run record "Busy-window power and IR drop of
  releases 1.1 and 1.2").
- Clock gates in the RTL: 213 gates of 8 to 64 flip-flops over 6,784 of the
  7,848 `clk` flip-flops (86.4%), each open in every cycle in which one of
  its registers may change (specification, section Units). Pulse
  registers, state machines and their counters, `CTRL.run` and
  `CTRL.clear` stay free. The bench passes on the RTL and on both
  netlists.
- The lockstep check against release 1.2 (`make lockstep`, in CI), which
  fails on the three seeded faults of the plan review.
- The flow with the gates: each placed at its bank's sinks, the tree built
  through them with skew measured over all sinks, the spi_sck tree held
  1.0 ns short of clk's so that the hold delay on spi_mosi fits its bound in
  shift mode, delay buffers on the scan lockup latches, Metal1 obstructions
  along the SRAM outlines (M1.e), the local Metal5 straps placed again from
  2.0's own map on the busy window (`runs/ir_fixes_2_0.rst`), the floorplan
  derived again from the synthesized area (`doc/floorplan.rst`).
- The hand-off of 2.0: `make handoff` and `make virus-vectors` on clean
  builds of commits c4bc923, 6eb4327, f56c1f4 and fbb6c32, each timing model written in a
  session of its own corner and held to the flat design port by port
  (`runs/handoff_timing.rst`).
- The kit's extra DRC rules on the routed chip (`make drc-extra`, 863
  rules, no marker, on the fourth build and again on the release build with
  the configuration copy of commit fbb6c32) and the own timing checks on
  sign-off's standard-cell Liberty, on the fourth build (`runs/signoff_final.rst`, run record "Clock
  tree of release 2.0").
- 84 groups of spare cells as in release 1.1. No group holds a clock gate:
  a metal-only fix that needed one would have to take its clock from a leaf
  of the tree and cut a bank of registers from their leaf nets, which moves
  the tree's balance by more than a spare buffer can restore, while the
  fixes planned for spares are logic changes whose registers keep their
  clocks.

Unmet, left out or not done:

- Global routing ends 101 tracks over the adjusted capacity on 77 edges,
  where the plan asked for none before detailed routing. 36 tracks lie at
  the south end of the channel between the query SRAMs of pairs 0 and 1,
  whose count stops while its wires still run vertically, and most of the
  rest are single Metal1 tracks over the logic. Detailed routing ended with
  no violation and no detour (`runs/global_route_2_0.rst`, with
  `doc/figures/global_route_2_0.png`). The layout of 2.0 was not changed
  for it, and its cure belongs to the next layout.
- Surviving mutants of the default draw and of `--seed 2` are answered in
  `doc/verification.rst`. Both draws were run again with the changed bench:
  the same mutants survive (27 of 30 and 18 of 20; 27 of 30 and 14 of 20),
  so there is no new catch. None can be reached by a test at the pins
  within the bench's run time, so none gained a check.
- The lockstep check starts every register at 0, samples once a cycle
  without delays, compares datapath registers only where the hand-written
  rules say they are consumed, and does not compare the registers that are
  new in 2.0.
- `make signoff` leaves the kit's extra DRC rules out, as a release of over
  10,000 cells does; `make drc-extra` runs them alone (76 minutes) and
  passed on the fourth build, 863 rules with no marker
  (`runs/signoff_final.rst`). The 828 Pad.fR markers where a bond pad meets
  its I/O cell are noted by the sign-off command and not counted.
- Scan capture is neither simulated nor timed, and there are no ATPG
  patterns. Dynamic IR drop is not analysed, decaps are not placed, and
  electromigration is only a DC estimate of the supply currents against the
  kit's limits (`make supply-currents`, every compared figure within its
  limit). The kit gives no current limit for its pads.
- The local straps were placed from the hot bins of the layout of commit
  98cef1e, whose RTL differs from the final one in the reporter's gates and
  the packed arrays. On the final RTL (the released layout routed again
  from its clock tree without them) they take the VDD peak down by 0.49 mV and raise the
  VSS peak by 0.06 mV; that layout's VDD hot bins are among the committed
  ones and its VSS bins mark no single spot, so the straps were not placed
  again. The VDD straps alone gave 0.04 mV less on VDD and 0.14 mV less on
  VSS, with 0.05 ns less setup in `shift` and 0.017 ns less hold, all of
  the size that routing alone moves; the released set was kept
  (`runs/ir_fixes_2_0.rst`).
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
  `func` is +1.050 and +0.894 ns and hold at fast +0.095 and +0.100 ns
  (`runs/capacitance_margin.rst`).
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
| tb/ | self-checking chip testbench and the bench's SRAM models |
| model/ | bit-exact reference model, its tests and the case generator |
| tests/cases/ | generated bench cases, the checks' bad inputs, the lockstep rules and faults, and the release 1.2 RTL that the lockstep check runs beside `rtl/` (`tests/cases/lockstep_reference`, generated by `make lockstep-reference`) |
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
stuck bits, the proof of the `irq` register and its planted fault, the lockstep check against release 1.2 and its seeded faults, the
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
drc-extra` the kit's extra DRC rules (over an hour), `make
capacitance-margin` the timing with every capacitance 10% and 20% higher,
and `make
power-baseline` the power of the busy virus window and of the idle stream
by the project's own script with the duty of every clock gate and register
bank (`make update-power-record` copies the table into `runs/`). `make
figures`, `make gate-picture` and `make ir-maps` draw the pictures of
`doc/figures/`, and `scripts/congestion_picture.py` that of the global
route overflow. `scripts/gatesim_starts.py` runs sign-off's gate-level runs
again from more random starts through the repeat files of a `gatesim` run.
