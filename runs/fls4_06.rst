fls4-signoff-05: the four-lane design on the reset change, from a clean checkout
================================================================================

The four-lane design on the RTL of commit 070afdc (``bench_03.rst``), laid
out again from synthesis in a second clean clone of that commit with an
empty build folder at 8 threads: ``make groute DESIGN=annaba_fls4
NUM_CORES=8`` beside the three-lane build, then ``make signoff
DESIGN=annaba_fls4 SIGNOFF_ARGS=--record NUM_CORES=8`` in the same clone,
started once the three-lane ECO stage had written its database, so that the
two designs' ECO stages never ran side by side (the four-lane detailed route
ran beside the three-lane ECO stage). The runs are ``fls4-synth-02``,
``fls4-place-03``, ``fls4-cts-09``, ``fls4-groute-07``, ``fls4-route-04``,
``fls4-eco-04`` and ``fls4-signoff-05``. The flow, constraints, outline,
macro row, pins, power grid, scan chain count and reserved M7 tracks are
those of release 1.2.

Function checks
---------------

``signoff run signoff/annaba_fls4.toml --only
lock,design,bench,mutants,coverage -j 4`` on commit 2914b57 passed every
item: bench 15 of 15 (24,927 and 11,000 cycles), mutants 93.3% of the draw
and 95.0% of the control draw, coverage 99.11% of lines and 98.10% of
branches (98.3% in release 1.2). Three mutants survive, those of
``fls_seq_issue.sv:472``, ``fls_assembler.sv:114`` and
``fls_seq_walk.sv:170``.

Stages
------

- ``fls4-synth-02``: 71,646 cells (72,218 in ``fls4-synth-01``), starting
  utilization 51.85%.
- ``fls4-place-03``: +49.3 ps setup, 75,511 cells.
- ``fls4-cts-09``: +0.6 ps setup, -3.2 ps hold, 81,682 cells, 1,926 hold
  buffers.
- ``fls4-groute-07``: no overflow (24.73% of the resources used), +6.0 ps
  setup, +6.7 ps hold, 82,660 cells.
- ``fls4-route-04``: 2,469 s at 16.4 GB, no violation (beside the
  three-lane ECO stage); +2.3 ps setup and +1.7 ps hold on the ECO's
  extraction.
- ``fls4-eco-04``: round 1 (1,216 s, 19.3 GB) added 50 cells and rerouted
  105 nets. On the extraction after its route, setup stood at -12.3 ps and
  hold at -11.2 ps with 374 hold endpoints below the margin, so round 2
  (1,469 s, 19.1 GB) added 223 cells, 183 of them hold buffers, and
  rerouted 447 nets. Both routed clean at their first attempt. +5.6 ps
  setup, +2.6 ps hold on the extraction after.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 316 s
     pass setup/func/SS 0.005595 ns, g_lane[1].u_lane/operand_b[24] to
       g_lane[1].u_lane/multiply_sum[41]
     pass setup/func/FF 0.37728 ns, rst_n to u_ingress/s_axis_tready$_SDFF_PN0_/D
     pass hold/func/FF 0.00255 ns
   PASS  clocks       10 of 10 items passed, 757 s
     pass port_skew/func/SS/clk 0.035164 ns (at most 0.0588),
       u_egress/irq_done$_SDFF_PN0_/CLK at 0.2662, mean 0.3014;
       0 of 409 port registers over
     pass slew/func/TT 45.432 ps (at most 60); 0 of 15405 pins over
   ...
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS annaba_fls4: 27 passed; not applicable: lock, frozen, antenna,
     rebuilt, levels, faults, record

Every check passed. The 17 recorded figures went to ``runs/signoff.csv``.

===================================  ======================  ======================
Figure                               fls4-signoff-04 (1.2)   fls4-signoff-05
===================================  ======================  ======================
setup at SS, TT, FF in func, ps      +7.2, +333.6, +416.2    +5.6, +330.4, +377.3
setup at SS in shift, ns             +3.28                   +3.34
hold at SS, TT, FF, both modes, ps   +21.0, +12.5, +5.1      +12.2, +9.0, +2.6
port skew in func, SS, TT, FF, ps    30.7, 20.7, 17.5        35.2, 26.0, 21.5
register clock skew at SS, ps        107.3                   115.0
clock slew at TT, ps                 40.1                    45.4
register clock arrival at SS, ps     290.6                   301.4
placed cells                         77,373                  77,573
cell area, um2                       12,463.5                12,438.6
wire length, um                      733,147                 728,883
SLVT cells                           92 (0.12%)              141 (0.18%)
IR drop, VDD and VSS                 0.889%, 0.940%          0.889%, 0.941%
DRC, markers beyond stock            0 (45,613 stock)        0 (45,909 stock)
die                                  40,496 um2              40,496 um2
===================================  ======================  ======================

The IR drop is the command's share of 0.7 V; of the 0.63 V at SS it is
0.99% and 1.04%. The path from ``rst_n`` to ``s_axis_tready`` is the worst
setup path at FF (+377.3 ps); at SS its slack is larger than the lanes'
(``make port-report`` gives the port figures). The worst paths are in
``fls4_signoff_05_paths.txt`` (setup at SS and TT, hold at FF: +2.6 ps
into ``u_egress/entry[8].data[122]``, a scan path). The routed picture is
``fls4_signoff_05_routed.png``. The DRC deck read 87 of the die's 432
windows; the other 345 were not checked.

Power at TT on the workload, mW
-------------------------------

=====================  ===============  ===============  ========
Part                   fls4-signoff-04  fls4-signoff-05  change
=====================  ===============  ===============  ========
clock network          5.049            4.645            -8.0%
sequential             8.335            8.323            -0.1%
combinational          10.241           10.151           -0.9%
macros                 50.414           50.414           0.0%
total                  74.038           73.533           -0.7%
standard cells         23.624           23.119           -2.1%
=====================  ===============  ===============  ========

Standard-cell power is 16.3% below release 1.1's 27.636 mW, so the target
of release 1.2 (at most 24.872 mW) still holds.

Clock arrival over its target
-----------------------------

The mean register clock arrival at SS is 301.4 ps, 1.4 ps over the 300 ps
that release 1.2 set, which fls4-signoff-04 met at 290.6 ps. The clock tree
stage and its settings are those of release 1.2; the placement below it
changed with the new synthesis. The clock report (``clock_fls4_signoff_05.txt``)
shows every group later by a similar amount, so the added delay lies above
the clock gates, in the trunk and the branches:

=====================  ====================  ====================
Group at SS            fls4-signoff-04       fls4-signoff-05
=====================  ====================  ====================
ungated registers      270.0 (248.8-295.4)   282.4 (259.4-314.9)
gated registers        292.7 (255.7-356.1)   303.4 (264.6-374.4)
macro clock pins       225.2 (202.5-246.8)   231.0 (203.7-254.1)
clock gate CLK pins    194.7 (168.2-248.6)   205.4 (175.4-247.5)
all registers, SS      290.6                 301.4
all registers, TT      219.3                 229.1
all registers, FF      179.4                 188.1
=====================  ====================  ====================

The network has 1,445 cells (1,475), 55 branch stand-ins (62), 43,907 um of
routed clock wire (44,324 um) and 9 levels. The trunk's four levels carry
about the same wire as before (2,967 um against 2,962 um), so the report
does not show the cause. It was not traced further, and the miss is listed
as open. The sign-off command checks no
limit on the arrival, and port skew, clock slew and the macro clock windows
are met.

The clock report first stopped on a log line that it did not know,
``[INFO RSZ-0045] Inserted 1 buffers, 1 to split loads.`` in the placement
log. It now counts that message with the setup repair buffers, and the
report above is from the script with that change.

Own checks
----------

Beside the command, in the same ``make signoff``: the scan flush of all
eight chains (15,405 flops, 1,925 or 1,926 a chain, no mismatch), the
four-state reset simulation (control outputs known from reset cycle 4 on
the RTL and on the netlist), the layout check with every item (SLVT 141 of
77,573, 0.18%; 0 of 7,876 slice registers more than 2 um from their sites;
macro clock windows met at SS and FF, least write lag +3.8 ps at u_bank_w3
at FF, largest read lag +103.9 ps at u_bank_p2 at SS), the view check and
the abstract check at the top passed, and every broken input failed its
check.

Release run
-----------

``fls4-release-05``: ``signoff run signoff/annaba_fls4.toml --release -j 6
--out build/annaba_fls4/signoff/release`` on this database, from the
project's checkout at commit b4b443c with the locked limits beside it and
``runs/signoff.csv`` holding this run's recorded figures (later commits
during the run changed records, documents, the pending row's wording and
the clock report script only):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   ...
   pass  die_area_um2 40496 (at most 40497)
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS annaba_fls4: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults
