#!/usr/bin/env bash
# One testbench run in Poppy

set -u
cd "$(dirname "$0")/.."
if [ $# -lt 1 ]; then
  echo "usage: tools/bench_sim.sh RUN [+seed=N]"
  exit 2
fi
run=$1
shift

# BENCH_DESIGN may name other design file lists, as for tb/run.sh
lists="${BENCH_DESIGN:-rtl/files.f sim/files.f} tb/files.f tb/probes.f"
exec poppy sim $(printf -- '-f %s ' $lists) --top rma_tb --timescale 1ns/1ps --threads 4 \
  +test="$run" "$@" +period_ns=1.0
