fls4-signoff-04: the four-lane design of release 1.2, from a clean checkout
===========================================================================

The four-lane design built in a clean clone of commit 2b45637, the commit
of ``signoff-12``, with an empty build folder at 8 threads: ``make groute
DESIGN=annaba_fls4 NUM_CORES=8`` (31 min 54 s, beside the three-lane build's
synthesis, placement and detailed route), then ``make signoff
DESIGN=annaba_fls4 SIGNOFF_ARGS=--record NUM_CORES=8`` in the same clone,
started once the three-lane ECO stage had ended, so that the two designs'
detailed routes and ECO stages never ran side by side. The second make found
every stage up to the global route up to date and went on from there. The
runs are ``fls4-place-02``, ``fls4-cts-08``, ``fls4-groute-06``,
``fls4-route-03``, ``fls4-eco-03`` and ``fls4-signoff-04``. The RTL is the
frozen commit e94981d at ``FLS_LANES`` = 4, and the constraints, outline,
macro row, pins, power grid, scan chain count and reserved M7 tracks are
those of release 1.1.

Stages
------

- ``fls4-place-02``: the placed database is byte for byte that of
  ``fls4-place-01`` (release 1.1's four-lane placement): +47.9 ps setup,
  76,044 cells.
- ``fls4-cts-08``: the figures of ``fls4-cts-07``: +0.6 ps setup, +0.5 ps
  hold, 81,544 cells, 1,762 hold buffers, every macro tapped on a trunk net.
- ``fls4-groute-06``: no overflow (24.84% of the resources used), +10.0 ps
  setup, +2.6 ps hold, 82,633 cells, SLVT 92 of 76,910 (0.12%).
- ``fls4-route-03``: 1,732 s at 16.2 GB, no violation; +7.2 ps setup and
  -4.4 ps hold on the ECO's extraction (``fls4-route-02``: 3,010 s at
  32.8 GB).
- ``fls4-eco-03``: round 1 (875 s, 19.4 GB) added 67 cells and rerouted 135
  nets; round 2 (956 s, 19.0 GB) added 33 and rerouted 65; both routed clean
  at their first attempt. +7.2 ps setup, +5.1 ps hold on the extraction
  after.

Sign-off
--------

.. code-block:: text

   PASS  clocks       10 of 10 items passed, 503 s
     pass port_skew/func/SS/clk 0.030677 ns (at most 0.0588),
       u_egress/skid_valid$_SDFF_PN0_/CLK at 0.2599, mean 0.2906;
       0 of 408 port registers over
     pass slew/func/TT 40.125 ps (at most 60); 0 of 15405 pins over
   ...
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS annaba_fls4: 27 passed; not applicable: lock, frozen, antenna,
     rebuilt, levels, faults, record

Every check passed. The 17 recorded figures went to ``runs/signoff.csv``.

===================================  ======================  ======================
Figure                               fls4-signoff-02 (1.1)   fls4-signoff-04 (1.2)
===================================  ======================  ======================
setup at SS, TT, FF in func, ps      +11.2, +279.8, +345.9   +7.2, +333.6, +416.2
setup at SS in shift, ns             +3.27                   +3.28
hold at SS, TT, FF, both modes, ps   +10.8, +10.0, +5.0      +21.0, +12.5, +5.1
port skew in func, SS, TT, FF, ps    43.6, 32.9, 27.4        30.7, 20.7, 17.5
register clock skew at SS, ps        not read                107.3
clock slew at TT, ps                 39.5                    40.1
placed cells                         81,191                  77,373
cell area, um2                       13,239.8                12,463.5
wire length, um                      760,174                 733,147
SLVT cells                           117 (0.14%)             92 (0.12%)
IR drop, VDD and VSS                 0.889%, 0.940%          0.889%, 0.940%
DRC, markers beyond stock            0 (47,012 stock)        0 (45,613 stock)
die                                  40,496 um2              40,496 um2
===================================  ======================  ======================

The worst paths are in ``fls4_signoff_04_paths.txt`` (setup at SS: +7.2 ps
from ``g_lane[1].u_lane/operand_b[24]`` to ``multiply_sum[37]``, the lanes'
multiply stage as at three lanes; hold at FF: +5.1 ps into
``u_lane_feed.l_value[72]``). The routed picture is
``fls4_signoff_04_routed.png``. The DRC deck read 87 of the die's 432
windows; the other 345 were not checked.

Power at TT on the workload, mW
-------------------------------

=====================  ===============  ===============  ========
Part                   fls4-signoff-02  fls4-signoff-04  change
=====================  ===============  ===============  ========
clock network          9.052            5.049            -44.2%
sequential             8.309            8.335            +0.3%
combinational          10.276           10.241           -0.3%
macros                 50.415           50.414           0.0%
total                  78.051           74.038           -5.1%
standard cells         27.636           23.624           -14.5%
=====================  ===============  ===============  ========

The target, 10% below release 1.1 (24.872 mW), is met.

Clock network
-------------

The full report is ``clock_fls4_signoff_04.txt``; release 1.1's is
``clock_base_annaba_fls4.txt``.

=======================================  ===============  ==========================
Cells                                    fls4-signoff-02  fls4-signoff-04
=======================================  ===============  ==========================
trunk and root buffers                   2,541 (BUFx12f)  22 (BUFx8 to BUFx24)
branch stand-ins                         none             62 (BUFx2 to BUFx6f)
leaf buffers                             239 (BUFx8)      1,102 (BUFx4f 473, BUFx6f
                                                          239, BUFx8 235, BUFx12f
                                                          155)
delay buffers                            91 BUFx12f       125 BUFx2
dummy loads                              1,070            0
leaf copies                              59               0
macro clock buffers                      9                9
clock gates                              155 ICGx1        155 (ICGx1 41, x2 4, x3
                                                          9, x4 1, x5 100)
all clock cells                          4,164            1,475
clock wire, routed                       58,875 um        44,324 um
levels from the pin                      15               9
clock power                              9.052 mW         5.049 mW
=======================================  ===============  ==========================

Insertion delay, mean (min to max), ps
--------------------------------------

=====================  ====================  ====================
Group at SS            fls4-signoff-02       fls4-signoff-04
=====================  ====================  ====================
ungated registers      386.6 (369.2-414.5)   270.0 (248.8-295.4)
gated registers        381.9 (329.5-460.6)   292.7 (255.7-356.1)
macro clock pins       288.2 (271.1-304.0)   225.2 (202.5-246.8)
clock gate CLK pins    278.0 (211.4-381.9)   194.7 (168.2-248.6)
all registers, SS      382.3                 290.6
all registers, TT      282.7                 219.3
all registers, FF      227.6                 179.4
=====================  ====================  ====================

The mean at SS equals the sign-off command's clock arrival (290.6 ps); the
target of at most 300 ps is met, and the macro clock windows of the layout
check are met at SS and FF.

Cells added after synthesis
---------------------------

================================  ===============  ===============  ==============
Kind (made by)                    fls4-signoff-02  fls4-signoff-04  power, 02 / 04
================================  ===============  ===============  ==============
hold buffers (repair_timing)      5,712            4,586            0.25 / 0.29
load_slew (repair_design)         1,784            1,782            1.20 / 1.18
wire (repair_design)              1,475            1,464            1.34 / 1.33
fanout trees (placement)          1,191            1,191            0.67 / 0.67
port buffers                      281              281              0.02 / 0.02
tie cells                         282              282              0 / 0
setup buffers and clones          35               46               0.01 / 0.01
far-load slew buffers             1                0                0.00 / 0
clock cells but gates             4,009            1,320            8.91 / 4.55
all added cells                   14,770           10,952           12.40 / 8.04
synthesized cells upsized         472              572
synthesized cells made SLVT       112              89
SLVT cells in all                 117              92
================================  ===============  ===============  ==============

Power is in mW. As at three lanes, the repair cells without a need were
counted, not taken out (``repair_census.rst``, ``prune_study.rst``).

Own checks
----------

Beside the command, in the same ``make signoff``: the scan flush of all
eight chains (15,405 flops, 1,925 or 1,926 a chain, no mismatch), the
four-state reset simulation, the layout check with every item (SLVT 92 of
77,373, 0.12%; 0 of 7,876 slice registers more than 2 um from their sites),
the view check and the abstract check at the top (1,238 of 1,238 camera bus
nets) passed, and every broken input failed its check (``make signoff``
exit 0, 101 min 6 s for the second make). The layout check's macro clock windows (least write
lag +9.0 ps, u_bank_p1 at FF; largest read lag +84.9 ps, u_staging/u_ram_hi
at SS):

.. code-block:: text

   macro                  corner    clock  writers write lag  readers  read lag
   u_bank_p1/u_ram        ff        148.3      138      +9.0      128     +35.5
   u_staging/u_ram_hi     ss        210.3       80     +67.0       64     +84.9
   pass  every macro clock at or before its earliest write-side register and
         at most 188 ps before its latest read data register, at ss and ff
   PASS  2 clock latency at the macros

Release run
-----------

``fls4-release-04``: ``signoff run signoff/annaba_fls4.toml --release -j 6``
on this database, from the project's checkout with the locked limits beside
it and ``runs/signoff.csv`` holding this run's recorded figures (commit
129cf0c; later commits during the run changed records and documents only):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   ...
   pass  die_area_um2 40496 (at most 40497)
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS annaba_fls4: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults
