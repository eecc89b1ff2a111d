#!/usr/bin/env bash
# Four-state reset check of lemvig_tf: run.sh [check|bad|netlist|netlist-bad]
#   check        the RTL, with both resets released together and apart
#   bad          copies of the RTL with deliberate test bugs, which the check must refuse
#   netlist      NAME TOP.v BLOCK.v [DEFINE...]: a final netlist with its partition's, every
#                clock gate's enable watched as well
#   netlist-bad  NAME TOP.v BLOCK.v [DEFINE...]: the same with one clock gate's enable cut,
#                which the check must refuse
set -u
cd "$(dirname "$0")/../.."
root=$PWD
scratch=${XCHECK_DIR:-$root/build/xcheck}
top=lemvig_tf_xcheck_tb
mode=${1:-check}

# simulator command, from the environment or the tool settings
if [ -z "${SIM:-}" ] && [ -f tools/tools.mk ]; then
  SIM=$(printf 'xcheck-print-sim:\n\t@echo $(SIM)\n' \
    | make --no-print-directory -s -f tools/tools.mk -f - xcheck-print-sim 2>/dev/null)
fi
if [ -z "${SIM:-}" ]; then
  echo "xcheck FAIL: SIM is not set and tools/tools.mk gives none"
  exit 1
fi

# write_file_list RTL_DIR LIST: the package first, then the RTL, models and harness
write_file_list() {
  local rtl_dir=$1
  local list=$2
  if [ -f design.json ]; then
    python3 -c '
import json, sys
for name in json.load(open("design.json"))["files"]:
    if name.startswith("rtl/"):
        name = sys.argv[1] + name[3:]
    print(name)
' "$rtl_dir" > "$list" || return 1
  else
    echo "$rtl_dir/common/lemvig_pkg.sv" > "$list"
    find "$rtl_dir" -name '*.sv' ! -name lemvig_pkg.sv | LC_ALL=C sort >> "$list"
  fi
  for model in "$root"/tb/models/*.v; do
    grep -qF "$(basename "$model")" "$list" || echo "$model" >> "$list"
  done
  echo "$root/tests/xcheck/$top.sv" >> "$list"
}

# run_case NAME LIST [PLUSARG...]: 0 when the simulation exits 0 and prints PASS
run_case() {
  local name=$1
  local list=$2
  shift 2
  mkdir -p "$scratch/$name"
  $SIM "$list" "$top" "$@" > "$scratch/$name/simulation.log" 2>&1
  local status=$?
  grep -E 'unknown|IDENTITY|xcheck (PASS|FAIL)|muon_valid high|scan_out is' "$scratch/$name/simulation.log" | head -n 20
  if [ $status -eq 0 ] && grep -q 'xcheck PASS' "$scratch/$name/simulation.log"; then
    echo "$name: PASS"
    return 0
  fi
  echo "$name: FAIL (exit $status, see $scratch/$name/simulation.log)"
  return 1
}

# write_netlist_list LIST GATES TOP BLOCK [DEFINE...]: defines, models, netlists, watch and harness
write_netlist_list() {
  local list=$1
  local gates=$2
  local top_netlist=$3
  local block_netlist=$4
  shift 4
  : > "$list"
  for define in LEMVIG_XCHECK_NETLIST "$@"; do
    echo "+define+$define" >> "$list"
  done
  for file in "$root"/tb/models/*.v "$block_netlist" "$top_netlist" "$gates" "$root/tests/xcheck/$top.sv"; do
    echo "$(realpath "$file")" >> "$list"
  done
}

# run_releases NAME LIST: the three reset orders, counted into passed and failed
run_releases() {
  local name=$1
  local list=$2
  for release in "together 20 20" "core_first 20 27" "bus_first 29 20"; do
    set -- $release
    if run_case "${name}_$1" "$list" "+rst_release=$2" "+axi_release=$3"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done
}

case $mode in
  netlist)
    name=${2:?usage: $0 netlist NAME TOP.v BLOCK.v [DEFINE...]}
    top_netlist=${3:?top netlist missing}
    block_netlist=${4:?block netlist missing}
    shift 4
    for file in "$top_netlist" "$block_netlist"; do
      [ -f "$file" ] || { echo "xcheck FAIL: $file is missing"; exit 1; }
    done
    work=$scratch/$name
    mkdir -p "$work"
    python3 tests/xcheck/clock_gates.py --netlist "$top_netlist" --block "$block_netlist" --out "$work/gates.sv" \
      || { echo "xcheck FAIL: the clock gates of $top_netlist cannot be listed"; exit 1; }
    write_netlist_list "$work/files.f" "$work/gates.sv" "$top_netlist" "$block_netlist" "$@"
    passed=0
    failed=0
    run_releases "$name" "$work/files.f"
    echo "xcheck $name: $passed passed, $failed failed"
    [ $failed -eq 0 ]
    ;;

  netlist-bad)
    # The first clock gate of the top gets an open enable pin, which must be
    # reported as unknown, so this mode passes only when the check fails.
    name=${2:?usage: $0 netlist-bad NAME TOP.v BLOCK.v [DEFINE...]}
    top_netlist=${3:?top netlist missing}
    block_netlist=${4:?block netlist missing}
    shift 4
    for file in "$top_netlist" "$block_netlist"; do
      [ -f "$file" ] || { echo "xcheck FAIL: $file is missing"; exit 1; }
    done
    work=$scratch/bad_$name
    mkdir -p "$work"
    python3 tests/xcheck/clock_gates.py --netlist "$top_netlist" --block "$block_netlist" --out "$work/gates.sv" \
      --cut "$work/$(basename "$top_netlist")" > "$work/gates.log" \
      || { cat "$work/gates.log"; echo "bad_$name: the case cannot be made"; exit 1; }
    cut=$(sed -n 's|^cut: \(.*\)/GATE left open in .*|\1|p' "$work/gates.log")
    write_netlist_list "$work/files.f" "$work/gates.sv" "$work/$(basename "$top_netlist")" "$block_netlist" "$@"
    if run_case "bad_$name" "$work/files.f" "+rst_release=20" "+axi_release=20"; then
      echo "bad_$name: the check passed a clock gate with an open enable"
      exit 1
    elif ! grep -qF "clock gate enable $cut/GATE unknown" "$scratch/bad_$name/simulation.log"; then
      echo "bad_$name: the check failed, but not on $cut/GATE"
      exit 1
    fi
    echo "bad_$name: refused on $cut/GATE, as it must be"
    ;;

  check)
    mkdir -p "$scratch"
    write_file_list "$root/rtl" "$scratch/files.f" || { echo "xcheck FAIL: no file list"; exit 1; }
    passed=0
    failed=0
    for release in "together 20 20" "core_first 20 27" "bus_first 29 20"; do
      set -- $release
      if run_case "$1" "$scratch/files.f" "+rst_release=$2" "+axi_release=$3"; then
        passed=$((passed + 1))
      else
        failed=$((failed + 1))
      fi
    done
    echo "xcheck: $passed passed, $failed failed"
    [ $failed -eq 0 ]
    ;;

  bad)
    # Every deliberate test bug must be refused, on the output named first in
    # its patch, so this mode passes only when the check fails each time.
    passed=0
    failed=0
    for patch_file in tests/xcheck/*.patch; do
      name=$(basename "$patch_file" .patch)
      signal=$(head -n 1 "$patch_file" | sed -n 's/^deliberate test bug: \([a-z_]*\) .*/\1/p')
      bad_dir=$scratch/bad_$name
      rm -rf "$bad_dir/rtl"
      mkdir -p "$bad_dir"
      cp -r "$root/rtl" "$bad_dir/rtl"
      if [ -z "$signal" ] || ! patch -s -p1 -d "$bad_dir" < "$patch_file" \
        || ! write_file_list "$bad_dir/rtl" "$bad_dir/files.f"; then
        echo "bad_$name: the patch does not apply"
        failed=$((failed + 1))
      elif run_case "bad_$name" "$bad_dir/files.f" "+rst_release=20" "+axi_release=20"; then
        echo "bad_$name: the check passed a deliberate test bug"
        failed=$((failed + 1))
      elif ! grep -q "$signal unknown" "$bad_dir/simulation.log"; then
        echo "bad_$name: the check failed, but not on $signal"
        failed=$((failed + 1))
      else
        echo "bad_$name: refused on $signal, as it must be"
        passed=$((passed + 1))
      fi
    done
    echo "xcheck bad cases: $passed passed, $failed failed"
    [ $passed -gt 0 ] && [ $failed -eq 0 ]
    ;;

  *)
    echo "usage: $0 [check|bad|netlist NAME TOP.v BLOCK.v [DEFINE...]|netlist-bad NAME TOP.v BLOCK.v [DEFINE...]]"
    exit 2
    ;;
esac
