#!/usr/bin/env bash
# Four-state simulation with the kit's cell models: simulate_four_state.sh FILE_LIST TOP [PLUSARG...]
set -eu
file_list=$1
top=$2
shift 2

cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
exec ${POPPY:-poppy} sim -DFUNCTIONAL -DUNIT_DELAY= -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
  -f "$file_list" --top "$top" --threads 2 "$@"
