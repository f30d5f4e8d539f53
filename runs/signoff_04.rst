signoff-04: route-04 with the split clock leaves
===============================================

signoff-04 is the full sign-off run (``make signoff FINAL_FROM=route``) of
route-04, the detailed route of groute-12, in a clean clone of commit
5d28c0f brought to the flow of commit 0cc5640 (RTL e94981d, clock tree
stage of commit 9fddba8). The ECO round of that flow (eco-03) routed clean
but left three overlapping cells, which the final stage refused
(``runs/eco_03.rst``), so the final database is route-04 as routed.

Verdict::

    SIGNOFF FAIL annaba_fls (not signed off): 24 passed; failed: clocks;
    open: slack, electrical, record

The clocks check failed only because its pending row no longer fails: the
clock slew at TT is 55.8 ps against 60 ps, and the row is removed. The leaf
split after the scan chain walk (``runs/cts_03.rst``) closed it.

================================ ============== ==============
Figure                           signoff-03     signoff-04
================================ ============== ==============
setup, SS, func                  -22.5 ps       -58.6 ps
setup endpoints missing          15             16
hold, worst (FF)                 -24.0 ps       -25.5 ps
hold endpoints missing (FF)      46             179
clock slew, TT                   159.0 ps       55.8 ps
slew pins over, SS               169            111
slew pins over, TT               13             2
clock skew                       not recorded   123.4 ps
port register skew               met            met (78.6 ps)
DRC markers (sampled windows)    0              0
IR drop                          0.959%         0.959%
power, TT, workload              76.1 mW        76.3 mW
placed cells                     76,753         76,509
================================ ============== ==============

The worst setup paths end at the clock gate enables of the issue queue
(``u_egress/free_slots[2]`` to ``g_queue[5].entry_gate``), whose gates are
clocked about 190 ps before the launching register, and in the lanes'
multiply stage. The worst hold path runs from ``u_sequencer/matrix_state[1]``
into ``seq_data[65]/D`` at FF (``signoff_04_paths.txt``). Both, and the slew
misses on bank read data and crossbar nets, are what the ECO round is for;
eco-03 took hold to -5.5 ps and slew to 12 pins on extracted parasitics, but
its setup ended at -50.9 ps and its database was not signed off.

Own checks on the final database
--------------------------------

- Scan flush: SCAN FLUSH PASS (15,229 flops on eight chains of 1,903 or
  1,904).
- Reset four-state simulation: RESET X PASS for the RTL and the final
  netlist (control outputs known from reset cycle 4), now that the check
  simulates a proven copy of the row buffer's two word reads.
- Layout check: every item passes but item 2, the macro clocks, where
  ``u_staging/u_ram_hi`` clocks 31.8 ps after its earliest write-side
  register at FF, ``u_staging/u_ram_lo`` 2.5 ps and ``u_bank_p0`` 2.3 ps.
  route-04 has no ECO round, so the macros' own clock buffers are not in it.
- Whole-die DRC (the version before the cell sampler, 3,683 s):
  DRC WHOLE DIE FAIL, 16 rules with markers, 10 of them not stock by its
  evidence::

      GATE.ACTIVE.S.4   199   in AO211x2 (stock by the cell sampler)
      LIG.LISD.S.7     1160   in TIEHI and TIELO (stock by the cell sampler)
      V0.S.1            444   in TIEHI, TIELO and ICG (stock by the cell sampler)
      M1.S.4-5            3   over AO31x2
      M1.S.6            133   over OAI21x1, AOI21x1, AO31x2
      M4.S.3             81   routing over the cells
      M4.S.4             54   routing over the cells
      M4.S.5           6806   routing over the cells
      M5.S.5            548   routing, 79 of them in the top cell
      V7.M8.AUX.2     55169   power grid, M7 to M8 vias

  The sign-off command's drc read 0 violations and 46,258 stock markers in
  its sampled windows. Whether the routing rules are stock for routed
  blocks of this size, or real, is not settled.

runs/signoff.csv is not recorded, because the run is not meant to stand.
