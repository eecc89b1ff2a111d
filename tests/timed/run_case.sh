#!/usr/bin/env bash
# One bad case of timed simulation: run_case.sh CASE GOOD_SDF OUT HARNESS...
# It passes only when the harness fails the run for the case's own fault.
set -u
case_name=$1
good_sdf=$2
out=$3
shift 3
here=$(dirname "$0")
mkdir -p "$out"
log=$out/result.log

# case inputs
case $case_name in
  partition)
    ${PYTHON:-python3} "$here/make_sdf_case.py" drop u_sector2 "$good_sdf" "$out/case.sdf" || exit 1
    options=(--sdf "$out/case.sdf" --exclusions "$here/exclusions.txt")
    expected='^FAIL .*u_sector2: 17[0-9]* of 17[0-9]* instances without delays'
    ;;
  slow_path)
    # The history of the AXI clock divider's hold shifts on the core clock,
    # once after the resets. The wire from its fourth stage to the fifth
    # gets two periods less 0.9 ns, so that the change, which leaves 0.7 ns
    # after the edge, lands in the fifth stage's setup window. The wire is
    # chosen, and not the flop's clock-to-output arc, because that arc is
    # taken again at every clock edge, and a delay beyond the period leaves
    # the output unknown by itself.
    launch='u_clock_reset.hold_history[3]$_DFF_P_'
    capture='u_clock_reset.hold_history[4]$_DFF_P_'
    ${PYTHON:-python3} "$here/make_sdf_case.py" slow "$launch/Q" "$capture/D" 24.1 "$good_sdf" "$out/case.sdf" || exit 1
    options=(--sdf "$out/case.sdf" --exclusions "$here/exclusions.txt" --watch "$capture")
    expected="^  violation: setup on ${capture//[/\\[} "
    expected=${expected//]/\\]}
    expected=${expected//\$/\\\$}
    ;;
  exclusion)
    options=(--sdf "$good_sdf" --exclusions "$here/exclusions_unmatched.txt")
    expected='^FAIL .*exclusion u_clock_reset.u_core_reset_sync.third_stage.* matches no instance'
    ;;
  *)
    echo "unknown case $case_name"
    exit 1
    ;;
esac

# run and verdict
if "$@" "${options[@]}" --out "$out" > "$log" 2>&1; then
  cat "$log"
  echo "$case_name: the timed simulation passed a bad case"
  exit 1
fi
grep '^FAIL\|reason' "$log" | head -n 6
if ! grep -q "$expected" "$log"; then
  echo "$case_name: not refused for its fault ($expected)"
  exit 1
fi
# The captured value must turn unknown within a cycle of a setup violation.
# The first violation can come while the output is still unknown from the
# start, which shows no new change, so any of them counts.
if [ "$case_name" = slow_path ]; then
  behind=""
  for at in $(awk -F'\t' -v flop="$capture" '$2 == flop && $4 == "setup" {print $1 / 1000.0}' "$out/registers/violations.tsv"); do
    if awk -v flop="$capture" -v at="$at" '$1 == "WATCH" && $2 == flop && $4 == "unknown" \
        && $6 >= at && $6 <= at + 12.5 {found = 1} END {exit !found}' "$out/registers/output.txt"; then
      behind=$at
      break
    fi
  done
  if [ -z "$behind" ]; then
    echo "$case_name: no unknown value at $capture within a cycle of any of its setup violations"
    exit 1
  fi
  echo "$case_name: setup violation on $capture at $behind ns, unknown output behind it"
fi
echo "$case_name: refused, as it must be"
