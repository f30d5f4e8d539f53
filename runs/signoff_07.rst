signoff-07: clock leaf buffers beside their registers
=====================================================

signoff-07 is the sign-off command's full run (``--record``) on the final
database of eco-11 (``eco_05.rst``): route-05 of the clean clone built from
an empty build folder at 8 threads (place-10 to route-05), brought through
the ECO stage of commit 13f43a7, with the pending list of commit af288e0.
``make signoff`` ran the final stage, the sign-off command and the own
checks on that database; its sign-off run failed on the clocks check alone,
because the register clock slew row of ``signoff/pending`` no longer had
anything under it. The row was removed (commit af288e0), and the command
was run again with the same arguments on the same database. That second run
is signoff-07, and it wrote ``runs/signoff.csv``.

Verdict::

    SIGNOFF PASS annaba_fls: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

The register clock slew at TT, which failed signoff-06 at 60.271 ps on four
pins, now reads::

    pass slew/func/TT: 55.139 ps (at most 60), u_sequencer/u_issue/g_late[8].source[23]$_DFF_P_/CLK; 0 of 15229 pins over

The worst pin is the one that eco-09's own reading found (55.2 ps), on a
level-2 net of five loads spread over 44 x 26 um whose buffer already sits
at their centre. The eight leaves whose buffers the ECO moved, 28.5 to
63.5 um each, no longer have a pin near the limit.

================================ ============== ==============
Figure                           signoff-06     signoff-07
================================ ============== ==============
setup, SS, func                  +5.3 ps        +5.5 ps
setup, TT and FF, func           +327.3, +389.4 +327.5, +388.8 ps
setup, SS, shift                 +3.6 ns        +3.6 ns
hold, SS, TT, FF                 +19.6, +11.0,  +19.7, +11.2,
                                 +5.1 ps        +5.1 ps
slew and capacitance pins over   0              0
clock slew, TT                   60.3 ps        55.1 ps
port register skew, func         47.4, 37.2,    47.2, 37.1,
SS, TT, FF                       32.6 ps        32.5 ps
DRC markers (82 of 408 windows)  0              0
IR drop, VDD and VSS             0.960, 0.901%  0.960, 0.901%
power, TT, workload              76.4 mW        76.4 mW
placed cells                     77,287         77,304
cell area without macros         12,722 um2     12,723 um2
================================ ============== ==============

The worst setup and hold paths are in ``signoff_07_paths.txt``.

Own checks on the final database
--------------------------------

The own checks ran through ``make signoff`` on the same database, beside the
second sign-off run.

- Scan flush: SCAN FLUSH PASS (15,229 flops on eight chains of 1,903 or
  1,904); both broken inputs fail.
- Reset four-state simulation: RESET X PASS on the RTL and the final
  netlist; the broken input fails.
- Layout check: LAYOUT CHECK PASS, every item, the macro clocks (item 2)
  included, with utilization 60.28% and 152 SLVT cells (0.20%); its
  self-test fails on every planted fault.
- View check: VIEWS CHECK PASS on the views of this database, and its
  self-test fails on the broken views.
- Abstract check at the top: TOP SHELL PASS, and both planted faults (block
  off the track grid, a reserved track closed) fail it.
- Whole-die DRC: started on this GDS at the end of the own checks and ended
  with the session before it finished, so it is not read. The last reading,
  on signoff-06's GDS, failed on V7.M8.AUX.2 alone (``signoff/pending``).
- ``signoff run --release`` was not run on this database, since a clean
  checkout of its commit would not repeat it (``place-11`` to ``groute-14``
  in the table of runs).
