#!/usr/bin/env bash
# Build the top-level testbench with Verilator and run every entry of its run list.
# Usage: scripts/run_bench.sh [build folder] [run filter]
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/bench}
filter=${2:-}
mkdir -p "$out"

# Sources: packages first, then the RTL, the macro models and the bench
mapfile -t sources < <(python3 - <<'PY'
import glob, json, tomllib
design = json.load(open("designs/rse_top.json"))
config = tomllib.load(open("signoff/rse_top.toml", "rb"))
listed = design["files"] + [f for m in config.get("macro", []) for f in m.get("model", [])] + design["bench"]["files"]
seen = []
for pattern in listed:
    for path in sorted(glob.glob(pattern)) or [pattern]:
        if path not in seen:
            seen.append(path)
print("\n".join(seen))
PY
)
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("designs/rse_top.json"))["bench"]["plusargs"]))')
period=$(python3 -c 'import json; print(json.load(open("designs/rse_top.json"))["clocks"][0]["period_ns"])')

# Kit cells that the RTL instantiates (clock wrapper). Verilator reads no UDP
# tables, so the kit's plain flip-flop models stand in for its sequential file.
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
libraries=()
for file in dff.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v; do
  libraries+=(-v "$cells/$file")
done

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module rse_tb -Mdir "$out" -o rse_tb "${sources[@]}" "${libraries[@]}" > "$out/build.log" 2>&1 || {
  tail -n 30 "$out/build.log"
  echo "bench build failed, see $out/build.log"
  exit 1
}

failed=0
total_start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  if [[ -n "$filter" && "$plusargs" != *"$filter"* ]]; then
    continue
  fi
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$out/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/rse_tb" $plusargs "+period_ns=$period" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator closes a run with report lines of its own, each starting with "- "
  if [[ "$(grep -v '^- ' "$log" | tail -n 1)" == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=1
  fi
  printf "%-4s %6.2f s  %-32s %s\n" "$verdict" "$seconds" "$plusargs" \
    "$(grep -h '^FIGURE\|BENCH FAIL' "$log" | tr '\n' ' ')"
done
printf "total %.2f s\n" "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $failed
