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
