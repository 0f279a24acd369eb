#!/usr/bin/env bash
# Netlist simulation in Poppy with switching activity

set -u
if [ $# -lt 5 ]; then
  echo "usage: tools/activity_sim.sh FILE_LIST TOP[,TOP] SCOPE FROM_NS SAIF [+PLUSARG ...]"
  exit 2
fi
list=$1
tops=$2
scope=$3
from_ns=$4
saif=$5
shift 5

# The activity start is given in simulator ticks, which are picoseconds at this timescale
from_ps=$(awk -v ns="$from_ns" 'BEGIN { printf "%d", ns * 1000 }')
top_options=()
for top in ${tops//,/ }; do
  top_options+=(--top "$top")
done
exec poppy sim -f "$list" "${top_options[@]}" --timescale 1ns/1ps -nospecify --threads 4 \
  --activity "$saif" --activity-scope "$scope" --activity-from "$from_ps" "$@"
