signoff-10: the first clock structure of release 1.2, signed off
================================================================

``cts-18``, ``groute-18``, ``route-08``, ``eco-15`` and ``signoff-10`` are the
three-lane design on the placement of ``place-14``, with the clock tree stage
of commit de4cfbb: branches built by the flow (a clock gate or a stand-in
buffer and a leaf above every register), a root buffer at the ``clk`` pin,
the tree builder on the trunk alone, and early branches delayed with BUFx2
stages. The stages ran in a clone at 8 threads from the clock tree on, and
``make signoff SIGNOFF_ARGS=--record`` ran from the saved route
(``-o build/annaba_fls/route.odb``). Its recorded figures stayed in that
clone, because ``runs/signoff.csv`` holds those of the released databases.

The detailed route took 2,649 s at 31.7 GB and ended with no violation, and
both ECO rounds routed clean at their first attempt (97 cells added and 215
nets rerouted in round 1). The ECO stage moved five of the nine macro clocks
one buffer up or down the tree to meet their windows; the staging pair came
out 84 ps late at SS with their buffers on the first delay stage of their
gate and met the window one stage up.

The sign-off command failed one item of 27 checks:

.. code-block:: text

   FAIL  clocks       9 of 10 items passed
     fail port_skew/func/SS/clk: 0.069692 ns (at most 0.0588),
       u_sequencer/u_issue/issue_op[34]$_DFF_P_/CLK at 0.381, mean 0.3113;
       2 of 410 port registers over
   SIGNOFF FAIL annaba_fls (not signed off): 26 passed; failed: clocks

``issue_op[34]`` is the first flop of scan chain 4, whose SI comes from
``scan_in[4]``, so it is a port register. The scan chains are walked latest
arrival first, so every chain starts on its latest branch, and with the
wider spread of the new tree (270 to 381 ps at SS) two chain heads came out
more than 58.8 ps after the mean. Commit ec05273 takes each chain's first and
last flop from its flops within 20 ps of the mean; at the clock tree stage
of ``cts-20`` and ``fls4-cts-06`` every chain end lies within 16 ps of it.

Results against release 1.1
---------------------------

================================  ====================  ====================
Figure                            signoff-09            signoff-10
================================  ====================  ====================
power at TT on the workload, mW   76.231                72.985
standard cells, mW                25.798                22.552
clock network, mW                 7.762                 4.451
sequential, mW                    7.479                 7.486
combinational, mW                 10.558                10.615
register clock arrival at SS, ps  382.8                 311.3
clock slew at TT, ps              42.4                  42.2
port skew at SS in func, ps       42.1                  69.8 (fail)
setup at SS, TT, FF, ps           +5.8, +281.4, +356.5  +5.6, +327.7, +406.8
hold at SS, TT, FF, ps            +10.5, +8.4, +5.0     +15.1, +12.6, +5.0
placed cells                      76,228                75,114
IR drop, VDD                      0.959%                0.960%
DRC stock markers                 45,896                43,907
================================  ====================  ====================

Standard-cell power is 12.6% below release 1.1's, against the target of 10%.
Of the clock network's 4.45 mW, the branch, leaf and delay buffers draw
3.61 mW, the 31 trunk buffers 0.48 mW and the 154 gates 0.46 mW. The mean
clock arrival of 311.3 ps misses the 300 ps target, which the trunk of
commit 8b4e51f addresses (``cts-19``: 297.6 ps on placement estimates
against ``cts-18``'s 309.0 ps). The hold repair made 7,127 hold buffers
(5,599 in ``signoff-09``), 0.27 mW in all, since the branches now differ by
up to 100 ps.

Every other check passed, the resized clock gates (ICGx2 to ICGx5) in the
equivalence, gate simulation and LVS among them.

The own checks did not run. ``make signoff`` starts them in a make of its
own, which does not inherit ``-o``, and that make, finding the clone's
earlier stage databases missing, began the detailed route again; it was
stopped after 15 minutes, before it wrote anything, and the databases of
``signoff-10`` are unchanged. A run that continues from a saved stage now
dates the clone's files in stage order first, so that every stage is up to
date.
