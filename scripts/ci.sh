#!/usr/bin/env bash
# ============================================================================
# ci.sh : runs the CI steps and counts their results
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

CI_BUILD=build/ci
rm -rf "$CI_BUILD"
mkdir -p "$CI_BUILD/results"

# ----------------------------------------------------------------------------
# Step runner
# ----------------------------------------------------------------------------
# Each step writes its log and a result file. A step that is not reached
# leaves no result file, which counts as a failure below.
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: started"
  if "$@" > "$CI_BUILD/$name.log" 2>&1; then
    echo pass > "$CI_BUILD/results/$name"
  else
    echo fail > "$CI_BUILD/results/$name"
  fi
  echo "=== $name: $(cat "$CI_BUILD/results/$name") after $((SECONDS - start)) s"
}

# ----------------------------------------------------------------------------
# Function checks, beside the flow
# ----------------------------------------------------------------------------
function_checks() {
  step xcheck          make xcheck
  step ports           make check-ports
  step crossing_review make crossing-review
  step slice_function  signoff run signoff/zrop_slice.toml --only lock,design,bench,mutants,coverage \
                         --out build/signoff/ci_slice_function
  step top_function    signoff run signoff/zrop_top.toml --only lock,design,bench,mutants,coverage \
                         --out build/signoff/ci_top_function
}

# ----------------------------------------------------------------------------
# Flow: slice to global placement, then the top's synthesis
# ----------------------------------------------------------------------------
flow_checks() {
  step slice_global_place make ci-slice
  step slice_early        signoff run signoff/zrop_slice.toml \
                            --early build/zrop_slice/4_global_place.odb \
                            --out build/signoff/ci_slice_early
  step slice_views       make slice-abstract-placed
  step top_synth          make top-synth TOP_PLACE_VIEWS=build/zrop_slice/abstract
  step top_early          signoff run signoff/zrop_top.toml --early build/zrop_top/1_synth.v \
                            --out build/signoff/ci_top_early
}

function_checks &
function_pid=$!
flow_checks
wait "$function_pid"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
steps=(xcheck ports crossing_review slice_function top_function slice_global_place slice_early slice_views top_synth top_early)
passed=0
failed=()
for name in "${steps[@]}"; do
  if [ "$(cat "$CI_BUILD/results/$name" 2>/dev/null)" = pass ]; then
    passed=$((passed + 1))
  else
    failed+=("$name")
    echo "--- $name failed, last lines of $CI_BUILD/$name.log"
    tail -n 30 "$CI_BUILD/$name.log" 2>/dev/null || echo "(no log)"
  fi
done

echo "${passed} passed, ${#failed[@]} failed"
[ ${#failed[@]} -eq 0 ] || { echo "failed steps: ${failed[*]}"; exit 1; }
