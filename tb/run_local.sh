#!/usr/bin/env bash
# Build the testbench of a source folder with Verilator and run its tests, or those named, at one clk_core period.
# Sign-off runs the same bench through its own configuration.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
src=.
period=0.889
while [ $# -gt 0 ]; do
  case "$1" in
    --src) src=${2:?--src needs a folder}; shift 2 ;;
    --period) period=${2:?--period needs a value in ns}; shift 2 ;;
    --) shift; break ;;
    -*) echo "unknown option $1" >&2; exit 2 ;;
    *) break ;;
  esac
done

# The bench reads tests/cases from the project root, so the runs start there whatever the source folder.
cd "$root"
src=${src%/}
for need in rtl tb/brazos_swm_tb.sv design.json; do
  if [ ! -e "$src/$need" ]; then
    echo "$src has no $need" >&2
    exit 2
  fi
done
if [ "$src" = . ]; then
  out=${BENCH_OUT:-$root/build/tb_scratch}
else
  slug=$(realpath -s --relative-to="$root" "$src" | sed -e 's|^build/||' -e 's|/|_|g')
  out=${BENCH_OUT:-$root/build/tb_scratch_$slug}
fi

# Runs as design.json lists them, named as sign-off names them, without the test= of a single test
mapfile -t runs < <(python3 - "$src/design.json" <<'EOF'
import json
import sys

for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(entry)
EOF
)
if [ ${#runs[@]} -eq 0 ]; then
  echo "$src/design.json lists no bench runs" >&2
  exit 2
fi
if [ $# -gt 0 ]; then
  runs=()
  for test in "$@"; do
    runs+=("+test=$test")
  done
fi

mkdir -p "$out"
sources=("$src/rtl/swm_pkg.sv" $(ls "$src"/rtl/*.sv | grep -v swm_pkg.sv) "$src"/tb/models/*.sv "$src/tb/brazos_swm_tb.sv")
verilator --binary --timing --timescale 1ns/1ps --top-module brazos_swm_tb -j "${BENCH_JOBS:-4}" \
  --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --Mdir "$out/obj" -o bench "${sources[@]}" > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }

status=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/+//g' -e 's/ \+/,/g' -e 's/^test=//')
  read -r -a args <<< "$run"
  start=$(date +%s.%N)
  "$out/obj/bench" "${args[@]}" +period_ns="$period" > "$out/$name.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -E '^(- |FIGURE )' "$out/$name.log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/$name.log"; then
    verdict=pass
  else
    verdict=FAIL
    status=1
  fi
  printf '%-18s %-4s %6.1f s  %s\n' "$name" "$verdict" "$seconds" \
    "$(grep -h -m 3 -E '^(FIGURE|BENCH FAIL)|%Error' "$out/$name.log" | tr '\n' ' ')"
done
exit $status
