prune-study-01: hold buffers without a need, taken out at the ECO stage
=======================================================================

The requirements of release 1.2 ask that repair cells added without a need
be taken out, hold buffers on paths that keep their hold margin without them
among them. ``census-01`` (``repair_census.rst``) counted 2,786 of
``signoff-10``'s 7,127 hold buffers with at least 30 ps of hold slack in both
modes on the signed-off database. This study asks how many of them the flow
can take out where it last repairs hold, at the start of ECO round 1, and
whether the database then still goes through the incremental global route.

It ran on ECO round 1's input database and extracted SPEF of ``eco-16``
(``signoff-11``'s build, flow of commit 8b4e51f, 80,688 cells, 7,489 hold
buffers), at 4 threads, with ``runs/prune_study/prune_try.tcl`` started by
``runs/prune_study/run.sh``. Each run is one OpenROAD session: it takes
out, one at a time and largest slack first, each hold buffer whose output
still has the limit of hold slack in ``func`` (and had it in ``shift``
before any was taken out), destroys the wires of the nets that the buffers
joined, starts the incremental global route, repairs hold in both modes as
the ECO stage does (5 ps margin), and ends the incremental route. Nothing is
routed in detail, so no power figure comes from it.

Runs
----

The earlier runs of the study used forms of the script that are not kept;
each is listed with what it showed.

==========  ====================================================================
Run         Result
==========  ====================================================================
a30         Buffers taken out after ``global_route -start_incremental``:
            ``remove_buffers`` stops with GRT-0703 (no segment connects to the
            pin position) on the first joined net. ``remove_buffers`` given
            names also missed seven whose module name holds escaped brackets
            (STA-0349). Later runs hand the tool the timing network's own
            instances and take the buffers out before the incremental route
            starts.
b30, g30,   The limit was compared in seconds while ``slack_min`` is read in
g30b        ps, so every hold buffer with positive slack was taken (7,478 of
            7,489). They showed the mechanics only: 4,410 taken out at once
            (one of each pair of neighbours) needed 2,715 back and the
            incremental global route ended in overflow (GRT-0116); taken out
            one at a time (g30b), 4,580 out and 2,930 back.
g30c, g30d  The limit in ps (30 ps). g30d is g30c run again with the kept
            script (which leaves out an unused procedure): the same figures.
==========  ====================================================================

.. code-block:: text

   before: setup 1.4 ps, hold -4.0 ps, cells 80688, hold buffers 7489
   hold buffers 7489, with 30 ps in both modes: 961
   taken out: 285, skipped on the way: 676, wires destroyed: 210
   after taking out (extracted parasitics; joined nets partly annotated): setup -462.7 ps, hold -4.0 ps, cells 80403, hold buffers 7204
   [INFO RSZ-0046] Found 45 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 50 hold buffers.
   shift hold before its repair: 5.0 ps
   [INFO RSZ-0033] No hold violations found.
   after hold repair: setup 1.4 ps, hold 5.0 ps, cells 80453, hold buffers 7254
   after incremental global route: setup 1.4 ps, hold 5.0 ps, cells 80453, hold buffers 7254
   206.58 s elapsed, 2985288 KB peak

Findings
--------

- At ECO round 1's input, on extracted parasitics, only 961 of 7,489 hold
  buffers have 30 ps of hold slack in both modes, against 2,786 of 7,127 on
  ``signoff-10``'s signed-off database. Taking them out one at a time
  leaves 285 (676 lose their slack to buffers taken out before them on the
  same paths), and the hold repair puts 50 back: 235 fewer hold buffers,
  3.1% of them. The incremental global route passes.
- The setup figure right after the removal (-462.7 ps) reads the joined
  nets with only part of their loads annotated; after the repair, with
  those nets estimated again, setup and hold are those before the removal
  (+1.4 ps, +5.0 ps). Round 2 of the ECO stage judges such nets on fresh
  extraction.
- Why the signed-off database shows three times as many hold buffers with
  30 ps to spare as the ECO's input was not looked into.

The step is not in the flow of release 1.2: it would take out 235 of about
80,000 cells and would need a route and sign-off of its own. Their power was
not measured; at the mean of ``signoff-09``'s 5,599 hold buffers, which drew
0.16 mW in all (``clock_base.rst``), 235 stand for about 0.007 mW. The
unneeded hold buffers, the buffers in series and the cells sized up on paths
with slack stay counted (``census-01``), not removed.
