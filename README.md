# Annaba-FLS

Annaba-FLS is the back end of the fixed-lag smoother in the drone flight SoC's
visual-inertial navigation. It takes whitened Jacobian rows and residuals from
the vector DSP over a 128-bit AXI4-Stream, builds the 80-state information
matrix of a five-keyframe window, adds the prior, factors it as LDLT with four
FP32 fused multiply-add lanes, returns the state increment on a second
128-bit stream, and marginalizes the oldest keyframe into a dense prior. It
is one flat ASAP7 block at 850 MHz with nine SRAM macros.

![routed layout](runs/routed.png)

The picture is the routed database of run `route-01`: the seven 256 x 128
banks along the north edge, the staging pair in the north-west corner, and
the lane and row buffer slice columns in the centre band, with the bank
crossbar crossing the macros.

**Status: not signed off.** The first full pass reached a routed database
with no routing violation, a GDS and a full `signoff` run in both modes at
every corner (`signoff-01`), whose verdict is SIGNOFF FAIL. Setup and hold,
the port skew of the clock tree, slew and one DRC rule fail, and each miss is
a row of `signoff/pending` with its figure. The RTL is frozen.

## Targets and measured results

Figures are from the RTL of commit e5146f3, which is unchanged since and
frozen, and from the flow of commit c2ad593 with the final stage taken from
the routed database, in the runs named. `runs/README.rst` has the table of
runs and `runs/signoff_01.rst` the sign-off run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, `func` | 1176 ps, slack 0 | -159.5 ps, 2,969 endpoints, TNS -97.2 ns | signoff-01 |
| Setup, `shift` | 10 ns | met | signoff-01 |
| Hold, SS and FF | slack 0 | -166.0 ps at SS, -113.3 ps at FF | signoff-01 |
| Port register skew | 5% of the period (58.8 ps) | 218.3 ps at SS | signoff-01 |
| Clock slew at TT | 60 ps | 75.8 ps | signoff-01 |
| Slew | Liberty's 320 ps | 805 ps at SS, 283 pins over | signoff-01 |
| DRC | no rule beyond a stock block's | 12 of V7.M7.EN.1 in 87 of 432 windows | signoff-01 |
| LVS, routing, antennas | clean | clean | signoff-01, route-01 |
| Static IR drop | 3% per rail | passed | signoff-01 |
| Equivalence, gate simulation | proved, passing | proved, 22 of 22 runs pass | signoff-01 |
| Solve, full window | 28,000 cycles | 24,927 | bench-01, model-01 |
| Marginalization | 12,000 cycles | 11,000 | bench-01, model-01 |
| Placed cells | about 52,000 | 86,991 with 5,372 taps and the 9 macros (74,588 synthesized) | route-01, synth-02 |
| Starting utilization | 52% | 52.0% (frozen outline) | place-03 |
| Outline | 1.4:1 | die 239.424 x 171.720 um, core 237.222 x 169.560 um (1.399) | place-03 |
| Scan chains | 8, within 5% | 8 of 1,974 flops, flushed in simulation | route-01 |
| Slice registers from their sites | 2 um after routing | 0 of 8,017 moved | route-01 |
| SLVT share | at most 25% | 0% (LVT only) | route-01 |
| Signal layers | M1 to M7, one M7 track in three free | M2 to M7, no shape on a reserved track | route-01 |
| Mutants | 85% and 70% | passed, 5 survivors listed | signoff-01 |
| Coverage | 90% lines and branches | passed | signoff-01 |

## What is closed and open

Closed:
- specification (`doc/spec.rst`), interface (`doc/interface.rst`), review
  table (`doc/design_review.rst`) and hand-off views (`doc/handoff.rst`),
- bit-exact reference model and schedule model (`model/`), and the cases
  that it writes (`tests/cases/`),
- full RTL at four lanes (`rtl/`), frozen, and the self-checking testbench
  (`tb/`): all eleven runs pass on the RTL and on both netlists,
- the flow from synthesis to GDS (`flow/`): floorplan with the fixed outline,
  power grid, scan swap and stitching, slice placement, placement, clock
  tree with the macro clocks beside their bank registers and the chains
  walked again by clock arrival, global and detailed route, ECO and final
  stages, stream-out and the hand-off views,
- the project's own checks, each seen to fail on a broken input: the scan
  shift simulation and the four-state reset simulation (`checks/`), the
  layout check (`flow/check_layout.tcl`) and the view check
  (`flow/check_views.tcl`).

Open (the misses with a figure are rows of `signoff/pending`):
- setup at SS: the worst paths run from `scan_en`, timed in `func` with its
  588 ps budget, to the clock gates' test enables, and into the row buffer,
  whose slice columns overflow at global route (`runs/groute_01.rst`),
- hold and port skew: the banks' read registers sit on gated trees that
  arrive up to 360 ps after their macro's clock, so the macro clocks must be
  placed against both the write and the read registers, and the gated
  branches need balancing within 58.8 ps,
- slew on 283 pins, mostly bank read data and the row buffer nets,
- 12 DRC markers of V7.M7.EN.1 near the south edge,
- the ECO stage: its one run (`eco-01`) repaired hold only to -108 ps and
  its detailed route diverged, so no ECO database exists yet,
- the area: 86,991 placed cells against about 52,000 (`runs/synth_01.rst`),
- five surviving mutants, shown unreachable by probes but not proved
  (`runs/bench_01.rst`).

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
lock,design,bench,mutants,coverage`, the flow through placement, `signoff run
--early` on the placed database and the floorplan check.

Outside CI, `make final` builds the level stage by stage into
`build/annaba_fls/` up to the final database and GDS, `make views` writes the
hand-off views into `build/annaba_fls/views/`, and `make signoff` rebuilds
everything from a clean checkout, runs `signoff` in full and then the own
checks (`make own-checks`). `make final FINAL_FROM=route` takes the routed
database without the ECO round, as `signoff-01` did.
