#!/bin/bash
# CI steps

set -u
cd "$(dirname "$0")/.."

FUNCTION_THREADS=${FUNCTION_THREADS:-4}
mkdir -p build
passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

# Run the function checks beside the flow, since synthesis holds one core
# for its first ten minutes; their log is printed when they end
echo "=== function: started beside the flow on $FUNCTION_THREADS threads, log in build/ci-function.log"
( step function make function THREADS="$FUNCTION_THREADS"
  [ "$failed" -eq 0 ] ) > build/ci-function.log 2>&1 &
function_pid=$!

step model-tests make model-test
step place make place
step early make early
step goals make goals THREADS=4
step dequeue-miss make dequeue-miss THREADS=4
step floorplan-rules make check-floorplan
step route-markers make check-route-markers
step route-gate make check-route-gate
step spef-compare make check-spef-compare

# Collect the function checks
wait "$function_pid"
function_status=$?
cat build/ci-function.log
if [ "$function_status" -eq 0 ]; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  failures+=("function")
fi

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
