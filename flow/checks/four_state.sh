#!/usr/bin/env bash
# Four-state reset check

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

rtl_root=.
source_kind=rtl
case_name=workload
traffic_cycles=400
out=""
run_limit_s=1800

say() {
  echo "four-state: $*"
}

fail() {
  echo "four-state: FAIL: $*"
  exit 1
}

# read the options
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl_root=$2; shift 2 ;;
    --netlist) source_kind=netlist; shift ;;
    --case) case_name=$2; shift 2 ;;
    --traffic) traffic_cycles=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: $0 [--rtl ROOT] [--netlist] [--case NAME] [--traffic CYCLES] [--out DIR]"; exit 2 ;;
  esac
done
out=${out:-build/four_state/$source_kind}
mkdir -p "$out" || fail "cannot make $out"

# check the tools
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
say "$(iverilog -V 2>&1 | head -1)"

# list the RTL sources
if [ "$source_kind" = rtl ]; then
  design_files=$(python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + name for name in json.load(open("design.json"))["files"]))' "$rtl_root") \
    || fail "cannot read the file list of design.json"
  model_files="macros/fakeram7_64x256.sv macros/fakeram7_64x28.sv macros/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv"
  source_name="RTL under $rtl_root"
fi

# list the netlists and the kit's cell models
# The kit has Verilog models of its RVT cells only. The netlists also use the
# LVT and SLVT flavours, which have the same function, so a wrapper for each
# is written to the output folder on the RVT model.
if [ "$source_kind" = netlist ]; then
  cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
  design_files="build/ieper_dec/1_synth.v build/dec_lane/1_synth.v"
  for file in $design_files; do
    [ -f "$file" ] || fail "missing netlist $file"
  done
  cell_files=$(ls "$cell_dir"/asap7sc7p5t_*_RVT_*.v 2> /dev/null) || fail "missing cell models in $cell_dir"
  python3 flow/checks/cell_flavours.py "$out/flavours.v" $design_files -- $cell_files \
    || fail "cannot map the cell flavours"
  model_files="macros/fakeram7_64x256.sv macros/fakeram7_64x28.sv macros/fakeregfile_128x64.sv $cell_files $out/flavours.v"
  source_name="netlists $design_files"
fi
bench_files="tb/four_state_tb.sv"
vector_files="tests/cases/$case_name/meta.hex tests/cases/$case_name/beats.hex tests/cases/$case_name/script.hex"

# check that every file exists
file_count=0
for file in $design_files $model_files $bench_files $vector_files; do
  [ -f "$file" ] || fail "missing file $file"
  file_count=$((file_count + 1))
done
say "$file_count files found, $source_name, case $case_name"

# compile
say "compiling with iverilog -g2012, log in $out/compile.log"
if ! iverilog -g2012 -gsupported-assertions -o "$out/four_state.vvp" -s four_state_tb \
    $design_files $model_files $bench_files > "$out/compile.log" 2>&1; then
  grep -v "constant selects in always_" "$out/compile.log" | head -20
  fail "compile failed"
fi

# Accept only the limitations known to leave the simulation exact
# Icarus skips concurrent assertions (the Verilator bench runs them), widens
# the sensitivity of always_comb to whole vectors, ignores unique and the
# cells' path delays.
unexpected=$(grep -i "sorry" "$out/compile.log" \
  | grep -v -e "concurrent_assertion_item not supported" \
            -e "constant selects in always_\* processes are not fully supported" \
            -e "Case unique/unique0 qualities are ignored" \
            -e "ifnone with an edge-sensitive path is not supported")
if [ -n "$unexpected" ]; then
  echo "$unexpected" | sort -u | head -20
  fail "Icarus reports a limitation that may change the simulation"
fi
skipped=$(cat $design_files | grep -c "assert property")
say "compiled, the $skipped concurrent assertions of the sources are not run"

# simulate
say "simulating $traffic_cycles cycles of traffic, log in $out/run.log"
timeout "$run_limit_s" vvp -n "$out/four_state.vvp" +case="$case_name" +traffic_cycles="$traffic_cycles" \
  | tee "$out/run.log"
status=$?
[ "$status" -eq 124 ] && fail "simulation ran past $run_limit_s s"
[ "$status" -eq 0 ] || fail "simulation exited with status $status"

# judge the log
unknown_lines=$(grep -c "UNKNOWN" "$out/run.log")
summary=$(grep "unknown control values" "$out/run.log")
last_line=$(grep -v "finish called" "$out/run.log" | tail -n 1)
if [ "$unknown_lines" -ne 0 ] || [ -z "$summary" ] || [ "$last_line" != "FOUR-STATE PASS" ]; then
  fail "${summary:-no summary line}, last line '$last_line'"
fi
say "PASS"
