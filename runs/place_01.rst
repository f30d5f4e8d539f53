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

======================= ========== ========== ==========
Figure                  place-01   place-02   place-03
======================= ========== ========== ==========
WNS at SS (ps)          -261.3     +6.6       +1.4
TNS at SS (ps)          -728,069   0          0
hold, ideal clocks (ps) -14.8      -14.7      -14.8
placed cells            n/a        76,710     79,342
utilization             n/a        57%        57%
======================= ========== ========== ==========

place-03
--------

Synthesis was made hierarchical (``synth-02``, 74,588 cells), so that the
lanes' broadcast operand registers are no longer merged into one flop, and
every non-clock net with more than 64 loads is now built as a BUFx12f tree.
The floorplan followed the larger synthesis: die 239.424 x 171.720 um, core
237.222 x 169.560 um (aspect 1.399), 52.0% starting utilization, 1,247 M7
triples wide. After placement::

    worst slack max 1.4
    tns max 0.0
    worst slack min -14.8

The worst path runs from ``u_sequencer/u_issue/result_stage[11]`` through the
sequencer's start logic and a ten-deep OR3 chain in ``u_recip`` to
``u_recip/remainder[24]``. A global route estimate gave no overflow and 27.5%
usage (M2 and M3 at 40%, M7 at 6.9% with a third of its tracks removed). One
slew violation of 0.04 ps remains. The 15,792 flops form eight chains of
1,974.

The floorplan check (``flow/check_floorplan.tcl``) passed on place-02 and
place-03: eight
chains within one flop of each other, every one of 8,017 slice registers within
2 um of its site, every flop a scan flop, signals on M2 to M7, and no M7 wire
on a reserved track.

Not run: clock tree, routing and every sign-off check after placement. The
worst path now ends in the reciprocal's start logic, fed from the issue stage,
and is the first candidate for an RTL register if the clock tree costs slack.
