#!/bin/bash
# Patch logic synthesis
set -euo pipefail

usage="usage: $0 SOURCE TOP NETLIST LIBRARY_LIST SEED CELL.."
[ $# -ge 6 ] || { echo "$usage" >&2; exit 2; }
source=$1
top=$2
netlist=$3
library_list=$4
seed=$5
shift 5
allowed=" $* "

# Bar every cell of the libraries but the spare types
args=()
while read -r library; do
  [ -n "$library" ] || continue
  [ -s "$library" ] || { echo "patch synthesis: missing Liberty $library" >&2; exit 1; }
  args+=(--lib "$library")
  while read -r cell; do
    case "$allowed" in
      *" $cell "*) ;;
      *) args+=(--dont-use "$cell") ;;
    esac
  done < <(zcat -f "$library" | sed -n 's/^[[:space:]]*cell[[:space:]]*([[:space:]]*"\{0,1\}\([A-Za-z0-9_]*\).*/\1/p')
done < "$library_list"

# Build for area alone, with no port buffers, so that the cell count is the patch's
rm -f "$netlist"
gatesyn --top "$top" "${args[@]}" --goal area --effort 4 --seed "$seed" --no-port-buffers -o "$netlist" "$source"
