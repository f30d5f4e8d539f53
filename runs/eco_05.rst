ECO stage in two rounds, and a flow that repeats
================================================

eco-05
------

eco-05 was one round on route-04 with only unchanged cells locked around
legalisation (commit 82f0a0c). It routed clean and legalised without
overlaps, but it did not improve setup:

======================================== ============== ==============
Figure (SS, extracted)                   before         after
======================================== ============== ==============
setup                                    -58.6 ps       -51.2 ps
setup TNS                                -204.1 ps      -1,549.5 ps
hold                                     -25.5 ps       -5.7 ps
slice flops put back after the repair                   13
======================================== ============== ==============

The worst path is the same as eco-03's. ``g_lane[1].u_lane/operand_c[23]``
drives twelve loads (23.3 fF), and after the repair had upsized it,
``restore_slice_flops`` put back SDFHx1 in LVT, with 297.6 ps of output slew
and 179.3 ps from clock to output::

    17.8    0.0  427.2 ^ g_lane[1].u_lane/operand_c[23]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    297.6  179.3  606.6 ^ g_lane[1].u_lane/operand_c[23]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    ...
                  1558.2 ^ g_lane[1].u_lane/multiply_sum[48]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                   -51.2   slack (VIOLATED)

The earlier stages had the same fault. The clock tree and global route
stages put back 35 to 120 slice flops after their repairs (cts-10,
groute-12), so part of the setup that those repairs reported was never in
the database. The larger scan flops (SDFHx2 to SDFHx4) are now barred in
every repair, and a repair buffers a flop's output or swaps its flavour
instead. Only 48 flops had a larger size in signoff-04's netlist, none of
them a slice flop.

The hold misses after eco-05 (``u_bank_w3/u_ram/addr_in`` at FF, -5.7 ps) are
not a measurement to trust. The macro clock buffers' output nets had the
names of their buffers, so the SPEF reader took their inner nodes for
instance pins (``STA-1652 ... pin u_bank_w3/u_ram_clock_delay1:8 not
found``) and dropped those nets' wires. The nets now take a suffix.

Two rounds
----------

The stage now runs in two rounds, each in a session of its own
(``ECO_ROUND``), so that the detailed router's memory from round 1 is freed
before round 2. Round 1 starts from the routed database and places the macro
clocks. Round 2 starts from round 1's routed database on freshly extracted
parasitics and mends what round 1 judged on bare nets. Hold is repaired only
where setup keeps its slack, and setup keeps 5 ps. When the detailed router
stops with ``DRT-1231`` on a pin of an untouched cell, that cell's nets lose
their wires and the route runs again, at most twice.

Repeatable flow
---------------

A clean clone of be6be49 built groute to -77.6 ps setup and -33.2 ps hold,
against groute-12's -40.9 ps and -28.0 ps from the same commit. The
placed databases of the two builds are identical, byte for byte, and the
clock tree stage's logs differ in one line only::

    < [INFO DPL-0020] Mirrored 24195 instances
    > [INFO DPL-0020] Mirrored 24201 instances

Two more runs of the clock tree stage from the same placed database gave
identical databases before ``optimize_mirroring`` and different ones after
it. The same command on a database read from disk repeated exactly in three
runs (24,194 cells mirrored each time). Mirroring now runs at the start of
the global route stage, on the clock tree stage's database as read from
disk.

eco-07
------

eco-07 is the two-round ECO stage on route-05, the repeatable run from a
clean clone (round 1 with the stage of commit c021a99, round 2 with that of
commit 59e4801, which differ only in how a DRT-1231 stop is read). Round 1
moved the far loads of six nets to buffers of their own, and every macro
fell within its window with its own clock buffer alone.

=========================================== =============== =============== ===============
Figure (SS, extracted in the stage)         route-05        after round 1   after round 2
=========================================== =============== =============== ===============
setup                                       +3.1 ps         +5.3 ps         +5.3 ps
hold                                        -5.9 ps         -3.0 ps         +5.1 ps
slew pins over                              13              0               0
cells added                                                 151             20
nets rerouted                                               293             37
run time, peak memory                                       1,761 s, 35.0 GB 3,026 s, 34.6 GB
=========================================== =============== =============== ===============

Round 2's detailed route stopped once in its pin access step::

    eco detailed route, attempt 1: DRT-1231 on g_lane\[1\].u_lane/multiply_carry\[52\]$_DFF_P_/SE; 5 nets of their cells lose their wires

and the second attempt routed clean, with 0 violations and 0 antenna
violations. No slice flop was put back in either round, and the SLVT share
stayed at 152 cells (0.20%).

Clock leaf buffers
------------------

signoff-06 failed on the register clock slew at TT alone: 60.271 ps on four
pins of the leaf of ``g_queue[4].entry_clk`` in the issue queue. Read on the
sign-off command's TT parasitics, the leaf's BUFx12f drives 13 registers with
14.5 ps at its output, and the far pin sees 54.4 ps after 16 ps of wire delay:
the net is 37 um of M3 and 27 um of M2 with 50 vias, because the buffer sits
41 um from the centre of its registers, which lie within 14 x 5 um. The
other pins near the limit are alike: every leaf with a register clock pin
over 45 ps at TT has its buffer 31 to 62 um from its loads, save one net of
five loads spread over 44 x 26 um (55.4 ps).

The buffers were placed so by the clock tree builder: in cts-12, before any
later stage, 296 of 1,882 register leaves have their buffer over 10 um from
their loads' centre, 27 over 20 um and 7 over 40 um. The builder puts a gated
branch's leaf buffers on the tap points of its H-tree, which for the dozen
registers of a gated branch can lie far off, and the split of long leaves in
the clock tree stage moves a buffer only when its leaf spans over 40 um.

The ECO stage now moves such a buffer in round 1, so that round 2 judges the
result on extracted parasitics: a leaf whose worst register clock pin reads
over 48 ps at SS on the extracted parasitics (the TT limit less 12 ps, with
SS reading about 3 ps above TT on these wire-bound nets) and whose buffer
lies over 10 um from its loads' centre. The long wire then feeds one buffer
input in place of a dozen clock pins. The same move at the clock tree stage
would mend every such leaf before routing, but needs a full run from the
clock tree stage.

eco-08
------

eco-08 ran the stage of commit 5338a84 on route-05. Round 1 moved eight leaf
buffers, 31 to 62 um each, to their loads' centre, and its detailed route
ended with 14 violations, all shorts on M1 to M3 at the ``u_bank_w3`` macro.
Round 2 stopped in its extraction::

    [ERROR ODB-0390] order_wires failed: net clknet_4_6__leaf_u_bank_w3\/u_gate_write.gclk, shorts to another term at wire point (109953 138699)

Two faults of the stage showed:

- The stage locked every cell of unchanged size around legalisation, so the
  eight moved buffers, off their sites, were never legalised:
  ``check_placement`` on round 1's database fails with DPL-0006 on exactly
  those eight. Three of them, the leaves of the bank's write registers, had
  their centre on the macro, since those registers lie on both sides of it.
  Cells are now locked only at their old size and place, a moved buffer goes
  beside the load nearest its loads' centre, and ``check_placement`` runs
  after legalisation.
- Round 1 wrote its database with 14 routing violations left, since only an
  error of the router stopped the stage. A round whose detailed route leaves
  violations now fails.

A session on route-05's database with the corrected move and lock, without
the macro clock step and the repair, moved twelve buffers (the eight and four
that drive macro clock pins before that step) beside their loads;
legalisation displaced cells by 7.6 um in all, and ``check_placement``
passed.

eco-09
------

eco-09 ran the corrected stage (commit 00b3a33) on route-05.

Round 1 moved the same eight leaf buffers, 28.5 to 63.5 um each, beside the
load nearest their loads' centre, legalised them (``check_placement``
passed), added 151 cells, rerouted 309 nets and routed with 0 violations in
2,049 s at 34.3 GB. Its result, extracted at the start of round 2, reads
+5.5 ps setup and -2.6 ps hold at SS (``eco_round2.log``). The
register clock slew at TT on that extraction, read in a session of its own
with the TT Liberty and the constraints of ``func`` (the same reading on
eco-07's final database and its own extraction gave signoff-06's figure,
60.271 ps on 4 pins)::

    TT register clock pins   eco-07 final    eco-09 after round 1
    over 45 ps               68              1
    over 55 ps               23              1
    over 60 ps               4               0
    worst                    60.3 ps         55.2 ps

The one pin left over 45 ps, ``g_late[8].source[23]``, hangs on a level-2
net of five loads spread over 44 x 26 um whose buffer sits at their centre,
which the move leaves alone.

Round 2 added 34 cells and rerouted 61 nets. Its detailed route stopped with
DRT-1231 on the same pin as in eco-07 (``g_lane[1].u_lane/multiply_carry[52]``
``/SE``); the second attempt ended with 20 violations (9 shorts, 6 end-of-line
keep-outs, 3 metal spacings, 2 cut spacings) between the nets of round 2's
new buffers and their neighbours, unchanged over its last eight passes. The
new check failed the round (3,327 s, 34.8 GB), so eco-09 has no final
database and no sign-off run judged it. eco-07's second attempt, on the same
pin, had routed clean. The stage now takes the nets named in the router's
report off their wires and routes again, up to four attempts in all; that
step has not run yet.

eco-10
------

eco-10 ran the stage of commit a342aa3 on route-05. Round 1 gave a database
byte-identical to eco-09's, so the stage repeats on one input at 8 threads.
Round 2 added 34 cells (24 hold buffers) and met DRT-1231 on the same SE pin;
the second attempt ended with the same 20 violations as eco-09, and so did
the third, after the 23 nets named in the router's report had lost their
wires. The reports of attempts 2 and 3 are identical, so the run was stopped
in its fourth attempt::

    violation type: Short
        srcs: net:g_lane\[1\].u_lane/_02798_ net:u_sequencer/net17326
        bbox = (105.6550, 46.6560) - (105.6920, 46.6740) on Layer M2
    Viol/Layer          M2     M4     V5
    CutSpcTbl            0      0      2
    Metal Spacing        2      1      0
    Short                9      0      0
    eolKeepOut           6      0      0

Every violation pairs the net of a new hold buffer (``net17324`` to
``net17355``) with a neighbour's net in dense lane and sequencer logic, each
short a few tens of nanometres long at a pin. With its seed fixed and every
other wire in place, the router met the same neighbours and made the same
choices. Commit 13f43a7 mends both sides: a cell that a round adds keeps a
free site on each side at legalisation, so that its pins are not wedged
between routed neighbours, and a route that leaves violations rips the nets
of every cell within 1 um of each violation as well (640 nets for eco-10's
report) and runs again with another seed. A failed route writes its database
for reading.

eco-11
------

eco-11 ran the stage of commit 13f43a7 on route-05, at 8 threads.

Round 1 moved the same eight leaf buffers (28.5 to 63.5 um), added 151
cells with a free site on each side, rerouted 309 nets and routed with 0
violations at the first attempt (1,903 s, 34.3 GB). Its extraction reads
+5.4 ps setup and -2.6 ps hold at SS. Round 2 added 37 cells (31 hold
buffers and 6 slew buffers), rerouted 69 nets and routed with 0 violations
at the first attempt, with no DRT-1231 this time (1,870 s, 34.2 GB). The
stage's own reading of its result::

    worst slack max 5.5
    tns max 0.0
    worst slack min 5.1
    tns min 0.0

signoff-07 judged the database (``signoff_07.rst``).

eco-12 and eco-13
-----------------

Both ran the stage on route-06, the detailed route of groute-16 in the
clean clone of the present flow (8 threads, 3,660 s, 32.2 GB, 0 violations,
0 antenna violations). The stage's extraction before round 1 reads +8.2 ps
setup and -15.8 ps hold at SS.

eco-12 (commit 13f43a7's stage, unchanged up to commit 09fec0a) gave the
nine macros their own clock buffers, moved four clock leaf buffers (28.5 to
63.5 um), added 280 cells (54 slew buffers, 210 hold buffers in both modes,
seven far-load buffers and the macro clock buffers) and rerouted 565 nets.
Its detailed route stopped in the 0th iteration with DRT-1231 on a pin of
a cell that the round had not touched::

    [ERROR DRT-1231] Pin u_egress/entry\[9\].data\[24\]$_DFF_P_/SE does not have access point

The stage took the wires off that cell's five nets and called the router
again in the same session. The second run started from the first run's
violations and added the same ones again in the same regions (664 at 10%,
1,337, 1,876, 2,344 at 80%, the same steps as the first run), then stopped
with DRT-1231 on ``u_row_buffer/entry\[1512\]$_DFF_P_/D``. The third run
began at 2,344 and ended 4,547, 2,489, 2,461, 2,348 and then 2,344 in every
iteration to the 64th: the router kept the unfinished wires of the runs
that the error had stopped, which no iteration could remove. The run was
stopped in its fourth attempt (the DRC column of the table is the third's
2,344).

Commit 959c5da hands every further attempt to a new session: a route that
stops on DRT-1231 or leaves violations takes the wires off the nets as
before, writes ``eco_roundN_retry.odb`` and ends, and the Makefile starts
the next attempt, up to the fourth, on that database. The global route of
attempt 1 leaves its guides in the database, and a later attempt stops if a
net has neither wires nor guides. A test on route-06's database showed that
``global_route -end_incremental`` writes new guides for the nets that a
moved cell touched and that a new session reads them back.

eco-13 ran the stage of commit 959c5da on route-06. Round 1 repeated
eco-12's repair (280 cells, 565 nets) and stopped on the same two pins, in
attempt 1 (784 s) and in attempt 2 (907 s), each in a session of its own;
attempt 3 ran from 2,203 violations after the 0th iteration to 0 (1,653 s,
31.8 GB). Its extraction reads +8.2 ps setup and -5.6 ps hold at SS. Round
2 added 25 cells (7 slew buffers and 18 hold buffers), rerouted 48 nets and
routed with 0 violations at the first attempt (1,978 s, 33.6 GB), with no
antenna violation. The stage's own reading of its result::

    worst slack max 8.2
    tns max 0.0
    worst slack min 5.0
    tns min 0.0

signoff-08 judged the database (``signoff_08.rst``).
