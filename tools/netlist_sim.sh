#!/usr/bin/env bash
# Netlist simulation in Poppy

set -u
if [ $# -lt 2 ]; then
  echo "usage: tools/netlist_sim.sh FILE_LIST TOP [+PLUSARG ...]"
  exit 2
fi
list=$1
top=$2
shift 2

# Zero-delay cell models, so their specify blocks are left out
exec poppy sim -f "$list" --top "$top" --timescale 1ns/1ps -nospecify --threads 4 "$@"
