#!/usr/bin/env bash
# Put and get rates against host round trip

set -u
cd "$(dirname "$0")/.."
usage="usage: tb/rate_table.sh [DESCRIPTION ...]
Runs test=latency at round trips of 256 to 600 cycles for each design description (design.json and
designs/rma_engine_far.json unless named) and prints puts and one-beat gets per 1,000 cycles."

[ "${1:-}" = "-h" ] || [ "${1:-}" = "--help" ] && { echo "$usage"; exit 0; }
descriptions=("$@")
[ ${#descriptions[@]} -eq 0 ] && descriptions=(design.json designs/rma_engine_far.json)
latencies=(256 300 400 500 600)
status=0

for description in "${descriptions[@]}"; do
  top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$description") || exit 1
  puts=()
  gets=()
  for latency in "${latencies[@]}"; do
    echo "$top: round trip $latency cycles" >&2
    output=$(tb/run.sh --design "$description" latency +latency=$latency)
    if ! grep -q '^1 passed' <<< "$output"; then
      echo "$output" >&2
      status=1
      grep -q '^build failed' <<< "$output" && break
    fi
    puts+=("$(grep -o "put_rate_latency${latency}_per_kcycle [0-9]*" <<< "$output" | cut -d' ' -f2)")
    gets+=("$(grep -o "get_rate_latency${latency}_per_kcycle [0-9]*" <<< "$output" | cut -d' ' -f2)")
  done

  # Print one table for each design
  echo
  echo "$top, per 1,000 cycles"
  printf '%-12s %8s %8s\n' "Round trip" Puts Gets
  for i in "${!latencies[@]}"; do
    printf '%-12s %8s %8s\n' "${latencies[$i]}" "${puts[$i]:--}" "${gets[$i]:--}"
  done
done
exit $status
