#!/bin/bash
# ============================================================================
# run_models.sh    Build and check the Murphi models
# ============================================================================

set -u -o pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
BUILD=${MODEL_BUILD:-$ROOT/build/model}
THREADS=${MODEL_THREADS:-4}
LIMIT=${MODEL_TIMEOUT:-300}
CC=${CC:-cc}
FAILED=0

for tool in rumur "$CC" timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_models: $tool not found (apt-get install rumur)"
    exit 1
  fi
done
mkdir -p "$BUILD"

# ----------------------------------------------------------------------------
# One run: check NAME MODEL THREADS EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or a pattern that the first error message must match.
# ----------------------------------------------------------------------------

check() {
  local name=$1 model=$2 threads=$3 expect=$4
  shift 4
  local source=$BUILD/$name.m
  local log=$BUILD/$name.log

  cp "$ROOT/model/$model" "$source"
  for setting in "$@"; do
    local constant=${setting%%=*}
    local value=${setting#*=}
    if ! grep -qE "^  $constant +: " "$source"; then
      echo "FAIL $name: no constant $constant in $model"
      FAILED=1
      return
    fi
    sed -i -E "s/^(  $constant +: ).*;/\1$value;/" "$source"
  done

  if ! rumur --threads "$threads" --output "$BUILD/$name.c" "$source" > "$BUILD/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur, see $BUILD/$name.rumur.log"
    FAILED=1
    return
  fi
  if ! "$CC" -O2 -mcx16 -std=c11 -o "$BUILD/$name" "$BUILD/$name.c" -lpthread > "$BUILD/$name.cc.log" 2>&1; then
    echo "FAIL $name: compiler, see $BUILD/$name.cc.log"
    FAILED=1
    return
  fi

  local start=$SECONDS
  timeout "$LIMIT" "$BUILD/$name" > "$log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -oE "^[[:space:]]*[0-9]+ states, [0-9]+ rules fired" "$log" | tail -n 1 | awk '{print $1}')
  local message
  message=$(grep -A 2 "error trace for the error" "$log" | sed -n 3p | sed -E 's/^[[:space:]]+//')

  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: time-out after $LIMIT s"
    FAILED=1
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
      echo "PASS $name: ${states:-?} states in $seconds s"
    else
      echo "FAIL $name: ${message:-exit status $status}, see $log"
      FAILED=1
    fi
  else
    if [ "$status" -ne 0 ] && echo "$message" | grep -qE "$expect"; then
      echo "PASS $name: fault found after ${states:-?} states in $seconds s ($message)"
    else
      echo "FAIL $name: expected an error matching '$expect', got '${message:-exit status $status}', see $log"
      FAILED=1
    fi
  fi
}

# ============================================================================
# L2 messages
# ============================================================================

# Every fault run must stop on an error of the kind given
check l2_messages         l2_messages.m  "$THREADS" pass
check l2_messages_fault1  l2_messages.m  "$THREADS" "no read outstanding|share an ID|before rst_n"  FAULT=1
check l2_messages_fault2  l2_messages.m  "$THREADS" "no read outstanding|before rst_n"              FAULT=2
check l2_messages_fault3  l2_messages.m  "$THREADS" "share an ID"                                   FAULT=3
check l2_messages_fault4  l2_messages.m  "$THREADS" "out of phase"                                  FAULT=4
check l2_messages_fault5  l2_messages.m  "$THREADS" "out of phase"                                  FAULT=5

# ============================================================================
# Tag pipeline, three sizes
# ============================================================================

WAYS_SIZE=(SETS=1 WAYS=2 TAGS=3 SLOTS=3 BACKPRESSURE=true)
EMPTY_SIZE=(SETS=1 WAYS=1 TAGS=2 LINE_BY_SET=false EMPTY_PASSES=true BACKPRESSURE=true)

check tag_pipeline_sets   tag_pipeline.m "$THREADS" pass
check tag_pipeline_ways   tag_pipeline.m "$THREADS" pass                                            "${WAYS_SIZE[@]}"
check tag_pipeline_empty  tag_pipeline.m "$THREADS" pass                                            "${EMPTY_SIZE[@]}"
check tag_pipeline_fault1 tag_pipeline.m "$THREADS" "another sector|two lines"                      FAULT=1
check tag_pipeline_fault2 tag_pipeline.m "$THREADS" "another sector|two lines|does not drain"       FAULT=2
check tag_pipeline_fault3 tag_pipeline.m "$THREADS" "another sector|two lines|does not drain"       FAULT=3
check tag_pipeline_fault4 tag_pipeline.m "$THREADS" "another sector|two lines"                      FAULT=4 "${WAYS_SIZE[@]}"
check tag_pipeline_fault5 tag_pipeline.m "$THREADS" "half filled"                                   FAULT=5
check tag_pipeline_fault6 tag_pipeline.m "$THREADS" "leaves before an older one"                    FAULT=6

if [ "$FAILED" -ne 0 ]; then
  echo "run_models: FAILED"
  exit 1
fi
echo "run_models: all models passed and every fault was found"
