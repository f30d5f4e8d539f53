First clock trees
=================

The clock tree stage (``flow/cts.tcl``) builds the tree on the placed
database of ``place-03``, joins the macro clock pins to it, reads the SDC
again with the tree built, and repairs setup and hold at SS and FF on
placement parasitics. Three trees were built. Each row below is the stage's
own report (``cts_summary.txt`` and ``cts_timing.txt``).

cts-01
------

With a BUFx12f tree and each macro on the leaf net above its busiest bank
register group, the registers' arrivals at SS spread from 342 to 438 ps.
Nearly every register sits behind one of 279 clock gates, and the builder
balanced the few ungated registers with a chain of ten delay buffers whose
leaf stage alone took 81 ps::

    18.3  271.4 ^ clkbuf_regs_0_clk/Y (BUFx12f_ASAP7_75t_L)
    ...
    81.1  451.2 ^ clkbuf_leaf_20_clk_regs/Y (BUFx12f_ASAP7_75t_L)
          -108.1   slack (VIOLATED)

With BUFx4, BUFx8 and BUFx12f in the buffer list the worst setup path before
repair went from -108.1 to -62.5 ps, at the same spread. Hold repair then
inserted 10,857 buffers, and a count of their loads showed 5,985 scan inputs
and 3,172 further hold buffers in front of scan inputs. The chains had been
stitched by place before the tree existed, so neighbours hung on clock
branches up to 90 ps apart.

cts-02
------

The chains are now walked again after the tree (``flow/restitch.tcl``).
Each chain keeps its 1,974 flops and its ports, but goes leaf net by leaf
net in arrival bins of 10 ps, latest first, so that a hop between leaves
runs from a later clock to an earlier one. Hold buffers fell to 3,709.

Two misses remained. The staging macro's write data missed hold at FF by
24.2 ps, because the leaf above its busiest register group was clocked
later than the register that drives the pin. The read enable of the same
macro missed setup by 31.0 ps on a path from ``scan_en`` that hold repair had
lengthened.

cts-03
------

Each macro now takes its clock a stage above the leaf of its earliest bank
register (``cts_macro_clocks.txt``), and a second setup pass follows hold
repair. No hold buffer sits at a macro input.

=========================== ========= ========= =========
Figure                      cts-01    cts-02    cts-03
=========================== ========= ========= =========
WNS before repair, SS (ps)  -62.5     -66.2     -63.9
hold before repair (ps)     -77.5     -80.8     -92.1
buffers from hold repair    10,857    3,709     3,801
hold buffers at macros      1         0         0
WNS after repair, SS (ps)   -29.6     -31.0     -15.5
TNS after repair, SS (ps)   -70.6     -98.5     -58.1
hold after repair (ps)      +5.1      -24.2     -1.9
cells after repair          93,620    86,482    86,562
=========================== ========= ========= =========

Skew over all register and macro clock pins is 330 ps in ``cts-03``, most
of it the macros' intended early clocks (166 ps at the earliest macro pin
against 495 ps at the latest register). The remaining setup misses are on
the reciprocal's remainder register and the enables of two clock gates.
Repair goes on at global route.
