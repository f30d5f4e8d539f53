Four-lane synthesis, outline and placement
==========================================

``fls4-synth-01`` is the ORFS synthesis of the frozen RTL (commit e94981d)
with ``FLS_LANES`` defined as 4 and the settings of the three-lane design
(hierarchical, SS libraries, LVT cells only, no adder map). It took 176 s::

    Chip area for top module '\annaba_fls': 20387.073620
      of which used for sequential elements: 4492.098000 (22.03%)

The floorplan stage counts 72,218 standard cells, 5,442 more than the 66,776
of ``synth-05`` at three lanes, and the plan's estimate was about 71,600.

Cells by unit
-------------

================== ============ ============ =========
Unit               synth-05     fls4-synth-01 Flops
================== ============ ============ =========
lanes              3 x 6,405    4 x 6,603    4 x 457
split-word stage   2,178        about 760    389
row buffer         13,096       13,096       5,664
sequencer          11,889       11,532
egress             7,221        7,221
banks and crossbar 8,021        8,021
ingress and CRC    2,391        2,421
reciprocal         1,349        1,349
assembler          754          745
top and config     670          670
================== ============ ============ =========

The counts include the nine macros. One lane has 6,486 cells (``g_lane[0]``)
or 6,642 (``g_lane[1]`` to ``g_lane[3]``). At four lanes position p of every
op goes to lane p and nothing spills, so the split-word stage keeps only its
held results (128 flops), the two L words (256) and the valid track (5). It
is then smaller than the 1,000 cells below which synthesis flattens a module,
and its cells sit in the top with the prefix ``u_lane_feed.``. Its count is
the top's 1,430 cells less the 670 of the three-lane top, of which 392 keep
the prefix (the flops and three clock gates). The plan's estimate of about
430 cells left out the select in front of the held results. The sequencer's
issue stage is 375 cells smaller, since its issue rule at four lanes needs no
spill count.

Outline
-------

The outline is fixed in ``flow/designs/annaba_fls4.tcl`` from this
synthesis, measured as the floorplan stage measures it (LEF areas): 10,205.1
um2 of cells and 10,393.2 um2 of macros, 20,598.3 um2 in all. At 52% the core
needs 39,612 um2. A core of n rows at 1.4:1 is 7n sites wide, so its aspect
is exactly 1.4 at any row count, and 623 rows give 235.494 x 168.210 um and
51.9996%. The die adds 1.08 um on each side and rounds its width up to whole
M7 track triples: 237.696 x 170.370 um (1,238 triples), 40,496.3 um2, within
the plan's 40,400 to 40,700 um2. The macro row, pin edges and grid follow from
the same script as at three lanes (bank channels 19.88 um, macro row at
y = 84.24 um in the trial floorplan of ``fls4-place-01``).

Slice band
----------

Eight slices of 16 columns need eight times 23.33 um (a flop of 1.35 um and
two sites a column), 186.6 um, against the 183.8 um between the west edge of
W0 and the east edge of P2. The slice stage gives every slice the least width
and runs the band 2.82 um past P2 into the free east end of the core::

    band x 22.41 to 209.03 um, y 3.78 to 63.99 um, channel 20.10 um, widened past the last bank by 2.82 um
    position 0   1504 flops  16 columns x  94 rows  pitch 1.458 x 0.64 um  x  22.41 to  45.74 um  flops 39.0%  own cells 53.3%
    lane 0        489 flops  16 columns x  34 rows  pitch 1.458 x 1.77 um  x  45.74 to  69.07 um  flops 12.7%  own cells 59.1%
    position 1   1472 flops  16 columns x  92 rows  pitch 1.458 x 0.65 um  x  69.07 to  92.39 um  flops 38.2%  own cells 52.2%
    lane 1        489 flops  16 columns x  34 rows  pitch 1.458 x 1.77 um  x  92.39 to 115.72 um  flops 12.7%  own cells 60.4%
    position 2   1472 flops  16 columns x  92 rows  pitch 1.458 x 0.65 um  x 115.72 to 139.05 um  flops 38.2%  own cells 52.2%
    lane 2        489 flops  16 columns x  34 rows  pitch 1.458 x 1.77 um  x 139.05 to 162.38 um  flops 12.7%  own cells 60.4%
    position 3   1472 flops  16 columns x  92 rows  pitch 1.458 x 0.65 um  x 162.38 to 185.71 um  flops 38.2%  own cells 52.2%
    lane 3        489 flops  16 columns x  34 rows  pitch 1.458 x 1.77 um  x 185.71 to 209.03 um  flops 12.7%  own cells 60.4%
    sited registers by unit: u_lane_feed 384, u_row_buffer 5664, g_lane[0].u_lane 457, g_lane[1].u_lane 457, g_lane[2].u_lane 457, g_lane[3].u_lane 457

The flops cover 38.2 to 39.0% of each position slice, against 37.6 to 38.2%
at three lanes in ``place-12`` and the plan's 42%, because every slice now
has the least width. The 7,876 sited registers are those of the plan.

Placement
---------

``fls4-place-01`` is the flow of commit b81de89 from synthesis to placement
in the working build at 4 threads. Eight scan chains hold 1,925 or 1,926 of
the 15,405 scan flops, and 155 clock gates take ``scan_en``.

========================= ============ ==============
Figure                    place-12     fls4-place-01
========================= ============ ==============
setup WNS, SS             +49.4 ps     +47.9 ps
hold WNS, ideal clocks    -16.2 ps     -15.6 ps
cells with macros, taps   71,134       76,044
taps                      5,299        5,351
cells without taps        65,835       70,693
cell and macro area       21,769 um2   22,353 um2
utilization                            56%
========================= ============ ==============

The setup figure is with scan flops, clock gates, 5% OCV and 35 ps of
uncertainty, before the clock tree. The worst paths are in the lanes'
multiply stage (``g_lane[0].u_lane/operand_b[24]`` first).

A global route of the placed database (``make groute-place
DESIGN=annaba_fls4``, 355 s, 2.4 GB) needed the router's extra iterations
and ended with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total          4581091       1206848           26.34%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 847206 um

The placed picture is ``fls4_placed.png``.
