# Annaba-FLS

Annaba-FLS is the back end of the fixed-lag smoother in the drone flight SoC's
visual-inertial navigation. It takes whitened Jacobian rows and residuals from
the vector DSP over a 128-bit AXI4-Stream, builds the 80-state information
matrix of a five-keyframe window, adds the prior, factors it as LDLT with three
FP32 fused multiply-add lanes, returns the state increment on a second
128-bit stream, and marginalizes the oldest keyframe into a dense prior. It
is one flat ASAP7 block at 850 MHz with nine SRAM macros.

![routed layout](runs/routed.png)

The picture is the final database of run `signoff-06` at three lanes: the
seven 256 x 128 banks along the north edge, the staging pair in the
north-west corner, and the slice band south of the macros, where the row
buffer's four entry positions alternate with the three lanes. The placed
picture of `place-06` is `runs/placed.png`.

**Status: not signed off, one clock slew item from it.** The RTL is frozen
at commit e94981d. `signoff-06` is the full sign-off run of a clean clone of
commit 7336053, built from an empty build folder at 8 threads through the
two-round ECO stage (`eco-07`): SIGNOFF FAIL, with setup, hold, slew,
capacitance, DRC, LVS, equivalence, the RTL comparison and gate simulation
passing in both modes at every corner. The clocks check fails because the
register clock slew at TT reaches 60.3 ps against 60 ps on four clock pins
of the issue queue (`signoff/pending`). The records are `runs/eco_05.rst`
and `runs/signoff_06.rst`. The cause, clock leaf buffers placed far from
their registers by the tree builder, is mended in the ECO stage; its run
`eco-09` cleared the clock slew on its own extraction but stopped on 20
routing violations in round 2, so no later sign-off run exists. The whole-die
DRC check on `signoff-06`'s GDS fails on V7.M8.AUX.2 alone.

## Targets and measured results

Figures are from `signoff-06` (a clean clone of commit 7336053, RTL of
commit e94981d) and the runs named; `runs/README.rst` has the table of runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, `func` | 1176 ps, slack 0 | +5.3 ps (+327.3 ps at TT, +389.4 ps at FF) | signoff-06 |
| Setup, `shift` | 10 ns | met (+3.6 ns at SS) | signoff-06 |
| Hold, SS, TT and FF | slack 0 | +19.6 ps at SS, +11.0 ps at TT, +5.1 ps at FF, the same in both modes | signoff-06 |
| Port register skew, `func` | 5% of the period (58.8 ps) | 47.4 ps at SS, 37.2 ps at TT, 32.6 ps at FF | signoff-06 |
| Clock slew at TT | 60 ps | 60.3 ps on 4 of 15,229 register clock pins | signoff-06 |
| Slew and capacitance | Liberty's limits | met at SS, TT and FF | signoff-06 |
| DRC | no rule beyond a stock block's | 0 markers in the sampled windows (82 of 408); whole-die check in `signoff/pending` | signoff-06 |
| LVS, routing | clean | clean | signoff-06 |
| Equivalence, RTL comparison, gate simulation | proved, passing | passed | signoff-06 |
| Static IR drop | 3% per rail | 0.960% (VDD), 0.901% (VSS) | signoff-06 |
| Power, TT, workload | estimate | 76.4 mW | signoff-06 |
| Solve, full window | 37,333 cycles at three lanes (28,000 x 4/3) | 32,604 | signoff-06, model-02 |
| Marginalization | 16,000 cycles at three lanes (12,000 x 4/3) | 14,554 | signoff-06, model-02 |
| Placed cells | about 52,000 | 77,287 (66,776 synthesized) | signoff-06, synth-05 |
| Starting utilization | 52% | 52.0% (synth-03), 51.81% with the present synthesis | synth-03, synth-05 |
| Outline | 1.4:1 | die 234.816 x 168.210 um, core 232.470 x 166.050 um (1.4000) | signoff-06 |
| Global route overflow | 0 before detailed routing | 0 | groute-13 |
| Scan chains | 8, within 5% | 8 chains of 1,903 or 1,904 flops (15,229) | signoff-06 |
| Slice registers from their sites | 2 um after routing | all within, layout check item 4 | signoff-06 |
| SLVT share | at most 25% | 152 cells, 0.20% | eco-07 |
| Mutants | 85% and 70% | 93.3% and 90.0% | signoff-06 |
| Coverage | 90% lines and branches | 99.1% lines, 98.4% branches | signoff-06 |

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
  clock buffer; the mirroring that made two builds of one commit diverge now
  runs where it repeats (`runs/eco_05.rst`),
- timing closure: setup and hold met in `func` and `shift` at SS, TT and FF,
  slew and capacitance clean (`signoff-06`),
- the project's own checks, each seen to fail on a broken input: the scan
  shift simulation and the four-state reset simulation (`checks/`), the CI
  floorplan check (`flow/check_floorplan.tcl`), the layout check
  (`flow/check_layout.tcl`), the view check (`flow/check_views.tcl`), the
  abstract check at the top (`flow/top_shell.tcl`, `make top-shell`) and
  the whole-die DRC check (`checks/drc/whole_die.py`, `make
  drc-whole-die`); on `signoff-06`'s database the scan flush, the reset simulation, the layout check (every item, the macro clocks included), the view check and the abstract check at the top pass, and each fails on its broken input,
- the port report of the integration notes (`make port-report`), whose
  figures in `doc/integration.rst` are still those of the trial database
  `signoff-05`.

Open (the misses with a figure are rows of `signoff/pending`):
- the register clock slew at TT, 0.3 ps over its limit on four clock pins of
  the issue queue in `signoff-06` (55.8 ps in `signoff-05`). The cause is
  read: the clock tree builder put that leaf's buffer 41 um from its 13
  registers (296 of 1,882 register leaves have theirs over 10 um away), so
  the leaf runs 64 um on M2 and M3. The ECO stage now moves such buffers
  beside their loads in round 1 (`runs/eco_05.rst`); in `eco-09` round 1 did so for eight leaves and left one register clock pin over 45 ps at TT (55.2 ps) on the stage's extraction, but round 2's detailed route ended with 20 violations, so no sign-off run has judged the move yet; the stage now reroutes the nets of such violations,
- a build of one commit does not repeat exactly: a second clean clone
  (`place-11` to `groute-14`) gave the same cells, places and nets as
  `place-10` to `cts-12` in another order inside the database, after which
  mirroring and global route differed (-8.2 ps and 3 overflows against
  -0.6 ps and 0; `runs/README.rst`). The figures here come from the one
  build `place-10` to `route-05`,
- the whole-die DRC check fails on V7.M8.AUX.2 at the power grid's M7 to M8
  vias. The deck tests that rule on the cut's edges along the M8 wire, as it
  does V5.M6.AUX.2, which flags every grid V5 of the flow's own gcd block,
  and no 32 nm V7 under an M8 of at least 40 nm meets either form of the
  rule (`checks/README.rst`). Every other rule with markers is stock by the
  gcd block, two units of the block routed by the flow's own scripts, or
  the cell sampler,
- release 1.0, which waits for SIGNOFF PASS; `signoff run --release` has
  not been run,
- the area: 77,287 placed cells against about 52,000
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
