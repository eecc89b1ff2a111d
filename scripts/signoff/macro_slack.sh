#!/usr/bin/env bash
# Macro path setup slack of a level in each mode: macro_slack.sh LEVEL MODE...
# DATABASE names the DEF, and SPEF its slow-corner parasitics where it is routed.
set -u
cd "$(dirname "$0")/../.."
level=$1
shift
export DESIGN_NAME=$level MACRO_SLACK_NS=${MACRO_SLACK_NS:-1.0}
export PARTITION_DIR=${PARTITION_DIR:-$PWD/build/lemvig_sector}
out=${CHECK_OUT:-build/checks/$level/macro_slack}
mkdir -p "$out"

failed=0
for mode in "$@"; do
  export MODE=$mode SDC=${SDC_DIR:-constraints}/${level}_$mode.sdc
  ${TIMER:-openroad -exit} -no_init -threads 4 scripts/signoff/macro_slack.tcl </dev/null >"$out/$mode.log" 2>&1
  status=$?
  grep -E '^(PASS|FAIL) ' "$out/$mode.log"
  if [ $status -ne 0 ]; then
    grep -q '^FAIL ' "$out/$mode.log" || echo "FAIL macro_slack $mode: the session failed (see $out/$mode.log)"
    failed=1
  elif ! grep -q '^PASS ' "$out/$mode.log"; then
    echo "FAIL macro_slack $mode: the session gave no verdict (see $out/$mode.log)"
    failed=1
  fi
done
[ $failed -eq 0 ] && echo "PASS macro_slack $level" || echo "FAIL macro_slack $level"
exit $failed
