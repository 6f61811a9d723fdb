#!/usr/bin/env bash
# Flush bound and window start checks

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

rtl_root=.
out=build/target_checks
run_limit_s=120

say() {
  echo "target checks: $*"
}

fail() {
  echo "target checks: FAIL: $*"
  exit 1
}

# read the options
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl_root=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: $0 [--rtl ROOT] [--out DIR]"; exit 2 ;;
  esac
done
mkdir -p "$out" || fail "cannot make $out"

# check the tools
for tool in verilator python3 timeout make; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
say "$(verilator --version)"

# The signoff bench may not reach inside the design, so the checks are
# bound into the RTL from a file of their own and built with the bench here.
design_files=$(python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + name for name in json.load(open("design.json"))["files"]))' "$rtl_root") \
  || fail "cannot read the file list of design.json"
bench_files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))') \
  || fail "cannot read the bench of design.json"
model_files="macros/fakeram7_64x256.sv macros/fakeram7_64x28.sv macros/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv"
check_files="tb/target_checks.sv"
for file in $design_files $model_files $bench_files $check_files; do
  [ -f "$file" ] || fail "missing file $file"
done

# build
say "building the bench with $check_files, log in $out/build.log"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module ieper_dec_tb --x-initial unique --x-assign unique -j 4 \
    --Mdir "$out/obj" -o bench $model_files $design_files $bench_files $check_files > "$out/build.log" 2>&1; then
  grep "%Error" "$out/build.log" | head -20
  fail "build failed"
fi

# Confirm that both checks are bound, since a bind to a missing module is silent
for check in u_flush_bound_check u_window_start_check; do
  grep -rqs "$check" "$out/obj"/*.h || fail "$check is not bound into the design"
done

# run every bench run, with the period of the first clock as signoff adds it
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
[ "${#runs[@]}" -gt 0 ] || fail "design.json lists no bench runs"
failures=0
worst=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log="$out/run.$name.log"
  timeout "$run_limit_s" "$out/obj/bench" $plusargs +period_ns="$period_ns" > "$log" 2>&1
  status=$?
  verdict=$(grep -v "^- " "$log" | tail -n 1)
  errors=$(grep -c "%Error\|Assertion failed" "$log")
  flush=$(grep "flush bound:.*the most so far" "$log" | tail -n 1 | sed 's/.*register \([0-9]*\) cycles.*/\1/')
  if [ "$status" -ne 0 ] || [ "$errors" -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
    say "$name failed (status $status), log in $log"
    grep -m 3 "%Error\|check failed" "$log"
    failures=$((failures + 1))
  else
    say "$name passed, slowest timed chunk ${flush:-none} cycles after its grant"
    [ -n "$flush" ] && [ "$flush" -gt "$worst" ] && worst=$flush
  fi
done

# report
[ "$failures" -eq 0 ] || fail "$failures of ${#runs[@]} runs failed"
say "PASS, ${#runs[@]} runs, slowest timed chunk $worst cycles after its grant (limit 6)"
