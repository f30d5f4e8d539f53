census-01: repair cells without a need
======================================

``runs/cts_study/census.tcl`` reads a final database with the sign-off
command's SS and FF parasitics and counts three kinds of cells that repair
may have left without a need: hold buffers whose paths keep a given hold
slack in ``func`` and in ``shift`` (the slack at the buffer's output, the
worst over SS and FF), buffers that drive one buffer input and nothing else,
and cells of drive 3 or more on paths with over 100 ps of setup slack.

======================================================  ==========  ==========
Count                                                   signoff-09  signoff-10
======================================================  ==========  ==========
hold buffers                                            5,599       7,127
  with 20 ps or more of hold slack in both modes        3,284       5,749
  with 30 ps or more                                    2,034       2,786
  with 40 ps or more                                    1,236       796
  with 60 ps or more                                    691         72
signal buffers                                          10,685      12,254
  driving a single buffer and nothing else              2,667       3,775
cells of drive 3 or more with over 100 ps of setup      8,274       5,894
======================================================  ==========  ==========

A hold buffer adds 10 to 25 ps at FF and SS, so those with 30 ps or more in
both modes could go without breaking hold; they draw little (all 7,127 of
``signoff-10`` draw 0.27 mW) but are a quarter to a third of the hold
buffers. Removing them in the ECO stage's first round, before its hold
repair, was tried on ``signoff-10``'s database: 1,363 were chosen, one of
each chain, but the removal took the instances by the wrong reference and
the incremental global route then stopped on a joined net (GRT-0703), so
the step was not put into the flow. The power recovery of ``groute-20``
(``runs/cts_study/recover.tcl``) sizes down cells with setup slack but cost
20 ps of setup at the global route, and was left out as well.
