#!/bin/bash
# Four-state reset check of the RTL with the simulator (poppy)
set -euo pipefail
cd "$(dirname "$0")/.."

files=${RTL_FILES:-rtl/files.f}
models=(tb/models/*.sv)
test -s "$files" || { echo "xcheck: no file list $files"; exit 1; }
test -e "${models[0]}" || { echo "xcheck: no simulation models in tb/models"; exit 1; }

log=build/xcheck/xcheck.log
mkdir -p "$(dirname "$log")"
poppy sim -f "$files" "${models[@]}" tools/xcheck_tb.sv --top xcheck_tb --seed 1 2>&1 | tee "$log"
grep -qx "1 passed, 0 failed" "$log"
