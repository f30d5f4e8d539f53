#!/bin/bash
# runs/cts_study/run.sh VARIANT THREADS DATABASE ACTIVITY, HARNESS=recover.tcl for the power recovery
# One variant of the clock study on a placed database, from the project's root.
# ACTIVITY is the sign-off command's activity file of the workload run.
v=$1; t=${2:-4}; db=$3; activity=$4
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} DESIGN=${DESIGN:-annaba_fls}
export BUILD_DIR=$PWD/build/$DESIGN SDC_FILE=$PWD/constraints/func.sdc SHIFT_SDC_FILE=$PWD/constraints/shift.sdc
export STUDY_DB=$db STUDY_VARIANT=$v STUDY_OUT=$PWD/build/cts_study/$v STUDY_ACTIVITY=$activity
mkdir -p $STUDY_OUT
sed -n "/^# $v\$/,/^# v[0-9]*\$/p" runs/cts_study/variants.tcl | sed '$d' > $STUDY_OUT/variant.tcl
export STUDY_SCRIPT=$STUDY_OUT/variant.tcl
openroad -no_init -no_splash -exit -threads $t -log $STUDY_OUT/log runs/cts_study/${HARNESS:-harness.tcl} > $STUDY_OUT/stdout 2>&1
