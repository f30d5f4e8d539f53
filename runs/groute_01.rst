First global routes
===================

The global route stage (``flow/groute.tcl``) routes the ``cts-03``
database on M2 to M7 with a 0.25 adjustment on every layer and the reserved
M7 tracks out of the grid, then repairs slew and capacitance on global-route
parasitics.

groute-01
---------

The first route also blocked each reserved M7 track with a 0.032 um
blockage. The router counted the blockages' spacing against the
neighbouring tracks and took 33% off M7, where the grid alone had already
taken the reserved third. The blockages now go in for the detailed router
only (``flow/route.tcl``).

The router then ran over 100 rounds of overflow removal without converging,
dropping the tree builder's double-spacing rule net by net::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_row_buffer\/g_half\[1\].g_entry\[54\].entry_clk

The tree builder gives that rule to the upper nets of every branch, 579
nets, and 160 of the 279 clock gates belong to the row buffer's entries in
the slice columns. The run was stopped.

groute-02 and groute-03
-----------------------

With the rule released from all 579 nets and 20 rounds of overflow removal,
191 overflows remained. Setup on global-route parasitics was 674 ps short,
and ``repair_timing`` made no progress in ten minutes on 4,743 failing
endpoints. That run was stopped too.

``groute-03`` uses 10 rounds and repairs slew and capacitance only. Its
overflow, 285 in 179 regions, lies in two columns at x = 115 um in the south
band, the row buffer's slice columns (``congestion_map.png``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              756075        313566           41.47%             2 /  0 / 70
    M4              816607        255399           31.28%             3 /  0 / 168
    M6              673092        183203           27.22%             2 /  0 / 43
    Total          4678110       1434238           30.66%             7 /  2 / 285

The worst setup paths run into the row buffer, through nets that the router
detoured out of those columns (61.5 fF on a net of two loads). Hold at FF
misses by up to 206 ps at the banks' read registers, whose clock arrives
315 ps after the macro's on global-route parasitics.

======================= ============ ============
Figure                  before       after
                        repair       repair_design
======================= ============ ============
WNS at SS (ps)          -252.0       -200.4
TNS at SS (ps)          -65,308      -114,911
worst hold (ps)         -223.4       -206.1
======================= ============ ============

Detailed routing was started from ``groute-03`` with this overflow and these
misses, against the rule that it waits for a clean global route, so that
this pass reaches a routed database, a GDS and a full sign-off run. The
cause, the density of the row buffer's slice columns and of its 160 clock
gates, needs a floorplan change before timing closure.
