clock-base-01: power and clock of release 1.1
=============================================

The baseline of release 1.2 is measured on the two released databases,
``signoff-09`` (three lanes) and ``fls4-signoff-02`` (four lanes), with the
sign-off command's figures and ``make clock-report``
(``flow/clock_report.tcl``), which reads each database with the command's
SS, TT and FF parasitics, its TT power table on the workload and the stage
logs. Its register means equal the command's clock arrival at all three
corners to 0.01 ps, and its clock power equals the command's. The full
reports are ``clock_base_annaba_fls.txt`` and ``clock_base_annaba_fls4.txt``.

Power at TT on the workload, mW
-------------------------------

=====================  =========  ==========
Part                   signoff-09 fls4-signoff-02
=====================  =========  ==========
clock network          7.762      9.052
sequential             7.479      8.309
combinational          10.558     10.276
macros                 50.433     50.415
total                  76.231     78.051
standard cells         25.798     27.636
target, 10% below      23.218     24.872
=====================  =========  ==========

Standard-cell power is the total less the macros' part.

Clock network
-------------

=======================================  ==========  ===========
Cells (three lanes, four lanes)          signoff-09  fls4-signoff-02
=======================================  ==========  ===========
tree buffers, all BUFx12f                2,521       2,541
leaf buffers, BUFx8                      232         239
delay buffers, BUFx12f                   88          91
dummy loads                              1,056       1,070
leaf copies                              59          59
macro clock buffers                      9           9
clock gates, ICGx1                       154         155
all clock cells                          4,119       4,164
clock wire, routed                       61,271 um   58,875 um
levels from the pin                      16          15
=======================================  ==========  ===========

The tree builder gave every clock gate a branch of its own down to 15
registers a leaf, so a gate of 128 registers sat above four levels of
BUFx12f, and matched the ungated registers to those branches with chains of
delay buffers: ``fls4-signoff-02``'s worst setup path starts from seven of them
in series. The dummy loads alone draw 0.65 mW and 0.75 mW.

Insertion delay, mean (min to max), ps
--------------------------------------

=====================  ====================  ====================
Group at SS            signoff-09            fls4-signoff-02
=====================  ====================  ====================
ungated registers      385.0 (370.4-413.5)   386.6 (369.2-414.5)
gated registers        382.6 (345.7-429.1)   381.9 (329.5-460.6)
macro clock pins       299.7 (273.5-312.6)   288.2 (271.1-304.0)
clock gate CLK pins    282.4 (221.2-404.8)   278.0 (211.4-381.9)
all registers, SS      382.8                 382.3
all registers, TT      283.1                 282.7
all registers, FF      227.5                 227.6
=====================  ====================  ====================

Cells added after synthesis
---------------------------

================================  ==========  ===============  ============
Kind (made by)                    signoff-09  fls4-signoff-02  power, 3 / 4
================================  ==========  ===============  ============
hold buffers (repair_timing)      5,599       5,712            0.16 / 0.25
load_slew (repair_design)         1,653       1,784            1.06 / 1.20
wire (repair_design)              1,890       1,475            1.46 / 1.34
fanout trees (placement)          1,245       1,191            1.21 / 0.67
port buffers                      281         281              0.02 / 0.02
tie cells                         282         282              0 / 0
setup buffers and clones          18          35               0.01 / 0.01
clock cells                       3,965       4,009            7.64 / 8.91
all added cells                   14,936      14,770           11.57 / 12.40
synthesized cells upsized         406         472
synthesized cells made SLVT       133         112
SLVT cells in all                 151         117
================================  ==========  ===============  ============

Power is in mW. The four-lane hold repair made more buffers than its log
lines count (5,712 against 3,929), because the repair sets its count back to
zero when it takes a buffer back.
