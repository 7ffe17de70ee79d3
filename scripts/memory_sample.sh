#!/bin/sh
# usage: scripts/memory_sample.sh LOG
# Appends to LOG every 5 s the memory in use (MemTotal less MemAvailable), the swap in use and their
# sum (the demand), in GiB, and the six largest processes by resident size, until it is stopped. Start
# it beside a run and read the peak with scripts/memory_peak.sh LOG.
log=$1
[ -n "$log" ] || { echo "usage: $0 LOG"; exit 2; }
while :; do
  awk -v t="$(date +%H:%M:%S)" '/^MemTotal/{mt=$2}/^MemAvailable/{ma=$2}/^SwapTotal/{st=$2}/^SwapFree/{sf=$2}
    END{printf "%s used %.1f swap %.1f demand %.1f\n", t, (mt-ma)/1048576, (st-sf)/1048576, (mt-ma+st-sf)/1048576}' /proc/meminfo >> "$log"
  ps -eo rss=,pid=,args= --sort=-rss | head -6 | awk '{printf "   %.1f GiB %s", $1/1048576, $2; for(i=3;i<=5&&i<=NF;i++) printf " %s", substr($i,1,60); print ""}' >> "$log"
  sleep 5
done
