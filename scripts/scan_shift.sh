#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."

build=${SCAN_SHIFT_DIR:-build/scan/shift}
odb_file=${SCAN_ODB:-build/flow/results/asap7/frl_decoder/base/4_cts.odb}
chains_file=${SCAN_CHAINS_FILE:-build/flow/scan_chains.tsv}
time_limit=600

fail() {
  echo "scan_shift: $1"
  echo "SCAN FAIL"
  exit 1
}

if [[ -z "${FLOW_HOME:-}" ]]; then
  fail "FLOW_HOME is not set"
fi
for tool in openroad iverilog vvp timeout awk sed; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ -f "$odb_file" ]] || fail "no database $odb_file"
[[ -f "$chains_file" ]] || fail "no chain file $chains_file"

mkdir -p "$build"
rm -f "$build"/*.v "$build"/*.svh "$build"/*.vvp "$build"/*.log

# NETLIST
if ! SCAN_ODB=$odb_file SCAN_NETLIST=$build/frl_decoder.v timeout "$time_limit" \
    openroad -exit -no_init -threads 2 tests/scan/write_shift_netlist.tcl > "$build/netlist.log" 2>&1; then
  tail -5 "$build/netlist.log"
  fail "netlist not written, log in $build/netlist.log"
fi
grep "^used spares" "$build/netlist.log" || true
grep "^shift cone" "$build/netlist.log" || fail "no shift cone in $build/netlist.log"

# CELL MODELS
# The kit ships models of its RVT cells only. The LVT and SLVT cells get renamed copies,
# without the primitives, which the RVT set already defines. The timing checks and their
# helper gates are left out, since they cost a fifth of the run and nothing here reads them.
# Flop and latch outputs get 10 ps of delay, because with zero-delay models a flop behind a
# longer clock path would capture its neighbour's new bit in the same time step.
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=(asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v
        asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
for model in "${models[@]}"; do
  [[ -f "$cells/$model" ]] || fail "missing kit model $model"
done
(cd "$cells" && cat "${models[@]}") \
  | sed -E -e '/\/\/ Timing/,/endspecify/d' -e 's/delayed_//g' \
      -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' > "$build/cells_R.v"
grep -q 'buf #0.01 (QN, int_fwire_IQN)' "$build/cells_R.v" || fail "flop outputs not found in the kit models"
for flavour in L SL; do
  sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$build/cells_R.v" > "$build/cells_$flavour.v"
done

# CHAIN TABLE
awk -F'\t' -v quote="'" '
  $1 == "chain" {
    if ($3 !~ /^[0-9]+$/ || $4 !~ /^[01]$/) { bad = 1 }
    length_of[$2] = $3; parity_of[$2] = $4; count++
    if ($3 > longest) { longest = $3 }
  }
  END {
    if (bad || count != 8) { exit 1 }
    printf "localparam int LONGEST_CHAIN = %d;\n", longest
    print "function automatic int chain_length(input int k);"
    print "  case (k)"
    for (k = 0; k < 8; k++) printf "    %d: chain_length = %d;\n", k, length_of[k]
    print "    default: chain_length = 0;\n  endcase\nendfunction"
    print "function automatic logic chain_parity(input int k);"
    print "  case (k)"
    for (k = 0; k < 8; k++) printf "    %d: chain_parity = 1%sb%d;\n", k, quote, parity_of[k]
    printf "    default: chain_parity = 1%sb0;\n  endcase\nendfunction\n", quote
  }' "$chains_file" > "$build/scan_chains.svh" || fail "chain file $chains_file does not list 8 chains"

# COMPILE
if ! timeout "$time_limit" iverilog -g2012 -s scan_shift_tb -I "$build" -o "$build/scan_shift.vvp" \
    tests/scan/scan_shift_tb.sv "$build/frl_decoder.v" rtl/models/fakeregfile_*.sv \
    "$build/cells_R.v" "$build/cells_L.v" "$build/cells_SL.v" > "$build/compile.log" 2>&1; then
  grep -i "error" "$build/compile.log" | head -20 || true
  fail "compile failed, log in $build/compile.log"
fi

# RUN
status=0
timeout "$time_limit" vvp -n "$build/scan_shift.vvp" > "$build/run.log" 2>&1 || status=$?
grep -v "^VCD\|^WARNING" "$build/run.log" | tail -n 20
if [[ $status -eq 124 ]]; then
  fail "run timed out after $time_limit s"
fi
if [[ $status -ne 0 ]]; then
  fail "simulator exit status $status"
fi
verdict=$(grep -E '^SCAN (PASS|FAIL)$' "$build/run.log" | tail -n 1 || true)
if [[ "$verdict" != "SCAN PASS" ]]; then
  [[ "$verdict" == "SCAN FAIL" ]] || echo "SCAN FAIL"
  exit 1
fi
