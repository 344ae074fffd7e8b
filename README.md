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

The picture shows the routed chip of release 1.1 (bond pads, macros, power
grid and signal wiring). `make figures` makes it from the routed DEF with
`scripts/layout_picture.py`. Release 1.2 differs from it only in the
wiring of 59 nets on Metal1 to Metal4 beside the register file, which the
picture's scale does not show.

Release 1.2 adds `CTRL` bit 3, `irq_overrun`, which lets a sample overrun
raise `irq`, as a metal-only change of release 1.1 on its spare cells. The
frozen RTL (commit ea50297) and bench are patched by `eco/rtl.patch` and
`eco/tb.patch` on copies, and `make eco` changes the routed database of
release 1.1, which `make` rebuilds from the frozen sources, in Metal1 to
Metal4 and Via1 to Via3 alone. Release 1.2 is signed off at the level
`atrato-eco1` (`signoff/atrato_eco1.toml`), release 1.1 at `atrato`.
Release 1.1 was built from commit 36dc1dd and revised the base layers of
release 1.0 (commit bde3c17). The release notes, with what changed in each
release and how to build the older ones, are in `doc/release_notes.rst`,
and the integration notes for the board, the firmware, the test floor and
the integrator in `doc/integration.rst`.

## Targets and results

The table below holds release 1.1, the level `atrato`. Every figure comes
from one run, the release 1.1 build: a clean checkout of commit 36dc1dd
built from an empty folder with `make signoff`, whose sign-off run ended in
SIGNOFF PASS (`runs/signoff_final.rst`). The release 1.2 build made the same
routed DEF of release 1.1 byte for byte and gave the same figures. A
second run with `--release` on the same build passed too. The RTL is that of
commit ea50297. The placed timing comes from the same placement in the base
run `build/base_tree` (commit 9153570).

| target | limit | measured |
|---|---|---|
| core clock, setup at slow (1.08 V, 125 C), 5% OCV, 0.25 ns uncertainty | 7.5 ns | func and mbist WNS +1.038 ns, shift +1.467 ns; TNS 0 in every mode |
| setup at typical and fast | 7.5 ns | func and mbist +3.232 and +3.348 ns, shift +3.843 and +5.011 ns |
| hold at slow, typical and fast | 0 | +0.131, +0.112 and +0.075 ns in every mode |
| placed timing before the tree, slow | WNS >= -0.375 ns | func and mbist WNS +0.330 ns, shift +0.831 ns, TNS 0 (`make placed-timing`) |
| core clock skew, registers and macro pins | 0.6 ns | 0.336 ns slow, 0.188 ns typical, 0.126 ns fast (`make check-clock-skew`) |
| static IR drop at virus power | 1.6% per rail | VDD 0.45% (5.44 mV), VSS 0.35% (4.18 mV); 0.57% and 0.44% at 1.25 times |
| virus power, typical | (computed) | 86.9 mW, of which macros 19.4 mW and clock 16.9 mW |
| DTW cycles per candidate | at most 1,664 | 1,664 (bench `+test=virus`) |
| sample overruns at 1 MS/s | 0 | 0 (bench `+test=virus`) |
| lane count from the first synthesis | 6 to 10, nearest 33,000 cells | 44,604 cells at 8 lanes, so 6 lanes (`runs/first_synthesis.rst`) |
| cells | about 33,000 | 35,422 at synthesis, 34,110 logic cells at sign-off, 1,176 spare cells |
| utilization | 52% at start | 51.9% at floorplan, 54.8% routed |
| die, core | pad-limited width; die at most 5,592,000 um2 | 2,840 x 1,969 um (5,591,960 um2), core 2,099.5 x 1,228.5 um, 64 pads |
| global route overflow | none expected | 220 tracks over the adjusted capacity, one or two on scattered edges, all with free tracks (968 in release 1.0) |
| router violations, antennas | 0 | 0, pass |
| DRC | clean | 0 markers counted (main rules and density; see below) |
| LVS | clean | 26 of 26 items pass |
| bench, coverage, mutants, gatesim | pass | 11 runs pass; lines 99.0%, branches 98.2%; mutants 27 of 30 and 16 of 20 control; gatesim 22 of 22 |
| equivalence, RTL against layout | proved | equiv and rtl pass, with `scan_en` and `test_mode` at 0; rtl rests 142 of 25,285 compare points (products in the lanes) on 20,000 random cycles; `make equiv` proves the placed netlist equal to the RTL |
| scan | 8 chains, flushed | 7,875 flip-flops in chains of 984 and 985, every chain flushed (`make check-scan-shift`) |
| hand-off views | LEF, Liberty, netlist, SPEF, SDC | built and read back by `make handoff`, every mode and corner timed equal to sign-off; the committed LEF, timing models and pinout equal the built ones (rebuilt 4 of 4) |

The sign-off command also reports a `clock_skew_ns` figure of 0.722 ns,
which it does not hold to a limit. The core skew of the specification is
the spread of the `clk` arrivals at the registers and macro clock pins,
which `make check-clock-skew` measures at each corner.

Release 1.1 also holds targets of its own, taken from its base
(`build/base_tree`, commit 9153570) less the noise band of runs that should
change nothing (`runs/ir_fixes_1_1.rst`):

| revision target | limit | release 1.1 |
|---|---|---|
| setup at slow, func and mbist | at least +0.990 ns (base +1.090 ns less 0.100 ns, floor +0.80 ns) | +1.038 ns, met |
| setup at slow, shift | at least +1.240 ns (base +1.434 ns less 0.194 ns, floor +1.10 ns) | +1.467 ns, met |
| skew at slow | at most 0.35 ns | 0.336 ns, met |
| VDD drop | at most the base's 5.99 mV | 5.44 mV, met |
| VSS drop | at most the base's 4.164 mV | 4.184 mV, missed by 0.020 mV, inside its noise band of 0.04 mV |
| hold, locked limits and goals | met | met |

### Release 1.2

Release 1.2 is signed off at the level `atrato-eco1`, whose configuration
holds the same locked limits as `atrato` and a `[frozen]` table whose start
is the routed database of release 1.1. The `atrato` level signs off
release 1.1, which is the start. The figures below come from the release
1.2 build: a clean checkout of commit 89c26a9 built from an empty folder
with `make signoff SIGNOFF_ARGS=--release`, in which the sign-off runs of
both levels were `--release` runs and ended in SIGNOFF PASS, and every own
check passed (`runs/signoff_final.rst`). The ECO's own targets are taken
from release 1.1.

| target of the ECO | limit | release 1.2 |
|---|---|---|
| `atrato-eco1`, every mode and corner, `--release` | SIGNOFF PASS | SIGNOFF PASS, 32 passed (record 19 of 19, rebuilt 4 of 4, frozen 14 of 14) |
| frozen: cells added, removed, resized, moved | 0 | 0, 4, 0, 0 as the check counts them; the four are tie cells whose nets were removed, still in place (placement and base layers: 0 changes); 59 nets routed again |
| masks that change (`make eco-masks`) | Metal1 to Metal4, Via1 to Via3 at most | Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4 |
| setup at slow, func and mbist / shift | at least +1.018 / +1.447 ns (1.1 less 0.02 ns) | +1.037 / +1.467 ns, TNS 0 |
| hold at slow, typical, fast | met | +0.133, +0.113, +0.075 ns |
| skew at slow, with the two new sinks | at most 0.35 ns | 0.336 ns (7,710 sinks); 0.188 ns typical, 0.126 ns fast |
| VDD and VSS drop | within 0.05 mV of 1.1's 5.437 and 4.184 mV | 5.438 and 4.185 mV (0.45% and 0.35%) |
| new paths at slow (setup) and fast (hold) (`make eco-paths`) | met | bit write +1.450 / +0.235 ns, bit read +5.967 / +0.315 ns, irq register D +1.071 / +0.291 ns, irq register to pad +2.244 ns against 7.5 ns |
| equivalence with the reference netlist; `rtl` against the patched RTL | proved; pass | 7,877 of 7,877 registers proved equal to the reference; `rtl` passes, 141 of 25,291 compare points on random cycles |
| bench, gatesim, coverage, mutants on the patched RTL | pass | 12 runs pass on the RTL and on both netlists (gatesim 24 of 24); lines 99.2%, branches 98.4%; mutants 26 of 30 and 16 of 20, none surviving in the changed logic |
| DRC, LVS, antennas | clean | 0 markers counted, 26 of 26, pass |
| scan chains (`make eco-scan-shift`) | as in 1.1, flushed | 7,875 flip-flops in 8 chains flushed; the two new flip-flops are in no chain |
| `irq` equals `STATUS.match` with the bit at 0 (`make eco-proof`) | proved | proved, and seen failing on a register loaded from the outputs |
| hand-off views of 1.2 (`make eco-handoff`) | read back | every mode and corner timed equal to sign-off; manifest names commit 89c26a9 and the start DEF's SHA-256; views equal the committed ones (rebuilt 4 of 4) |

### Regression of release 1.2

The bench that release 2.0 will freeze was hardened on release 1.2 with no
change to the RTL or the layout: checks at the boundaries where a clock gate
could drop a cycle, and checks that answer a second mutant draw, all inside
the existing runs (`doc/verification.rst`). The figures below come from the
regression build: a clean checkout of commit b98b336 built from an empty
folder with `make signoff SIGNOFF_ARGS=--release`, then `make
mutants-second-draw` and `make power-baseline`. It rebuilt the routed DEFs of
release 1.1 (SHA-256 `1eba2ffc...2dcb23`) and release 1.2 (`ebe7d189...8500b9`)
byte for byte, and both levels ended in SIGNOFF PASS with every own check
passing.

| check | `atrato` (release 1.1) | `atrato-eco1` (release 1.2) |
|---|---|---|
| sign-off, `--release` | SIGNOFF PASS, 31 passed, record 21 of 21 | SIGNOFF PASS, 32 passed, record 21 of 21, frozen 14 of 14 |
| bench | 11 runs pass, 10.1 s of simulation | 12 runs pass, 11.6 s of simulation |
| coverage, lines and branches | 99.2% and 98.4% | 99.2% and 98.4% |
| mutants, default draw (bars 26 of 30, 14 of 20) | 28 of 30, 18 of 20 | 27 of 30, 18 of 20 |
| mutants, `--seed 2` | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 |
| gatesim | 22 of 22 | 24 of 24 |

Power of release 1.2 by the project's own script (`make power-baseline`, on
the routed netlist with sign-off's typical parasitics, `runs/power_1_2.rst`):

| window | power | flip-flops | clock buffers | macros | logic and pads |
|---|---|---|---|---|---|
| virus, the whole `+test=virus` run (sign-off: 86.939 mW) | 86.768 mW (-0.20%) | 46.2 mW | 16.9 mW | 19.4 mW | 4.3 mW |
| idle stream, `+test=screen` from `FIGURE idle_from_ns` to `idle_to_ns` (64 samples at 1 MS/s) | 92.412 mW | 46.5 mW | 16.9 mW | 24.2 mW | 4.8 mW |

The enable duty of each register bank of the `clk` domain, with its
flip-flop count and power in both windows, is in `runs/power_1_2.rst` and
`runs/power_1_2_banks.csv`. No new check failed on release 1.2, so
`signoff/pending` stays empty.

The IR maps are `doc/figures/ir_vdd.png` and `doc/figures/ir_vss.png`, and
`runs/ir_hotspots.rst` records the hot spots, the local fixes and the supply
currents. `runs/runs.csv` lists every run that decided something, with its
record.

## What is closed and what is open

Both releases are signed off. In the release 1.2 build (commit 89c26a9),
the whole sign-off run of each level, `atrato` for release 1.1 and
`atrato-eco1` for release 1.2, in `func`, `mbist` and `shift` at the slow,
typical and fast corners, was a `--release` run and ended in SIGNOFF PASS,
and `signoff/pending` is empty. Closed:

- Specification, interface, review tables and the bit-exact reference model.
- RTL at six lanes, with every bench run passing against the model, the
  power virus included, coverage and mutants above their bars, and MBIST
  passing in simulation of the final netlist.
- Constraints for `func`, `mbist` and `shift`, and the early sign-off.
- The flow to a filled GDS with its seal ring: pad ring in the inherited
  order, floorplan and macros placed from the data flow, power grid, eight
  scan chains, clock trees, routing, a repair stage after routing and
  metal fill to the kit's local density rules.
- The virus run's hot spots, cleared locally: straps from the north supply
  pads to the core ring in the grid, and local Metal5 straps on rails fed
  from one end, laid after the clock tree on the held placement of the base.
  Metal5 bridges between straps, the spread of clustered clock buffers and
  decap cells were each run on the same placement and left out, because they
  gained no more than the noise band or cost more than the targets allow
  (`runs/ir_fixes_1_1.rst`).
- The global route overflow, found in the channels between the centre SRAMs
  and cured there (`runs/base_1_1.rst`), and the 0.5 ns longer clock tree of
  release 1.0, traced to the new placement that its straps caused
  (`runs/clock_tree.rst`).
- 84 groups of spare cells for metal-only fixes (`doc/floorplan.rst`).
- Release 1.2: the overrun interrupt on 13 spare cells, with no cell added,
  resized or moved (four tie cells lose their nets and stay in place) and
  only Metal1 to Metal4 and Via1 to Via3
  changed (`runs/eco_1_2.rst`), its own bench run (`runs/eco1_bench.rst`),
  the proof that `irq` equals `STATUS.match` while the bit is 0, and every
  target of the ECO against release 1.1 met.
- The hand-off views (`make handoff`: GDS, LEF, Liberty at slow and fast,
  routed and LVS netlists, SPEF at three corners, SDC per mode, pinout and
  manifest), whose read-back times every mode and corner equal to sign-off
  (`runs/handoff_timing.rst`), and the virus vectors (`make virus-vectors`:
  VCD and SAIF of the busy window of the final netlist).

The RTL is frozen at commit ea50297. A later RTL change needs a reason from
a report, a review or a failing test, and is made as a patch in `eco/`.

Left out or not done:

- The kit's extra DRC rules are not run (`[decks] extra_rules = false`), as
  at a release of over 10,000 cells. The 828 Pad.fR markers where a bond pad
  meets its I/O cell are noted by the sign-off command and not counted.
- Scan capture is neither simulated nor timed, and there are no ATPG
  patterns. Dynamic IR drop is not analysed, and electromigration only as
  a DC estimate of the supply currents against the kit's limits
  (`runs/ir_hotspots.rst`). The kit gives no current limit for its pads.
- The VSS drop of release 1.1 is 0.020 mV above its base's, inside the
  noise band. Its peak lies between two straps in the flat south half, where
  the TopMetal mesh sets the drop and Metal5 has no tracks left for a
  bridge. The VDD peak of release 1.1 lies on a rail fed from one end that
  was not a hot bin of the base's map, and no strap was tried there.
- Decap cells are not placed, since dynamic drop is not analysed
  (`runs/ir_fixes_1_1.rst`).
- The hand-off SPEF comes from one nominal rule set with its capacitance
  scaled for the slow and fast corners, as in sign-off's own extraction, and
  the timing models leave out the exceptions that name `-through` or `-to`
  points.
- The clock skew check and the placed timing read the kit's standard-cell
  Liberty (revision 0.1.4), while the layout, sign-off and the hand-off
  read-back use the platform's (revision 0.1.3). The skew check reads each
  arrival about 0.09 ns later than sign-off's timer.
- Metal fill is in the GDS only, so the parasitics leave out its coupling.
- Release 1.2 leaves the gate that read `STATUS.match` from the irq pad's
  buffer in place with its output open, and four tie cells of the two used
  flip-flops with their outputs open. `make equiv` is not run on the ECO's
  netlist, which sign-off's `equiv` proves equal to the reference netlist.
- A set and a clear of `STATUS.overrun` in one cycle are shown at the pins
  through `CTRL.clear`, whose frame is stepped by a quarter `clk` period
  against a dropped sample: in the cycle of the overrun the flag stays set
  and `OVERRUNS` reads 0. A write of 1 to `STATUS.overrun` leaves
  `OVERRUNS` as it is, so its coincidence with an overrun cannot be told at
  the pins from a write just before it, and is not checked.
- The power script of `make power-baseline` counts no glitches, as
  sign-off's own check does not, and the enable duty of the register banks
  is counted on the RTL, not on the netlist (`runs/power_1_2.rst`).
- Mutants that survive are listed by the sign-off run. The faults that no
  test at the pins can show, and the cases the bench does not aim at, are
  in `doc/verification.rst` under "Not covered".

The design is flat, so flat timing across a hierarchy does not apply.

Own checks beside the sign-off command: the four-state reset simulation
(`make fourstate`), equivalence of the placed netlist (`make equiv`), the
placement and scan targets (`make check-global-placement`,
`make check-placement`), clock skew per corner (`make check-clock-skew`),
TopMetal2 spacing (`make check-topmetal2`), the scan shift through every
chain of the final netlist (`make check-scan-shift`), the IR maps
(`make ir-maps`), the supply currents (`make supply-currents`) and the
read-back of the hand-off views (`make handoff`). For release 1.2 they are
the proof of the `irq` register (`make eco-proof`), the changed masks
(`make eco-masks`), the new paths (`make eco-paths`), the skew with the new
sinks (`make eco-skew`), the ECO's targets against release 1.1
(`make eco-targets`), the scan shift of the ECO's netlist
(`make eco-scan-shift`) and its hand-off read-back (`make eco-handoff`).
The power of a named bench window (`make power-baseline`) is held to
sign-off's `power_mw` on the virus window within 2%, and the clock gate
model bench (`make test-cell-models`) checks the cell models that the power
and virus-vector scripts build.
Each is shown failing once on a planted bad input (`make test-checks
test-equiv-fails test-fourstate-fails test-layout-checks
test-scan-shift-fails test-ir-map-fails test-supply-currents-fails
test-handoff-fails test-handoff-timing-fails test-virus-vectors-fails
test-eco-proof-fails test-eco-targets-fails test-power-window-fails
test-cell-models`), and the mask report failed on
the first ECO layout, whose front-end fill had moved (`runs/eco_1_2.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; top `atrato_chip`, core `atrato_core` |
| tb/ | self-checking chip testbench and the bench's SRAM models |
| model/ | bit-exact reference model, its tests and the case generator |
| tests/cases/ | generated bench cases and the checks' bad inputs |
| constraints/ | SDC by mode |
| flow/ | floorplan, pad ring, power grid, scan and layout scripts |
| scripts/ | own checks and the layout picture |
| tools/ | synthesis script, make include and tool versions (see tools/README.rst) |
| signoff/ | sign-off configuration, locked limits and the pending list |
| views/ | committed hand-off views of release 1.1: die LEF, timing models at slow and fast, pinout (generated by `make update-views`); views/release_1_2/ those of release 1.2 (generated by `make update-eco-views`) |
| eco/ | release 1.2: patches to the frozen RTL and bench, and the proof of the `irq` register |
| doc/ | specification, interface, floorplan, verification, integration notes, design review |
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
bench, coverage, mutants), the same group of `atrato-eco1` without mutants
on the patched copies with the proof of the `irq` register and its planted
fault, the clock gate model bench, the four-state reset check, the planted faults of
the IR map and of the supply current report, the flow through
global placement with the floorplan, scan and constraint checks, the
equivalence of the placed netlist with the RTL, and the early sign-off of
the placed design.

Other targets: `make synth`, `make place`, `make gds`, and `make signoff`,
which rebuilds the layout of release 1.1, makes the ECO of release 1.2 on it
(`make eco`), builds the committed views of both, and runs the whole
sign-off of both levels and the own checks (`SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`, `SIGNOFF_ARGS=--release` holds both runs to the release
bars). From a clean checkout it took 70 minutes on 8 threads in the
release 1.2 build (`runs/signoff_final.rst`). After it, `make handoff` and
`make eco-handoff` build the hand-off views of release 1.1 into
`build/handoff/` and of release 1.2 into `build/eco/handoff/` (about 3
minutes each), and `make virus-vectors` and `make eco-virus-vectors` the
virus vectors of each final netlist (about 8 minutes each). `make
update-views` and `make update-eco-views` copy the built LEF, timing models
and pinout into `views/` and `views/release_1_2/` after a layout change.
After `make signoff`, `make mutants-second-draw` runs the mutant check of
both levels on the draw of `--seed 2` (about 10 minutes), and `make
power-baseline` measures the power of the virus and idle-stream windows of
release 1.2 and the enable duty of its register banks (about 25 minutes);
`make update-power-record` copies the bank table into `runs/`.
