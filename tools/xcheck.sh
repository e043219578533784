#!/bin/bash
# Four-state reset check of the RTL with the simulator (poppy)
set -euo pipefail
cd "$(dirname "$0")/.."

# RTL_FILES may name another file list.
# Its paths are taken from the project root, as in rtl/files.f, so a list
# written from its own folder stops here with the files it misses.
files=${RTL_FILES:-rtl/files.f}
models=(tb/models/*.sv)
test -s "$files" || { echo "xcheck: no file list $files"; exit 1; }
test -e "${models[0]}" || { echo "xcheck: no simulation models in tb/models"; exit 1; }
missing=$(sed -e 's://.*::' "$files" | tr -s ' \t' '\n' | grep -v '^[-+]' | xargs -r -n 1 sh -c 'test -f "$0" || echo "$0"')
test -z "$missing" || { echo "xcheck: $files lists missing files:" $missing; exit 1; }

log=${XCHECK_DIR:-build/xcheck}/xcheck.log
mkdir -p "$(dirname "$log")"
poppy sim -f "$files" "${models[@]}" tools/xcheck_tb.sv --top xcheck_tb --seed 1 2>&1 | tee "$log"
grep -qx "1 passed, 0 failed" "$log"
