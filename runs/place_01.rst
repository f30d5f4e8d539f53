First placements
================

The floorplan is a 1.4:1 core of 235.116 x 167.940 um (die 237.312 x
170.100 um, 1,236 triples of the 0.192 um M7 pitch wide) at 52.0% starting
utilization from ``synth-01``. The seven banks stand along the north edge in
mirrored pairs around 20 um channels, the staging pair in the north-west
corner, and the lane and row buffer registers in slice columns in the
centre band.

place-01
--------

After global placement, ``repair_design`` and ``repair_timing``, setup at SS
missed by 261 ps::

    worst slack max -261.3
    tns max -728069.2
    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_staging/rd_data[119]$_DFF_P_
       ... 22 buffers load_slew1157 to load_slew977 (BUFx12f) ...
                            1353.3   data arrival time
                            -261.3   slack (VIOLATED)

``scan_en`` reaches the SE pin of all 14,758 scan flops and the test enable
of every clock gate, with 588 ps of input delay in functional mode.
``repair_design`` had strung it, and the wide selects of the sequencer's op
queue, into long chains of buffers.

place-02
--------

The placement script now builds such nets as balanced trees placed at the
centres of their load groups, before repair. The worst path before
``repair_timing`` was -61.1 ps, and after it::

    worst slack max 6.6
    tns max 0.0
    Startpoint: u_sequencer/u_issue/result_stage[11]$_DFF_P_
    Endpoint: u_recip/divisor_inf$_DFF_P_
                            1096.8   data arrival time

======================= ========== ==========
Figure                  place-01   place-02
======================= ========== ==========
WNS at SS (ps)          -261.3     +6.6
TNS at SS (ps)          -728,069   0
hold, ideal clocks (ps) -14.8      -14.7
placed cells            n/a        76,710
utilization             n/a        57%
======================= ========== ==========

The floorplan check (``flow/check_floorplan.tcl``) passed on place-02: eight
chains of 1,844 and 1,845 flops, every one of 8,017 slice registers within
2 um of its site, every flop a scan flop, signals on M2 to M7, and no M7 wire
on a reserved track.

Not run: clock tree, routing and every sign-off check after placement. The
worst path now ends in the reciprocal's start logic, fed from the issue stage,
and is the first candidate for an RTL register if the clock tree costs slack.
