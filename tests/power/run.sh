#!/bin/bash
# Usage: tests/power/run.sh DATABASE [SPEF]
# DATABASE is the routed .odb and SPEF its parasitics. Without SPEF the wires are estimated from placement.
set -u
cd "$(dirname "$0")/../.."
build=build/power
mkdir -p "$build"

fail() {
  echo "FAIL: $1"
  echo "0 passed, 1 failed"
  exit 1
}

[ $# -ge 1 ] && [ $# -le 2 ] || fail "usage: tests/power/run.sh DATABASE [SPEF]"
[ -f "$1" ] || fail "no database $1"
database=$(realpath "$1")
spef=""
if [ $# -eq 2 ]; then
  [ -f "$2" ] || fail "no parasitics $2"
  spef=$(realpath "$2")
fi
for tool in openroad verilator yosys timeout awk; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done

# NETLIST
POWER_STEP=netlist POWER_DATABASE=$database POWER_RESULTS=$build \
  timeout 900 openroad -exit -no_init -threads 4 tests/power/power.tcl > "$build/netlist.log" 2>&1 \
  || fail "openroad could not write the netlist, see $build/netlist.log"
netlist=$build/netlist.v
[ -s "$netlist" ] || fail "no netlist $netlist"

# CELL MODELS
# Cells come from the Liberty functions of all three flavours. Clock gates, which that leaves
# out, are copies of one model.
models=$build/models
tests/cell_models.sh "$models" || fail "no cell models"
other_cells=$build/other_cells.v
for cell in $(grep -ohE "\bICG[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)\b" "$netlist" | sort -u); do
  sed "s/ICGx1_ASAP7_75t_R/$cell/" sim/ICGx1_ASAP7_75t_R.sv
done > "$other_cells"

# SIMULATION BUILD
# Netlist names mostly begin with an underscore, which Verilator leaves out of traces by default.
# The build is kept while its inputs are unchanged, because it takes several minutes.
sources=(tests/power/power_top.sv tb/fec_decoder_tb.sv "$netlist" "$models/cells.v" "$other_cells" sim/*.sv)
options=(--binary --timing --trace-saif --trace-underscore -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN
  --timescale 1ns/1ps --top-module power_top -Mdir "$build/obj_dir" -o power_top)
stamp=$( (echo "${options[*]}"; cat "${sources[@]}") | md5sum | cut -d' ' -f1)
if [ "$(cat "$build/obj_dir/stamp" 2>/dev/null)" != "$stamp" ]; then
  rm -rf "$build/obj_dir"
  timeout 3600 verilator "${options[@]}" "${sources[@]}" > "$build/compile.log" 2>&1 \
    || { grep -m 20 "%Error" "$build/compile.log"; fail "verilator failed, see $build/compile.log"; }
  echo "$stamp" > "$build/obj_dir/stamp"
fi

# ACTIVITY
# Each test runs twice, once ending at the start of its window and once at the end. The window's
# activity is the difference of the two SAIF files, which are cumulative from time zero.
run_edge() {
  local test=$1
  local edge=$2
  timeout 1800 "$build/obj_dir/power_top" +test="$test" +power_stop="$edge" \
    +power_saif="$build/${test}_$edge.saif" > "$build/${test}_$edge.log" 2>&1
}
pids=()
for test in workload idle; do
  for edge in start end; do
    rm -f "$build/${test}_$edge.saif"
    run_edge "$test" "$edge" &
    pids+=($!)
  done
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
[ $status -eq 0 ] || fail "a simulation failed or timed out, see $build/*_start.log and $build/*_end.log"

for test in workload idle; do
  for edge in start end; do
    log=$build/${test}_$edge.log
    grep -q "^POWER WINDOW $edge " "$log" || fail "the $test run did not reach the window $edge, see $log"
    ! grep -qE "BENCH FAIL|%Error" "$log" || fail "the testbench failed in the $test run, see $log"
    [ -s "$build/${test}_$edge.saif" ] || fail "no activity from the $test run"
  done
  # Both runs must find the same window start.
  [ "$(grep "^POWER WINDOW start" "$build/${test}_start.log")" = "$(grep "^POWER WINDOW start" "$build/${test}_end.log")" ] \
    || fail "the two $test runs disagree on the window start"
  grep -h "^POWER WINDOW" "$build/${test}_end.log" | sed "s/^POWER WINDOW/$test window/"
  cycles=$(grep -h "^POWER WINDOW" "$build/${test}_end.log" | awk '{ cycle[$3] = $5 } END { print cycle["end"] - cycle["start"] }')
  [ "$cycles" -ge 148 ] || fail "the $test window spans $cycles cycles, fewer than two block periods"
done

# The two files hold the same lines in the same order, so counts and durations are subtracted line by line.
window_saif() {
  awk '
    NR == FNR { before[FNR] = $0; count = FNR; next }
    {
      line = $0
      if (line ~ /\(DURATION [0-9]+\)/) {
        split(before[FNR], old, /[() ]+/)
        split(line, new, /[() ]+/)
        sub(/[0-9]+/, new[3] - old[3], line)
      } else if (line ~ /\(T0 /) {
        old_text = before[FNR]
        name = line; sub(/ \(T0 .*/, "", name)
        if (substr(old_text, 1, length(name)) != name) { bad = 1; exit }
        out = name
        for (field = 1; field <= 6; field++) {
          match(old_text, /\((T0|T1|TZ|TX|TB|TC) [0-9]+\)/)
          old_item = substr(old_text, RSTART + 1, RLENGTH - 2)
          old_text = substr(old_text, RSTART + RLENGTH)
          match(line, /\((T0|T1|TZ|TX|TB|TC) [0-9]+\)/)
          new_item = substr(line, RSTART + 1, RLENGTH - 2)
          line = substr(line, RSTART + RLENGTH)
          split(old_item, old_pair, " ")
          split(new_item, new_pair, " ")
          if (old_pair[1] != new_pair[1] || new_pair[2] < old_pair[2]) { bad = 1; exit }
          out = out " (" new_pair[1] " " (new_pair[2] - old_pair[2]) ")"
        }
        line = out ")"
      } else if (line != before[FNR]) {
        bad = 1
        exit
      }
      print line
    }
    END { if (bad || FNR != count) exit 1 }
  ' "$1" "$2"
}
for test in workload idle; do
  window_saif "$build/${test}_start.saif" "$build/${test}_end.saif" > "$build/$test.saif" \
    || fail "the $test activity files do not match, so no window can be taken"
  grep -qE "\(TC [1-9]" "$build/$test.saif" || fail "the $test window holds no activity"
done

# POWER
pids=()
for test in workload idle; do
  POWER_STEP=power POWER_DATABASE=$database POWER_SPEF=$spef POWER_RESULTS=$build POWER_NAME=$test \
    POWER_SAIF=$build/$test.saif POWER_SCOPE=power_top/bench/dut \
    timeout 1800 openroad -exit -no_init -threads 2 tests/power/power.tcl > "$build/${test}_power.log" 2>&1 &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
grep -h -E "^(note|parasitics):" "$build/workload_power.log"
grep -h -E "^(annotated:|workload |idle )" "$build/workload_power.log" "$build/idle_power.log"
[ $status -eq 0 ] || { grep -h -E "^(Error|\[ERROR)" "$build"/*_power.log; fail "power analysis failed, see $build/*_power.log"; }

# CHECK
figure() {
  grep -h "^$1 standard cells:" "$build/$1_power.log" | sed -nE 's/.* total ([0-9.]+) mW$/\1/p'
}
workload=$(figure workload)
idle=$(figure idle)
[ -n "$workload" ] && [ -n "$idle" ] || fail "no standard-cell total in the power reports"
awk -v workload="$workload" -v idle="$idle" -v limit=15 'BEGIN {
  if (workload <= 0) {
    print "FAIL: the workload draws no standard-cell power"
    print "0 passed, 1 failed"
    exit 1
  }
  ratio = 100 * idle / workload
  verdict = (ratio <= limit) ? "PASS" : "FAIL"
  printf "%s: idle %.4f mW is %.2f%% of workload %.4f mW (limit %d%%)\n", verdict, idle, ratio, workload, limit
  printf "%d passed, %d failed\n", verdict == "PASS", verdict != "PASS"
  exit verdict != "PASS"
}'
