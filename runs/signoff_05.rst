signoff-05: route-04 with the two-round ECO
===========================================

signoff-05 is the sign-off command's full run on eco-06, the two-round ECO
stage of commit 975e111 on route-04 (the routed database of signoff-04),
with the final stage of the same commit. The own checks were not run on it,
because its route-04 comes from a clock tree stage that does not repeat
(``runs/eco_05.rst``), so no clean checkout can give this database again.

Verdict::

    SIGNOFF FAIL annaba_fls (not signed off): 25 passed; failed: slack;
    open: electrical, record

The slack check failed only because its two pending rows no longer fail:
setup and hold are met in both modes at every corner.

eco-06
------

=========================================== =============== =============== ===============
Figure (SS, extracted in the stage)         route-04        after round 1   after round 2
=========================================== =============== =============== ===============
setup                                       -58.6 ps        +7.8 ps         +7.8 ps
setup TNS                                   -204.1 ps       0               0
hold                                        -25.5 ps        -7.4 ps         +5.1 ps
slew pins over                              111             10              6
cells added                                                 680             61
nets rerouted                                               1,377           118
run time, peak memory                                       2,251 s, 34.7 GB 2,259 s, 35.0 GB
=========================================== =============== =============== ===============

Round 1 inserted 104 slew buffers in 77 nets, 564 hold buffers in `func`
and one in `shift`, and resized 21 cells. With the larger scan flops barred,
no slice flop was put back after the repair. Both detailed routes ended with
0 violations and 0 antenna violations. The hold misses after round 1 were at
``u_bank_w3/u_ram/addr_in`` at FF (-7.4 ps), whose macro clock came out
about 38 ps later than round 1 had computed for its new clock buffers, and
round 2 repaired them with 55 hold buffers.

Sign-off figures
----------------

================================ ============== ==============
Figure                           signoff-04     signoff-05
================================ ============== ==============
setup, SS, func                  -58.6 ps       +7.8 ps
setup, TT and FF, func           met            +305.9, +373.1 ps
setup, SS, shift                 +3.6 ns        +3.6 ns
hold, SS, TT, FF                 -1.1, -9.2,    +10.5, +8.6,
                                 -25.5 ps       +5.1 ps
slew pins over, SS               111            6
slew pins over, TT               2              2
clock slew, TT                   55.8 ps        55.8 ps
clock skew                       123.4 ps       107.8 ps
port register skew, func SS     met            38.0 ps
flop skew from the mean, shift  78.6 ps        65.1 ps
DRC markers (sampled windows)    0              0
IR drop                          0.959%         0.960%
power, TT, workload              76.3 mW        76.4 mW
placed cells                     76,509         77,250
================================ ============== ==============

The worst setup path is in the lanes' multiply stage,
``g_lane[1].u_lane/operand_a[28]`` to ``multiply_sum[48]`` (+7.8 ps at SS).
The worst hold path at FF runs from ``u_sequencer/u_walk/desc[13]`` into a
scan input, ``u_sequencer/failed[15]/SI`` (+5.1 ps).

The six slew misses are the far loads of three bank read data nets into the
crossbar, for example::

    u_xbar/_3308_/B2        0.320000    0.377753   -0.057753 (VIOLATED)
    u_xbar/_3797_/A1        0.320000    0.372935   -0.052935 (VIOLATED)

``bank_data[488]`` runs from ``u_bank_w3/_294_`` (INVx2, at x = 111 um) to
two crossbar gates about 50 um east, with 33.8 fF of wire. The driver's own
slew is 231 ps at SS, and the wire adds the rest. repair_design judges a net
at its driver, so it left these nets alone in both rounds. The ECO stage now
moves such far loads to a buffer halfway along the net (commit c021a99),
which took the six pins under the limit in a trial on eco-06's parasitics;
it has not yet routed.
