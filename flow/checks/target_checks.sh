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
logs_only=0
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl_root=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --logs-only) logs_only=1; shift ;;
    *) echo "usage: $0 [--rtl ROOT] [--out DIR] [--logs-only]"; exit 2 ;;
  esac
done
mkdir -p "$out" || fail "cannot make $out"

# check the tools
for tool in verilator python3 timeout make awk; do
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

# Read the lane count, since every lane reports its own window figures
lanes=$(sed -n 's/^ *localparam int LANES = \([0-9]*\);.*/\1/p' "$rtl_root/rtl/ieper_dec_pkg.sv")
[ -n "$lanes" ] || fail "cannot read LANES from $rtl_root/rtl/ieper_dec_pkg.sv"
kinds="string packed_varint packed_fixed32 packed_fixed64 skip empty"

# build
if [ "$logs_only" -eq 1 ]; then
  say "reading the run logs in $out without a build"
else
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
fi

# Sum the window figures of one run log into the totals file
# A run must give exactly one line per lane for every kind, for the field
# windows and for an unresolved wait. A missing, repeated or malformed line
# fails the run rather than counting as zero.
window_figures() {
  awk -v lanes="$lanes" -v kinds="$kinds" -v totals="$2" '
    BEGIN {
      count = split(kinds, names, " ")
      for (index_ = 1; index_ <= count; index_++) {
        known[names[index_]] = 1
      }
      while ((getline line < totals) > 0) {
        split(line, field, " ")
        if (field[1] == "windows") {
          windows += field[2]
        } else if (field[1] == "unresolved") {
          unresolved += field[2]
        } else {
          fields[field[1]] += field[2]; extra[field[1]] += field[3]; late[field[1]] += field[5]
          if (field[4] + 0 > worst[field[1]] + 0) worst[field[1]] = field[4]
        }
      }
      close(totals)
    }
    /^window start: / && !/^window start: window at / {
      if ($0 ~ /^window start: field windows=[0-9]+ in [^ ]+$/) {
        split($4, pair, "="); windows += pair[2]; seen["windows " $6]++
      } else if ($0 ~ /^window start: wait [a-z_0-9]+ fields=[0-9]+ late=[0-9]+ extra_total=[0-9]+ extra_mean=[0-9]+\.[0-9][0-9] extra_max=[0-9]+ in [^ ]+$/ && ($4 in known)) {
        split($5, pair, "="); run_fields = pair[2]
        split($6, pair, "="); run_late = pair[2]
        split($7, pair, "="); run_extra = pair[2]
        split($8, pair, "="); run_mean = pair[2]
        split($9, pair, "="); run_worst = pair[2]
        if (run_late + 0 > run_fields + 0 || run_worst + 0 > run_extra + 0 || (run_fields > 0 && (run_mean - run_extra / run_fields > 0.006 || run_extra / run_fields - run_mean > 0.006))) {
          print "inconsistent line: " $0; bad++
        }
        fields[$4] += run_fields; late[$4] += run_late; extra[$4] += run_extra
        if (run_worst + 0 > worst[$4] + 0) worst[$4] = run_worst
        seen[$4 " " $11]++
      } else if ($0 ~ /^window start: wait unresolved=[01] extra=[0-9]+ in [^ ]+$/) {
        split($4, pair, "="); unresolved += pair[2]; seen["unresolved " $7]++
      } else {
        print "unparsed line: " $0; bad++
      }
    }
    END {
      for (key in seen) {
        split(key, part, " "); instances[part[2]] = 1
        if (seen[key] != 1) { print "repeated line: " key; bad++ }
      }
      instance_count = 0
      for (instance in instances) instance_count++
      if (instance_count != lanes) { print "window figures from " instance_count " lanes, expected " lanes; bad++ }
      for (instance in instances) {
        if (!(("windows " instance) in seen)) { print "no field window line from " instance; bad++ }
        if (!(("unresolved " instance) in seen)) { print "no unresolved line from " instance; bad++ }
        for (index_ = 1; index_ <= count; index_++) {
          if (!((names[index_] " " instance) in seen)) { print "no " names[index_] " line from " instance; bad++ }
        }
      }
      if (bad > 0) exit 1
      for (index_ = 1; index_ <= count; index_++) {
        name = names[index_]
        printf "%s %d %d %d %d\n", name, fields[name], extra[name], worst[name], late[name] > (totals ".new")
      }
      printf "windows %d 0 0 0\nunresolved %d 0 0 0\n", windows, unresolved > (totals ".new")
    }' "$1" || return 1
  mv "$2.new" "$2"
}

# run every bench run, with the period of the first clock as signoff adds it
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
[ "${#runs[@]}" -gt 0 ] || fail "design.json lists no bench runs"
totals="$out/window_totals"
: > "$totals"
failures=0
window_failures=0
window_late=0
worst=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log="$out/run.$name.log"
  if [ "$logs_only" -eq 1 ]; then
    [ -f "$log" ] || { say "$name has no log in $out"; failures=$((failures + 1)); window_failures=$((window_failures + 1)); continue; }
    status=$(sed -n 's/^status //p' "$log.status" 2>/dev/null)
    status=${status:-1}
  else
    timeout "$run_limit_s" "$out/obj/bench" $plusargs +period_ns="$period_ns" > "$log" 2>&1
    status=$?
    echo "status $status" > "$log.status"
  fi
  verdict=$(grep -v "^- \|^window start: [fw]" "$log" | tail -n 1)
  errors=$(grep -c "%Error\|Assertion failed" "$log")
  window_errors=$(grep -c "window start: window at" "$log")
  flush=$(grep "flush bound:.*the most so far" "$log" | tail -n 1 | sed 's/.*register \([0-9]*\) cycles.*/\1/')
  if [ "$status" -ne 0 ] || [ "$errors" -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
    say "$name failed (status $status), log in $log"
    grep -m 3 "%Error\|check failed" "$log"
    failures=$((failures + 1))
  else
    say "$name passed, slowest timed chunk ${flush:-none} cycles after its grant"
    [ -n "$flush" ] && [ "$flush" -gt "$worst" ] && worst=$flush
  fi
  : > "$out/window_run"
  if figures=$(window_figures "$log" "$out/window_run"); then
    window_figures "$log" "$totals" > /dev/null || window_failures=$((window_failures + 1))
    say "$name window start: $(awk '$1 != "windows" && $1 != "unresolved" { fields += $2; if ($4 > most) most = $4 } END { printf "%d length-delimited fields, at most %d extra cycles", fields, most }' "$out/window_run")"
  else
    say "$name window start figures unreadable, log in $log"
    echo "$figures" | head -5
    window_failures=$((window_failures + 1))
  fi
  if [ "$window_errors" -ne 0 ]; then
    say "$name window start: $window_errors field windows not resolved in one cycle"
    window_late=$((window_late + window_errors))
  fi
done

# Print the wait of length-delimited fields by kind
say "window start over ${#runs[@]} runs, cycles that a length-delimited field waits beyond the one allowed:"
printf 'target checks:   %-16s %8s %8s %8s %8s %8s\n' kind fields late extra mean largest
awk '$1 != "windows" && $1 != "unresolved" {
       printf "target checks:   %-16s %8d %8d %8d %8.2f %8d\n", $1, $2, $5, $3, ($2 > 0 ? $3 / $2 : 0), $4
       fields += $2; late += $5; extra += $3; if ($4 > most) most = $4
     }
     $1 == "windows" { windows = $2 }
     $1 == "unresolved" { unresolved = $2 }
     END {
       printf "target checks:   %-16s %8d %8d %8d %8.2f %8d\n", "all", fields, late, extra, (fields > 0 ? extra / fields : 0), most
       printf "target checks: %d field windows resolved in one cycle, %d waits unresolved at the end of a run\n", windows, unresolved
     }' "$totals"

# Judge the flush bound
failed=""
if [ "$failures" -eq 0 ]; then
  say "flush bound PASS, ${#runs[@]} runs, slowest timed chunk $worst cycles after its grant (limit 6)"
else
  say "flush bound FAIL, $failures of ${#runs[@]} runs failed"
  failed="flush bound ($failures of ${#runs[@]} runs failed)"
fi

# Judge the window start
# Every length-delimited field must resolve the next window start in one
# cycle as well, and a wait still open when a run ends never resolved it.
window_miss=$(awk '$1 != "windows" && $1 != "unresolved" { fields += $2; late += $5; extra += $3; if ($4 > most) most = $4 }
                   $1 == "unresolved" { open = $2 }
                   END {
                     if (late + open > 0) {
                       printf "%d of %d length-delimited fields took more than one cycle, up to %d extra cycles, %d in all (mean %.2f)", late, fields, most, extra, (fields > 0 ? extra / fields : 0)
                       if (open > 0) printf ", %d waits unresolved at the end of a run", open
                     }
                   }' "$totals")
window_faults=""
[ "$window_failures" -eq 0 ] || window_faults="figures missing or unreadable in $window_failures of ${#runs[@]} runs"
[ -s "$totals" ] || window_faults="${window_faults:+$window_faults, }no figures"
[ "$window_late" -eq 0 ] || window_faults="${window_faults:+$window_faults, }$window_late field windows late"
[ -z "$window_miss" ] || window_faults="${window_faults:+$window_faults, }$window_miss"
if [ -n "$window_faults" ]; then
  say "window start FAIL, $window_faults"
  failed="${failed:+$failed and }window start in one cycle ($window_faults)"
else
  say "window start PASS, every window start resolved in one cycle over ${#runs[@]} runs"
fi

# report
[ -z "$failed" ] || fail "$failed"
say "PASS, ${#runs[@]} runs, flush bound and window start met"
