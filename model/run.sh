#!/bin/sh
# usage: run.sh NAME SOURCE pass|fail [SED_EXPRESSION...]
set -u

name=$1
source=$2
expect=$3
shift 3

build=${BUILD:-../build/model}
threads=${THREADS:-4}
limit=${TIME_LIMIT:-300}
mkdir -p "$build"

cp "$source" "$build/$name.m" || exit 1
for expression in "$@"; do
  sed -i -e "$expression" "$build/$name.m" || exit 1
  if cmp -s "$source" "$build/$name.m"; then
    echo "$name: FAIL, '$expression' changed nothing"
    exit 1
  fi
done

rumur --threads "$threads" --deadlock-detection stuck --output "$build/$name.c" "$build/$name.m" || exit 1
${CC:-gcc} -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1

start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
explored=$(grep -E '^	[0-9]+ states, ' "$build/$name.log" | awk '{print $1}')
fired=$(grep -E '^	[0-9]+ states, ' "$build/$name.log" | awk '{print $3}')

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, over the $limit s limit"
  exit 1
fi
if [ -z "$explored" ]; then
  echo "$name: FAIL, verifier gave no result (status $status)"
  exit 1
fi

errors=$(grep -E '^	[0-9]+ error\(s\) found' "$build/$name.log" | awk '{print $1}')
errors=${errors:-0}
uncovered=$(grep 'not hit' "$build/$name.log" | sed 's/^[[:space:]]*//')
traced=$(grep -c -E 'error trace for the error|liveness property .* violated' "$build/$name.log")
first=$(grep -A2 'error trace for the error' "$build/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//')
if [ -z "$first" ]; then
  first=$(grep -m1 -E 'liveness property .* violated' "$build/$name.log" | sed 's/^[[:space:]]*//')
fi

if [ "$expect" = pass ]; then
  if [ "$traced" -eq 0 ] && [ "$errors" -eq 0 ] && [ -z "$uncovered" ]; then
    echo "$name: PASS, $explored states, $fired rules fired in $seconds s"
    exit 0
  fi
  echo "$name: FAIL, $explored states, $fired rules fired in $seconds s: ${first:-$uncovered}"
  exit 1
fi

if [ "$traced" -gt 0 ]; then
  echo "$name: PASS, fails as expected after $explored states, $fired rules fired in $seconds s: $first"
  exit 0
fi
echo "$name: FAIL, no counterexample without the fix ($explored states, $fired rules fired in $seconds s)"
exit 1
