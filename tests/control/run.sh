#!/bin/bash
# Usage: tests/control/run.sh [sweep|packer]
# Set RTL_DIR to test a modified copy of the control units.
set -u
cd "$(dirname "$0")/../.."

rtl=${RTL_DIR:-rtl}
build=build/control
jobs=2
units=("$@")
if [ ${#units[@]} -eq 0 ]; then
  units=(sweep packer)
fi
mkdir -p "$build/logs"
rm -f "$build"/logs/*.log

passed=0
failed=0

record() {
  local name="$1"
  local status="$2"
  local log="$3"
  local last
  last=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ -n "$last" ] && [ "${last#* passed, }" = "0 failed" ]; then
    printf "PASS %-40s %s\n" "$name" "$last"
    passed=$((passed + 1))
  else
    printf "FAIL %-40s %s\n" "$name" "${last:-no result}"
    grep -m 5 '^FAIL' "$log"
    failed=$((failed + 1))
  fi
}

build_bench() {
  local top="$1"
  local directory="$2"
  shift 2
  mkdir -p "$directory"
  verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module "$top" -Mdir "$directory" -o bench "$@" > "$directory/build.log" 2>&1
}

run_bench() {
  local name="$1"
  local binary="$2"
  shift 2
  local log="$build/logs/$name.log"
  "$binary" "$@" > "$log" 2>&1
  record "$name" $? "$log"
}

for unit in "${units[@]}"; do
  case "$unit" in
    sweep)
      for decoders in 2 1; do
        directory="$build/sweep_d$decoders"
        if ! build_bench tb_sweep_control "$directory" -GDECODERS=$decoders \
            "$rtl/fec_sweep_control.sv" rtl/fec_clock_gate.sv sim/ICGx1_ASAP7_75t_R.sv \
            tests/control/tb_sweep_control.sv; then
          grep -m 10 '%Error' "$directory/build.log"
          echo "FAIL sweep_d$decoders build"
          failed=$((failed + 1))
          continue
        fi
        bench="$directory/bench"
        run_bench "sweep_d${decoders}_steady" "$bench" +seed=1 +blocks=300
        run_bench "sweep_d${decoders}_stalls" "$bench" +seed=2 +blocks=200 +stall_percent=15
        run_bench "sweep_d${decoders}_streams" "$bench" +seed=3 +blocks=200 +first_percent=40 +idle_percent=20
        run_bench "sweep_d${decoders}_tight" "$bench" +seed=4 +blocks=200 +gap_minimum=66 +gap_maximum=68 \
          +stall_percent=2 +idle_percent=0
        # Nothing is sent, so slot_held fills with blocks 0 to 7 and the input drops every later block.
        run_bench "sweep_d${decoders}_window_full" "$bench" +seed=5 +blocks=30 +unsent_from=0 \
          +expect_dropped_from=8
      done
      ;;
    packer)
      for latency in ${LATENCIES:-3 1 2 4}; do
        for decoders in 2 1; do
          directory="$build/packer_d${decoders}_l$latency"
          if ! build_bench tb_packer "$directory" -GDECODERS=$decoders -GREAD_LATENCY=$latency \
              "$rtl/fec_packer.sv" rtl/fec_clock_gate.sv sim/ICGx1_ASAP7_75t_R.sv \
              tests/control/tb_packer.sv; then
            grep -m 10 '%Error' "$directory/build.log"
            echo "FAIL packer_d${decoders}_l$latency build"
            failed=$((failed + 1))
            continue
          fi
          bench="$directory/bench"
          run_bench "packer_d${decoders}_l${latency}_steady" "$bench" +seed=1 +blocks=60
          run_bench "packer_d${decoders}_l${latency}_pairs" "$bench" +seed=2 +blocks=60 +pairs=1
          run_bench "packer_d${decoders}_l${latency}_busy" "$bench" +seed=3 +blocks=40 +pending_percent=30 \
            +refuse_percent=20 +error_percent=20
        done
      done
      ;;
    *)
      echo "unknown unit $unit"
      failed=$((failed + 1))
      ;;
  esac
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
