#!/bin/bash
# Usage: tests/overrun/run.sh    (RTL=FOLDER tests/overrun/run.sh for RTL other than rtl/)
set -u
cd "$(dirname "$0")/../.."
rtl=${RTL:-rtl}
run_timeout=300
passed=0
failed=0

report() {
  if [ "$1" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  printf "%s %-11s %6.1f s  %s\n" "$1" "$2" "$3" "$4"
}

seconds_since() {
  echo "$(date +%s.%N) - $1" | bc
}

for decoders in 1 2; do
  build=build/overrun
  if [ "$decoders" != 1 ]; then
    build=build/overrun_d$decoders
  fi
  trace=$build/overrun.trace
  mkdir -p "$build"
  rm -f "$build"/*.log "$trace" "$build/obj_dir/overrun_tb"

  # SOURCES
  # The bench is the top level, where -G cannot reach the design, so the top's default is changed in a copy.
  problem=""
  sources=("$rtl"/*_pkg.sv)
  for file in "$rtl"/*.sv; do
    case "$file" in
      *_pkg.sv) ;;
      */fec_decoder.sv)
        if [ "$decoders" = 1 ]; then
          sources+=("$file")
        else
          sed -E "s/(parameter +(int +)?DECODERS *= *)1/\1$decoders/" "$file" > "$build/fec_decoder.sv"
          cmp -s "$file" "$build/fec_decoder.sv" && problem="cannot set DECODERS in $file"
          sources+=("$build/fec_decoder.sv")
        fi
        ;;
      *) sources+=("$file") ;;
    esac
  done
  [ -f "$rtl/fec_decoder.sv" ] || problem="no $rtl/fec_decoder.sv"

  # BUILD
  start=$(date +%s.%N)
  if [ -z "$problem" ]; then
    timeout 1200 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module overrun_tb -Mdir "$build/obj_dir" -o overrun_tb \
      tests/overrun/overrun_tb.sv "${sources[@]}" sim/*.sv > "$build/build.log" 2>&1
    status=$?
    if [ $status -ne 0 ] || [ ! -x "$build/obj_dir/overrun_tb" ]; then
      problem="build failed (exit $status), see $build/build.log: $(grep -m 1 '%Error' "$build/build.log")"
    fi
  fi
  if [ -n "$problem" ]; then
    report FAIL "overrun d$decoders" "$(seconds_since "$start")" "$problem"
    report FAIL "replay d$decoders" 0 "no trace"
    continue
  fi

  # RUN
  log=$build/run.log
  start=$(date +%s.%N)
  timeout $run_timeout "$build/obj_dir/overrun_tb" +decoders=$decoders +trace="$trace" > "$log" 2>&1
  status=$?
  seconds=$(seconds_since "$start")
  # Verilator's own report lines start with "- " and follow the bench's last line.
  last=$(grep -v -E '^- ' "$log" | tail -n 1)
  summary=$(grep -m 1 '^SUMMARY ' "$log" | sed 's/^SUMMARY //')
  if [ $status -eq 0 ] && [ "$last" = "OVERRUN PASS" ] && [ -n "$summary" ] && [ -s "$trace" ] \
     && ! grep -q -E 'OVERRUN FAIL|%Error|Assertion failed' "$log"; then
    report PASS "overrun d$decoders" "$seconds" "$summary"
  else
    reason=$(grep -E '^OVERRUN FAIL|%Error' "$log" | head -n 12 | sed 's/^OVERRUN FAIL //' | paste -s -d ';' | sed 's/;/; /g')
    [ $status -eq 124 ] && reason="timed out after $run_timeout s"
    [ -n "$reason" ] || [ -n "$summary" ] || reason="no summary"
    [ -n "$reason" ] || [ -s "$trace" ] || reason="no trace"
    [ -n "$reason" ] || reason="exit $status without a verdict"
    report FAIL "overrun d$decoders" "$seconds" "$reason ($log)"
  fi

  # REPLAY
  # The drops depend on the design's timing, so the model replays the trace with them.
  log=$build/replay.log
  start=$(date +%s.%N)
  if [ -s "$trace" ]; then
    timeout $run_timeout python3 -m model.replay "$trace" > "$log" 2>&1
    status=$?
  else
    echo "REPLAY FAIL no trace $trace" > "$log"
    status=1
  fi
  seconds=$(seconds_since "$start")
  if [ $status -eq 0 ] && [ "$(tail -n 1 "$log")" = "REPLAY PASS" ]; then
    report PASS "replay d$decoders" "$seconds" "$(grep -m 1 '^model:' "$log")"
  else
    reason=$(grep -m 1 -E 'REPLAY FAIL|Error' "$log" || tail -n 1 "$log")
    [ $status -eq 124 ] && reason="timed out after $run_timeout s"
    report FAIL "replay d$decoders" "$seconds" "$reason ($log)"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -eq 4 ]
