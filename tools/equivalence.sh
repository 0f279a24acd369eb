#!/bin/bash
# Equivalence of a layout netlist with the RTL
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: $0 [--expect-difference] NETLIST WORK"
expect=equivalent
if [ "${1:-}" = --expect-difference ]; then
  expect=different
  shift
fi
[ $# -eq 2 ] || { echo "$usage" >&2; exit 2; }
netlist=$1
work=$2
wall_s=${EQUIVALENCE_WALL_S:-240}

# Check the inputs
description=${FLOW_DESCRIPTION:-design.json}
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$description")
clocks=$(python3 -c 'import json, sys; print(", ".join(repr(c["port"]) for c in json.load(open(sys.argv[1]))["clocks"]))' "$description")
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$description")
mapfile -t libraries < <(tclsh <<<'source flow/settings.tcl; puts [join $slow_libs \n]')
hints=${FLOW_BUILD:-build}/synth/stages
for input in "$netlist" "${sources[@]}" "${libraries[@]}"; do
  [ -s "$input" ] || { echo "equivalence: missing input $input" >&2; exit 1; }
done
[ -n "$(ls -A "$hints" 2>/dev/null)" ] || { echo "equivalence: missing synthesis stages in $hints" >&2; exit 1; }

# Work in the real folder, with the inputs one level below
# The checker refuses paths through symbolic links (build is one) and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/difference.vcd"
mkdir -p "$work/in"
cp "$netlist" "$work/in/compared.v"
liberty=$(for lib in "${libraries[@]}"; do printf "'%s', " "$(realpath "$lib")"; done)

# Write the reference from the RTL
echo "equivalence: reference of $top from ${#sources[@]} RTL files"
gatesyn ref --top "$top" $(printf -- '--lib %s ' "${libraries[@]}") --remove-port scan_out --threads 4 \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; echo "equivalence: the reference could not be written" >&2; exit 1; }
echo "equivalence: reference findings: $(cut -d' ' -f1 "$work/in/ref.findings" | sort | uniq -c | xargs)"

# Fill in the job
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@HINTS@|$(realpath "$hints")|" \
  -e "s|@CLOCKS@|$clocks|" -e "s|@WALL@|$wall_s|" tools/equivalence.yaml.in > "$work/job.yaml"

# Run the check with a backstop past its own budget
echo "equivalence: $netlist against the RTL, clocks $clocks, at most $wall_s s"
start=$SECONDS
status=0
(cd "$work" && timeout $((wall_s + 60)) eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1 || status=$?
grep -h 'Verdict:' "$work/eqcheck.out" | cut -c1-400 || true
echo "equivalence: exit $status after $((SECONDS - start)) s, log in $work"

# Judge the exit
case $status in
  0) verdict=equivalent ;;
  1) verdict=different ;;
  2) verdict="no answer" ;;
  124) verdict="no answer in time" ;;
  *) verdict="not run (exit $status)" ;;
esac
if [ "$verdict" = "$expect" ]; then
  echo "equivalence: $verdict, as expected"
  exit 0
fi
tail -20 "$work/eqcheck.out" | cut -c1-400
echo "equivalence: $verdict, expected $expect" >&2
exit 1
