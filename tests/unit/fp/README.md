# Lane and reciprocal unit tests

The benches drive `fls_lane` and `fls_recip` in Verilator and compare every
result bit for bit with `model/fp32.py`. The vectors are generated at test
time into `build/h_fp/vectors`, and every other output also goes to
`build/h_fp`.

`make -C tests/unit/fp` runs the model cross-check and both benches. It takes
about half a minute.

| target | what it does |
|---|---|
| `crosscheck` | compares the model with exact fractions rounded by Python's round-half-even, and with the C library's `fmaf` and a double division where operands and results are normal |
| `lane` | 70,310 directed and 250,000 random operations, the first half back to back and the second half with random bubbles, `scan_en` pulses and one reset in flight |
| `recip` | 14,700 directed and 200,000 random operands, each start 0 to 2 cycles after the previous done |
| `mutant` | runs the benches on two broken copies of the model and fails unless both benches reject them |
| `exhaustive` | every reciprocal fraction once (8,388,608 operands) |
| `synth` | the flow's synthesis step for each unit at the SS corner in LVT cells, then OpenSTA with a 1176 ps clock |
| `gls` | the lane bench on the synthesized netlist |

`SEED`, `LANE_COUNT` and `RECIP_COUNT` change the random draw. The simulations
use `rtl/fls_clock_gate.sv` with the cell model in `tb/macros`, or a
behavioural stand-in written to `build/h_fp` while those files are missing.

The lane bench expects `out_valid` exactly 6 cycles after `in_valid`. The
reciprocal bench expects `done` exactly 14 cycles after `start`, `busy` in the
13 cycles between them, and `r` held until the next `done`.
