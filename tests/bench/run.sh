#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

decoders=${DECODERS:-1}
jobs=2
runs=(
  "+test=workload"
  "+test=clean"
  "+test=burst"
  "+test=framing"
  "+test=stalls"
  "+test=core_reset"
  "+test=fabric_reset"
  "+test=idle"
  "+test=registers"
  "+test=directed"
)
if [ $# -gt 0 ]; then
  runs=()
  for name in "$@"; do
    runs+=("+test=$name")
  done
fi

build=build/bench
extra=""
if [ "$decoders" != 1 ]; then
  build=build/bench_d$decoders
  extra="+decoders=$decoders"
fi
mkdir -p "$build/logs"
rm -f "$build"/logs/*.log "$build/summary.txt"

# packages first, then the other units
sources=(rtl/*_pkg.sv)
for file in rtl/*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    *) sources+=("$file") ;;
  esac
done

# The bench is the top level, where -G cannot reach the design, so the top's default is changed in a copy.
if [ "$decoders" != 1 ]; then
  sed -E "s/(parameter +(int +)?DECODERS *= *)1/\1$decoders/" rtl/fec_decoder.sv > "$build/fec_decoder.sv"
  if cmp -s rtl/fec_decoder.sv "$build/fec_decoder.sv"; then
    echo "cannot set DECODERS in rtl/fec_decoder.sv"
    echo "0 passed, ${#runs[@]} failed (build)"
    exit 1
  fi
  for index in "${!sources[@]}"; do
    if [ "${sources[$index]}" = rtl/fec_decoder.sv ]; then
      sources[$index]="$build/fec_decoder.sv"
    fi
  done
fi
sources+=(sim/*.sv tb/fec_decoder_tb.sv)

verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module fec_decoder_tb -Mdir "$build/obj_dir" -o fec_decoder_tb \
  "${sources[@]}" > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 20 -E "%Error" "$build/build.log"
  echo "0 passed, ${#runs[@]} failed (build)"
  exit 1
fi

run_one() {
  local plusargs="$1"
  local name
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
  local log="$BUILD/logs/$name.log"
  local start
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$BUILD/obj_dir/fec_decoder_tb" $plusargs $EXTRA +period_ns=0.889 > "$log" 2>&1
  local status=$?
  local seconds
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator's own report lines start with "- " and follow the bench's last line.
  local last
  last=$(grep -v -E '^- ' "$log" | tail -n 1)
  local figure
  figure=$(grep -m 1 '^FIGURE payload_gbps' "$log")
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
     && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed|\$error' "$log"; then
    printf "PASS %-24s %6.1f s  %s\n" "$name" "$seconds" "$figure"
  else
    printf "FAIL %-24s %6.1f s  %s\n" "$name" "$seconds" "$(grep -m 1 -E 'BENCH FAIL|%Error' "$log")"
  fi
}
export -f run_one
export BUILD="$build"
export EXTRA="$extra"

printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -I {} bash -c 'run_one "$@"' _ {} > "$build/summary.txt"
cat "$build/summary.txt"
passed=$(grep -c '^PASS' "$build/summary.txt")
failed=$(grep -c '^FAIL' "$build/summary.txt")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
