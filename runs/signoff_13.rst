signoff-13: the three-lane design on the reset change, from a clean checkout
============================================================================

The port registers ``s_axis_tready``, ``m_axis_tvalid`` and ``irq_done`` now
fall at the first edge that samples ``rst_n`` low (commit 070afdc,
``bench_03.rst``). The change adds the pin to the next-state logic of those
three flops, so the block was laid out again from synthesis.

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` in a clean clone of
commit 070afdc, with an empty build folder, straight through from synthesis
to the sign-off command and the own checks beside it (about 165 minutes of
wall time, beside the four-lane build). The runs are ``synth-06``,
``place-16``, ``cts-23``, ``groute-22``, ``route-11``, ``eco-18`` and
``signoff-13``. The flow, constraints, outline, macro row, pins, power
grid, scan chain count and reserved M7 tracks are those of release 1.2
(commit 2b45637).

Stages
------

- ``synth-06``: 66,892 cells (66,776 in ``synth-05``).
- ``place-16``: +49.3 ps setup, 71,310 cells.
- ``cts-23``: +3.4 ps setup, -3.9 ps hold, 77,511 cells, 2,146 hold
  buffers, every macro tapped on a trunk net.
- ``groute-22``: no overflow (25.67% of the resources used), +10.6 ps setup,
  -0.2 ps hold, 78,781 cells.
- ``route-11``: 1,983 s at 16.1 GB, no violation; +4.7 ps setup and
  -2.0 ps hold on the ECO's extraction.
- ``eco-18``: round 1 (1,126 s, 21.4 GB) added 118 cells and rerouted 255
  nets; round 2 (1,072 s, 18.8 GB) added 10 and rerouted 22; both routed
  clean at their first attempt. +8.9 ps setup, +5.2 ps hold on the
  extraction after.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 378 s
     pass setup/func/SS 0.008854 ns, g_lane[1].u_lane/operand_a[26] to
       g_lane[1].u_lane/multiply_carry[48]
     pass setup/func/TT 0.31273 ns, rst_n to u_egress/irq_done$_SDFF_PN0_/D
     pass hold/func/FF 0.005214 ns
   PASS  clocks       10 of 10 items passed, 919 s
     pass port_skew/func/SS/clk 0.030231 ns (at most 0.0588),
       u_egress/irq_done$_SDFF_PN0_/CLK at 0.2668, mean 0.297;
       0 of 409 port registers over
     pass slew/func/TT 40.946 ps (at most 60); 0 of 15229 pins over
   ...
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS annaba_fls: 27 passed; not applicable: lock, frozen, antenna,
     rebuilt, levels, faults, record

Every check passed. The 17 recorded figures went to ``runs/signoff.csv``.

===================================  ======================  ======================
Figure                               signoff-12 (1.2)        signoff-13
===================================  ======================  ======================
setup at SS, TT, FF in func, ps      +7.9, +340.5, +435.5    +8.9, +312.7, +362.0
setup at SS in shift, ns             +3.64                   +3.49
hold at SS, TT, FF, both modes, ps   +16.5, +10.8, +5.0      +9.9, +9.5, +5.2
port skew in func, SS, TT, FF, ps    29.1, 17.7, 14.6        30.2, 20.8, 18.1
register clock skew at SS, ps        138.5                   122.0
clock slew at TT, ps                 41.5                    40.9
register clock arrival at SS, ps     295.5                   297.0
placed cells                         73,085                  73,601
cell area, um2                       11,917.3                11,950.6
wire length, um                      738,555                 735,902
SLVT cells                           117 (0.16%)             99 (0.13%)
IR drop, VDD and VSS                 0.960%, 0.901%          0.960%, 0.901%
DRC, markers beyond stock            0 (43,418 stock)        0 (45,624 stock)
===================================  ======================  ======================

The IR drop is the command's share of 0.7 V; of the 0.63 V at SS it is
1.07% and 1.00%. The new path from ``rst_n`` to the three port registers
is the worst setup path at TT and FF (+312.7 ps and +362.0 ps) but not at
SS, where its slack is +227.2 ps (``make port-report``). Its hold slack is
+39.9 ps at FF. The worst paths are in ``signoff_13_paths.txt`` (setup at
SS and TT, hold at FF). The routed picture is ``signoff_13_routed.png``.

Power at TT on the workload, mW
-------------------------------

=====================  ==========  ==========  ========
Part                   signoff-12  signoff-13  change
=====================  ==========  ==========  ========
clock network          4.402       3.973       -9.7%
sequential             7.498       7.477       -0.3%
combinational          10.561      10.585      +0.2%
macros                 50.431      50.422      0.0%
total                  72.892      72.457      -0.6%
standard cells         22.461      22.035      -1.9%
=====================  ==========  ==========  ========

Standard-cell power is the command's ``power_mw`` less its
``macro_power_mw``. It is 14.6% below release 1.1's 25.798 mW, so the target
of release 1.2 (at most 23.218 mW) still holds. The clock report
(``clock_signoff_13.txt``) gives 1,385 clock cells (1,412 in signoff-12),
44,230 um of clock wire (44,352 um) and 9 levels from the pin. The mean
register clock arrival at SS, 297.0 ps, stays within the 300 ps of
release 1.2 by 3.0 ps.

Own checks
----------

Beside the command, in the same ``make signoff``: the scan flush of all
eight chains (15,229 flops, 1,903 or 1,904 a chain, no mismatch), the
four-state reset simulation (control outputs known from reset cycle 4 on
the RTL and on the netlist), the layout check with every item (macro
clock windows met at SS and FF, least write lag +8.2 ps at u_bank_p2 at FF,
largest read lag +80.0 ps at u_staging/u_ram_hi at SS), the view check and the abstract check
at the top (1,223 of 1,223 camera bus nets routed, 0 violations) passed,
and every broken input failed its check (``make signoff`` exit 0).

Port report
-----------

``make port-report PORT_REPORT_RUN=signoff-13`` on the views' database
and SPEF; its figures are in the integration notes. In ``func`` at SS:

.. code-block:: text

   ports                                        dir   budget  setup SS   hold SS   hold FF
   s_axis_tready                                out      590    +308.0    +186.7    +104.4
   m_axis_tdata, m_axis_tvalid, m_axis_tlast    out      470    +448.6     +65.9     +34.6
   irq_done                                     out      410    +585.4    +121.0     +57.7
   rst_n, scan_en, scan_in                      in       588    +227.2     +28.1     +11.0
   rst_n                                        in       588    +227.2     +71.9     +39.9

``rst_n`` now has four port registers: ``reset_pin`` and the three port
flops.

Release run
-----------

``release-05``: ``signoff run signoff/annaba_fls.toml --release -j 6
--out build/annaba_fls/signoff/release`` on this database, from the
project's checkout at commit f53870a with the locked limits beside it and
``runs/signoff.csv`` holding this run's recorded figures:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   ...
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS annaba_fls: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults
