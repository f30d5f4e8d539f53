cts-study-01: clock tree structures on one placement
===================================================

Each variant builds a clock tree on the three-lane placement of ``place-14``
(release 1.1) and stops there, before any repair or legalization, so that the
structures compare on the same cells. The harness
(``runs/cts_study/harness.tcl``, run by ``runs/cts_study/run.sh``) takes
the macros' clock pins off the tree as the clock tree stage does, builds the
variant (``runs/cts_study/variants.tcl``), estimates parasitics from
placement with clock wires on M5, and reports the insertion delay at SS, TT
and FF and the setup and hold slack. Its power figure is the timer's at TT
with the workload activity of ``signoff-09``'s sign-off run, matched by
name, and every clock cell that a variant made takes the activity of the gate
or root above it. That estimate is used only to rank variants: on the
released tree it gives 21.7 mW of clock power where the sign-off finds
7.76 mW. Variants v5 to v20 ran on earlier states of the branch procedures
(``runs/cts_study/branches.tcl`` holds the last), as the table says, and
v21 to v24 on ``flow/clock_tree.tcl`` of commit de4cfbb with the trunk of
``runs/cts_study/trunk.tcl``.

=======  ====================================  ===========  ===========  =====================  =========  ========  ==============
Variant  Structure                             Clock cells  Dummy loads  SS mean (min-max), ps  Setup, ps  Hold, ps  Clock, mW est.
=======  ====================================  ===========  ===========  =====================  =========  ========  ==============
v0       release 1.1: tree builder throughout  2,995        1,056        375.5 (338.9-424.8)    -52.1      -82.5     21.19
v1       smaller tree and sink buffers         2,970        1,017        417.2 (366.0-473.8)    -52.1      -90.5     19.21
v2       v1, sink clustering 30 and 60 um      2,858        913          418.3 (366.1-473.8)    -78.2      -91.5     18.72
v3       v0 without dummy loads                2,991        0            373.5 (333.2-425.1)    -45.3      -78.1     20.04
v4       gated nets skipped by the builder     3,027        0            939.0 (421.9-1036.6)   -690.9     -623.7    22.80
v7       own branches, ICGx1, builder trunk    1,115        0            427.3 (252.6-628.7)    -204.9     -357.8    8.10
v8       v7, gates sized to their load         1,116        0            333.8 (250.7-393.1)    9.9        -101.3    7.49
v9       v8, root at the pin, 40 in 56 um      941          0            299.6 (226.6-370.5)    20.0       -110.3    7.29
v12      v9, late branches a stage up          941          0            337.5 (245.7-408.4)    -55.6      -165.8    7.46
v14      early branches delayed to 35%         1,709        0            309.8 (272.2-378.4)    -7.2       -85.6     7.77
v15      stand-ins shared by four leaves       1,401        0            309.3 (271.6-350.7)    -13.4      -56.3     7.40
v17      one leaf size a gate, no delays       1,290        0            305.2 (236.1-376.5)    6.0        -109.4    7.58
v18      v17 with a BUFx16f trunk              1,290        0            310.5 (242.2-382.6)    4.7        -109.5    7.62
v21      v17, own trunk of two levels          1,280        0            293.4 (230.2-396.1)    15.1       -133.8    8.04
v22      v17, own trunk of three levels        1,344        0            311.6 (256.7-417.2)    8.3        -134.1    8.23
v23      v21 with the delay step               1,403        0            297.1 (258.6-394.1)    -6.7       -113.5    8.17
v24      v17 with the delay step               1,424        0            309.2 (271.3-374.8)    -2.4       -83.4     8.20
=======  ====================================  ===========  ===========  =====================  =========  ========  ==============

The tree builder's own settings (v1 to v4) change little: it keeps a BUFx12f
branch below every gate and balances it with delay buffers, and skipping the
gated nets (v4) left their registers unbuffered and drew 680 delay buffers.
Building the branches first and letting the builder see only the branch cells
(v7) cuts the clock cells by two thirds. Sizing the gates to their load (v8),
the root buffer at the pin (v9) and one leaf size under a gate bring the mean
near 300 ps. Moving late branches up the trunk (v11 and v12, v12 shown) slowed the whole
trunk and was dropped. The trunk clustering settings (v19, v20) left the
builder's H-tree unchanged at five levels over 193 sinks, with 240 um of wire
to the average sink, while an own trunk of two levels below its first buffer
(v21, v23) gained 12 ps of mean at a wider spread. The clock tree stage of
``cts-18`` uses v24's structure and that of ``cts-19`` v23's.
