#!/bin/bash
# runs/prune_study/run.sh TAG LIMIT, with CLONE (a checkout of the project), STUDY (a
# work folder holding prune_try.tcl) and ROUTED (a build folder after ECO round 1's
# input was written) set. One run of prune-study-01 at 4 threads.
cd $CLONE
export FLOW_HOME=/opt/orfs/flow DESIGN=annaba_fls BUILD_DIR=$STUDY/build SDC_FILE=$PWD/constraints/func.sdc SHIFT_SDC_FILE=$PWD/constraints/shift.sdc QT_QPA_PLATFORM=offscreen
export TEST_DB=$ROUTED/eco_round1_input.odb TEST_SPEF=$ROUTED/eco_round1_before.spef
export PRUNE_LIMIT=$2 OUT_DB=$STUDY/out_$1.odb
/usr/bin/time -f "%e s elapsed, %M KB peak" openroad -no_init -no_splash -exit -threads 4 -log $STUDY/log_$1.txt $STUDY/prune_try.tcl > $STUDY/stdout_$1.txt 2>&1
echo "exit $?" >> $STUDY/stdout_$1.txt
