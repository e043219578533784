#!/bin/bash
# Equivalence of the routed netlist with the RTL (eqcheck)
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/final/ubedal_cse.v}
stages=${SYNTH_DIR:-build/synth}/stages
lib_dir=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/lib/NLDM
files=${RTL_FILES:-rtl/files.f}
budget=${EQUIV_BUDGET_S:-1200}
test -s "$netlist" || { echo "equiv: no netlist $netlist"; exit 1; }
test -d "$stages" || { echo "equiv: no synthesis stages in $stages"; exit 1; }

# eqcheck refuses a path through a symbolic link and inputs in the folder that
# it runs in, so it runs in the real folder with its inputs in in/.
mkdir -p build/ci
work=$(realpath build/ci)/equiv
rm -rf "$work"
mkdir -p "$work/in"

# Slow-corner libraries, macros last
libraries=()
for vt in LVT RVT SLVT; do
  for family in SEQ INVBUF SIMPLE AO OA; do
    libraries+=($(realpath $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*))
  done
done
for macro in fakeram_256x128 fakeram_256x64 fakeram_32x46 fakeram7_128x64; do
  libraries+=($(realpath $lib_dir/$macro.lib))
done
lib_options=()
for library in "${libraries[@]}"; do
  lib_options+=(--lib "$library")
done

# Reference and netlist without the scan outputs
# scan_in stays on both sides, since scan_en at 0 closes every path from it.
gatesyn ref --top ubedal_cse "${lib_options[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $(sed -e 's://.*::' "$files")
scripts/ci_remove_ports.py "$netlist" "$work/in/net.v" --top ubedal_cse --port scan_out
cp -r "$stages" "$work/in/stages"

liberty=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@BUDGET@|$budget|" tools/eqcheck_job.yaml > "$work/job.yaml"

# Only exit 0 is a pass. A time-out or an undecided point ends as 2.
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
echo "equiv: eqcheck exit $status on $netlist"
exit $status
