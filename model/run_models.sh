#!/bin/bash

set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
SOURCE=$ROOT/model/murphi
WORK=$ROOT/build/model
LIMIT=300
THREADS=${MODEL_THREADS:-8}

# CONFIGURATIONS (name:model:constant overrides)
# The tight configuration keeps one slot pool too small for two large row
# operations, which the wider one cannot check in five minutes.
CONFIGS="
stripe_lock:stripe_lock:
stripe_lock_tight:stripe_lock:SLOTS=5 FAULT_BUDGET=2
lock_pipeline:lock_pipeline:
"

# FAULT SWITCHES (model:value:constant overrides:rule that is broken)
FAULTS="
stripe_lock:1::lock released on the last member completion of the read phase
stripe_lock:2::aborted member write ends without a reissue
stripe_lock:3:SLOTS=5:no slots kept for the oldest row operation
stripe_lock:4::timed-out member tag freed at once
stripe_lock:5:SLOTS=5:slot test made before the allocation instead of after it
stripe_lock:6::timed-out write reissued before its member is reset
stripe_lock:7:SLOTS=5 FAULT_BUDGET=2:aborted read always rebuilt around the aborted member
stripe_lock:8:SLOTS=5 FAULT_BUDGET=2:port-reset aborts counted against the member
stripe_lock:9::row ends when its data writes have ended, before its parity write
stripe_lock:10::parity left without the chunk of a data write that failed during the parity jobs
lock_pipeline:1::lookup misses the entry inserted in the previous cycle
lock_pipeline:2::waiter chained to the oldest entry of its row
lock_pipeline:3::release unblocks every waiter of the row
lock_pipeline:4::no bypass when the owner ends in the insert cycle
"

if ! command -v rumur > /dev/null; then
  echo "run_models: rumur is not installed (apt-get install rumur)" >&2
  exit 2
fi

mkdir -p "$WORK"

# Generate, compile and run one model. Prints the verifier's summary and
# returns 0 for a clean pass, 1 for an error found and 2 for a tool failure
# or a time-out.
check() {
  local name=$1
  local file=$2
  local log=$WORK/$name.log

  if ! rumur --deadlock-detection stuck --threads "$THREADS" \
      --output "$WORK/$name.c" "$file" > "$WORK/$name.rumur.log" 2>&1; then
    cat "$WORK/$name.rumur.log" >&2
    return 2
  fi
  if ! gcc -O2 -mcx16 -o "$WORK/$name" "$WORK/$name.c" -lpthread > "$WORK/$name.gcc.log" 2>&1; then
    cat "$WORK/$name.gcc.log" >&2
    return 2
  fi

  local start=$SECONDS
  timeout "$LIMIT" "$WORK/$name" > "$log" 2>&1
  local status=$?
  local took=$((SECONDS - start))

  if [ $status -eq 124 ]; then
    echo "$name: timed out after ${LIMIT} s"
    return 2
  fi
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1)
  if [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
    echo "$name: pass, $states, ${took} s"
    return 0
  fi
  if grep -q 'error trace for the error' "$log"; then
    echo "$name: error, $(grep -A2 'error trace for the error' "$log" | sed -n 3p | sed 's/^[[:space:]]*//'), $states, ${took} s"
    return 1
  fi
  echo "$name: verifier ended with status $status and no result, see $log"
  return 2
}

# Write a copy of a model with some constants changed.
variant() {
  local model=$1
  local copy=$2
  local overrides=$3
  cp "$SOURCE/$model.m" "$copy"
  for setting in $overrides; do
    local constant=${setting%%=*}
    local value=${setting#*=}
    sed -i "s/^\(  $constant : \)[0-9]*;/\1$value;/" "$copy"
    if ! grep -q "^  $constant : $value;" "$copy"; then
      echo "run_models: cannot set $constant in $copy" >&2
      return 1
    fi
  done
}

failures=0

if [ "${1:-}" = "--fault" ]; then
  while IFS=: read -r model value overrides rule; do
    [ -z "$model" ] && continue
    name=${model}_fault$value
    echo "$name: $rule"
    if ! variant "$model" "$WORK/$name.m" "FAULT=$value $overrides"; then
      failures=$((failures + 1))
      continue
    fi
    check "$name" "$WORK/$name.m"
    if [ $? -ne 1 ]; then
      echo "$name: no counterexample for a known-bad rule"
      failures=$((failures + 1))
    fi
  done <<< "$FAULTS"
else
  while IFS=: read -r name model overrides; do
    [ -z "$name" ] && continue
    if ! variant "$model" "$WORK/$name.m" "$overrides"; then
      failures=$((failures + 1))
      continue
    fi
    check "$name" "$WORK/$name.m" || failures=$((failures + 1))
  done <<< "$CONFIGS"
fi

if [ $failures -ne 0 ]; then
  echo "run_models: $failures failed"
  exit 1
fi
echo "run_models: all passed"
