#!/bin/bash
# Builds the top-level testbench in Verilator and runs the bench runs as sign-off does.
# Usage: tb/run_bench.sh [-j JOBS] [-n] [-p] [-t] [TEST ...]
#   -n reuses the last build, -p builds without the RTL probes as sign-off and netlist runs do
#   -t reports the time of the runs without judging it against the budget
#   BENCH_BUILD sets the build folder (default build/bench)
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=1
rebuild=1
probes=1
judge_time=1
while getopts "j:npt" option; do
  case "$option" in
    j) jobs="$OPTARG" ;;
    n) rebuild=0 ;;
    p) probes=0 ;;
    t) judge_time=0 ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))

# The same entries as the bench's plusargs in the sign-off configuration
runs=(
  "+test=workload"
  "+test=rate25"
  "+test=short"
  "+test=extreme"
  "+test=fft_reset"
  "+test=ring_reset"
  "+test=cand_stall"
  "+test=resets"
  "+test=reset_tail"
  "+test=cfg2"
  "+test=random +seed=1"
  "+test=random +seed=2"
)
period_ns=0.741
budget_s=40

build=${BENCH_BUILD:-build/bench}
mkdir -p "$build"

if [ ! -f rtl/files.f ]; then
  echo "rtl/files.f is missing" >&2
  exit 1
fi

# The kit's clock gate is modelled here; sign-off brings its own. The probes reach into the RTL,
# so sign-off's bench, which also runs on netlists, leaves them out.
files=$(cat rtl/files.f)
files="$files $(ls tb/models/*.sv) $(ls tb/cse_tb_*.sv 2>/dev/null | grep -v -e cse_tb_probes.sv -e cse_tb_start_probe.sv) tb/ubedal_cse_tb.sv"
if [ "$probes" = 1 ]; then
  files="$files tb/cse_tb_probes.sv tb/cse_tb_start_probe.sv"
fi

# Sign-off's build: unknowns start random, and the model is compiled at -O1, which runs about
# half as fast as the default build, so the budget is measured on this one.
if [ "$rebuild" = 1 ]; then
  rm -rf "$build/obj"
  if ! verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal --x-initial unique --x-assign unique \
      --top-module ubedal_cse_tb --prefix Vbench -Mdir "$build/obj" -o bench $files > "$build/build.log" 2>&1 \
    || ! make -s -C "$build/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "bench build failed, see $build/build.log" >&2
    exit 1
  fi
fi
if [ ! -x "$build/obj/bench" ]; then
  echo "no bench binary in $build/obj" >&2
  exit 1
fi

# Run selection by test name
selected=()
for entry in "${runs[@]}"; do
  name=${entry%% *}
  name=${name#+test=}
  if [ $# -eq 0 ] || printf '%s\n' "$@" | grep -qx "$name"; then
    selected+=("$entry")
  fi
done
if [ ${#selected[@]} -eq 0 ]; then
  echo "no run matches: $*" >&2
  exit 1
fi

run_one() {
  local entry=$1
  local log=$2
  local start end status
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 600 "$build/obj/bench" +verilator+seed+1 $entry "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  end=$(date +%s.%N)
  echo "$status $(echo "$end - $start" | bc)" > "$log.result"
}

index=0
for entry in "${selected[@]}"; do
  log="$build/run$index.log"
  run_one "$entry" "$log" &
  index=$((index + 1))
  while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
done
wait

# Verdicts: the last line of the bench's own output must be BENCH PASS
failed=0
total=0
index=0
printf '%-28s %8s  %s\n' run seconds result
for entry in "${selected[@]}"; do
  log="$build/run$index.log"
  read -r status seconds < "$log.result"
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  if [ "$status" = 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|^ERROR' "$log"; then
    verdict=pass
  else
    verdict="FAIL: $(grep -m1 -E '%Error|^ERROR|BENCH FAIL' "$log" || echo "$last")"
    failed=1
  fi
  printf '%-28s %8.2f  %s\n' "$entry" "$seconds" "$verdict"
  grep '^FIGURE' "$log" | sed 's/^/    /'
  total=$(echo "$total + $seconds" | bc)
  index=$((index + 1))
done
printf 'total %.1f s of runs (budget %d s), logs in %s\n' "$total" "$budget_s" "$build"

# The budget holds on a quiet machine. A run beside other heavy jobs, as in
# CI, reports its time with -t and leaves the judgement to a quiet run.
if [ $# -eq 0 ] && [ "$judge_time" = 1 ] && [ "$(echo "$total > $budget_s" | bc)" = 1 ]; then
  echo "the runs take longer than the $budget_s s budget" >&2
  failed=1
fi
exit $failed
