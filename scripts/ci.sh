#!/usr/bin/env bash
# Checks of every landing, from a clean checkout
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/    /'
  fi
  grep -E '^(PASS|FAIL|OPEN) |^SIGNOFF ' "$log" | sed 's/^/    /' || true
}

# Sign-off verdicts count as passed when they are PASS, OPEN or PARTIAL,
# which the command reports with exit status 0.
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@" --out "$out/signoff-$name" -j 4
}

# function
signoff_step tf-function signoff/lemvig_tf.toml --only lock,design,bench,mutants,coverage
signoff_step sector-function signoff/lemvig_sector.toml --only lock,design,bench,coverage

# synthesis, the partition through global placement and stitching, and its checks
step synth make synth
step ci-flow make ci-flow
step flow-check-cases make check-flow-cases
step floorplan-check-case make check-floorplan-case

# equivalence of the last netlist of that flow with the RTL
step equivalence make equivalence-sector-placed

# early sign-off of both levels
signoff_step sector-early signoff/lemvig_sector.toml --early build/lemvig_sector/5_scan_stitch.def
signoff_step tf-early signoff/lemvig_tf.toml --early build/lemvig_tf/synth/lemvig_tf.v

# reset check, on the RTL and on its deliberate-bug cases
step xcheck make xcheck
step xcheck-cases make xcheck-cases

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
