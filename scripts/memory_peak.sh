#!/bin/sh
# usage: scripts/memory_peak.sh LOG
# The highest demand and swap in use in a log of scripts/memory_sample.sh, with the processes of the
# sample at the highest demand. Fails on a log with no sample.
log=$1
[ -r "$log" ] || { echo "memory_peak: cannot read '$log'"; exit 2; }
awk '/ demand /{n++; last = $1; if (n == 1 || $7 + 0 > peak) {peak = $7 + 0; at = $1}; if ($5 + 0 > swap) swap = $5 + 0}
     END{if (!n) {print "memory_peak: no sample"; exit 2}
         printf "memory_peak: %d samples, %s to %s; demand peaked at %.1f GiB at %s; swap in use at most %.1f GiB\n", n, first, last, peak, at, swap}
     / demand / && !first {first = $1}' "$log" || exit 2
at=$(awk '/ demand /{if ($7 + 0 > peak || !seen) {peak = $7 + 0; at = $1; seen = 1}} END{print at}' "$log")
grep -A6 "^$at " "$log" | tail -n +2 | head -6
