#!/usr/bin/env bash
# RTL simulation in Poppy

set -u
if [ $# -lt 3 ]; then
  echo "usage: tools/rtl_sim.sh FILE_LIST TOP[,TOP] SEED [+PLUSARG ...]"
  exit 2
fi
list=$1
tops=$2
seed=$3
shift 3
top_options=()
for top in ${tops//,/ }; do
  top_options+=(--top "$top")
done

# Four states, so registers start unknown until their reset acts
exec poppy sim -f "$list" "${top_options[@]}" --timescale 1ns/1ps --seed "$seed" --threads 4 "$@"
