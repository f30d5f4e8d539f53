Four-lane rebuild from the clock tree and second sign-off run
=============================================================

``fls4-cts-02`` to ``fls4-signoff-02`` continue the clean clone of
``fls4-signoff-01`` at 8 threads. The clone was moved to commit 5a06820, whose
clock tree stage moves registers off branch nets, and rebuilt from the clock
tree with ``make groute DESIGN=annaba_fls4`` (``fls4-cts-02``,
``fls4-groute-02``). It was then moved to commit bb53573, which changes no
stage's input, and ``make signoff DESIGN=annaba_fls4 SIGNOFF_ARGS=--record``
ran the detailed route, both ECO rounds, the final stage, the sign-off
command and the own checks from those saved stages.

Route and ECO
-------------

The detailed route took 3,010 s at a peak of 32.8 GB and ended with 0
violations. Both ECO rounds routed clean at their first attempt, after the
stage had taken the wires off 66 nets (round 1) and 40 nets (round 2) that
end on a pin at a gcell line. No route stopped on DRT-1231::

    eco round 1: 248 cells added, 473 nets rerouted
    eco detailed route, attempt 1: 66 nets end on a pin at a gcell line and lose their wires
    eco round 2: 56 cells added, 109 nets rerouted
    eco detailed route, attempt 1: 40 nets end on a pin at a gcell line and lose their wires

Round 1 inserted 45 slew buffers on 33 nets and 193 hold buffers, gave each
macro its own clock buffer within its write and read windows at SS and FF,
and moved two clock leaf buffers of the sequencer's issue stage (22.1 um and
59.1 um) beside their loads. Round 2 inserted 2 slew buffers and 54 hold
buffers.

================================ ============== ============== ==============
Figure                           route          after round 1  after round 2
================================ ============== ============== ==============
setup WNS, SS (extracted)        +11.7 ps       +11.2 ps       +11.2 ps
hold WNS (extracted)             -4.7 ps        -3.4 ps        +5.0 ps
time                             3,010 s        1,617 s        1,591 s
peak memory                      32.8 GB        35.8 GB        35.6 GB
================================ ============== ============== ==============

Sign-off run
------------

``fls4-signoff-02`` is the sign-off command's full run on the final database
(``signoff run signoff/annaba_fls4.toml -j 8 --record``)::

    FAIL  clocks       10 of 11 items passed, 644 s
            fail pending/slew/*: nothing fails under the pending row annaba_fls4:clocks:slew/*: remove the row
    SIGNOFF FAIL annaba_fls4 (not signed off): 26 passed; failed: clocks; not
    applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every check passed on its own figures. The only failing item is the pending
row of ``fls4-signoff-01``'s clock slew miss, under which nothing fails any
more: the register clock slew at TT is 39.5 ps, with 0 of 15,405 pins over
60 ps (``u_sequencer/u_issue/result_stage[20]``). The row was removed from
``signoff/pending``. ``--record`` wrote the run's figures into the clone's
``runs/signoff.csv``, and they are carried into the repository's copy.

============================== ========================== ========================== ==========================
Figure                         signoff-08 (three lanes)   fls4-signoff-01            fls4-signoff-02
============================== ========================== ========================== ==========================
setup, SS, TT and FF, func     +8.2, +319.0, +385.5 ps    +18.4, +295.3, +356.6 ps   +11.2, +279.8, +345.9 ps
setup, SS, shift               +3.55 ns                   +3.26 ns                   +3.27 ns
hold, SS, TT and FF            +11.5, +9.5, +5.0 ps       +10.6, +8.7, +5.0 ps       +10.8, +10.0, +5.0 ps
port register skew, func       42.4, 35.4, 30.9 ps        42.9, 33.1, 28.9 ps        43.6, 32.9, 27.4 ps
register clock slew, TT        44.6 ps                    78.7 ps (2 pins over 60)   39.5 ps
IR drop, VDD and VSS           0.959%, 0.901%             0.889%, 0.940%             0.889%, 0.940%
power, TT, workload            76.2 mW                    78.0 mW                    78.1 mW
placed cells                   76,188                     80,966                     81,191
cell area                      12,624 um2                 13,222 um2                 13,240 um2
utilization                    60.03%                     60.01%                     60.05%
wire length                    765,884 um                 759,590 um                 760,174 um
DRC windows read               82 of 408                  87 of 432                  87 of 432
stock markers, not judged      45,621 in 15 rules         46,943 in 15 rules         47,012 in 16 rules
solve, marginalization         32,604, 14,554 cycles      24,927, 11,000 cycles      24,927, 11,000 cycles
============================== ========================== ========================== ==========================

The worst setup path at SS runs inside the sequencer's issue stage, from
``u_sequencer/u_issue/flight_wr_en[8]`` to ``u_sequencer/u_issue/queue[277]``
(+11.2 ps), and the worst hold path at FF from
``u_sequencer/u_issue/recent_cap_z_parity[1]`` to
``u_sequencer/u_issue/select[9]`` (+5.0 ps). Both are in
``fls4_signoff_02_paths.txt``. Equivalence proved all 132
outputs and 15,405 registers with ``scan_en`` at 0, the twelve four-lane
runs passed on the netlists, DRC found 0 markers beyond stock rules in the
87 windows that the deck reads (the other 345 windows not checked), and the
goals on solve and marginalization at four lanes passed. The routed picture
is ``fls4_routed.png``.

Own checks
----------

``make signoff`` then ran the own checks on the final database and netlist,
and every one passed:

- Scan flush: SCAN FLUSH PASS through the eight chains (15,405 flops, 1,925
  or 1,926 a chain), and both broken copies fail.
- Reset four-state simulation: RESET X PASS at four lanes, and the broken
  copy fails.
- Layout check: LAYOUT CHECK PASS, every item, with a utilization of
  60.05%, 117 SLVT cells of 81,191 (0.14%), all 7,876 slice registers at
  their sites (four lanes of 457 sited registers each) and every macro clock
  within its windows at SS and FF. Its self-test fails every planted fault.
- Views: VIEWS CHECK PASS, and its self-test fails on every bad input.
- Abstract check at the top: TOP SHELL PASS, 1,238 of 1,238 camera bus
  nets, and both planted faults fail it.

``make signoff`` ended with exit status 2, from the sign-off verdict alone.
``make port-report DESIGN=annaba_fls4 PORT_REPORT_RUN=fls4-signoff-02`` then
measured the figures of the integration notes' four-lane section on the
same database and the SPEF of its views.

Release run
-----------

With the pending row removed and the run's figures in ``runs/signoff.csv``,
``signoff run signoff/annaba_fls4.toml --release -j 6`` ran on the same
database from the project's checkout at commit bfef909, with the locked
limits beside it::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS annaba_fls4: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

Its figures equal those of ``fls4-signoff-02``. The locked limits of the
derivative hold no outline, so the goals checked are those on solve and
marginalization at four lanes, and the die stays fixed by the settings file
and the floorplan and layout checks.

Second make signoff run
-----------------------

``fls4-signoff-03`` is ``make signoff DESIGN=annaba_fls4
SIGNOFF_ARGS=--record`` in the same clone moved to commit 1b8c181, whose
pending list no longer holds the clock slew row. Make found every stage up
to date, so the run is the sign-off command and the own checks beside it on
``fls4-signoff-02``'s database::

    SIGNOFF PASS annaba_fls4: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

Its figures equal those of ``fls4-signoff-02``, and ``--record`` left the
clone's ``runs/signoff.csv`` unchanged. Every own check passed beside it, each
failing its broken input, and ``make signoff`` ended with exit status 0.
