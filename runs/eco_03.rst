ECO stage: extraction apart, macro clock buffers and a second round
===================================================================

route-04 is the detailed route of groute-12 (commit 9fddba8, from a clean
clone of 5d28c0f): 3,233 s, 32.1 GB, 0 violations after five passes, 0
antenna violations.

Broken routes of eco-01 and eco-02
----------------------------------

eco-02 blamed the incremental global route for its failed detailed route
(``runs/eco_02.rst``). A small routed block from the platform's own designs
showed otherwise. One hold buffer routed clean with ``global_route
-start_incremental`` on the freshly read database, with or without a full
global route first, and with the camera bus blockages in place. The same
round after ``extract_parasitics`` in the same session gave 68
``checkConnectivity break`` and ``pin not visited`` errors on untouched
nets, and the round after renaming nets alone gave none. The stage now
extracts in a session of its own (``flow/extract.tcl``) and reads the SPEF
back, so the database that it routes is never extracted in memory.

Macro clocks
------------

Each macro clock pin loads its net with 25 fF, about fifty register clock
pins, and the staging pair's four pins sat on one leaf net with 327 ps of
slew on placement estimates. The stage now gives each macro a BUFx12f of its
own beside its pins, on the net that the clock tree stage chose, and then
moves the buffer's input one buffer up the tree while the macro clocks after
its earliest write-side register, or puts a BUFx4 ahead of it while the
macro clocks more than 183 ps before its latest read data register (the
layout check's bound less 5 ps). eco-03 on extracted parasitics::

    u_staging/u_ram_hi: before: ss write +2.7 read +24.0, ff write -33.4 read -21.5
      own buffer u_staging/u_ram_hi_clock on clknet_leaf_5_clk: ss write +74.9 read +95.5, ff write +55.6 read +66.9
    u_bank_w3/u_ram: before: ss write +96.5 read +190.9, ff write +41.9 read +111.6
      own buffer u_bank_w3/u_ram_clock on clknet_leaf_12_clk: ss write +101.3 read +195.7, ff write +57.5 read +127.2
      step 1: early, u_bank_w3/u_ram_clock_delay1 put ahead of the macro's buffer
      after step 1: ss write +69.6 read +164.1, ff write +39.6 read +109.3

Every other macro fell within its window with its own buffer alone.

eco-03
------

One round on route-04 (commit 0cc5640):

======================================== ============== ==============
Figure (SS, extracted)                   before         after
======================================== ============== ==============
setup                                    -58.6 ps       -50.9 ps
setup TNS                                -204.1 ps      -1,537.4 ps
hold                                     -25.5 ps       -5.5 ps
slew violations                          77             12
cells added                                             666
nets rerouted                                           1,414
routing violations, antenna violations                  0, 0
run time, peak memory                                   2,243 s, 34.2 GB
======================================== ============== ==============

The repair ended at +3.4 ps setup and +5.0 ps hold in memory. After routing,
the worst setup path starts at ``g_lane[1].u_lane/operand_c[23]``, an SLVT
flop before the round and an LVT one after it: setup repair upsized it, and
``restore_slice_flops`` then put back the slice flop's recorded size in its
LVT flavour after the repair had judged its paths. The hold misses are at
``u_bank_w3/u_ram/addr_in`` at FF, behind the new delay buffer, and the slew
misses are on nets that repair_design had buffered. Both kinds were judged
in memory on nets without parasitics.

Second round (eco-04), not kept
-------------------------------

A stage in two rounds, each on freshly extracted parasitics, was tried next
(commits e9259ce and b5f2dfe): the first round with the global route
stage's margins (20% slew, 10% capacitance, 10 ps hold) and with the slice
flops held at their size, so that no repair is undone after it has been
judged. A dont_touch on the slice flops stopped repair_design at once
(``RSZ-3006``, no buffer can go ahead of a dont_touch pin). With the larger
scan flops barred instead, the first round added 409 slew buffers in 258
nets, resized 13 cells and added 949 hold buffers, 1,369 cells and 2,700
rerouted nets in all, and its detailed route stopped in its third pass::

    [ERROR DRT-1231] Pin u_sequencer/u_issue/g_late\[5\].source\[8\]$_DFF_P_/SE does not have access point

The wider margins had crowded the issue queue's late-stage registers, and a
flop's scan enable pin lost its last access point. The stage went back to
the one round of commit 0cc5640, which routes clean.

eco-03 then failed the final stage's placement check (``DPL-0033``): three
cells that the repair had upsized (``u_lane_feed/_2642_`` and ``_2841_``,
AO221x1 to x2, and ``u_bank_w3/_340_``) overlapped their neighbours,
because the stage locked every cell that existed before the repair, resized
ones included, around its legalisation. The stage now locks only cells whose
master is unchanged (commit of this record), but it has not run again, so
signoff-04 judges route-04 without an ECO round.

Open
----

- Setup in the lanes' multiply stage and the slew of the row buffer and
  crossbar nets need the second round, on parasitics that include the
  first round's nets, with the flop sizes held, and margins that leave the
  late-stage registers room. A pin without access point needs its net's
  wires and its neighbours' destroyed and the route run again.
- The figures after repair are hopeful for every net that the repair
  creates, because the repair reads extracted parasitics and leaves new
  nets bare.
