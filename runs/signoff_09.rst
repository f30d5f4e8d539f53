Three-lane sign-off with the present flow
=========================================

``signoff-09`` signs off the three-lane design again, because three changes
of the four-lane work move its databases from the global stage on: the scan
stitch removes the tie cells that fed the scan outputs' buffers (commit
2e576c9), the ECO stage routes again, before each detailed route, the nets
whose wires end on a pin at a gcell line (commit b6db8bf), and the clock tree
stage moves registers off branch nets (commit 805f927). The build is a clean
clone of commit 5a06820, built from an empty build folder up to placement at
4 threads (``place-14``) and continued at 8 threads at commit bb53573 with
``make groute`` (``cts-16``, ``groute-17``). At commit 2e2c0dc, which runs
the own checks beside the sign-off command and changes no stage's input,
``make signoff SIGNOFF_ARGS=--record`` ran the detailed route, both ECO
rounds, the final stage, the sign-off command and the own checks from those
saved stages.
The ECO stage of this build is ``eco-14``.

Route and ECO
-------------

The detailed route (``route-07``) took 2,826 s at a peak of 31.9 GB and
ended with 0 violations. Both ECO rounds routed clean at their first attempt
after the stage had taken the wires off 78 nets (round 1) and 44 nets
(round 2) that end on a pin at a gcell line, and no route stopped on
DRT-1231, where ``eco-13`` had needed three attempts in round 1::

    eco round 1: 160 cells added, 361 nets rerouted
    eco detailed route, attempt 1: 78 nets end on a pin at a gcell line and lose their wires
    eco round 2: 16 cells added, 36 nets rerouted
    eco detailed route, attempt 1: 44 nets end on a pin at a gcell line and lose their wires

Round 1 moved six clock leaf buffers that the tree builder had left 28 to
64 um from their registers (the worst at 79.1 ps of slew at SS, the
sequencer issue stage's ``stage0_clk``), inserted 48 slew buffers on 47 nets
and 100 hold buffers, and gave each macro its own clock buffer. Round 2
inserted 4 slew buffers and 12 hold buffers.

================================ ============== ============== ==============
Figure                           route-07       after round 1  after round 2
================================ ============== ============== ==============
setup WNS, SS (extracted)        -13.1 ps       +5.0 ps        +5.8 ps
hold WNS (extracted)             -5.3 ps        -4.6 ps        +5.0 ps
time                             2,826 s        1,592 s        1,538 s
peak memory                      31.9 GB        34.6 GB        34.5 GB
================================ ============== ============== ==============

Sign-off run
------------

``signoff run signoff/annaba_fls.toml -j 8 --record`` on the final
database::

    SIGNOFF PASS annaba_fls: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

============================== ========================== ==========================
Figure                         signoff-08 (release 1.0)   signoff-09
============================== ========================== ==========================
setup, SS, TT and FF, func     +8.2, +319.0, +385.5 ps    +5.8, +281.4, +356.5 ps
setup, SS, shift               +3.55 ns                   +3.59 ns
hold, SS, TT and FF            +11.5, +9.5, +5.0 ps       +10.5, +8.4, +5.0 ps
port register skew, func       42.4, 35.4, 30.9 ps        42.1, 27.9, 22.4 ps
register clock slew, TT        44.6 ps                    42.4 ps
IR drop, VDD and VSS           0.959%, 0.901%             0.959%, 0.901%
power, TT, workload            76.2 mW                    76.2 mW
placed cells                   76,188                     76,228
cell area                      12,624 um2                 12,632 um2
utilization                    60.03%                     60.05%
SLVT cells                     124 (0.16%)                151 (0.20%)
wire length                    765,884 um                 771,002 um
DRC windows read               82 of 408                  82 of 408
stock markers, not judged      45,621 in 15 rules         45,896 in 15 rules
mutants, control mutants       93.3%, 90.0%               93.3%, 90.0%
coverage, lines and branches   99.1%, 98.4%               99.1%, 98.4%
============================== ========================== ==========================

The worst setup path at SS is again in the lanes' multiply stage, from
``g_lane[1].u_lane/operand_b[23]`` to ``g_lane[1].u_lane/multiply_sum[17]``
(+5.8 ps), and the worst hold path at FF runs from
``u_staging/rd_data[13]`` to ``u_sequencer/header[13]`` (+5.0 ps). Both are
in ``signoff_09_paths.txt``. Equivalence proved all 132 outputs and 15,229
registers with ``scan_en`` at 0, and DRC found 0 markers beyond stock rules
in the 82 windows that the deck reads (the other 326 windows not checked).
The setup margin is 2.4 ps less than in ``signoff-08``. Route-07 came out
of the detailed route at -13.1 ps at SS, and the ECO's setup repair brought
it to +5.8 ps. ``routed.png`` is the final database of this run.
``--record`` wrote the run's figures into the clone's ``runs/signoff.csv``,
and they replace ``signoff-08``'s in the repository's copy.

Own checks
----------

``make signoff`` ran the own checks beside the sign-off command on the same
final database and netlist, and every one passed:

- Scan flush: SCAN FLUSH PASS through the eight chains (15,229 flops, 1,903
  or 1,904 a chain), and both broken copies fail.
- Reset four-state simulation: RESET X PASS, and the broken copy fails.
- Layout check: LAYOUT CHECK PASS, every item, with a utilization of
  60.05%, 151 SLVT cells of 76,228 (0.20%), all 7,682 slice registers at
  their sites, and every macro clock within its windows at SS and FF. Its
  self-test fails every planted fault.
- Views: VIEWS CHECK PASS, and its self-test fails on every bad input.
- Abstract check at the top: TOP SHELL PASS, 1,223 of 1,223 camera bus nets,
  and both planted faults fail it.

``make signoff`` ended with exit status 0.

Release run
-----------

``signoff run signoff/annaba_fls.toml --release -j 6`` on the same database,
from the project's checkout at commit 0a16c2d (``runs/signoff.csv`` with this
run's figures) and with the locked limits beside it::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS annaba_fls: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The goals are the die (39,498 um2, at most 39,499), solve (24,453 cycles at
four lanes) and marginalization (10,916). Its figures equal those of
``signoff-09``.
