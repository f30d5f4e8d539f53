# Annaba-FLS

Annaba-FLS is the back end of the fixed-lag smoother in the drone flight SoC's
visual-inertial navigation. It takes whitened Jacobian rows and residuals from
the vector DSP over a 128-bit AXI4-Stream, builds the 80-state information
matrix of a five-keyframe window, adds the prior, factors it as LDLT with three
FP32 fused multiply-add lanes, returns the state increment on a second
128-bit stream, and marginalizes the oldest keyframe into a dense prior. It
is one flat ASAP7 block at 850 MHz with nine SRAM macros.

![routed layout](runs/routed.png)

The picture is the final database of run `signoff-07` at three lanes: the
seven 256 x 128 banks along the north edge, the staging pair in the
north-west corner, and the slice band south of the macros, where the row
buffer's four entry positions alternate with the three lanes. The placed
picture of `place-06` is `runs/placed.png`.

**Status: SIGNOFF PASS in `signoff-07`; not yet released.** The RTL is frozen
at commit e94981d. `signoff-07` is the sign-off command's full run on the
final database of one build: a clean clone built from an empty build folder
at 8 threads through the detailed route (`place-10` to `route-05`), then the
two-round ECO stage of commit 13f43a7 (`eco-11`), signed off with the pending
list of commit af288e0. It passes 27 checks, setup, hold, clock slew and
port skew in both modes at every corner among them (`runs/signoff_07.rst`).
Its figures are in the table below and in `runs/signoff.csv`. A clean build
of that commit would not repeat them exactly, since its scan chain step
deleted nets in an order that follows memory addresses; commit 75f1f55
fixes that, and a clean build of the present flow has reached global route
with 0 overflows (`place-12` to `groute-16`). Release 1.0 waits for its
sign-off.

## Targets and measured results

Figures are from `signoff-07` (the build above, RTL of commit e94981d) and
the runs named; `runs/README.rst` has the table of runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, `func` | 1176 ps, slack 0 | +5.5 ps (+327.5 ps at TT, +388.8 ps at FF) | signoff-07 |
| Setup, `shift` | 10 ns | met (+3.6 ns at SS) | signoff-07 |
| Hold, SS, TT and FF | slack 0 | +19.7 ps at SS, +11.2 ps at TT, +5.1 ps at FF, the same in both modes | signoff-07 |
| Port register skew, `func` | 5% of the period (58.8 ps) | 47.2 ps at SS, 37.1 ps at TT, 32.5 ps at FF | signoff-07 |
| Clock slew at TT | 60 ps | 55.1 ps, 0 of 15,229 register clock pins over | signoff-07 |
| Slew and capacitance | Liberty's limits | met at SS, TT and FF | signoff-07 |
| DRC | no rule beyond a stock block's | 0 markers in the sampled windows (82 of 408); whole-die check in `signoff/pending` | signoff-07 |
| LVS, routing | clean | clean | signoff-07 |
| Equivalence, RTL comparison, gate simulation | proved, passing | passed | signoff-07 |
| Static IR drop | 3% per rail | 0.960% (VDD), 0.901% (VSS) | signoff-07 |
| Power, TT, workload | estimate | 76.4 mW | signoff-07 |
| Solve, full window | 37,333 cycles at three lanes (28,000 x 4/3) | 32,604 | signoff-07, model-02 |
| Marginalization | 16,000 cycles at three lanes (12,000 x 4/3) | 14,554 | signoff-07, model-02 |
| Placed cells | about 52,000 | 77,304 (66,776 synthesized) | signoff-07, synth-05 |
| Starting utilization | 52% | 52.0% (synth-03), 51.81% with the present synthesis | synth-03, synth-05 |
| Outline | 1.4:1 | die 234.816 x 168.210 um, core 232.470 x 166.050 um (1.4000) | signoff-07 |
| Global route overflow | 0 before detailed routing | 0 | groute-13 |
| Scan chains | 8, within 5% | 8 chains of 1,903 or 1,904 flops (15,229) | signoff-07 |
| Slice registers from their sites | 2 um after routing | all within, layout check item 4 | signoff-07 |
| SLVT share | at most 25% | 152 cells, 0.20% | signoff-07 |
| Mutants | 85% and 70% | 93.3% and 90.0% | signoff-07 |
| Coverage | 90% lines and branches | 99.1% lines, 98.4% branches | signoff-07 |

## What is closed and open

Closed:
- specification (`doc/spec.rst`), interface (`doc/interface.rst`), review
  table with findings R1 to R15 (`doc/design_review.rst`), hand-off views
  (`doc/handoff.rst`) and integration notes (`doc/integration.rst`),
- bit-exact reference model and schedule model at three and four lanes
  (`model/`), and the cases that it writes (`tests/cases/`, with the
  four-lane workload in `tests/cases/lanes4/`),
- the RTL at three lanes (`rtl/`), frozen at commit e94981d, with the
  split-word stage `fls_lane_feed`, the four-stage lane, the issue rule of
  three ops in four cycles and the word-gated row buffer; `fls_pkg::LANES`
  also builds at four,
- the self-checking testbench (`tb/`): twelve runs pass bit-exact with the
  model's counts, with the split-word and row-buffer assertions bound in
  (`make bench-assertions`), and the four-lane workload (`make bench-lanes4`),
- the flow from synthesis to GDS, with the two-round ECO stage that repairs
  slew, setup and hold on extracted parasitics and gives each macro its own
  clock buffer and moves clock leaf buffers that the tree builder left far
  from their registers (`runs/eco_05.rst`),
- sign-off: SIGNOFF PASS in `signoff-07`, with setup, hold, clock slew, port
  skew, slew and capacitance met in `func` and `shift` at SS, TT and FF,
- repeatable builds: the scan chain step deleted nets in an order that
  followed memory addresses, so two clean builds of one commit diverged from
  mirroring on; since commit 75f1f55 a build's global, placed and clock tree
  databases repeat byte for byte (`runs/README.rst`, `place-12`),
- the project's own checks, each seen to fail on a broken input: the scan
  shift simulation and the four-state reset simulation (`checks/`), the CI
  floorplan check (`flow/check_floorplan.tcl`), the layout check
  (`flow/check_layout.tcl`), the view check (`flow/check_views.tcl`), the
  abstract check at the top (`flow/top_shell.tcl`, `make top-shell`) and
  the whole-die DRC check (`checks/drc/whole_die.py`, `make
  drc-whole-die`); on `signoff-07`'s database the scan flush, the reset
  simulation, the layout check (every item, the macro clocks included), the
  view check and the abstract check at the top pass, and each fails on its
  broken input; the whole-die DRC check was not read on it
  (`runs/signoff_07.rst`),
- the port report of the integration notes (`make port-report`), whose
  figures in `doc/integration.rst` are still those of the trial database
  `signoff-05`.

Open (the misses with a figure are rows of `signoff/pending`):
- the clean build of the present flow: `groute-16` (commit 97f6605) ends
  with 0 overflows and +12.6 ps; its detailed route, ECO and sign-off have
  not run yet. A build of commit af288e0 from a clean checkout would not
  repeat `signoff-07` exactly (`runs/README.rst`, `place-11` to `groute-14`),
- the whole-die DRC check fails on V7.M8.AUX.2 at the power grid's M7 to M8
  vias. The deck tests that rule on the cut's edges along the M8 wire, as it
  does V5.M6.AUX.2, which flags every grid V5 of the flow's own gcd block,
  and no 32 nm V7 under an M8 of at least 40 nm meets either form of the
  rule (`checks/README.rst`). Every other rule with markers is stock by the
  gcd block, two units of the block routed by the flow's own scripts, or
  the cell sampler,
- release 1.0, which waits for the sign-off of the clean build of the
  present flow; `signoff run --release` has not been run,
- the area: 77,304 placed cells against about 52,000
  (`runs/synth_03.rst`),
- five surviving mutants, shown unreachable by probes but not proved
  (`runs/bench_02.rst`).

The block is one flat level, so there is no hierarchy to time flat and no
such script.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the project's own macro and clock-gate models |
| `model/` | reference model, schedule model and case generator |
| `tests/cases/` | cases generated by `model/gen_cases.py` |
| `tests/unit/` | unit benches of the lanes, reciprocal, memories and stream units |
| `constraints/` | SDC by mode |
| `flow/` | ORFS synthesis settings, the own Tcl stages and the layout and view checks |
| `checks/` | scan shift and four-state reset simulations |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, design review and hand-off views |
| `runs/` | table of runs, run records and the pictures |

## Building and testing

The tools are the installed OpenROAD, ORFS (`$FLOW_HOME`), Yosys, Verilator,
Icarus, KLayout and `signoff`, the machine's sign-off command, which the
project needs for its checks. Only its SIGNOFF PASS counts as signed off.

The test command, which CI calls through `.ci/run`, is:

    make ci

It runs `signoff run signoff/annaba_fls.toml --only
lock,design,bench,mutants,coverage`, the bench with its assertions bound and
the four-lane workload, the flow through placement, `signoff run --early` on
the placed database and the floorplan check.

Outside CI, `make final` builds the level stage by stage into
`build/annaba_fls/` up to the final database and GDS, `make views` writes the
hand-off views into `build/annaba_fls/views/`, and `make signoff` rebuilds
everything from a clean checkout, runs `signoff` in full and then the own
checks (`make own-checks`). `make final FINAL_FROM=route` takes the routed
database without the ECO round, as `signoff-01` did.

`make port-report PORT_REPORT_RUN=NAME` measures the port slacks, clock
insertion delay and scan chains of the integration notes on the final
database and the SPEF of the views, one session for each of SS, TT and FF,
into `build/annaba_fls/reports/port_report.txt`. `make port-report-selftest`
shows that it stops on a missing SPEF and on a func SDC without the input
stream's budget.
