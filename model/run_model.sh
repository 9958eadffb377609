#!/bin/bash
# Usage: run_model.sh [--expect-error PATTERN] MODEL NAME BUILD_DIR [CONSTANT=VALUE ...]
set -u

# A run with --expect-error passes only when the verifier stops on an error that matches
# PATTERN (an extended regular expression).
expected_error=""
if [ "${1:-}" = "--expect-error" ]; then
  expected_error=$2
  shift 2
fi

model=$1
name=$2
build=$3
shift 3

threads=2
limit_seconds=300

if ! command -v rumur > /dev/null; then
  echo "$name: FAIL, rumur is not installed (Debian package rumur, make -C model deps)"
  exit 1
fi
mkdir -p "$build"

# SIZE OVERRIDES
source_file="$build/$name.m"
[ "$model" -ef "$source_file" ] || cp "$model" "$source_file"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$source_file"; then
    echo "$name: FAIL, no constant $constant in $model"
    exit 1
  fi
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source_file"
done

# GENERATE AND COMPILE
if ! rumur --quiet --threads $threads --pack-state off "$source_file" --output "$build/$name.c"; then
  echo "$name: FAIL, rumur rejected the model"
  exit 1
fi
if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
  echo "$name: FAIL, the verifier did not compile"
  exit 1
fi

# CHECK
log="$build/$name.log"
start=$(date +%s.%N)
timeout $limit_seconds "$build/$name" > "$log" 2>&1
status=$?
seconds=$(awk -v s="$start" -v e="$(date +%s.%N)" 'BEGIN { printf "%.0f", e - s }')
explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | awk '{print $1}')

if [ $status -eq 124 ]; then
  echo "$name: FAIL, no result within $limit_seconds s (log $log)"
  exit 1
fi
reason=$(grep -A2 "error trace for" "$log" | tail -1 | sed 's/^[[:space:]]*//')

# EXPECTED ERROR
if [ -n "$expected_error" ]; then
  if grep -q "No error found" "$log"; then
    echo "$name: FAIL, no error found where one matching \"$expected_error\" is expected (log $log)"
    exit 1
  fi
  if [ -z "$reason" ] || ! echo "$reason" | grep -qE "$expected_error"; then
    echo "$name: FAIL, ${reason:-verifier exit $status} instead of the expected error (log $log)"
    exit 1
  fi
  printf "%s: PASS, fails as expected with %s after %s states in %s s (%s)\n" \
    "$name" "$reason" "${explored:-?}" "$seconds" "${*:-default size}"
  exit 0
fi

if [ $status -ne 0 ] || ! grep -q "No error found" "$log" || [ -z "$explored" ]; then
  [ -z "$reason" ] && reason=$(grep -E 'not hit|failed' "$log" | head -1 | sed 's/^[[:space:]]*//')
  echo "$name: FAIL, ${reason:-verifier exit $status} (log $log)"
  exit 1
fi
printf "%s: PASS, %s states in %s s (%s)\n" "$name" "$explored" "$seconds" "${*:-default size}"
