signoff-08: the clean build of the present flow
==============================================

signoff-08 is ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` in a
clean clone, built from an empty build folder at 8 threads and brought
forward by fast-forward between stages: synthesis to cts-14 at the files of
commit 75f1f55, groute-16 at those of commit 97f6605 (which changes only the
global route stage), the detailed route (route-06) and the ECO stage
(eco-12, stopped) at commit 09fec0a, whose flow equals 97f6605's, and the
ECO stage again (eco-13), the final stage, the GDS and the sign-off command
at commit 959c5da, which changes only the ECO stage's retries
(``eco_05.rst``). The clone's tree at each stage differed from those commits
only in the text of ``signoff/pending``, which no stage reads. The RTL is that of commit e94981d. The command's
run wrote ``runs/signoff.csv``.

Verdict::

    SIGNOFF PASS annaba_fls: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

The clone has no copy of the locked limits beside it, so the lock check
had nothing to compare; ``signoff run --release`` on the same database
from the project's own checkout compares them (below).

================================ ============== ==============
Figure                           signoff-07     signoff-08
================================ ============== ==============
setup, SS, func                  +5.5 ps        +8.2 ps
setup, TT and FF, func           +327.5, +388.8 +319.0, +385.5 ps
setup, SS, shift                 +3.6 ns        +3.55 ns
hold, SS, TT, FF                 +19.7, +11.2,  +11.5, +9.5,
                                 +5.1 ps        +5.0 ps
slew and capacitance pins over   0              0
clock slew, TT                   55.1 ps        44.6 ps
port register skew, func         47.2, 37.1,    42.4, 35.4,
SS, TT, FF                       32.5 ps        30.9 ps
DRC markers (82 of 408 windows)  0              0
IR drop, VDD and VSS             0.960, 0.901%  0.959, 0.901%
power, TT, workload              76.4 mW        76.2 mW
placed cells                     77,304         76,188
cell area without macros         12,723 um2     12,624 um2
wire length                      784,138 um     765,884 um
================================ ============== ==============

The worst setup path at SS runs in lane 1's multiply stage
(``operand_a[28]`` to ``multiply_sum[48]``), the class that has set the
block's setup since signoff-03. The worst hold path at FF runs from the
staging pair's read register to the sequencer's header register
(``u_staging/rd_data[63]`` to ``u_sequencer/header[63]``), at the ECO's hold
margin of 5 ps. The register clock slew reads 44.6 ps at TT on
``u_sequencer/u_issue/g_late[8].source[23]``; the ECO moved four far clock
leaf buffers in round 1. The worst paths are in ``signoff_08_paths.txt``,
and ``routed.png`` showed the final database of this run until
``signoff-09`` (``signoff_09.rst``) took its place.

Release run
-----------

``signoff run signoff/annaba_fls.toml --release -j 8`` ran on the same
database from the project's own checkout of commit 098da23, beside the
locked limits and with the figures of this run in ``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS annaba_fls: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

Its report marks the run as a release run, and no check was left out.

Release 1.0.1 renewed the locked limits (the three-lane die of 39,499 um2 as
a goal) and left DRC to the sign-off command. The same command ran again on
the same database from the checkout of commit 2516828, beside the renewed
lock::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1925 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS annaba_fls: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The lock check compared 36 locked files, none missing or changed, and the
die (39,498 um2 in the report's figures) met its goal. The report again marks
the run as a release run.

Own checks on the final database
--------------------------------

``make signoff`` ran the own checks after the sign-off command, on the same
database, in this order:

- Scan flush: SCAN FLUSH PASS (15,229 flops on eight chains of 1,903 or
  1,904); both broken inputs (a scan enable tied low, a scan input moved)
  fail.
- Reset four-state simulation: RESET X PASS; the broken input
  (``m_axis_tlast`` without reset) fails.
- Layout check: LAYOUT CHECK PASS, every item, with utilization 60.03%,
  124 SLVT cells of 76,188 (0.16%), 0 of 7,682 slice registers more than
  2 um from their sites, and every macro clock within its window (the
  least read margin is ``u_bank_w3``'s, read lag 145.5 ps against 188 at
  SS); its self-test fails every planted fault in its item.
- View check: VIEWS CHECK PASS on the views of this database, and its
  self-test fails on every broken view.
- Abstract check at the top: TOP SHELL PASS (1,223 of 1,223 camera bus nets
  routed on their M7 tracks with 0 violations), and both planted faults
  (block off the track grid, a reserved track closed) fail it.
- Whole-die DRC: started on this GDS after the abstract check and not read
  to the end: the records landed before its 75 minutes were over. The last
  reading, on signoff-06's GDS, failed on V7.M8.AUX.2 alone
  (``signoff/pending``).
  The check, its make targets and its pending row were removed in release
  1.0.1: DRC is the sign-off command's check, and the command counts
  V7.M8.AUX.2 among the rules that stock blocks break (11,127 of the 45,621
  stock markers in signoff-08's 82 windows).

``make port-report PORT_REPORT_RUN=signoff-08`` on this database and the
SPEF of its views gave the figures of ``doc/integration.rst``: least setup
slack at a port +198.1 ps at SS (``s_axis_tvalid``), least hold slack
+14.7 ps at FF (``scan_in[6]``), port register skew 42.4, 35.4 and 30.9 ps,
and eight scan chains of 1,903 or 1,904 flops traced in the database.
