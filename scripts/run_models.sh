#!/bin/bash
# Tile tag models

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$root/build/models}
limit_seconds=300
failures=0
mkdir -p "$work"

# Check a model with some constants changed. The expected outcome is "pass"
# or the error message that the model must report.
check() {
  local model=$1
  local name=$2
  local expected=$3
  shift 3
  local source=$work/$name.m
  cp "$root/model/murphi/$model.m" "$source"

  # Set the constants
  local setting
  for setting in "$@"; do
    local constant=${setting%%=*}
    local value=${setting#*=}
    if ! grep -q "^  $constant: " "$source"; then
      echo "FAIL $name: $model.m has no constant $constant"
      failures=$((failures + 1))
      return
    fi
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source"
  done

  # Generate and compile the verifier
  # A run that must fail uses one thread, so that it always reports the same counterexample.
  local threads=2
  if [ "$expected" != pass ]; then
    threads=1
  fi
  echo "checking $name"
  rumur --quiet --threads $threads --deadlock-detection stuck --output "$work/$name.c" "$source"
  cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread

  # Run it
  local start=$SECONDS
  local status=0
  timeout $limit_seconds "$work/$name" > "$work/$name.log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))
  local explored
  explored=$(grep -o '[0-9]* states, [0-9]* rules fired' "$work/$name.log" | tail -n 1 || true)

  # Judge the outcome
  if [ $status -eq 124 ]; then
    echo "FAIL $name: still running after $limit_seconds s"
    failures=$((failures + 1))
  elif [ "$expected" = pass ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$work/$name.log"; then
      echo "PASS $name: $explored in $seconds s"
    else
      echo "FAIL $name: see $work/$name.log"
      failures=$((failures + 1))
    fi
  elif [ $status -ne 0 ] && grep -qF "$expected" "$work/$name.log"; then
    echo "PASS $name: counterexample \"$expected\" found ($explored in $seconds s)"
  else
    echo "FAIL $name: expected the counterexample \"$expected\", see $work/$name.log"
    failures=$((failures + 1))
  fi
}

# Models as specified
check tile_messages tile_messages pass
check tile_messages tile_messages_three_entries pass SLOT_COUNT=2 TILE_COUNT=3 LIST_ENTRIES=3
check tile_pipeline tile_pipeline pass
check tile_pipeline tile_pipeline_three_slots pass SLOT_COUNT=3

# Counterexamples without the fixes
check tile_messages tile_messages_pop_before_release \
  "pop while the refiner mask still holds the previous block" POP_AFTER_RELEASE=false
check tile_pipeline tile_pipeline_no_hold_after_fill \
  "refiner captured a word that was never written" HOLD_AFTER_HELD_FILL=false
check tile_pipeline tile_pipeline_pop_before_release \
  "the refiner mask pins every tile of the block in the refiner" POP_AT_RELEASE=false

if [ $failures -ne 0 ]; then
  echo "MODELS FAIL: $failures check(s) failed"
  exit 1
fi
echo "MODELS PASS"
