#!/usr/bin/env bash
# Checks of every landing, from a clean checkout
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
rm -f "$out"/*.status "$out"/*.result
begin=$SECONDS

# step NAME COMMAND...: the command's output goes to NAME.log, its exit
# status and time to NAME.status, and its verdict lines to the screen.
# Steps run side by side, so each prints its lines in one piece under a lock.
step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local result="$out/$name.result"
  local start=$SECONDS
  "$@" >"$log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  {
    if [ "$status" -eq 0 ]; then
      echo "PASS  $name ($seconds s)"
    else
      echo "FAIL  $name ($seconds s), last lines of $log:"
      tail -n 15 "$log" | sed 's/^/    /'
    fi
    grep -E '^(PASS|FAIL|OPEN) |^SIGNOFF ' "$log" | sed 's/^/    /'
  } >"$result"
  echo "$status $seconds" >"$out/$name.status"
  flock "$out/print.lock" cat "$result"
}

# signoff_step NAME CORES CONFIG ARGUMENTS...
# Sign-off verdicts count as passed when they are PASS, OPEN or PARTIAL,
# which the command reports with exit status 0.
signoff_step() {
  local name=$1
  local cores=$2
  shift 2
  step "$name" signoff run "$@" --out "$out/signoff-$name" -j "$cores"
}

# Four lanes run side by side on the machine's 15 cores. A function step
# compiles the testbench three times (bench, coverage and mutants), each for
# minutes in mostly one compiler process, and then runs its mutants on every
# core it has. The sign-off command books four cores for each compile, so
# at -j 6 a top step builds two benches at once and starts its mutant build
# when the first of them ends. Release 1.2 and revision B of the top take six
# cores each and the partition, with far fewer mutant runs, four. That is one
# more than the machine has, which the flow lane leaves room for: its four
# threads are done within the first three minutes, while the builds keep few
# cores busy.
lanes=()

# function of the top, release 1.2 and revision B
signoff_step tf-function 6 signoff/lemvig_tf.toml --only lock,design,bench,mutants,coverage &
lanes+=($!)

signoff_step tf-revb-function 6 signoff/lemvig_tf_revb.toml --only lock,design,bench,mutants,coverage &
lanes+=($!)

# function of the partition
signoff_step sector-function 4 signoff/lemvig_sector.toml --only lock,design,bench,mutants,coverage &
lanes+=($!)

# the held route's DEF converter, synthesis, the partition's flow and its
# checks, the top through placement for the floorplan check, early sign-off,
# reset check
{
  step held-wires make test-held-wires
  step synth make synth
  step ci-flow make ci-flow
  step flow-check-cases make check-flow-cases
  step floorplan-check make check-floorplan
  step floorplan-check-case make check-floorplan-case

  # equivalence of the last netlist of that flow with the RTL
  step equivalence make equivalence-sector-placed

  # early sign-off of both levels
  signoff_step sector-early 4 signoff/lemvig_sector.toml --early build/lemvig_sector/5_scan_stitch.def
  signoff_step tf-early 4 signoff/lemvig_tf.toml --early build/lemvig_tf/synth/lemvig_tf.v

  # reset check, on the RTL and on its deliberate-bug cases
  step xcheck make xcheck
  step xcheck-cases make xcheck-cases
} &
lanes+=($!)

# the clock-gated block: synthesis with its netlist step and their bad
# cases, equivalence, the partition's flow with its flow check and the
# equivalence of its last netlist, early sign-off of both levels, the
# power breakdown's bad cases and the timed simulation's diagnosis rules
{
  step gate-table-clocks make test-gate-table-clocks
  step lowpower-synth make synth-lowpower
  step lowpower-equivalence make equivalence-lowpower
  step lowpower-flow make lowpower-check-flow
  step lowpower-placed-equivalence make equivalence-sector-lowpower-placed
  signoff_step sector-lowpower-early 4 signoff/lemvig_sector_lowpower.toml --early build/lemvig_sector_lowpower/5_scan_stitch.def
  signoff_step tf-lowpower-early 4 signoff/lemvig_tf_lowpower.toml --early build/lemvig_tf_lowpower/synth/lemvig_tf.v
  step power-breakdown make test-power-breakdown
  step timed-diagnosis make test-timed-diagnosis
} &
lanes+=($!)

# A lane that ends on a signal leaves its remaining steps without a status.
stopped=0
for lane in "${lanes[@]}"; do
  wait "$lane" || stopped=$((stopped + 1))
done

# verdict
passed=0
failed=0
failures=()
for file in "$out"/*.status; do
  [ -e "$file" ] || continue
  read -r status _ <"$file"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$(basename "$file" .status)")
  fi
done
if [ "$stopped" -gt 0 ]; then
  failed=$((failed + stopped))
  failures+=("(lanes stopped early: $stopped)")
fi

echo
echo "wall time $((SECONDS - begin)) s"
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
