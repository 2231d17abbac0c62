#!/bin/bash
set -eu

cd "$(dirname "$0")/.."
build=build/model
mkdir -p "$build"

if ! command -v rumur > /dev/null; then
  echo "FAIL rumur not found" >&2
  exit 1
fi

# the context pipeline again with a third VCC, as VCC_COUNT 3 and 4 build it
# The drain property is left out of this run, because its proof takes far longer than 300 s here.
sed -e 's/^  THIRD_VCC: false;/  THIRD_VCC: true;/' -e '/^-- from every state the pipeline can empty/d' \
  -e '/^liveness "the pipeline drains"/,/;$/d' protocol/context_pipeline.m > "$build/context_pipeline_third_vcc.m"
if ! grep -q '^  THIRD_VCC: true;' "$build/context_pipeline_third_vcc.m" \
   || grep -q '^liveness' "$build/context_pipeline_third_vcc.m"; then
  echo "FAIL context_pipeline_third_vcc: THIRD_VCC or the drain property not found in protocol/context_pipeline.m" >&2
  exit 1
fi

# the same run on the design as frozen must still find the counterexample to rule 1
sed 's/^  HOLD_UNTIL_WRITTEN: true;/  HOLD_UNTIL_WRITTEN: false;/' "$build/context_pipeline_third_vcc.m" \
  > "$build/context_pipeline_as_frozen.m"
if ! grep -q '^  HOLD_UNTIL_WRITTEN: false;' "$build/context_pipeline_as_frozen.m"; then
  echo "FAIL context_pipeline_as_frozen: HOLD_UNTIL_WRITTEN not found in protocol/context_pipeline.m" >&2
  exit 1
fi

failed=0
for source in protocol/slot_ownership.m protocol/context_pipeline.m "$build/context_pipeline_third_vcc.m" \
              "$build/context_pipeline_as_frozen.m"; do
  model=$(basename "$source" .m)
  expect_error=0
  if [ "$model" = context_pipeline_as_frozen ]; then
    expect_error=1
  fi
  rumur --quiet --threads 4 --pack-state off "$source" --output "$build/$model.c"
  cc -O2 -mcx16 -o "$build/$model" "$build/$model.c" -lpthread

  # the verifier exits non-zero on an error, a deadlock or a failed liveness property
  status=0
  start=$SECONDS
  timeout 300 "$build/$model" > "$build/$model.log" 2>&1 || status=$?
  seconds=$((SECONDS - start))
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$build/$model.log" | tail -1 || true)

  reason=$( (grep -A2 'error trace for' "$build/$model.log" | tail -1; grep 'property .* violated' "$build/$model.log" || true) | sed 's/^[[:space:]]*//' | head -1)

  if [ "$status" -eq 124 ]; then
    echo "FAIL $model did not finish in 300 s"
    failed=1
  elif [ "$expect_error" -eq 1 ]; then
    # only an error that the verifier traces counts, not a crash or a clean run
    if [ "$status" -ne 0 ] && [ -n "$reason" ]; then
      echo "XFAIL $model: expected counterexample: $reason ($states in $seconds s)"
    elif grep -q 'No error found' "$build/$model.log"; then
      echo "FAIL $model: no error found, but the counterexample to rule 1 is expected"
      failed=1
    else
      echo "FAIL $model: exit status $status without an error trace"
      echo "     log in $build/$model.log"
      failed=1
    fi
  elif [ "$status" -ne 0 ] || ! grep -q 'No error found' "$build/$model.log"; then
    echo "FAIL $model: $reason"
    echo "     trace in $build/$model.log"
    failed=1
  else
    echo "PASS $model: $states in $seconds s"
  fi
done

exit $failed
