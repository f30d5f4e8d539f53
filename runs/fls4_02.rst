Four-lane route, ECO and first sign-off run
===========================================

``fls4-route-01``, ``fls4-eco-01`` and ``fls4-signoff-01`` continue the clean
clone of ``fls4-groute-01`` (commit b6db8bf) at 8 threads with ``make final
DESIGN=annaba_fls4``. The clone was moved to commit c39fc3c for the GDS,
whose stream-out had looked for a top cell named after the design, and the
sign-off run is ``make signoff DESIGN=annaba_fls4 SIGNOFF_ARGS=--record`` on
it, with the own checks of commit c39fc3c.

Route and ECO
-------------

The detailed route took 4,008 s at a peak of 33.3 GB and ended with 0
violations, as ``route-06`` did at three lanes in 3,660 s.

Both ECO rounds routed clean at their first attempt. Before each detailed
route the stage took the wires off the nets that end on a pin at a gcell line
(69 nets in round 1, 42 in round 2), and no route stopped on DRT-1231, where
``eco-13`` at three lanes had needed three attempts in round 1::

    eco detailed route, attempt 1: 69 nets end on a pin at a gcell line and lose their wires
    [INFO DRT-0199]   Number of violations = 2025.
    ...
    [INFO DRT-0199]   Number of violations = 0.

================================ ============== ============== ==============
Figure                           route          after round 1  after round 2
================================ ============== ============== ==============
setup WNS, SS (extracted)        +19.0 ps       +18.4 ps       +18.4 ps
hold WNS (extracted)             -4.0 ps        +0.6 ps        +5.0 ps
time                             4,008 s        1,856 s        1,720 s
peak memory                      33.3 GB        35.5 GB        35.5 GB
================================ ============== ============== ==============

Each macro got its own clock buffer in round 1, within its write and read
windows at SS and FF (``eco_macro_clocks.txt`` of the build). Round 2 left
86,326 components in the router's count and no antenna violation.

Sign-off run
------------

``fls4-signoff-01`` is the sign-off command's full run on the final
database (``signoff run signoff/annaba_fls4.toml -j 8 --record``)::

    FAIL  clocks       8 of 10 items passed, 524 s
            fail slew/func/TT: 78.714 ps (at most 60), u_staging/rd_data[63]$_DFF_P_/CLK; 2 of 15405 pins over
            fail slew/shift/TT: 78.714 ps (at most 60), u_staging/rd_data[63]$_DFF_P_/CLK; 2 of 15405 pins over
    SIGNOFF FAIL annaba_fls4 (not signed off): 26 passed; failed: clocks; not
    applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone has no lock beside it. ``--record`` wrote the run's figures into
the clone's ``runs/signoff.csv``, and they are not carried into the
repository, because the run failed. Every other check passed, with the
figures below.

============================== ========================== ==========================
Figure                         signoff-08 (three lanes)   fls4-signoff-01
============================== ========================== ==========================
setup, SS, TT and FF, func     +8.2, +319.0, +385.5 ps    +18.4, +295.3, +356.6 ps
setup, SS, shift               +3.55 ns                   +3.26 ns
hold, SS, TT and FF            +11.5, +9.5, +5.0 ps       +10.6, +8.7, +5.0 ps
port register skew, func       42.4, 35.4, 30.9 ps        42.9, 33.1, 28.9 ps
register clock slew, TT        44.6 ps                    78.7 ps (2 pins over 60)
IR drop, VDD and VSS           0.959%, 0.901%             0.889%, 0.940%
power, TT, workload            76.2 mW                    78.0 mW
placed cells                   76,188                     80,966
cell area                      12,624 um2                 13,222 um2
utilization                    60.03%                     60.01%
wire length                    765,884 um                 759,590 um
DRC windows read               82 of 408                  87 of 432
stock markers, not judged      45,621 in 15 rules         46,943 in 15 rules
solve, marginalization         32,604, 14,554 cycles      24,927, 11,000 cycles
============================== ========================== ==========================

The worst setup path runs from ``g_lane[1].u_lane/operand_b[24]`` to
``g_lane[1].u_lane/multiply_sum[37]``, the lanes' multiply stage as at
three lanes. Equivalence proved all 132 outputs and 15,405 registers, the
twelve four-lane runs passed on the netlists, and the goals on solve and
marginalization at four lanes passed.

The two clock pins over the limit belong to registers that the tree builder
left on the branch net ``clknet_4_2__leaf_clk_regs``, which also drives 11
leaf buffers and spans from y = 13 um to y = 79 um, so their clock pins end
that trunk wire one stage early. The same was already so in the clock tree
database. Since commit 805f927 the clock tree stage moves every register on
a branch net to the leaf net of the nearest buffer on that branch. On the
placed databases it moves 4 registers at four lanes (these two among them)
and 2 at three, and the four-lane tree keeps +1.3 ps of setup and +9.9 ps of
hold after its repair. The four-lane build has been run again from the
clock tree only up to the global route (``fls4-groute-02``), so the miss
stays in ``signoff/pending``.

``fls4_routed.png`` now shows the final database of ``fls4-signoff-02`` (``fls4_03.rst``), which took its place.

Own checks
----------

``make signoff`` then ran the own checks on the final database and netlist
of ``fls4-signoff-01``, and every one passed:

- Scan flush: SCAN FLUSH PASS through the eight chains (15,405 flops, 1,925
  or 1,926 a chain), and both broken copies (scan enable, scan input) fail.
- Reset four-state simulation: RESET X PASS at four lanes, and the broken
  copy fails.
- Layout check: LAYOUT CHECK PASS, every item. The utilization is 60.01%,
  the SLVT share 131 of 80,966 cells (0.16%), all 7,876 slice registers sit
  at their sites (0 um), four lanes of 457 sited registers each, and every
  macro clock lies at or before its earliest write-side register and at most
  188 ps before its latest read data register at SS and FF.
- The layout check's self-test: every planted fault failed its own item.
- Views from the final database: VIEWS CHECK PASS, and its self-test fails
  on every bad input.
- Abstract check at the top: TOP SHELL PASS, 1,238 of 1,238 camera bus nets
  routed on their M7 tracks with no shape over an obstruction of the block,
  and both planted faults (block off the track grid, a reserved track
  closed) fail it.

``make signoff`` ended with exit status 2, from the sign-off command's
verdict alone.
