signoff-12: the three-lane design of release 1.2, from a clean checkout
=======================================================================

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` in a clean clone of
commit 2b45637, with an empty build folder, straight through from synthesis
to the sign-off command and the own checks beside it (133 min 15 s of wall
time). The runs are ``place-15``, ``cts-22``, ``groute-21``, ``route-10``,
``eco-17`` and ``signoff-12``. The RTL is the frozen commit e94981d, and the
constraints, outline, macro row, pins, power grid, scan chain count and
reserved M7 tracks are those of release 1.1.

Stages
------

- ``place-15``: the placed database is byte for byte that of ``place-14``
  (release 1.1's three-lane placement, built at 4 threads): +49.4 ps setup,
  71,126 cells.
- ``cts-22``: byte for byte the database of ``cts-21`` (the clock tree stage
  of commit ed41bae): +8.3 ps setup, +3.1 ps hold, 77,469 cells, 2,375 hold
  buffers, every macro tapped on a trunk net.
- ``groute-21``: no overflow (25.77% of the resources used), +8.4 ps setup,
  +4.9 ps hold, 78,274 cells, SLVT 116 of 72,860 (0.16%).
- ``route-10``: 1,657 s at 15.8 GB, no violation; +2.8 ps setup and
  -2.2 ps hold on the ECO's extraction.
- ``eco-17``: round 1 (914 s, 18.4 GB) added 96 cells and rerouted 198 nets;
  round 2 (976 s, 18.6 GB) added 23 and rerouted 46; both routed clean at
  their first attempt. +7.9 ps setup, +5.0 ps hold on the extraction after.

Sign-off
--------

.. code-block:: text

   PASS  clocks       10 of 10 items passed, 514 s
     pass port_skew/func/SS/clk 0.02908 ns (at most 0.0588),
       u_ingress/spare_valid$_SDFF_PN0_/CLK at 0.2664, mean 0.2955;
       0 of 409 port registers over
     pass slew/func/TT 41.481 ps (at most 60); 0 of 15229 pins over
   ...
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS annaba_fls: 27 passed; not applicable: lock, frozen, antenna,
     rebuilt, levels, faults, record

Every check passed. The 17 recorded figures went to ``runs/signoff.csv``.

===================================  ======================  ======================
Figure                               signoff-09 (1.1)        signoff-12 (1.2)
===================================  ======================  ======================
setup at SS, TT, FF in func, ps      +5.8, +281.4, +356.5    +7.9, +340.5, +435.5
setup at SS in shift, ns             +3.59                   +3.64
hold at SS, TT, FF, both modes, ps   +10.5, +8.4, +5.0       +16.5, +10.8, +5.0
port skew in func, SS, TT, FF, ps    42.1, 27.9, 22.4        29.1, 17.7, 14.6
register clock skew at SS, ps        not read                138.5
clock slew at TT, ps                 42.4                    41.5
placed cells                         76,228                  73,085
cell area, um2                       12,631.9                11,917.3
wire length, um                      771,002                 738,555
SLVT cells                           151 (0.20%)             117 (0.16%)
IR drop, VDD                         0.959%                  0.960%
DRC, markers beyond stock            0 (45,896 stock)        0 (43,418 stock)
===================================  ======================  ======================

The worst paths of both modes' reports are in ``signoff_12_paths.txt``
(setup at SS: +7.9 ps from ``g_lane[2].u_lane/operand_b[23]`` to
``multiply_sum[21]``, both behind their gates' BUFx2 delay stage; hold at FF:
+5.0 ps into ``u_sequencer/seq_data[57]``). The routed picture is
``signoff_12_routed.png``.

Power at TT on the workload, mW
-------------------------------

=====================  ==========  ==========  ========
Part                   signoff-09  signoff-12  change
=====================  ==========  ==========  ========
clock network          7.762       4.402       -43.3%
sequential             7.479       7.498       +0.3%
combinational          10.558      10.561      0.0%
macros                 50.433      50.431      0.0%
total                  76.231      72.892      -4.4%
standard cells         25.798      22.461      -12.9%
=====================  ==========  ==========  ========

Standard-cell power is the command's ``power_mw`` less its
``macro_power_mw``. The target, 10% below release 1.1 (23.218 mW), is met.

Clock network
-------------

The full report is ``clock_signoff_12.txt`` (``make clock-report`` on the
final database, with the sign-off command's parasitics and power table);
release 1.1's is ``clock_base_annaba_fls.txt``.

=======================================  ============  ==========================
Cells                                    signoff-09    signoff-12
=======================================  ============  ==========================
trunk and root buffers                   2,521         22 (BUFx8 to BUFx24)
                                         (BUFx12f)
branch stand-ins                         none          39 (BUFx2 to BUFx6f)
leaf buffers                             232 (BUFx8)   1,065 (BUFx4f 492, BUFx6f
                                                       214, BUFx8 209, BUFx12f
                                                       150)
delay buffers                            88 BUFx12f    123 BUFx2
dummy loads                              1,056         0
leaf copies                              59            0
macro clock buffers                      9             9
clock gates                              154 ICGx1     154 (ICGx1 22, x2 24, x3
                                                       7, x4 2, x5 99)
all clock cells                          4,119         1,412
clock wire, routed                       61,271 um     44,352 um
levels from the pin                      16            9
clock power                              7.762 mW      4.402 mW
=======================================  ============  ==========================

Insertion delay, mean (min to max), ps
--------------------------------------

=====================  ====================  ====================
Group at SS            signoff-09            signoff-12
=====================  ====================  ====================
ungated registers      385.0 (370.4-413.5)   275.1 (252.7-330.6)
gated registers        382.6 (345.7-429.1)   297.7 (261.5-391.2)
macro clock pins       299.7 (273.5-312.6)   228.6 (208.1-243.3)
clock gate CLK pins    282.4 (221.2-404.8)   199.8 (174.1-254.1)
all registers, SS      382.8                 295.5
all registers, TT      283.1                 222.3
all registers, FF      227.5                 181.2
=====================  ====================  ====================

The mean at SS equals the sign-off command's clock arrival (295.5 ps); the
target of at most 300 ps is met. The macro clock windows of the layout check
(below) are met at SS and FF.

Cells added after synthesis
---------------------------

================================  ==========  ==========  ==============
Kind (made by)                    signoff-09  signoff-12  power, 09 / 12
================================  ==========  ==========  ==============
hold buffers (repair_timing)      5,599       5,213       0.16 / 0.24
load_slew (repair_design)         1,653       1,654       1.06 / 1.07
wire (repair_design)              1,890       1,841       1.46 / 1.42
fanout trees (placement)          1,245       1,245       1.21 / 1.21
port buffers                      281         281         0.02 / 0.02
tie cells                         282         282         0 / 0
setup buffers and clones          18          18          0.01 / 0.02
far-load slew buffers             not listed  1           - / 0.00
clock cells but gates             3,965       1,258       7.64 / 3.96
all added cells                   14,936      11,793      11.57 / 7.93
synthesized cells upsized         406         510
synthesized cells made SLVT       133         101
SLVT cells in all                 151         117
================================  ==========  ==========  ==============

Power is in mW. The repair cells other than those of the clock changed
little: the hold buffers without a need, the buffers in series and the
cells sized up on paths with slack that ``census-01`` counted were not
taken out (``prune_study.rst``).

Own checks
----------

Beside the command, in the same ``make signoff``: the scan flush of all
eight chains (15,229 flops, 1,903 or 1,904 a chain, no mismatch), the
four-state reset simulation, the layout check with every item, the view
check and the abstract check at the top passed, and every broken input
failed its check (``make signoff`` exit 0). The layout check's macro clock
windows:

.. code-block:: text

   macro                  corner    clock  writers write lag  readers  read lag
   u_bank_p0/u_ram        ss        242.8      138     +35.9      128     +95.4
   u_bank_w2/u_ram        ss        243.5      138     +53.5      128     +94.4
   u_staging/u_ram_hi     ss        216.7       80     +72.1       64     +83.4
   u_staging/u_ram_hi     ff        146.0       80     +37.5       64     +48.6
   u_staging/u_ram_lo     ff        142.0       80     +40.7       64     +34.5
   pass  every macro clock at or before its earliest write-side register and
         at most 188 ps before its latest read data register, at ss and ff
   PASS  2 clock latency at the macros
   LAYOUT CHECK PASS

(five of its 18 rows; the least write lag is +14.9 ps, u_bank_p1 at FF, and
the largest read lag +95.4 ps, u_bank_p0 at SS).

Release run
-----------

``release-04``: ``signoff run signoff/annaba_fls.toml --release -j 6`` on
this database, from the project's checkout with the locked limits beside it
and ``runs/signoff.csv`` holding this run's recorded figures (commit
5e3cb2e; later commits during the run changed records and documents only):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   ...
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS annaba_fls: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults
