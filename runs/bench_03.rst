Reset entry at the ports
========================

The testbench package now checks ``s_axis_tready``, ``m_axis_tvalid`` and
``irq_done`` from the first edge after ``rst_n`` is sampled low
(``RESET_ACT_EDGES`` 1, was 4). On the RTL of release 1.2 (commit 75b7b66)
six of the twelve runs failed at both lane counts, the same six, each at
its first reset entry with a port still high::

    FAIL +test=pivots: BENCH FAIL s_axis_tready 1, m_axis_tvalid 0, irq_done 1 in reset or within 4 cycles after it (1 cycles low, 0 high)
    FAIL +test=prior +seed=7: BENCH FAIL s_axis_tready 1, m_axis_tvalid 0, irq_done 1 ...
    FAIL +test=reset_mid: BENCH FAIL s_axis_tready 1, m_axis_tvalid 0, irq_done 0 ...
    FAIL +test=reset_min +seed=3: BENCH FAIL s_axis_tready 1, m_axis_tvalid 0, irq_done 0 ...
    FAIL +test=registers: BENCH FAIL s_axis_tready 1, m_axis_tvalid 0, irq_done 0 ...
    FAIL +test=rowbuf_live: BENCH FAIL s_axis_tready 1, m_axis_tvalid 0, irq_done 1 ...

At four lanes ``reset_min`` also showed ``m_axis_tvalid 1`` and ``irq_done
1``. ``workload``, ``staging``, ``refused``, ``config``, ``issue_limit`` and
``split`` passed.

Cause and change
----------------

The three port registers were cleared only by their units' resets, which
pass the pin register, the tree stage and the unit register, so they act at
the fourth edge that samples ``rst_n`` low. For three edges the ports stayed
as they were: a beat offered then was taken at ``s_axis`` and dropped by the
ingress reset, and egress could hand over a beat while entering reset.
Commit 070afdc makes the pin clear the three registers as well
(``port_hold_n`` in ``fls_ingress`` and ``fls_egress``). With the minimum
reset of 8 cycles the pin covers the first three edges, and the units'
resets, which still leave ingress and egress one cycle after the others,
hold the ports low for four cycles after the sampled reset rises.

Results
-------

========================================= ================ ================
Run                                       RTL of 75b7b66   RTL of 070afdc
========================================= ================ ================
``make bench-assertions`` (three lanes)   6 of 12 failed   12 of 12 passed
``make bench-assertions4`` (four lanes)   6 of 12 failed   12 of 12 passed
``make bench-lanes4``                     not run          passed
========================================= ================ ================

``signoff run signoff/NAME.toml --only lock,design,bench,mutants,coverage
-j 4`` on commit 2914b57 (RTL of 070afdc) passed every item for both
designs::

    annaba_fls   PASS  bench     15 of 15 items passed   rtl_simulation_s=28.9
                 figures: bench_solve_cycles=32604 bench_marg_cycles=14554 bench_lanes=3
                 PASS  mutants   93.3% of the draw, control 90.0%
                 PASS  coverage  lines 99.13%, branches 98.43%

The four-lane figures are in ``fls4_06.rst``. The reported counts are those
of release 1.2 at both lane counts. Four of the five survivors of
``bench_02.rst`` survive at three lanes (``fls_seq_issue.sv:472``,
``fls_assembler.sv:114``, ``fls_seq_walk.sv:170``, ``fls_lane_feed.sv:70``).
The fifth, ``fls_bank.sv:63``, is not in this draw, and two mutants of the
draw were set aside by the command's rule without proof and redrawn. The gate simulation
of the bench runs on both netlists inside the sign-off runs
(``signoff_13.rst``, ``fls4_06.rst``).
