Testbench on the RTL
====================

``signoff run signoff/annaba_fls.toml --only lock,design,bench`` on commit
4511357 passed all eleven runs in 41 s (the tool's figure, build included)::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    figures: bench_solve_cycles=24927 bench_marg_cycles=11000 bench_lanes=4

The reported counts equal the model's in every solve and marginalization of
every case, and the increments and the prior are bit-exact.

Two faults were found on the way and fixed at their cause:

- ``s_axis_tready`` rose in the fourth cycle after the sampled reset, one
  cycle early. Ingress and egress now leave reset one cycle after the other
  units.
- With an eight-entry output FIFO, the twenty increment words waited for
  room, because the issue rule reserves a place for every output op in
  flight. The port count then exceeded the reported count by 22 to 23 cycles
  against an allowance of 16. The FIFO now has 16 entries and the largest
  difference is 15 cycles.

Mutants and coverage on commit fae78a2 (``--only mutants -j 6``, 5.6 minutes;
``--only coverage``, 1 minute)::

    PASS  mutants      mutants_percent=90.0 control_mutants_percent=85.0
    PASS  coverage     lines_percent=98.4 branches_percent=97.1

Six mutants survived that first draw. The testbench then gained a check that
a marginalization's port count exceeds its reported count by at most one
cycle more than a solve's does, a sink stall that meets a marginalize done
packet with a full output FIFO, and rows and gradient rows for every slot
mask under a shifted slot map. The second mutant run (6.8 minutes) caught 27
of 30 over all modules (2 proved equivalent, 1 set aside) and 18 of 20 in
control logic (1 proved equivalent). The marginalize done push at
``fls_sequencer.sv:460`` is now caught. Five survive:

- ``fls_seq_expand.sv:280``, a bit of the S op's readiness tag. A step's first
  op waits 20 cycles after its pivot capture, so the readiness check on the
  words an S op reads never decides anything in any case run.
- ``fls_seq_issue.sv:453``, the broadcast bypass select. No case selects this
  bypass, because a U op's broadcast entry is captured in the previous step,
  at least about 18 cycles earlier.
- ``fls_assembler.sv:114``, a test that needs tile row 7 with row group 3,
  which the row walk never reaches.
- ``fls_seq_walk.sv:170``, bit 4 of the walk counter, which only changes the
  prior address of position 4's gradient words. Position 4 never takes the
  prior, so that read is never enabled.
- ``fls_bank.sv:63``, the read data register enable of bank W0 stuck at 1. The
  macro holds its output on writes and while idle, so the reload gives the
  same value.

These are shown unreachable by probes in simulation, not proved, so they stay
listed as open. The bench now takes 41 s of runs against 40 s.
