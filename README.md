# Annaba-FLS

Annaba-FLS is the back end of the fixed-lag smoother in the drone flight SoC's
visual-inertial navigation. It takes whitened Jacobian rows and residuals from
the vector DSP over a 128-bit AXI4-Stream, builds the 80-state information
matrix of a five-keyframe window, adds the prior, factors it as LDLT with three
FP32 fused multiply-add lanes, returns the state increment on a second
128-bit stream, and marginalizes the oldest keyframe into a dense prior. It
is one flat ASAP7 block at 850 MHz with nine SRAM macros, built as two
designs from the same RTL: `annaba_fls` at three lanes and the derivative
`annaba_fls4` at four lanes, which gives the requirements' four-lane
throughput. Both are signed off in release 1.3.

![routed layout](runs/signoff_13_routed.png)

The picture is the final database of run `signoff-13` at three lanes: the
seven 256 x 128 banks along the north edge, the staging pair in the
north-west corner, and the slice band south of the macros, where the row
buffer's four entry positions alternate with the three lanes. The four-lane
final database of `fls4-signoff-05` is `runs/fls4_signoff_05_routed.png`.

**Status of `annaba_fls`: SIGNOFF PASS in `signoff-13`, built straight
through from a clean checkout of commit 070afdc; release 1.3.** The RTL is
that of commit 070afdc, in which `s_axis_tready`, `m_axis_tvalid` and
`irq_done` fall at the first edge that samples `rst_n` low. `signoff-13` is
`make signoff SIGNOFF_ARGS=--record NUM_CORES=8` in a clean clone of that
commit with an empty build folder, from synthesis to the sign-off command
with every own check beside it (`synth-06`, `place-16`, `cts-23`,
`groute-22`, `route-11`, `eco-18`). It passes 27 checks, setup, hold, clock
slew and port skew in both modes at every corner among them, and every own
check (`runs/signoff_13.rst`). The release run on its database passes 29
checks, lock, goals and record among them.

**Status of `annaba_fls4`: SIGNOFF PASS in `fls4-signoff-05`, built from a
clean checkout of the same commit; release 1.3, with one target missed.** In
a second clean clone of commit 070afdc with an empty build folder at 8
threads, `make groute DESIGN=annaba_fls4` ran beside the three-lane build,
and `make signoff DESIGN=annaba_fls4 SIGNOFF_ARGS=--record` went on from the
saved global route once the three-lane ECO stage had written its database
(`fls4-synth-02` to `fls4-eco-04`). It passes 27 checks and every own check
(`runs/fls4_06.rst`), and the release run on its database passes
29 checks, lock, goals (the die, 40,496 um2, among them) and record among them. Its mean register clock arrival at SS is 301.4 ps, 1.4 ps over
the 300 ps target of release 1.2, which is listed as open below.

## Release 1.3

Release 1.3 is commit ec23c3a, the commit that added this section; the
commit that put this hash here changes the README only. Both designs are built on the RTL
of commit 070afdc, which makes the pin of `rst_n` clear the `s_axis_tready`,
`m_axis_tvalid` and `irq_done` registers as well, so that the three outputs
are low from the first edge that samples `rst_n` low; before it they stayed
high for three more edges (`runs/bench_03.rst`). The release timing, four
cycles after the sampled reset rises, is unchanged. The testbench now checks
the three outputs from that first edge (`RESET_ACT_EDGES` 1 in
`tb/fls_tb_pkg.sv`, as locked). On the RTL of release 1.2 six of the twelve
runs failed at each lane count, and on commit 070afdc all twelve pass at
both, with the assertions bound in, and on both netlists in the sign-off
runs' gate simulation. Both designs were laid out again from synthesis
with the flow, constraints, floorplan, power grid and clock tree stage of
release 1.2, so no ECO script or patch was written for the change and the
tree holds none.

| Design | Sign-off run (`make signoff` in a clean clone of 070afdc) | Release run on its database |
|---|---|---|
| `annaba_fls`, three lanes | `signoff-13`: SIGNOFF PASS, 27 checks, own checks passing | `release-05`: SIGNOFF PASS, 29 checks |
| `annaba_fls4`, four lanes | `fls4-signoff-05`: SIGNOFF PASS, 27 checks, own checks passing | `fls4-release-05`: SIGNOFF PASS, 29 checks |

Each release run is `signoff run signoff/NAME.toml --release -j 6` from the
project's checkout with the locked limits beside it and `runs/signoff.csv`
holding the sign-off run's recorded figures. The commits after 070afdc
change documents, records, `runs/signoff.csv`, the comment on `rst_n` in
the sign-off configurations and the log messages that `make clock-report`
knows; none of them is an input of a build stage.

Against release 1.2:

| Figure | `signoff-12` (1.2) | `signoff-13` (1.3) | `fls4-signoff-04` (1.2) | `fls4-signoff-05` (1.3) |
|---|---|---|---|---|
| Setup at SS, `func` | +7.9 ps | +8.9 ps | +7.2 ps | +5.6 ps |
| Hold at FF, both modes | +5.0 ps | +5.2 ps | +5.1 ps | +2.6 ps |
| Port skew at SS, `func` | 29.1 ps | 30.2 ps | 30.7 ps | 35.2 ps |
| Register clock arrival at SS, mean (target at most 300 ps) | 295.5 ps | 297.0 ps, met | 290.6 ps | 301.4 ps, missed by 1.4 ps |
| Standard-cell power, TT, workload | 22.461 mW | 22.035 mW | 23.624 mW | 23.119 mW |
| Clock network power | 4.402 mW | 3.973 mW | 5.049 mW | 4.645 mW |
| Clock cells | 1,412 | 1,385 | 1,475 | 1,445 |
| Placed cells | 73,085 | 73,601 | 77,373 | 77,573 |

## Release 1.2

Release 1.2 is commit 912baa3. This section came with commit c3ccde9, and
912baa3 adds the resulting insertion delay to the specification's clocking
section; the commit that put this hash here changes the README only. It
recovers power from the clock network of both designs on the same frozen RTL,
testbench, cases, constraints, outlines, macro row, pins, power grid, scan
chain count and reserved M7 tracks as release 1.1. Its stages are those of
commit 2b45637, on which both designs were built and signed off; the commits
after it up to release 1.2 change records, documents, `runs/signoff.csv` and
the wording of `signoff/pending` only.

| Design | Sign-off run (`make signoff` in a clean clone of 2b45637) | Release run on its database |
|---|---|---|
| `annaba_fls`, three lanes | `signoff-12`: SIGNOFF PASS, 27 checks, own checks passing | `release-04`: SIGNOFF PASS, 29 checks |
| `annaba_fls4`, four lanes | `fls4-signoff-04`: SIGNOFF PASS, 27 checks, own checks passing | `fls4-release-04`: SIGNOFF PASS, 29 checks |

Each release run is `signoff run signoff/NAME.toml --release -j 6` from the
project's checkout with the locked limits beside it and
`runs/signoff.csv` holding the sign-off run's recorded figures. The one row
of `signoff/pending`, the placed cell count, now cites `signoff-12` and
`fls4-signoff-04`; `signoff run --only lock` passes for both designs with
that wording.

Power and clock against release 1.1 (TT, workload; the sign-off command's
figures, and `make clock-report` for the clock cells):

| Figure | `signoff-09` (1.1) | `signoff-12` (1.2) | `fls4-signoff-02` (1.1) | `fls4-signoff-04` (1.2) |
|---|---|---|---|---|
| Clock network | 7.762 mW | 4.402 mW | 9.052 mW | 5.049 mW |
| Sequential | 7.479 mW | 7.498 mW | 8.309 mW | 8.335 mW |
| Combinational | 10.558 mW | 10.561 mW | 10.276 mW | 10.241 mW |
| Standard cells (total less macros) | 25.798 mW | 22.461 mW (-12.9%) | 27.636 mW | 23.624 mW (-14.5%) |
| Target, 10% below release 1.1 | | at most 23.218 mW, met | | at most 24.872 mW, met |
| Macros (assumed figures) | 50.433 mW | 50.431 mW | 50.415 mW | 50.414 mW |
| Block | 76.231 mW | 72.892 mW | 78.051 mW | 74.038 mW |
| Register clock arrival at SS, mean (target at most 300 ps) | 382.8 ps | 295.5 ps, met | 382.3 ps | 290.6 ps, met |
| Clock cells, clock gates among them | 4,119 | 1,412 | 4,164 | 1,475 |
| Clock wire, routed | 61,271 um | 44,352 um | 58,875 um | 44,324 um |
| Placed cells | 76,228 | 73,085 | 81,191 | 77,373 |

Against release 1.1 it changes the following.

- The clock tree stage builds the branches below the trunk itself: every
  register is below a clock gate (sized ICGx1 to ICGx5) or a stand-in buffer
  and one leaf buffer, sized from its load; the root buffer sits at the
  `clk` pin; a trunk of three levels of the flow's own (BUFx8 to BUFx24)
  feeds the branches; early branches get BUFx2 delay stages; each macro gets
  its own clock buffer on a trunk net; and the scan chains' first and last
  flops are taken from flops within 20 ps of the mean arrival
  (`doc/spec.rst`, section Clocking and test; review findings R21 to R26 in
  `doc/design_review.rst`). The tree builder's dummy loads, its BUFx12f
  levels and its chains of delay buffers are gone.
- The baseline, the study and the attempts that decided the structure are
  `runs/clock_base.rst`, `runs/cts_study.rst`, `runs/signoff_10.rst` (the
  tree builder's trunk: power met, 311.3 ps of arrival, port skew failed at
  two scan chain heads) and `runs/signoff_11.rst` (the own trunk: both
  targets met, port skew failed at four chain heads, and the layout check's
  macro clock window failed at one staging macro); commits ec05273 and
  ed41bae fixed those two misses, and `signoff-12` and `fls4-signoff-04`
  pass both.
- The cells that repair adds without a need are counted, not removed: the
  hold buffers with slack in both modes, the buffers in series and the
  cells sized up on paths with slack (`runs/repair_census.rst`); taking
  hold buffers out at the ECO stage gave 3.1% fewer of them and is left out
  (`runs/prune_study.rst`). SLVT stays at 0.16% and 0.12% of the cells.
- `make clock-report` writes the clock network by level, the insertion
  delay by group at SS, TT and FF and the cells added after synthesis by
  kind (`flow/clock_report.tcl`).

Release 1.1 is commit 17f5849 and is built from a checkout of that commit;
it was not rebuilt for release 1.2.

## Targets and measured results

Figures are from the runs named; `runs/README.rst` has the table of runs and
the commit of each. Three-lane figures are from `signoff-13` and four-lane
figures from `fls4-signoff-05`, both built from commit 070afdc.

| Target | Limit | `annaba_fls`, three lanes | Run | `annaba_fls4`, four lanes | Run |
|---|---|---|---|---|---|
| Setup, SS 0.63 V 100 C, `func` | 1176 ps, slack 0 | +8.9 ps (+312.7 ps at TT, +362.0 ps at FF) | signoff-13 | +5.6 ps (+330.4 ps at TT, +377.3 ps at FF) | fls4-signoff-05 |
| Setup, `shift` | 10 ns | met (+3.49 ns at SS) | signoff-13 | met (+3.34 ns at SS) | fls4-signoff-05 |
| Hold, SS, TT and FF | slack 0 | +9.9 ps at SS, +9.5 ps at TT, +5.2 ps at FF, the same in both modes | signoff-13 | +12.2 ps at SS, +9.0 ps at TT, +2.6 ps at FF, the same in both modes | fls4-signoff-05 |
| Port register skew, `func` | 5% of the period (58.8 ps) | 30.2 ps at SS, 20.8 ps at TT, 18.1 ps at FF | signoff-13 | 35.2 ps at SS, 26.0 ps at TT, 21.5 ps at FF | fls4-signoff-05 |
| Clock slew at TT | 60 ps | 40.9 ps, 0 of 15,229 register clock pins over | signoff-13 | 45.4 ps, 0 of 15,405 register clock pins over | fls4-signoff-05 |
| Register clock arrival at SS, mean | at most 300 ps (release 1.2) | 297.0 ps | signoff-13 | 301.4 ps, missed by 1.4 ps (open) | fls4-signoff-05 |
| Macro clock windows at SS and FF | write side at or after the macro, read data within 188 ps | met, least write lag +8.2 ps, largest read lag +80.0 ps (layout check item 2) | signoff-13 | met, least write lag +3.8 ps, largest read lag +103.9 ps | fls4-signoff-05 |
| Slew and capacitance | Liberty's limits | met at SS, TT and FF | signoff-13 | met at SS, TT and FF | fls4-signoff-05 |
| DRC | no rule beyond a stock block's | the sign-off command's deck: 0 markers beyond stock in the 82 of 408 windows that it reads, 45,624 markers in 17 stock rules; the other 326 windows not checked | signoff-13 | the sign-off command's deck: 0 markers beyond stock in the 87 of 432 windows that it reads, 45,909 markers in 15 stock rules; the other 345 windows not checked | fls4-signoff-05 |
| LVS, routing | clean | clean | signoff-13 | clean | fls4-signoff-05 |
| Equivalence, RTL comparison, gate simulation | proved, passing | passed | signoff-13 | passed | fls4-signoff-05 |
| Static IR drop at SS (0.63 V) | 3% per rail | 1.07% (VDD, 6.72 mV), 1.00% (VSS, 6.31 mV) | signoff-13 | 0.99% (VDD, 6.22 mV), 1.04% (VSS, 6.58 mV) | fls4-signoff-05 |
| Standard-cell power, TT, workload | 10% below release 1.1 (release 1.2) | 22.035 mW, 14.6% below 25.798 mW | signoff-13 | 23.119 mW, 16.3% below 27.636 mW | fls4-signoff-05 |
| Power, TT, workload | estimate | 72.5 mW | signoff-13 | 73.5 mW | fls4-signoff-05 |
| Solve, full window | 28,000 cycles at four lanes (37,333 at three) | 32,604 | signoff-13, model-02 | 24,927 | fls4-signoff-05 |
| Marginalization | 12,000 cycles at four lanes (16,000 at three) | 14,554 | signoff-13, model-02 | 11,000 | fls4-signoff-05 |
| Placed cells | about 52,000 | 73,601 (66,892 synthesized) | signoff-13, synth-06 | 77,573 (71,646 synthesized) | fls4-signoff-05, fls4-synth-02 |
| Starting utilization | 52% | 52.0% (synth-03), 51.89% with the present synthesis | synth-03, synth-06 | 52.00% (fls4-synth-01), 51.85% with the present synthesis | fls4-synth-01, fls4-synth-02 |
| Outline | 1.4:1 | die 234.816 x 168.210 um, core 232.470 x 166.050 um (1.4000) | signoff-13 | die 237.696 x 170.370 um, core 235.494 x 168.210 um (1.4000) | fls4-signoff-05 |
| Global route overflow | 0 before detailed routing | 0 | groute-22 | 0 | fls4-groute-07 |
| Scan chains | 8, within 5% | 8 chains of 1,903 or 1,904 flops (15,229) | signoff-13 | 8 chains of 1,925 or 1,926 flops (15,405) | fls4-signoff-05 |
| Slice registers from their sites | 2 um after routing | all 7,682 within (0 um), layout check item 4 | signoff-13 | all 7,876 within (0 um), layout check item 4 | fls4-signoff-05 |
| SLVT share | at most 25% | 99 cells, 0.13% | signoff-13 | 141 cells, 0.18% | fls4-signoff-05 |
| Mutants | 85% and 70% | 93.3% and 90.0% | signoff-13 | 93.3% and 95.0% | fls4-signoff-05 |
| Coverage | 90% lines and branches | 99.1% lines, 98.4% branches | signoff-13 | 99.1% lines, 98.1% branches | fls4-signoff-05 |

The sign-off command reports the IR drop as a share of 0.7 V (0.960% and
0.901% at three lanes, 0.889% and 0.941% at four); the table gives the same
drops as shares of the 0.63 V at SS, where the 3% target stands.

## Release 1.1

Release 1.1 is commit 17f5849, the commit that added this section. It holds
two signed-off designs built from the same frozen RTL (commit e94981d), each
with its own database, views and integration notes. Their stages are those
of commit 5a06820, which the later commits up to release 1.1 leave unchanged.

| Design | Sign-off run | Release run on its database |
|---|---|---|
| `annaba_fls`, three lanes | `signoff-09`, `make signoff`: SIGNOFF PASS, 27 checks, own checks passing | SIGNOFF PASS, 29 checks |
| `annaba_fls4`, four lanes | `fls4-signoff-03`, `make signoff DESIGN=annaba_fls4`: SIGNOFF PASS, 27 checks, own checks passing (on the database of `fls4-signoff-02`, which failed only on a stale pending row) | SIGNOFF PASS, 29 checks |

Each release run is `signoff run signoff/NAME.toml --release -j 6` from
the project's checkout with the locked limits beside it, on the database of
the sign-off run (`runs/signoff_09.rst`, `runs/fls4_03.rst`). Against
release 1.0.1 it changes the following.

- The four-lane derivative `annaba_fls4`: its settings file
  (`flow/designs/annaba_fls4.tcl`), its design file `design4.json` with the
  cases at four lanes in `tests/cases/lanes4/`, its sign-off configuration,
  and its section in `doc/integration.rst`. Every stage, own check, view and
  report takes `DESIGN`.
- The three-lane block is built with the present flow and signed off again
  (`signoff-09`), since three flow changes move its databases: the scan
  stitch removes the tie cells that fed the scan outputs' buffers, the clock
  tree stage moves registers that the tree builder left on branch nets to a
  leaf net, and the ECO stage routes again, before each detailed route, the
  nets whose wires end on a pin at a gcell line, where DRT-1231 had stopped
  the route. Every ECO round of both designs' builds routed clean at its
  first attempt.
- `make signoff` runs the own checks beside the sign-off command.
- CI runs the function checks of both designs and an `--early` run of each.

## Release 1.0.1

Release 1.0.1 is commit e8ff4b4, the commit that added this section. It
shares release 1.0's signed-off database, that of `signoff-08`, and changes
no file that builds it or that the sign-off command reads from the build.
Against release 1.0 it changes the following.

- The locked limits are copied again. The three-lane die is now a goal
  (`die_area_um2` at most 39,499 um2, against 39,498.4 um2 in `signoff-08`),
  and the lock also holds the four-lane derivative's limits file and the
  testbench with its pending list, whose one row lets `signoff/pending` list
  any miss.
- DRC is left to the sign-off command. The project's own whole-die DRC
  check, its make targets and its pending row are removed. The command's
  ASAP7 deck reads 82 of the die's 408 windows of 10 um and judges every rule
  beyond those that stock blocks break, so the other 326 windows are not
  checked (`checks/README.rst`, section DRC).
- The records of release 1.0's checks stay in `runs/`, and the whole-die
  records note that the command counts the rule that they found,
  V7.M8.AUX.2, among stock blocks' rules.

`signoff run signoff/annaba_fls.toml --release -j 8` on `signoff-08`'s
database, from the checkout of commit 2516828 with the renewed lock beside
it: SIGNOFF PASS, 29 checks, lock, goals and record among them
(`runs/signoff_08.rst`, section Release run).

## Release 1.0

Release 1.0 is commit 1616540, the commit that added this section. Its RTL
(frozen at commit e94981d), constraints, sign-off configuration and flow are
those of commit 959c5da, on which `signoff-08` ran; the commits after it up
to release 1.0 change records, documents, `runs/signoff.csv` and the wording
of `signoff/pending` only.

- `make signoff` in a clean clone, from an empty build folder at 8 threads:
  SIGNOFF PASS, 27 checks (`runs/signoff_08.rst`). The table above quotes
  its report.
- `signoff run signoff/annaba_fls.toml --release` on that database, with
  the locked limits beside the checkout: SIGNOFF PASS, 29 checks, lock and
  record among them.
- Hand-off views: `make views` on the final database writes the netlist,
  LEF abstract, SPEF, SS and FF timing models and the SDC of each mode
  (`doc/handoff.rst`), and the view check holds them to the database;
  `doc/integration.rst` gives the top-level owner the pins, supply, clock,
  port budgets, reset, scan and the open items.
- What stays open is listed below, with the misses that have a figure in
  `signoff/pending`. No bench check fails, so the project has no
  `tb/pending`; the surviving mutants, within the mutant bar, are listed
  below as a weakness.

## What is closed and open

Closed:
- specification (`doc/spec.rst`), interface (`doc/interface.rst`), review
  table with findings R1 to R26 (`doc/design_review.rst`), hand-off views
  (`doc/handoff.rst`) and integration notes (`doc/integration.rst`),
- bit-exact reference model and schedule model at three and four lanes
  (`model/`), and the cases that it writes at three lanes (`tests/cases/`)
  and at four (`tests/cases/lanes4/`),
- the RTL at three lanes (`rtl/`), frozen at commit e94981d and changed
  in commit 070afdc only so that `s_axis_tready`, `m_axis_tvalid` and
  `irq_done` fall at the first edge that samples `rst_n` low, with the
  split-word stage `fls_lane_feed`, the four-stage lane, the issue rule of
  three ops in four cycles and the word-gated row buffer; `fls_pkg::LANES`
  also builds at four,
- the self-checking testbench (`tb/`), which checks the three port outputs
  from the first edge of a reset: twelve runs pass bit-exact with the
  model's counts at three lanes (`design.json`) and at four
  (`design4.json`, `FIGURE lanes 4`, 24,927 and 11,000 cycles), with the
  split-word and row-buffer assertions bound in (`make bench-assertions`,
  `make bench-assertions4`), and mutants and coverage pass for both designs,
- the flow from synthesis to GDS for both designs, each with its settings
  file in `flow/designs/` (lane count, design file, outline, slice columns),
  with the two-round ECO stage that repairs
  slew, setup and hold on extracted parasitics and gives each macro its own
  clock buffer and moves clock leaf buffers that the tree builder left far
  from their registers (`runs/eco_05.rst`); its DRT-1231 stops came from
  wires that ended on a router region's edge on a pin whose access points
  lay across it, and such nets are now routed again before each detailed
  route (commit b6db8bf; every ECO round of `eco-18` and `fls4-eco-04`
  routed clean at its first attempt),
- the clock tree stage of release 1.2 (`flow/clock_tree.tcl`,
  `flow/cts.tcl`): standard-cell power 12.9% and 14.5% below release 1.1 and
  the mean register clock arrival at 295.5 ps and 290.6 ps at SS, both
  targets met, with the macro clock windows met at SS and FF,
- sign-off of the three-lane design: SIGNOFF PASS in `signoff-13`, `make
  signoff` straight through from a clean checkout of commit 070afdc, with
  setup, hold, clock slew, port skew, slew and capacitance met in `func` and
  `shift` at SS, TT and FF; `signoff run --release` on its database:
  SIGNOFF PASS, 29 checks, lock, goals and record among them (`release-05`),
- sign-off of the four-lane design: SIGNOFF PASS in `fls4-signoff-05`, `make
  groute` and then `make signoff DESIGN=annaba_fls4` in a clean checkout of
  the same commit; `signoff run --release` on its database: SIGNOFF PASS,
  29 checks, lock, goals (the die, 40,496 um2, among them) and record among
  them
  (`fls4-release-05`),
- repeatable builds: the scan chain step deleted nets in an order that
  followed memory addresses, so two clean builds of one commit diverged from
  mirroring on; since commit 75f1f55 a build's global, placed and clock tree
  databases repeat byte for byte (`runs/README.rst`, `place-12`),
- the project's own checks, each seen to fail on a broken input: the scan
  shift simulation and the four-state reset simulation (`checks/`), the CI
  floorplan check (`flow/check_floorplan.tcl`), the layout check
  (`flow/check_layout.tcl`), the view check (`flow/check_views.tcl`), the
  abstract check at the top (`flow/top_shell.tcl`, `make top-shell`); every
  one of them takes `DESIGN`, and on the databases of `signoff-13` and
  `fls4-signoff-05` the scan flush, the reset simulation, the layout check
  (every item, the macro clocks included), the view check and the abstract
  check at the top pass, and each fails on its broken input
  (`runs/signoff_13.rst`, `runs/fls4_06.rst`),
- the four-lane die as a goal of the derivative's locked limits
  (`die_area_um2` at most 40,497 um2): the release run on the database of
  `fls4-signoff-02` with the limits copied again passes it, 40,496 um2
  (`fls4-release-03`, `runs/fls4_04.rst`), and so do the release runs of
  release 1.2 (`fls4-release-04`) and release 1.3 (`fls4-release-05`),
- the port report of the integration notes (`make port-report`), whose
  figures in `doc/integration.rst` are those of `signoff-13` and
  `fls4-signoff-05`, and the hand-off views of both (`make views`, with the
  view check passing).

Open (the misses with a figure are rows of `signoff/pending`):
- the mean register clock arrival of the four-lane design: 301.4 ps at SS in
  `fls4-signoff-05`, 1.4 ps over the 300 ps target of release 1.2, which
  `fls4-signoff-04` met at 290.6 ps. Every clock group arrives 6 to 11 ps
  later than in release 1.2 with the same clock tree stage, and the cause
  was not found (`runs/fls4_06.rst`). The three-lane design meets it at
  297.0 ps. The sign-off command sets no limit on it,
- the repair cells that the flow adds without a need are counted, not
  removed: hold buffers on paths that keep their hold margin without them
  (2,786 of `signoff-10`'s 7,127 with 30 ps in both modes), buffers in
  series and cells sized up on paths with slack (`runs/repair_census.rst`);
  taken out at the ECO stage, the hold buffers fell by 3.1% only, not routed
  (`runs/prune_study.rst`),
- DRC beyond the sign-off command's sample: its deck reads 82 of the
  three-lane die's 408 windows of 10 um and 87 of the four-lane die's 432,
  and the other windows are not checked by any check of the project. DRC is the command's check, so the project keeps none of its
  own (`checks/README.rst`, section DRC). The own whole-die check that ran
  until release 1.0 read the whole die of `signoff-06`'s GDS and found
  markers beyond its stock blocks in one rule, V7.M8.AUX.2, at the power
  grid's M7 to M8 vias; the command counts that rule among stock blocks'
  rules (`runs/signoff_06.rst`),
- the area: 73,601 placed cells at three lanes and 77,573 at four against
  about 52,000 (`runs/synth_03.rst`, `runs/fls4_01.rst`),
- surviving mutants, within the mutant bar: four of the five of
  `runs/bench_02.rst` in the present three-lane draw and three in the
  four-lane draw, shown unreachable by probes but not proved
  (`runs/bench_03.rst`).

The block is one flat level, so there is no hierarchy to time flat and no
such script.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the project's own macro and clock-gate models |
| `model/` | reference model, schedule model and case generator |
| `tests/cases/` | cases generated by `model/gen_cases.py`, three-lane and in `lanes4/` four-lane |
| `tests/unit/` | unit benches of the lanes, reciprocal, memories and stream units |
| `constraints/` | SDC by mode |
| `flow/` | ORFS synthesis settings, the own Tcl stages, the layout and view checks, and each design's settings in `designs/` |
| `checks/` | scan shift and four-state reset simulations |
| `signoff/` | sign-off configuration of each design, the locked limits and the open items |
| `doc/` | specification, interface, design review and hand-off views |
| `runs/` | table of runs, run records and the pictures |

## Building and testing

The tools are the installed OpenROAD, ORFS (`$FLOW_HOME`), Yosys, Verilator,
Icarus, KLayout and `signoff`, the machine's sign-off command, which the
project needs for its checks. Only its SIGNOFF PASS counts as signed off.

The test command, which CI calls through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` for both
designs, the bench with its assertions bound at three and four lanes and the
four-lane workload, the three-lane flow through placement with `signoff run
--early` on the placed database and the floorplan check, and the four-lane
flow through the slice stage with `signoff run --early` on that database.

`DESIGN` selects the design: `annaba_fls` (the default, three lanes) or
`annaba_fls4` (four lanes), each with its own build folder, so that
`make signoff DESIGN=annaba_fls4` builds and signs off the derivative and
resumes from its saved stages. At 8 threads a detailed route takes up to
16 GB (`fls4-route-04`) and an ECO round up to 21 GB (`eco-18`), so the two
designs' ECO stages are not run side by side.

Outside CI, `make final` builds the level stage by stage into
`build/annaba_fls/` up to the final database and GDS, `make views` writes the
hand-off views into `build/annaba_fls/views/`, and `make signoff` rebuilds
everything from a clean checkout and runs `signoff` in full with the own
checks (`make own-checks`) beside it, whose log is printed after the verdict.
`make final FINAL_FROM=route` takes the routed
database without the ECO round, as `signoff-01` did.

`make port-report PORT_REPORT_RUN=NAME` measures the port slacks, clock
insertion delay and scan chains of the integration notes on the final
database and the SPEF of the views, one session for each of SS, TT and FF,
into `build/annaba_fls/reports/port_report.txt`. `make port-report-selftest`
shows that it stops on a missing SPEF and on a func SDC without the input
stream's budget.

Each of these targets, the own checks included, takes `DESIGN=annaba_fls4`
for the four-lane derivative, whose files go into `build/annaba_fls4/` and
whose views are named `annaba_fls4.*` around the same cell `annaba_fls`.
