#!/bin/bash
# Usage: run_model.sh NAME MODEL.m OUTDIR EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass" or the error text that the run must report.
set -u

name=$1
model=$2
outdir=$3
expect=$4
shift 4

threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$outdir"
source_file=$outdir/$name.m
log=$outdir/$name.log

# Constants are replaced line by line, so every override must match exactly
# one declaration in the model.
cp "$model" "$source_file"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  count=$(grep -c "^  $constant : " "$source_file")
  if [ "$count" != 1 ]; then
    echo "FAIL $name: constant $constant found $count times"
    exit 1
  fi
  sed -i "s/^  $constant : [^;]*;/  $constant : $value;/" "$source_file"
done

rumur --threads "$threads" --pack-state off ${RUMUR_FLAGS:-} --output "$outdir/$name.c" "$source_file" || { echo "FAIL $name: rumur"; exit 1; }
cc -O3 -mcx16 -std=c11 "$outdir/$name.c" -o "$outdir/$name" -lpthread || { echo "FAIL $name: cc"; exit 1; }

start=$(date +%s)
timeout "$limit" "$outdir/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .* rules fired.*/\1/p' "$log" | tail -1)
if [ "$status" = 124 ]; then
  echo "FAIL $name: over ${limit}s"
  exit 1
fi
if ! grep -q "^Status:" "$log"; then
  echo "FAIL $name: no status in $log (exit $status)"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" = 0 ] && grep -q "No error found" "$log"; then
    echo "PASS $name: $states states, ${seconds}s"
    exit 0
  fi
  found=$(grep -m1 -A2 "error trace for the error" "$log" | sed -n 3p | sed 's/^[[:space:]]*//')
  [ -n "$found" ] || found=$(grep -m1 "violated\|not hit" "$log" | sed 's/^[[:space:]]*//')
  echo "FAIL $name: $found ($states states, ${seconds}s)"
  exit 1
fi

if [ "$status" != 0 ] && grep -qF "$expect" "$log"; then
  echo "PASS $name: fails as expected with \"$expect\" ($states states, ${seconds}s)"
  exit 0
fi
echo "FAIL $name: expected \"$expect\", see $log"
exit 1
