Runs
====

Each row is a run that reached the stated stage. Timing is at the SS corner
(0.63 V, 100 C) with 35 ps setup uncertainty and 5% derates. Hold before the
clock tree is with ideal clocks and is not repaired yet. Cell counts include
taps and buffers from placement on. A record of each run that decided
something follows the table.

============ ======== =========== ========= =========== ========== ======== ===== ============ ========
Run          RTL      Stage       WNS (ps)  TNS (ps)    Hold (ps)  Overflow DRC   Area (um2)   Cells
============ ======== =========== ========= =========== ========== ======== ===== ============ ========
model-01     none     model       n/a       n/a         n/a        n/a      n/a   n/a          n/a
bench-01     4511357  RTL bench   n/a       n/a         n/a        n/a      n/a   n/a          n/a
synth-01     e5146f3  synthesis   n/a       n/a         n/a        n/a      n/a   10,130       72,177
place-01     e5146f3  placement   -261.3    -728,069    -14.8      not run  n/a   not recorded not recorded
place-02     e5146f3  placement   +6.6      0           -14.7      not run  n/a   22,432       76,710
synth-02     e5146f3  synthesis   n/a       n/a         n/a        n/a      n/a   10,521       74,588
place-03     e5146f3  placement   +1.4      0           -14.8      0 (est.) n/a   22,936       79,342
============ ======== =========== ========= =========== ========== ======== ===== ============ ========

Area is standard-cell area at synthesis, and standard-cell plus macro area
(10,393 um2) at placement. Routing has not been run, so DRC counts do not
exist yet, and the overflow of place-03 is the global router's estimate.

- ``model-01``: the schedule model before the RTL (``schedule_model.rst``).
- ``bench-01``: the RTL against the testbench, with the cycle counts
  (``bench_01.rst``).
- ``synth-01``: first synthesis of the whole RTL and the lane decision
  (``synth_01.rst``).
- ``place-01`` to ``place-03``: the first placements (``place_01.rst``).
  ``synth-02`` and ``place-03`` are the flow of commit 37294fb as ``make ci``
  runs it, with hierarchical synthesis. The picture ``placed.png`` is from
  ``place-02``.

``.ci/run`` on a clean clone of commit 37294fb, with an empty HOME, took
about 24 minutes and ended ``4 passed, 0 failed``. Its placement repeated
place-03 exactly (+1.4 ps, 79,342 cells), and the floorplan check passed.
