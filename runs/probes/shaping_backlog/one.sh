#!/bin/bash
# one.sh CASE BIN args: one case, one line
C=$1; BIN=$2; shift 2
A="+offsets=00101031 +firsts=EWWEEWEE +latency=7 +start=21 +generation=2"
ST="+parts=3 +early_offsets=00000000 +early_firsts=WWWWWWWW +early_latency=4 +early_from=64 +stall_cycles=30"
case $C in
 WN) P="$A $ST +shift=240 +early_to=296 +stall_end=W +stall_from=267 +early_drain=0";;
 EN) P="$A $ST +shift=240 +early_to=296 +stall_end=E +stall_from=262 +early_drain=0";;
 A) P="$A";;
 B) P="+offsets=23321103 +firsts=WEEWWWWW +latency=13 +start=21 +generation=3";;
 C) P="+offsets=31002032 +firsts=WWEEEWEE +latency=30 +start=21 +generation=0";;
 *) P="$C";;
esac
out=$($BIN +test=workload $P "$@" +period_ns=0.84 2>&1)
l=$(echo "$out" | grep -E "^workload pattern 1 (PASS|FAIL)" | sed 's/workload pattern 1 \(....\).*: \([0-9]*\) requests.*, \([0-9]*\) responses.*cop_req idle \([0-9/]*\), cop_rsp held off \([0-9/]*\) cycles.*/\1 rq \2 rs \3 idle \4 held \5/')
t=$(echo "$out" | grep PROBE | awk '{printf "%s:t%s ", $2, $6}')
echo "$C $* | $l $t"
