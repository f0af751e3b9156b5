#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."

build=build/xcheck
time_limit=120

if [[ -z "${FLOW_HOME:-}" ]]; then
  echo "xcheck: FLOW_HOME is not set"
  exit 1
fi

# SOURCES
# The kit cells of the clock gate and clock mux wrappers come from the kit's own models.
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit_models=(
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
)

for model in "${kit_models[@]}"; do
  if [[ ! -f "$model" ]]; then
    echo "xcheck: missing kit model $(basename "$model")"
    exit 1
  fi
done

for tool in iverilog vvp timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "xcheck: $tool not found"
    exit 1
  fi
done

mkdir -p "$build"
rm -f "$build/xcheck.vvp" "$build/compile.log" "$build/run.log"

# COMPILE
if ! timeout "$time_limit" iverilog -g2012 -s xcheck_tb -o "$build/xcheck.vvp" \
    tests/xcheck/xcheck_tb.sv rtl/*.sv rtl/models/*.sv "${kit_models[@]}" \
    > "$build/compile.log" 2>&1; then
  grep -i "error" "$build/compile.log" | head -20 || true
  echo "xcheck: compile failed, log in $build/compile.log"
  exit 1
fi

# RUN
status=0
timeout "$time_limit" vvp -n "$build/xcheck.vvp" > "$build/run.log" 2>&1 || status=$?
cat "$build/run.log"

if [[ $status -eq 124 ]]; then
  echo "xcheck: run timed out after $time_limit s"
  exit 1
fi

if [[ $status -ne 0 ]]; then
  echo "xcheck: simulator exit status $status"
  exit 1
fi

if [[ "$(tail -n 1 "$build/run.log")" != "XCHECK PASS" ]]; then
  echo "xcheck: last line of the run is not XCHECK PASS"
  exit 1
fi
