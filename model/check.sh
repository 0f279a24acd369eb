#!/bin/sh
# Check one configuration of a protocol model
#   check.sh MODEL RUN LIVENESS [CONSTANT=VALUE ...]
set -eu

model=$1
run=$2
liveness=$3
shift 3
build=${BUILD:-../build/model}
threads=${THREADS:-4}
limit=${TIMEOUT:-300}
work="$build/$model-$run"
mkdir -p "$build"

# Set the sizes of this run
cp "$model.m" "$work.m"
for setting in "$@"; do
  name=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $name: " "$work.m"; then
    echo "$model $run: no constant $name"
    exit 1
  fi
  sed -i "s/^  $name: .*;/  $name: $value;/" "$work.m"
done

# Drop the liveness properties, which close the file, from safety-only runs
if [ "$liveness" = no ]; then
  sed -i '/^liveness /,$d' "$work.m"
fi

echo "$model $run: $* liveness=$liveness"
rumur --quiet --threads "$threads" --colour off --deadlock-detection stuck --output "$work.c" "$work.m"
${CC:-cc} -std=gnu11 -O2 -mcx16 -o "$work" "$work.c" -lpthread

# Run with a time limit; a time-out counts as a failure
status=0
timeout "$limit" "$work" > "$work.log" 2>&1 || status=$?
summary=$(grep -E 'states, .* rules fired' "$work.log" || true)
if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$work.log"; then
  if [ "$status" -eq 124 ]; then
    echo "$model $run: FAIL, no result within $limit s"
  else
    echo "$model $run: FAIL"
    sed -n '/error trace for the error/,+3p' "$work.log"
  fi
  echo "  log in $work.log"
  exit 1
fi
echo "$model $run: PASS,$summary"
