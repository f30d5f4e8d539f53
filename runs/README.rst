Runs
====

Each row is a run that reached the stated stage. Timing is at the SS corner
(0.63 V, 100 C) with 35 ps setup uncertainty and 5% derates. Hold before the
clock tree is with ideal clocks and is not repaired yet. Cell counts include
taps and buffers from placement on. A record of each run that decided
something follows the table.

============ ======== =========== ========= =========== ========== ======== ====== ============ ========
Run          RTL      Stage       WNS (ps)  TNS (ps)    Hold (ps)  Overflow DRC    Area (um2)   Cells
============ ======== =========== ========= =========== ========== ======== ====== ============ ========
model-01     none     model       n/a       n/a         n/a        n/a      n/a    n/a          n/a
bench-01     4511357  RTL bench   n/a       n/a         n/a        n/a      n/a    n/a          n/a
synth-01     e5146f3  synthesis   n/a       n/a         n/a        n/a      n/a    10,130       72,177
place-01     e5146f3  placement   -261.3    -728,069    -14.8      not run  n/a    not recorded not recorded
place-02     e5146f3  placement   +6.6      0           -14.7      not run  n/a    22,432       76,710
synth-02     e5146f3  synthesis   n/a       n/a         n/a        n/a      n/a    10,521       74,588
place-03     e5146f3  placement   +1.4      0           -14.8      0 (est.) n/a    22,936       79,342
cts-01       e5146f3  clock tree  -29.6     -71         +5.1       not run  n/a    not recorded 93,620
cts-02       e5146f3  clock tree  -31.0     -99         -24.2      not run  n/a    not recorded 86,482
cts-03       e5146f3  clock tree  -15.5     -58         -1.9       not run  n/a    24,004       86,562
groute-01    e5146f3  gl. route   stopped   stopped     stopped    no end   n/a    24,004       86,562
groute-02    e5146f3  gl. route   -674.4    -1,022,606  -294.8     191      n/a    not recorded not recorded
groute-03    e5146f3  gl. route   -200.4    -114,911    -206.1     285      n/a    24,089       86,991
route-01     e5146f3  det. route  not timed not timed   not timed  285      0      24,089       86,991
signoff-01   e5146f3  sign-off    -159.5    -97,160     -166.0     n/a      12     24,089       86,991
eco-01       e5146f3  ECO         stopped   stopped     -108.1     n/a      4.4 M  not recorded not recorded
model-02     none     model       n/a       n/a         n/a        n/a      n/a    n/a          n/a
bench-02     62c3db9  RTL bench   n/a       n/a         n/a        n/a      n/a    n/a          n/a
synth-03     62c3db9  synthesis   n/a       n/a         n/a        n/a      n/a    9,679        67,269
place-04     62c3db9  placement   -0.6      -0.6        -15.7      0 (est.) n/a    21,821       71,346
groute-04    62c3db9  gl. route   -59.6     -1,230      -14.6      0        n/a    21,821       71,346
synth-04     e94981d  synthesis   n/a       n/a         n/a        n/a      n/a    9,676        67,254
place-05     e94981d  placement   -2.3      -5.1        -16.0      0 (est.) n/a    21,818       71,342
groute-05    e94981d  gl. route   -53.2     -3,404      -14.4      0        n/a    21,818       71,342
place-06     e94981d  placement   +45.5     0           -16.0      0 (est.) n/a    21,819       71,350
groute-06    e94981d  gl. route   +12.1     0           -14.4      0        n/a    21,819       71,350
synth-05     e94981d  synthesis   n/a       n/a         n/a        n/a      n/a    9,608        66,776
place-07     e94981d  placement   +48.2     0           -16.2      0 (est.) n/a    21,748       70,848
cts-05       e94981d  clock tree  +4.8      0           -5.3       not run  n/a    22,939       79,398
groute-07    e94981d  gl. route   -35.2     -146        -9.1       0        n/a    23,105       81,228
route-02     e94981d  det. route  not timed not timed   not timed  0        0      not recorded not recorded
signoff-02   e94981d  sign-off    -17.4     -29         -58.8      n/a      2      22,951       75,920
place-08     e94981d  placement   +49.4     0           -16.2      not run  n/a    21,750       70,857
cts-06       e94981d  clock tree  +2.9      0           +4.4       not run  n/a    22,954       79,521
groute-08    e94981d  gl. route   -14.0     -21         -42.6      0        n/a    23,210       81,936
cts-07       e94981d  clock tree  +2.9      0           +1.5       not run  n/a    22,973       79,626
groute-09    e94981d  gl. route   -201.4    -8,763      -26.2      0        n/a    23,323       83,293
cts-08       e94981d  clock tree  +2.9      0           +4.4       not run  n/a    22,954       79,521
groute-10    e94981d  gl. route   -6.6      -8          -27.7      0        n/a    23,220       82,061
route-03     e94981d  det. route  not timed not timed   not timed  0        0      not recorded 82,061
eco-02       e94981d  ECO         -22.5     -112        -24.0      n/a      failed not recorded not recorded
signoff-03   e94981d  sign-off    -22.5     -112        -24.0      n/a      0      23,065       76,753
place-09     e94981d  placement   +49.4     0           -16.2      not run  n/a    21,750       70,857
cts-09       e94981d  clock tree  +2.9      0           +4.4       not run  n/a    22,954       79,521
cts-10       e94981d  clock tree  +2.9      0           +4.4       not run  n/a    22,972       79,620
cts-11       e94981d  clock tree  +2.9      0           +4.4       not run  n/a    23,015       79,872
groute-11    e94981d  gl. route   -5.1      -5          -29.0      0        n/a    23,213       81,980
groute-12    e94981d  gl. route   -40.9     -69         -28.0      0        n/a    23,202       81,817
route-04     e94981d  det. route  not timed not timed   not timed  0        0      not recorded 81,817
eco-03       e94981d  ECO         -50.9     -1,537      -5.5       n/a      0      not recorded 82,483
eco-04       e94981d  ECO         stopped   stopped     stopped    n/a      failed not recorded not recorded
signoff-04   e94981d  sign-off    -58.6     -204        -25.5      n/a      0      23,048       76,509
eco-05       e94981d  ECO         -51.2     -1,550      -5.7       n/a      0      not recorded not recorded
eco-06       e94981d  ECO         +7.8      0           +5.1       n/a      0      not recorded 82,558
signoff-05   e94981d  sign-off    +7.8      0           +5.1       n/a      0      23,107       77,250
place-10     e94981d  placement   +49.4     0           -16.2      not run  n/a    21,769       71,134
cts-12       e94981d  clock tree  +0.2      0           +6.5       not run  n/a    22,981       79,765
groute-13    e94981d  gl. route   -0.6      -1          -16.1      0        n/a    23,254       82,424
route-05     e94981d  det. route  +3.1      0           -5.9       0        0      not recorded 82,424
eco-07       e94981d  ECO         +5.3      0           +5.1       n/a      0      not recorded 82,595
signoff-06   e94981d  sign-off    +5.3      0           +5.1       n/a      0      23,115       77,287
eco-08       e94981d  ECO         stopped   stopped     stopped    n/a      14     not recorded not recorded
place-11     e94981d  placement   +49.4     0           -16.2      not run  n/a    21,769       71,134
cts-13       e94981d  clock tree  +0.2      0           +6.5       not run  n/a    22,981       79,765
groute-14    e94981d  gl. route   -8.2      -17         -17.5      3        n/a    23,275       82,526
eco-09       e94981d  ECO         stopped   stopped     stopped    n/a      20     not recorded not recorded
eco-10       e94981d  ECO         stopped   stopped     stopped    n/a      20     not recorded not recorded
eco-11       e94981d  ECO         +5.5      0           +5.1       n/a      0      not recorded 82,612
signoff-07   e94981d  sign-off    +5.5      0           +5.1       n/a      0      23,116       77,304
place-12     e94981d  placement   +49.4     0           -16.2      not run  n/a    21,769       71,134
cts-14       e94981d  clock tree  +0.2      0           +6.5       not run  n/a    22,981       79,765
groute-15    e94981d  gl. route   +9.4      0           -13.9      6        n/a    23,275       82,515
groute-16    e94981d  gl. route   +12.6     0           -13.7      0        n/a    23,146       81,191
route-06     e94981d  det. route  +8.2      0           -15.8      0        0      not recorded 81,191
eco-12       e94981d  ECO         stopped   stopped     stopped    n/a      2,344  not recorded not recorded
eco-13       e94981d  ECO         +8.2      0           +5.0       n/a      0      not recorded 81,496
signoff-08   e94981d  sign-off    +8.2      0           +5.0       n/a      0      23,018       76,188
place-13     e94981d  placement   +49.4     0           -16.2      not run  n/a    21,769       71,134
cts-15       e94981d  clock tree  +0.2      0           +6.5       not run  n/a    22,981       79,765
place-14     e94981d  placement   +49.4     0           -16.2      not run  n/a    21,769       71,126
cts-16       e94981d  clock tree  +0.2      0           +6.8       not run  n/a    22,980       79,754
groute-17    e94981d  gl. route   +5.9      0           -7.1       0        n/a    23,163       81,360
route-07     e94981d  det. route  -13.1     -13         -5.3       0        0      not recorded not recorded
eco-14       e94981d  ECO         +5.8      0           +5.0       n/a      0      not recorded 81,536
signoff-09   e94981d  sign-off    +5.8      0           +5.0       n/a      0      23,025       76,228
cts-17       e94981d  clock tree  +6.0      0           -4.3       not run  n/a    22,791       83,729
cts-18       e94981d  clock tree  +6.0      0           -23.8      not run  n/a    22,449       79,000
groute-18    e94981d  gl. route   +5.5      0           -3.5       0        n/a    22,612       80,322
cts-19       e94981d  clock tree  +8.3      0           +5.1       not run  n/a    22,483       79,495
groute-19    e94981d  gl. route   +2.5      0           -1.2       0        n/a    22,637       80,688
groute-20    e94981d  gl. route   -17.3     -85         -11.3      0        n/a    22,473       80,693
route-08     e94981d  det. route  +5.6      0           -6.2       0        0      not recorded not recorded
eco-15       e94981d  ECO         +5.6      0           +5.0       n/a      0      not recorded not recorded
signoff-10   e94981d  sign-off    +5.6      0           +5.0       n/a      0      22,621       75,114
route-09     e94981d  det. route  +1.4      0           -4.0       0        0      not recorded not recorded
eco-16       e94981d  ECO         +10.6     0           +5.1       n/a      0      not recorded not recorded
signoff-11   e94981d  sign-off    +10.6     0           +5.1       n/a      0      22,647       75,492
cts-20       e94981d  clock tree  +1.9      0           +3.1       not run  n/a    22,484       79,498
cts-21       e94981d  clock tree  +8.3      0           +3.1       not run  n/a    22,337       77,469
place-15     e94981d  placement   +49.4     0           -16.2      not run  n/a    21,768       71,126
cts-22       e94981d  clock tree  +8.3      0           +3.1       not run  n/a    22,337       77,469
groute-21    e94981d  gl. route   +8.4      0           +4.9       0        n/a    22,455       78,274
route-10     e94981d  det. route  +2.8      0           -2.2       0        0      not recorded not recorded
eco-17       e94981d  ECO         +7.9      0           +5.0       n/a      0      not recorded not recorded
signoff-12   e94981d  sign-off    +7.9      0           +5.0       n/a      0      22,311       73,085
bench-03     070afdc  RTL bench   n/a       n/a         n/a        n/a      n/a    n/a          n/a
synth-06     070afdc  synthesis   n/a       n/a         n/a        n/a      n/a    9,636        66,892
place-16     070afdc  placement   +49.3     0           -15.7      not run  n/a    21,793       71,310
cts-23       070afdc  clock tree  +3.4      0           -3.9       not run  n/a    22,336       77,511
groute-22    070afdc  gl. route   +10.6     0           -0.2       0        n/a    22,487       78,781
route-11     070afdc  det. route  +4.7      0           -2.0       0        0      not recorded not recorded
eco-18       070afdc  ECO         +8.9      0           +5.2       n/a      0      not recorded not recorded
signoff-13   070afdc  sign-off    +8.9      0           +5.2       n/a      0      22,344       73,601
============ ======== =========== ========= =========== ========== ======== ====== ============ ========

Area is standard-cell area at synthesis, and standard-cell plus macro area
(10,393 um2) from placement on. Cells count every instance but fill, the nine
macros and the taps included. From the clock tree on, hold is the worst of SS
and FF with the propagated tree. The overflow of place-03 is the global
router's estimate, and that of route-01 is the overflow that its global route
left. The DRC count of route-01 is the detailed router's, and that of
signoff-01 is the sign-off deck's. route-01 was not timed by the flow, and
signoff-01 is its sign-off timing. The placements from place-04 on give the
global router's estimate as well, and groute-04 to groute-06 route those
placed databases before the clock tree and time them with ideal clocks.

- ``model-01``: the schedule model before the RTL (``schedule_model.rst``).
- ``bench-01``: the RTL against the testbench, with the cycle counts
  (``bench_01.rst``).
- ``synth-01``: first synthesis of the whole RTL and the lane decision
  (``synth_01.rst``).
- ``place-01`` to ``place-03``: the first placements (``place_01.rst``).
  ``synth-02`` and ``place-03`` are the flow of commit 37294fb as ``make ci``
  runs it, with hierarchical synthesis.

- ``cts-01`` to ``cts-03``: the clock trees, the macro clock taps and the
  chains walked again by clock arrival (``cts_01.rst``).
- ``groute-01`` to ``groute-03``: the global routes, with the clock nets'
  spacing rule and the row buffer's overflow (``groute_01.rst``), and the
  picture ``congestion_map.png``.
- ``route-01``, ``signoff-01`` and ``eco-01``: the routed database of commit
  c2ad593's flow, its full sign-off run with the own checks, and the first
  ECO round, which was stopped (``signoff_01.rst``).
- ``model-02`` and ``bench-02``: the schedule model at three lanes
  (``model_02.rst``) and the three-lane testbench with its mutants and
  coverage (``bench_02.rst``).
- ``synth-03`` and ``synth-04``: the three-lane synthesis, the second outline
  and the bank read registers without a clock gate (``synth_03.rst``).
- ``place-04`` to ``place-06``: the three-lane placements with the
  interleaved slice band, ``scan_en`` held in ``func`` and SLVT for setup
  repair (``place_04.rst``). The picture ``placed.png`` is from
  ``place-06``.
- ``groute-04`` to ``groute-06``: global routes of those placed databases
  before the clock tree, with ideal clocks (``groute_04.rst``).
- ``synth-05`` and ``place-07``: the clean-clone CI run of commit df063b9
  (``.ci/run``, 28 minutes, 4 passed), whose synthesis keeps every state
  register's RTL encoding (commit e24f0f3). It has 478 fewer cells and
  68.6 um2 less cell area than synth-04, so the frozen outline reads 51.81%
  starting utilization.

``.ci/run`` on a clean clone of commit 37294fb, with an empty HOME, took
about 24 minutes and ended ``4 passed, 0 failed``. Its placement repeated
place-03 exactly (+1.4 ps, 79,342 cells), and the floorplan check passed.

``.ci/run`` on a clean clone of commit c7a4461, with an empty HOME, took
about 31 minutes beside the ECO run and ended ``4 passed, 0 failed``, now
with coverage. Its placement repeated place-03 with the fixed outline (+1.4
ps, 79,342 cells).

``.ci/run`` on a clean clone of commit df063b9, with an empty HOME, took 28
minutes and ended ``4 passed, 0 failed``: the function checks with mutants
and coverage, the bench with its assertions bound, the four-lane workload,
the placement (place-07) with ``signoff --early``, and the floorplan check.

- ``cts-05``, ``groute-07``, ``route-02`` and ``signoff-02``: the first routed
  three-lane database, from a clean clone of commit 4dd4473, and its full
  sign-off run without an ECO round (``signoff_02.rst``). The picture
  ``routed.png`` is from ``signoff-02``'s final database.

- ``place-08`` to ``cts-08``: a clean clone of commit fb092ad (the power
  grid of ``pdn_01.rst``) with the flow of commits 8423d13 and bb970b2
  (``cts_02.rst``). ``cts-06`` and ``cts-08`` repair hold in ``shift`` as
  well as ``func``; ``cts-07`` also split the long clock leaves, which
  ``groute-09`` rejected. ``cts-08`` repeated ``cts-06`` exactly, and ``groute-10`` routes it
  (the same method as ``groute-08``, 1,783 s).

``.ci/run`` on a clean clone of commit 8423d13, with an empty HOME, took 34
minutes beside a global route and ended ``4 passed, 0 failed``.

- ``route-03``, ``eco-02`` and ``signoff-03``: the detailed route of
  ``groute-10`` (3,285 s, 32.5 GB, 0 violations), the ECO round whose
  detailed route failed (``eco_02.rst``; its figures are those before
  repair), and the full sign-off run of ``route-03`` without an ECO round
  (``signoff_03.rst``). ``routed.png`` is now from ``signoff-03``'s final
  database, and ``signoff_03_paths.txt`` holds its worst paths.

``.ci/run`` on a clean clone of commit 311e717, with an empty HOME, took 33
minutes beside the own checks of ``signoff-03`` and ended ``4 passed, 0
failed``.

- ``place-09`` to ``groute-12``: a clean clone of commit 5d28c0f, 8 threads
  (``cts_03.rst``). ``place-09`` and ``cts-09`` repeat ``place-08`` and
  ``cts-08`` exactly. ``cts-10`` and ``cts-11`` split the long clock leaves
  after the scan chain walk, at 40 um and 25 um; ``groute-11`` routes
  ``cts-09`` and ``groute-12`` routes ``cts-10``, which the flow keeps
  (commit 9fddba8).

- ``route-04``, ``eco-03``, ``eco-04`` and ``signoff-04``: the detailed
  route of ``groute-12`` (3,233 s, 32.1 GB, 0 violations), the one-round ECO
  of commit 0cc5640 (routed clean, 2,243 s, 34.2 GB, but three overlapping
  cells), the two-round ECO of commit b5f2dfe, which stopped on DRT-1231
  (``eco_03.rst``), and the full sign-off run of ``route-04`` without an ECO
  round (``signoff_04.rst``, ``signoff_04_paths.txt``). ``routed.png`` is
  now from ``signoff-04``'s final database.

- ``eco-05``, ``eco-06`` and ``signoff-05``: the one-round ECO of commit
  82f0a0c on ``route-04``, whose restored slice flop cost -51.2 ps, the
  two-round ECO of commit 975e111 on ``route-04`` (``eco_05.rst``), and the
  sign-off command's run on ``eco-06``, which met setup and hold and missed
  slew on six pins (``signoff_05.rst``). Their routed database comes from a
  clock tree stage that does not repeat, so the own checks were not run on
  it.

- ``place-10`` to ``route-05``: a clean clone of commit e7851ad, 8 threads,
  with the larger scan flops barred in every repair, mirroring at the start
  of global route and 15 ps of setup margin there (``eco_05.rst``). No
  repair put back a slice flop. ``route-05`` took 4,321 s and 32.1 GB, with
  0 violations and 0 antenna violations; its timing is the ECO stage's
  extraction before round 1.

``.ci/run`` on a clean clone of commit c021a99, with an empty HOME, took 35
minutes beside the detailed route of ``route-05`` and ended ``4 passed, 0
failed``.

- ``eco-07`` and ``signoff-06``: the two-round ECO on ``route-05`` and the
  sign-off command's full run on it, which failed on the register clock slew
  at TT alone (``eco_05.rst``, ``signoff_06.rst``). The DRC count of eco-07 is
  the detailed router's; its cell count is taken from its database.

- ``eco-08``: the ECO stage of commit 5338a84 on ``route-05``, the first with
  the move of far clock leaf buffers. Its round 1 left the moved buffers off
  their sites and routed with 14 shorts at the ``u_bank_w3`` macro (the DRC
  column is the router's), and round 2 stopped in extraction; both faults
  are fixed in the stage (``eco_05.rst``).

- ``place-11`` to ``groute-14``: a second clean clone (commit 5338a84, whose
  stages up to global route equal those of ``place-10`` to ``groute-13``),
  built from an empty build folder at 8 threads beside ``eco-08`` and a CI
  run. Synthesis, floorplan, power grid, scan and slices gave identical
  databases. The global placement database differs from ``place-10``'s in
  42 bytes, while every cell's master, place and orientation and every net
  are the same: only the order of objects inside the database differs. The
  placed and clock tree databases likewise hold the same cells, places and
  nets in another order, and their reports read the same figures, but
  ``optimize_mirroring`` at the start of global route mirrored 24,312 cells
  against 24,310, and global route ended at -8.2 ps and -17.5 ps with 3
  overflows after ten extra iterations, against ``groute-13``'s -0.6 ps,
  -16.1 ps and 0. So a build of one commit did not repeat exactly.
  Detailed routing was not started from ``groute-14``. The cause was later
  found in the scan chain step of the global stage, not in the placer: it
  deleted the eight stale ``scan_out`` nets and their buffers in the order of
  a sort of their Tcl handles, which follows memory addresses and so changes
  with the process's environment (``place-10`` deleted them odd bits first,
  ``place-11`` even bits first). Later stages reuse the freed ids in that
  order, which changes the order in which mirroring visits cells. Repeated
  stage pieces showed that tie fanout and ``global_placement`` itself give
  byte-identical databases at 4 and 8 threads, and that the old script
  alone gave ``place-10``'s or ``place-11``'s bytes depending on the length
  of an unused variable. Commit 75f1f55 deletes the nets in name order and
  keeps the clock tree stage's bank registers by name; two global stages of
  it, with those two environments, gave byte-identical global, placed and
  clock tree databases and both mirrored 24,312 cells.

- ``eco-09``: the corrected stage of commit 00b3a33 on ``route-05``. Round 1
  moved the eight leaf buffers, routed clean and left one register clock pin
  over 45 ps at TT (55.2 ps) against 68 (60.3 ps) in ``eco-07``; round 2's
  detailed route ended with 20 violations (the DRC column is the router's)
  and the stage stopped there (``eco_05.rst``).

- ``eco-10``: the stage of commit a342aa3 on ``route-05``. Round 1 repeated
  eco-09's database byte for byte; round 2 ended two attempts with the same
  20 violations after the nets in them were rerouted, and was stopped in its
  fourth (``eco_05.rst``).

- ``eco-11`` and ``signoff-07``: the stage of commit 13f43a7 on ``route-05``
  (new cells legalised with a free site on each side; both rounds routed at
  the first attempt) and the sign-off command's full run on it
  (``signoff_07.rst``).

- ``place-12`` to ``groute-16``: a third clean clone, of commit 75f1f55
  (scan output nets deleted in name order), built from an empty build folder
  at 8 threads. Its global and placed databases are byte-identical to those
  of two separate global stage runs of the same scripts at 4 threads with
  different environments, and its figures to ``place-12`` match
  ``place-10``'s. ``cts-14`` equals ``cts-12`` in its figures. Mirroring
  then took 24,312 cells (as in ``groute-14``), and ``groute-15`` ended with
  6 overflows in the same gcells as ``groute-14``'s 3, at x = 146 um and
  y = 108 um where the read outputs of ``u_bank_w2`` and ``u_bank_w3`` leave
  their M4 pins, while M4 to M7 were 3 to 33% used over the die.
  ``groute-16`` (commit 97f6605) lowers the global router's reserve on M4 to
  M7 from 25% to 15% and ends with 0 overflows, +12.6 ps setup and
  -13.7 ps hold before the detailed route's repair. Its detailed route was
  started and had not ended at the time of this record.

``.ci/run`` on a clean clone of commit 5338a84, with an empty HOME, took 30
minutes beside ``eco-08`` and the second clone's placement, and ended ``4
passed, 0 failed``.

- ``route-06``, ``eco-12``, ``eco-13`` and ``signoff-08``: the detailed
  route of ``groute-16`` in the same clean clone (3,660 s, 32.2 GB, 0
  violations, 0 antenna violations; its timing is the ECO stage's
  extraction before round 1), the ECO stage of commit 09fec0a, whose round 1
  stopped on DRT-1231 and then kept the stopped runs' wires in the router
  (the DRC column is its third attempt's), the ECO stage of commit 959c5da,
  whose retries run in sessions of their own (``eco_05.rst``), and ``make
  signoff`` on it, SIGNOFF PASS (``signoff_08.rst``). The cell count of
  eco-13 is the detailed router's count of components in its round 2, and
  that of signoff-08 is the sign-off command's placed cells.


``.ci/run`` on a clean clone of commit 098da23 (the last commit that touches
a CI input), with an empty HOME, beside the own checks of ``signoff-08``,
took 30 minutes and ended ``4 passed, 0 failed``.

- ``place-13`` and ``cts-15``: a clean clone of commit 02eba47, in which
  every stage reads the design's settings file and the slice stage handles
  both lane counts, built from an empty build folder at 8 threads up to the
  clock tree. Its synthesized netlist and its floorplan, grid, scan, slice,
  global, placed and clock tree databases equal those of ``signoff-08``'s
  build (``place-12``, ``cts-14``, the flow of commit 959c5da, as released
  in 1.0) byte for byte, compared with ``cmp``. The later removal of the
  tie cells that the scan stitch left (commit 2e576c9) moves the three-lane
  databases from the global stage on.

Four-lane derivative
--------------------

=============== ======== =========== ========= =========== ========== ======== ===== ============ ========
Run             RTL      Stage       WNS (ps)  TNS (ps)    Hold (ps)  Overflow DRC   Area (um2)   Cells
=============== ======== =========== ========= =========== ========== ======== ===== ============ ========
fls4-synth-01   e94981d  synthesis   n/a       n/a         n/a        n/a      n/a   10,205       72,218
fls4-place-01   e94981d  placement   +47.9     0           -15.6      0        n/a   22,353       76,044
fls4-cts-01     e94981d  clock tree  +1.3      0           +9.9       not run  n/a   23,590       84,702
fls4-groute-01  e94981d  gl. route   +12.4     0           -1.3       0        n/a   23,749       86,080
fls4-route-01   e94981d  det. route  +19.0     0           -4.0       0        0     not recorded not recorded
fls4-eco-01     e94981d  ECO         +18.4     0           +5.0       n/a      0     not recorded 86,326
fls4-signoff-01 e94981d  sign-off    +18.4     0           +5.0       n/a      0     23,615       80,966
fls4-cts-02     e94981d  clock tree  +1.3      0           +9.9       not run  n/a   23,591       84,716
fls4-groute-02  e94981d  gl. route   +11.5     0           -12.4      0        n/a   23,763       86,247
fls4-route-02   e94981d  det. route  +11.7     0           -4.7       0        0     not recorded not recorded
fls4-eco-02     e94981d  ECO         +11.2     0           +5.0       n/a      0     not recorded 86,551
fls4-signoff-02 e94981d  sign-off    +11.2     0           +5.0       n/a      0     23,633       81,191
fls4-signoff-03 e94981d  sign-off    +11.2     0           +5.0       n/a      0     23,633       81,191
fls4-cts-03     e94981d  clock tree  +8.2      0           +5.9       not run  n/a   23,213       86,367
fls4-cts-04     e94981d  clock tree  +8.2      0           +6.2       not run  n/a   22,950       82,723
fls4-groute-03  e94981d  gl. route   +13.1     0           +0.7       0        n/a   23,078       83,656
fls4-cts-05     e94981d  clock tree  +0.6      0           +6.8       not run  n/a   22,967       82,949
fls4-groute-04  e94981d  gl. route   -9.6      -15         -15.5      0        n/a   23,109       84,068
fls4-cts-06     e94981d  clock tree  +0.6      0           +4.2       not run  n/a   22,966       82,941
fls4-groute-05  e94981d  gl. route   +1.1      0           -4.6       0        n/a   23,113       84,109
fls4-cts-07     e94981d  clock tree  +0.6      0           +0.5       not run  n/a   22,864       81,544
fls4-place-02   e94981d  placement   +47.9     0           -15.6      not run  n/a   22,353       76,044
fls4-cts-08     e94981d  clock tree  +0.6      0           +0.5       not run  n/a   22,864       81,544
fls4-groute-06  e94981d  gl. route   +10.0     0           +2.6       0        n/a   23,005       82,633
fls4-route-03   e94981d  det. route  +7.2      0           -4.4       0        0     not recorded not recorded
fls4-eco-03     e94981d  ECO         +7.2      0           +5.1       n/a      0     not recorded not recorded
fls4-signoff-04 e94981d  sign-off    +7.2      0           +5.1       n/a      0     22,857       77,373
fls4-synth-02   070afdc  synthesis   n/a       n/a         n/a        n/a      n/a   10,148       71,646
fls4-place-03   070afdc  placement   +49.3     0           -15.4      not run  n/a   22,294       75,511
fls4-cts-09     070afdc  clock tree  +0.6      0           -3.2       not run  n/a   22,839       81,682
fls4-groute-07  070afdc  gl. route   +6.0      0           +6.7       0        n/a   22,967       82,660
fls4-route-04   070afdc  det. route  +2.3      0           +1.7       0        0     not recorded not recorded
fls4-eco-04     070afdc  ECO         +5.6      0           +2.6       n/a      0     not recorded not recorded
fls4-signoff-05 070afdc  sign-off    +5.6      0           +2.6       n/a      0     22,832       77,573
=============== ======== =========== ========= =========== ========== ======== ===== ============ ========

- ``fls4-synth-01`` and ``fls4-place-01``: the four-lane design
  (``DESIGN=annaba_fls4``) in the working build at 4 threads, the flow of
  commit b81de89, with the global route of the placed database
  (``fls4_01.rst``). The overflow is that route's.

- ``fls4-cts-01`` and ``fls4-groute-01``: a clean clone of commit b6db8bf,
  built from an empty build folder at 8 threads with ``make groute
  DESIGN=annaba_fls4``. Its placed database equals that of
  ``fls4-place-01`` byte for byte. The clock tree's repair added 2,553 hold
  buffers and left 37 SLVT cells, and the global route's repair 131 SLVT
  cells (0.16%). The global route needed the router's extra iterations and
  ended with no overflow, 25.59% of the resources used, and the worst setup
  endpoints in the lanes' multiply stage. Hold is before the detailed
  route's repair. On its database, with placement parasitics, every path
  into the four lanes' operand registers, the row buffer's broadcast
  included, had at least +282.8 ps at SS (``g_lane[0]`` operand A, from
  ``u_sequencer/pivot_fail_state[0]``), and the worst path into each lane's
  operands started in the sequencer or a bank's read register, not in the
  row buffer.

``.ci/run`` on a clean clone of commit 1d664c7, with an empty HOME and
``NUM_CORES=4``, beside the four-lane design's global stage at 8 threads,
took 52 minutes 40 seconds and ended ``4 passed, 0 failed``. It now holds
both designs' function checks and ``--early`` runs.

- ``fls4-route-01``, ``fls4-eco-01`` and ``fls4-signoff-01``: the same
  clone (``fls4_02.rst``). The detailed route took 4,008 s at 33.3 GB, both
  ECO rounds routed clean at their first attempt with no DRT-1231, and the
  sign-off run failed only on the register clock slew of two clock pins
  (78.7 ps at TT), which a branch net of the tree drives directly. The route's
  timing is the ECO stage's extraction before round 1, and the cell count of
  fls4-eco-01 is the detailed router's count in round 2.

- ``fls4-cts-02`` and ``fls4-groute-02``: the same clone moved to commit
  5a06820, whose clock tree stage moves registers off branch nets (4 at four
  lanes), built again from the clock tree. The global route ended with no
  overflow and 117 SLVT cells (0.15%).

- ``fls4-route-02``, ``fls4-eco-02`` and ``fls4-signoff-02``: the same
  clone moved to commit bb53573 (no change to a stage's input), ``make
  signoff DESIGN=annaba_fls4 SIGNOFF_ARGS=--record`` from the saved global
  route (``fls4_03.rst``). The detailed route took 3,010 s at 32.8 GB, both
  ECO rounds routed clean at their first attempt, and the register clock
  slew at TT is 39.5 ps. The sign-off run failed only on the pending row of
  that slew, under which nothing failed any more, and the row was removed.
  The release run on its database passed (SIGNOFF PASS, 29 checks).

- ``fls4-signoff-03``: ``make signoff DESIGN=annaba_fls4`` again in the same
  clone at commit 1b8c181, with the row removed, on the same database:
  SIGNOFF PASS, 27 checks (``fls4_03.rst``).

- ``place-14``: a clean clone of commit 5a06820, the three-lane design from
  an empty build folder at 4 threads up to placement. The scan stitch now
  removes 16 cells (the eight buffers in front of the scan outputs and the
  eight tie cells that fed them), and the placement meets +49.4 ps at SS as
  ``place-12`` did.

- ``cts-16`` and ``groute-17``: the same clone moved to commit bb53573 (no
  change to a stage's input since 5a06820), continued at 8 threads with
  ``make groute``. The clock tree stage moved two registers off branch nets,
  ``u_bank_p1/rd_data[116]`` (2.7 um from its new leaf buffer) and
  ``u_sequencer/u_issue/result_stage[28]`` (16.9 um). The global route ended
  with no overflow, 26.81% of the resources used and 147 SLVT cells (0.20%);
  ``groute-16`` had +12.6 ps of setup and -13.7 ps of hold before the
  detailed route's repair, this run +5.9 ps and -7.1 ps, with the worst
  endpoint in the lanes' add stage.

- ``route-07``, ``eco-14`` and ``signoff-09``: the same clone moved to
  commit 2e2c0dc, ``make signoff SIGNOFF_ARGS=--record`` from the saved
  global route (``signoff_09.rst``). The detailed route took 2,826 s at
  31.9 GB with 0 violations, both ECO rounds routed clean at their first
  attempt, and the sign-off run passed, SIGNOFF PASS with 27 checks, as did
  every own check beside it, and the release run on its database passed
  (SIGNOFF PASS, 29 checks). The route's timing is the ECO stage's
  extraction before round 1, the cell count of eco-14 is the detailed
  router's count in round 2, and that of signoff-09 the sign-off command's
  placed cells.

- ``fls4-release-03``: the locked limits copied again, with the derivative's
  new goal on the die area (at most 40,497 um2). ``signoff run --release``
  on the database of ``fls4-signoff-02`` from the checkout at commit
  8b3dd24: SIGNOFF PASS, 29 checks, goals 3 of 3 with the die at
  40,496 um2 (``fls4_04.rst``).

- ``clock-base-01``: the clock report on the released databases of
  ``signoff-09`` and ``fls4-signoff-02`` with the sign-off command's
  parasitics and power table, the baseline of release 1.2
  (``clock_base.rst``).

- ``cts-study-01``: 22 clock tree variants on the placement of
  ``place-14``, each stopped after the tree with placement estimates
  (``cts_study.rst``). The tree builder alone keeps a BUFx12f branch below
  every gate. Branches built by the flow and a trunk over the branch cells
  alone cut the clock cells by two thirds.

- ``cts-17`` and ``fls4-cts-03``: a clone of commit 1f498ac with the clock
  tree stage of commit de4cfbb before its last change, on the placements of
  ``place-14`` and ``fls4-place-01`` copied into its build folder. The macros' clock pins
  went on their taps without a buffer of their own, and a staging macro's
  25 fF pins on a BUFx2 delay stage put its clock at 681 ps at SS and hold at
  -338 ps before repair. ``cts-17`` ended with 83,729 cells, 11,333 more
  than the tree alone, and -4.3 ps of hold.

- ``cts-18``, ``groute-18``, ``fls4-cts-04`` and ``fls4-groute-03``: the same
  clones with the stage of commit de4cfbb, whose macros get their own
  BUFx12f in the clock tree stage. ``cts-18`` ends with 79,000 cells
  (``cts-16``: 79,754), 2,000 hold buffers (2,463) and registers at 309.0 ps
  at SS on placement estimates with clock wires on M5 (the same estimate
  gives ``cts-16`` 381.2 ps and ``signoff-09`` measured 382.8 ps). Both
  global routes end with no overflow; ``groute-18`` has registers at
  320.8 ps on global-route estimates, where ``groute-17`` has 396.7 ps.

- ``cts-19``, ``groute-19``, ``fls4-cts-05`` and ``fls4-groute-04``: the
  trunk of commit 8b4e51f (three levels of the flow's own in place of the
  tree builder's five) on the same placements. ``cts-19`` has registers at
  297.6 ps at SS on placement estimates and ``groute-19`` 307.1 ps on
  global-route estimates. ``fls4-groute-04`` wrote its database, but its
  script was edited while it ran and the congestion picture at its end
  failed; its timing report stands (setup -9.6 ps, hold -15.5 ps).

- ``groute-20``: ``groute-19`` with the power recovery of
  ``runs/cts_study/recover.tcl`` put into the global route stage ahead of
  a second hold repair. On ``groute-18``'s parasitics the recovery resized
  1,733 cells and took 0.49 mW of about 10.6 mW of logic power for 2.7 ps
  of setup, but after legalization and the incremental route the stage
  ended at -17.3 ps of setup and -11.3 ps of hold, so the recovery was left
  out of the flow.

- ``route-08``, ``eco-15`` and ``signoff-10``: ``groute-18`` routed and
  signed off with ``make signoff SIGNOFF_ARGS=--record`` from the saved
  route, at 8 threads (``signoff_10.rst``). The route took 2,649 s at
  31.7 GB with no violation, and both ECO rounds routed clean at their first
  attempt. The sign-off failed only on port skew at SS in ``func``
  (69.8 ps against 58.8 ps, at two scan chain heads), with standard-cell
  power at 22.55 mW (25.80 mW in ``signoff-09``) and the register clock
  arrival at 311.3 ps at SS.

- ``cts-20`` and ``fls4-cts-06``: the clock tree stage of commit ec05273,
  which takes each scan chain's ends from its flops within 20 ps of the
  mean arrival, on the placements of ``place-14`` and ``fls4-place-01``.
  Every chain end lies within 16 ps of the mean.

- ``route-09`` and ``eco-16``: ``groute-19`` (the own trunk) routed in the
  same clone as ``cts-19``, after ``eco-15`` had ended. The detailed route
  took 1,892 s at 16.2 GB (``route-08``: 2,649 s at 31.7 GB) with no
  violation, and the ECO rounds took 878 s and 899 s at 18.4 GB
  (``eco-15``: 1,612 s and 1,626 s at 34.3 GB), both routing clean at their
  first attempt. Before the sign-off run, the clone's files were dated in
  stage order, so that the own checks' make found every stage up to date.

- ``fls4-groute-05``: ``fls4-cts-06`` globally routed, with no overflow,
  +1.1 ps of setup and -4.6 ps of hold before the detailed route.

- ``census-01``: repair cells without a need on the databases of
  ``signoff-09`` and ``signoff-10`` (``repair_census.rst``).

- ``signoff-11``: the sign-off of ``eco-16`` (``signoff_11.rst``). It
  failed only on port skew, at the heads of four scan chains (94.7 ps at SS
  against 58.8 ps), with standard-cell power at 22.53 mW and the register
  clock arrival at 296.0 ps at SS.

- ``cts-21``: the clock tree stage of the commit after ec05273, which never
  taps a macro inside a gate's BUFx2 delay stages, in the clone of
  ``cts-20``. Every macro's tap is now a trunk net, and the stage ends with
  77,469 cells, 2,029 fewer than ``cts-20``. ``fls4-cts-07`` is the same at
  four lanes: every macro on a trunk net, 81,544 cells.

- ``prune-study-01``: hold buffers without a need taken out at the start
  of ECO round 1, on ``eco-16``'s input (``prune_study.rst``): 235 fewer
  hold buffers (3.1%) after the hold repair, left out of the flow.

- ``place-15`` to ``signoff-12``: the three-lane design of release 1.2,
  ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` in a clean clone of
  commit 2b45637 from an empty build folder (``signoff_12.rst``). The placed
  and clock tree databases are byte for byte those of ``place-14`` and
  ``cts-21``. SIGNOFF PASS with every own check passing: standard-cell power
  22.461 mW (12.9% below release 1.1), register clock arrival 295.5 ps at
  SS, port skew 29.1 ps at SS in ``func``.

- ``fls4-place-02`` to ``fls4-signoff-04``: the four-lane design of
  release 1.2 in a clean clone of commit 2b45637 from an empty build folder
  at 8 threads, ``make groute`` beside the three-lane build and ``make
  signoff SIGNOFF_ARGS=--record`` after the three-lane ECO stage
  (``fls4_05.rst``). The placed database is byte for byte that of
  ``fls4-place-01``. SIGNOFF PASS with every own check passing:
  standard-cell power 23.624 mW (14.5% below release 1.1), register clock
  arrival 290.6 ps at SS, port skew 30.7 ps at SS in ``func``.

- ``release-04`` and ``fls4-release-04``: ``signoff run
  signoff/NAME.toml --release -j 6`` on the databases of ``signoff-12`` and
  ``fls4-signoff-04``, from the project's checkout with the locked limits
  beside it: SIGNOFF PASS, 29 checks each, lock, goals (the four-lane die,
  40,496 um2, among them) and record among them (``signoff_12.rst``,
  ``fls4_05.rst``, sections Release run).

- ``bench-03``: the testbench that checks the ready, valid and interrupt
  ports from the first edge that samples ``rst_n`` low, on the RTL of
  release 1.2 (6 of 12 runs failed at each lane count) and on the RTL of
  commit 070afdc (all 12 pass at both), with the function checks of both
  designs (``bench_03.rst``).

- ``synth-06`` to ``signoff-13``: the three-lane design on the RTL of commit
  070afdc, ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` in a clean clone
  of that commit from an empty build folder (``signoff_13.rst``). SIGNOFF
  PASS with every own check passing: standard-cell power 22.035 mW,
  register clock arrival 297.0 ps at SS, port skew 30.2 ps at SS in
  ``func``.

- ``fls4-synth-02`` to ``fls4-signoff-05``: the four-lane design on the RTL
  of commit 070afdc in a second clean clone of that commit from an empty
  build folder at 8 threads, ``make groute`` beside the three-lane build and
  ``make signoff SIGNOFF_ARGS=--record`` once the three-lane ECO stage had
  written its database (``fls4_06.rst``). SIGNOFF PASS with every own check
  passing: standard-cell power 23.119 mW, port skew 35.2 ps at SS in
  ``func``; the register clock arrival, 301.4 ps at SS, misses the 300 ps
  target by 1.4 ps.

- ``release-05`` and ``fls4-release-05``: ``signoff run signoff/NAME.toml
  --release -j 6`` on the databases of ``signoff-13`` and
  ``fls4-signoff-05``, from the project's checkout with the locked limits
  beside it (``signoff_13.rst``, ``fls4_06.rst``, sections Release run).
  SIGNOFF PASS, 29 checks each, lock, goals (the four-lane die, 40,496 um2,
  among them) and record among them.
