Clock leaves split after the chains are walked
==============================================

signoff-03 failed clock slew at TT on 64 register clock pins, up to 159.0 ps
against 60 ps, all on leaf nets of the issue queue's gated branches
(``runs/cts_02.rst``). The sign-off figure counts the 15,229 scan flops'
clock pins, so the limit binds at the register pins and not at the inputs of
the clock buffers. The tree builder clusters sinks only on a clock net with
200 sinks or more. Below a clock gate with fewer registers it builds an
H-tree whose leaves hold up to about ten registers each, wherever those
registers lie, and the issue queue's late-stage registers are spread over
the lanes that they feed.

The leaf split of cts-07 cured the leaves but was rejected at global route
(hold -192.0 ps before repair, setup -201.4 ps after). It ran ahead of the
scan chain walk, which orders each chain by leaf net, latest arrival first,
so the chains were walked over the split leaves. The split now runs right
after the walk, so that the chains follow the leaves as the builder made
them, and the repair of the stage then sees the split tree. Each leaf whose
registers span more than 40 um of half-perimeter is split, as in cts-07.

Runs
----

All runs are from a clean clone of commit 5d28c0f (flow of bb970b2, RTL of
e94981d), 8 threads. place-09 repeats place-08 exactly (+49.4 ps, hold
-16.2 ps, 70,857 cells). cts-09 is the stage without a split and repeats
cts-08 exactly. cts-10 splits at 40 um and cts-11 at 25 um, both after the
chain walk. Slew is the worst register clock pin at SS, on the estimate
named.

======================================== ========== ========== ==========
Figure                                   cts-09     cts-10     cts-11
======================================== ========== ========== ==========
leaf nets split (buffer copies)          0          52 (60)    149 (193)
setup after repair (placement)           +2.9 ps    +2.9 ps    +2.9 ps
hold after repair (placement)            +4.4 ps    +4.4 ps    +4.4 ps
hold buffers                             2,529      2,579      2,634
cells after the stage                    79,521     79,620     79,872
register clock slew, placement           104.1 ps   63.8 ps    64.5 ps
register clock pins over 60 ps           53         9          9
======================================== ========== ========== ==========

cts-11 gained nothing on the register pins over cts-10, and the inputs of its
copies reached 199 ps on placement estimates, so it was not routed. The
global route stage then ran on cts-09 (groute-11) and cts-10 (groute-12):

======================================== ========== ==========
Figure (SS, global-route parasitics)     groute-11  groute-12
======================================== ========== ==========
overflow                                 0          0
setup before repair                      -61.9 ps   -51.0 ps
hold before repair                       -50.7 ps   -19.6 ps
setup after repair                       -5.1 ps    -40.9 ps
hold after repair (func)                 -29.0 ps   -28.0 ps
hold buffers                             1,622      1,460
cells after the stage                    81,980     81,817
register clock slew                      211.0 ps   70.0 ps
register clock pins over 60 ps           133        19
======================================== ========== ==========

The split no longer harms hold. groute-11's worst register,
``u_sequencer/u_issue/g_late[8].source[1]``, is the pin at which signoff-03
read 159.0 ps at TT. The figures after repair are read after the detailed
placement and incremental route that follow it, which the repair does not
see. Setup in groute-12 misses on two clock gate enables of the issue queue
(``g_queue[5].entry_gate`` at -40.9 ps and ``g_queue[0].entry_gate`` at
-22.6 ps, from ``u_egress/free_slots[2]``), whose gates sit above the split
leaves; the repair had reached +0.7 ps before legalisation. groute-12 goes on
to detailed route, and its misses are left to the ECO stage on extracted
parasitics.

Not judged here: slew at TT, which the flow does not load. The TT figure of
signoff-03 was 0.75 of groute-11's SS figure at the same pin.
