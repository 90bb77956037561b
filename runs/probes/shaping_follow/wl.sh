#!/bin/bash
# wl.sh BIN OUTDIR: cases W and E (probe bench plusargs), the workload, shaped-latency and latency runs
b=$1; o=$2; mkdir -p $o
A="+test=workload +offsets=00101031 +firsts=EWWEEWEE +latency=7 +start=21 +generation=2 +window=48000 +period_ns=0.84"
$b $A +pre_end=W > $o/W.log 2>&1 &
$b $A +pre_end=E +pre_stop=260 +stall_a=262 +stall_b=291 > $o/E.log 2>&1 &
$b +test=workload +period_ns=0.84 > $o/workload.log 2>&1 &
$b +test=shaped_latency +period_ns=0.84 > $o/shaped.log 2>&1 &
$b +test=latency +period_ns=0.84 > $o/latency.log 2>&1 &
wait
for f in W E workload shaped latency; do echo "== $f: $(tail -1 $o/$f.log)"; grep "workload pattern [0-9]* [PF]" $o/$f.log | sed 's/ in cycles.*cop_req idle/ idle/; s/; engine owed.*//' ; done
