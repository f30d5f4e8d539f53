# Annaba-FLS

Annaba-FLS is the back end of the fixed-lag smoother in the drone flight SoC's
visual-inertial navigation. It takes whitened Jacobian rows and residuals from
the vector DSP over a 128-bit AXI4-Stream, builds the 80-state information
matrix of a five-keyframe window, adds the prior, factors it as LDLT with three
FP32 fused multiply-add lanes, returns the state increment on a second
128-bit stream, and marginalizes the oldest keyframe into a dense prior. It
is one flat ASAP7 block at 850 MHz with nine SRAM macros.

![routed layout](runs/routed.png)

The picture is the final database of run `signoff-04` at three lanes: the
seven 256 x 128 banks along the north edge, the staging pair in the
north-west corner, and the slice band south of the macros, where the row
buffer's four entry positions alternate with the three lanes. The placed
picture of `place-06` is `runs/placed.png`.

**Status: not signed off.** The RTL is frozen at commit e94981d. The third
three-lane routed database (`route-04`, no routing violation), whose clock
tree splits the long leaves of the gated branches, was signed off in full as
`signoff-04` without an ECO round: SIGNOFF FAIL, with 24 checks passing and
the clock slew closed (55.8 ps at TT against 60 ps). Setup misses by 58.6 ps
on 16 endpoints, hold by 25.5 ps at FF on 179 endpoints, and slew on 111
pins at SS, because the ECO round that repairs them has not yet given a
database that signs off (`runs/eco_03.rst`); each is a row of
`signoff/pending`.

## Targets and measured results

Figures are from the RTL of commit e94981d (frozen), the clock tree stage of
commit 9fddba8 and the flow of commit 0cc5640, in the runs named;
`runs/README.rst` has the table of runs and `runs/signoff_04.rst` the
sign-off run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, `func` | 1176 ps, slack 0 | -58.6 ps on 16 endpoints | signoff-04 |
| Setup, `shift` | 10 ns | met (+3.6 ns at SS) | signoff-04 |
| Hold, SS, TT and FF | slack 0 | -25.5 ps at FF on 179 endpoints (-9.2 ps at TT, -1.1 ps at SS), the same in both modes | signoff-04 |
| Port register skew | 5% of the period (58.8 ps) | met | signoff-04 |
| Clock slew at TT | 60 ps | 55.8 ps | signoff-04 |
| Slew and capacitance | Liberty's limits | slew 435.5 ps on 111 pins at SS, 2 pins at TT; capacitance met | signoff-04 |
| DRC | no rule beyond a stock block's | 0 markers in the sampled windows | signoff-04 |
| LVS, routing | clean | clean | signoff-04 |
| Equivalence, RTL comparison, gate simulation | proved, passing | passed | signoff-04 |
| Static IR drop | 3% per rail | 0.959% | signoff-04 |
| Power, TT, workload | estimate | 76.3 mW | signoff-04 |
| Solve, full window | 37,333 cycles at three lanes (28,000 x 4/3) | 32,604 | signoff-04, model-02 |
| Marginalization | 16,000 cycles at three lanes (12,000 x 4/3) | 14,554 | signoff-04, model-02 |
| Placed cells | about 52,000 | 76,509 with 5,299 taps and the 9 macros (66,776 synthesized) | signoff-04, synth-05 |
| Starting utilization | 52% | 52.0% (synth-03), 51.81% with the present synthesis | synth-03, synth-05 |
| Outline | 1.4:1 | die 234.816 x 168.210 um, core 232.470 x 166.050 um (1.4000) | signoff-04 |
| Global route overflow | 0 before detailed routing | 0 | groute-12 |
| Scan chains | 8, within 5% | 8 chains of 1,903 or 1,904 flops (15,229) | signoff-04 |
| Slice registers from their sites | 2 um after routing | all within, layout check item 4 | signoff-04 |
| SLVT share | at most 25% | 125 cells, 0.16% | signoff-04 |
| Mutants | 85% and 70% | 93.3% and 90.0% | signoff-04 |
| Coverage | 90% lines and branches | 99.1% lines, 98.4% branches | signoff-04 |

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
- synthesis, floorplan on the frozen outline, power grid, scan swap and
  stitching, the new slice band and placement at three lanes, with global
  route on the placed database (`make groute-place`),
- the flow stages from clock tree to GDS, as run on the three-lane layout
  (`route-04`), the ECO stage excepted; hold is repaired in both modes from
  the clock tree on, and the long clock leaves of the gated branches are
  split after the scan chain walk (`runs/cts_03.rst`), which closed the
  clock slew,
- the project's own checks, each seen to fail on a broken input: the scan
  shift simulation and the four-state reset simulation (`checks/`; both
  pass on `signoff-04`'s netlist), the CI floorplan check
  (`flow/check_floorplan.tcl`), the layout check (`flow/check_layout.tcl`),
  the view check (`flow/check_views.tcl`), the abstract check at the top
  (`flow/top_shell.tcl`, `make top-shell`) and the whole-die DRC check
  (`checks/drc/whole_die.py`, `make drc-whole-die`), whose stock rules come
  from the flow's gcd block and a sampler of every kit cell.

Open (the misses with a figure are rows of `signoff/pending`):
- closure of the three-lane block from `signoff-04`: setup at the issue
  queue's clock gate enables and in the lanes' multiply stage, hold at FF,
  and slew on bank read data and crossbar nets. The ECO stage now routes
  clean (the detailed route had failed because of extraction in the same
  session), but its one round left setup at -50.9 ps after routing and
  three overlapping cells, and a second round stopped on a pin without
  access point (`runs/eco_03.rst`); the overlap is fixed in the flow and
  not yet run,
- the layout check's macro clock item, which fails on `signoff-04`'s
  database (route-04, without the ECO round's macro clock buffers),
- the whole-die DRC check, which fails on `signoff-04`'s GDS: besides rules
  that lie in kit cells, it reads markers of M4.S.5 (6,806), M5.S.5 (548),
  M4.S.3, M4.S.4, M1.S.6 and M1.S.4-5 on routing and cell edges, and of
  V7.M8.AUX.2 (55,169) at the power grid's M7 to M8 vias, which its stock
  evidence cannot yet judge; the drc check of the sign-off command reads
  0 violations in its sampled windows (`signoff/pending`),
- the global route stage does not repeat exactly: a clean clone of commit
  be6be49 ran ten extra overflow iterations where groute-12 ran five, and
  ended at -77.6 ps setup and -33.2 ps hold against -40.9 ps and -28.0 ps,
- release 1.0, which waits for a signed-off database; the hand-off views of
  `signoff-03`'s database pass the view check, and the abstract check at the
  top passes on them and fails on both planted faults (`runs/signoff_03.rst`),
- the area: 76,509 placed cells against about 52,000 (`runs/synth_03.rst`),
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
