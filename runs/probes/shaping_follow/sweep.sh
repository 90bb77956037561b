#!/bin/bash
# sweep.sh BIN OUT SEED0 NSEEDS JOBS [plusargs]: eight random patterns a seed; +pre_random=2 after a stall and a drain, 3 after another pattern
b=$1; o=$2; s0=$3; n=$4; j=$5; shift 5; mkdir -p $o
seq $s0 $((s0+n-1)) | xargs -P $j -I{} sh -c "$b +test=workload +fixed_patterns=0 +random_patterns=8 +seed={} $* +period_ns=0.84 > $o/s{}.log 2>&1"
pass=$(cat $o/s*.log | grep -c "^workload pattern [0-9]* PASS"); fail=$(cat $o/s*.log | grep -c "^workload pattern [0-9]* FAIL")
echo "$o: pass $pass fail $fail (expected $((n*8)))"
