signoff-06: the repeatable run through the two-round ECO
========================================================

signoff-06 is the sign-off command's full run (``--record``) on the final
database of a clean clone of commit e7851ad, built from an empty build
folder at 8 threads (place-10 to route-05) and brought through the ECO
stage (eco-07, ``eco_05.rst``) at commits c021a99 and 59e4801, with the
pending list of commit 7336053. The own checks ran beside it.

Verdict::

    SIGNOFF FAIL annaba_fls (not signed off): 26 passed; failed: clocks;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clocks check fails on the register clock slew at TT alone::

    fail slew/func/TT: 60.271 ps (at most 60), u_sequencer/u_issue/queue[550]$_DFF_P_/CLK; 4 of 15229 pins over

The pin sits on a leaf of the issue queue's gated branch
``g_queue[4].entry_clk``, whose BUFx12f lies 41 um from the centre of its 13
registers (an earlier version of this record said 6 um, from a coordinate
read at the wrong database unit). The leaf runs its length on M2 and M3:
14.5 ps at the buffer, 54.4 ps and 16 ps of wire delay at the pin on the
sign-off parasitics at TT. The same pin read 55.8 ps in signoff-05, where
that leaf's route also used a little M4. The cause and its fix are in
``eco_05.rst`` (clock leaf buffers).

================================ ============== ==============
Figure                           signoff-05     signoff-06
================================ ============== ==============
setup, SS, func                  +7.8 ps        +5.3 ps
setup, TT and FF, func           +305.9, +373.1 +327.3, +389.4 ps
hold, SS, TT, FF                 +10.5, +8.6,   +19.6, +11.0,
                                 +5.1 ps        +5.1 ps
slew pins over, SS and TT        6, 2           0, 0
clock slew, TT                   55.8 ps        60.3 ps
port register skew, func SS      38.0 ps        47.4 ps
DRC markers (sampled windows)    0              0
IR drop, VDD                     0.960%         0.960%
power, TT, workload              76.4 mW        76.4 mW
placed cells                     77,250         77,287
================================ ============== ==============

The worst setup path is in the lanes' multiply stage
(``g_lane[1].u_lane/operand_a[24]`` to ``multiply_sum[26]``), and the worst
hold path at FF runs between two late-stage registers of the issue queue
(``g_late[7].source[8]`` to ``g_late[8].source[8]``). The run wrote its
figures to ``runs/signoff.csv``.

Own checks on the final database
--------------------------------

- Scan flush: SCAN FLUSH PASS (15,229 flops on eight chains of 1,903 or
  1,904); both broken inputs fail.
- Reset four-state simulation: RESET X PASS; the broken input fails.
- Layout check: LAYOUT CHECK PASS, every item, the macro clocks (item 2)
  included; its self-test fails on every planted fault.
- View check: VIEWS CHECK PASS on the views of this database, and its
  self-test fails on the broken views.
- Abstract check at the top: TOP SHELL PASS, and both planted faults fail.
- Whole-die DRC: DRC WHOLE DIE FAIL on this GDS, run later from a saved
  copy of it with the check as of commit c6275f4, in 4,532 s on 4 threads:
  258 rules checked, 16 with markers, one failing, V7.M8.AUX.2 with 55,169
  markers at the power grid's M7 to M8 vias, the same count as on
  signoff-04's GDS. The other 15 rules with markers are stock by the gcd
  block, the two units routed by the flow's own scripts, or the cell
  sampler, and are counted, not failed (``signoff/pending``)::

      rules checked 258, with markers 16, failing 1; markers 181737, of them 126568 on stock rules
      DRC WHOLE DIE FAIL

  The check, its make targets and its pending row were removed in release
  1.0.1: DRC is the sign-off command's check, and the command counts
  V7.M8.AUX.2 among the rules that stock blocks break (11,127 of the 45,621
  stock markers in signoff-08's 82 windows).
- ``signoff run --release`` was not run.
