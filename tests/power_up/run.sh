#!/bin/bash
# Usage: tests/power_up/run.sh [FILE.sv ...]
#        tests/power_up/run.sh --netlist NETLIST.v
# A file given here replaces the RTL file of the same name or, failing that, the RTL file
# named after the first module it declares.
set -u
cd "$(dirname "$0")/../.."
power_ups=16

fail() {
  echo "$1"
  echo "0 passed, $power_ups failed"
  exit 1
}

netlist=""
build=build/power_up
if [ "${1:-}" = "--netlist" ]; then
  [ $# -eq 2 ] || fail "usage: tests/power_up/run.sh --netlist NETLIST.v"
  [ -f "$2" ] || fail "no netlist $2"
  netlist=$2
  build=build/power_up/netlist
  shift 2
fi
mkdir -p "$build/logs"
rm -f "$build"/logs/*.log

# REPLACEMENTS
# A replacement that would replace nothing is refused, so that a run never passes on the
# RTL it was meant to leave out.
declare -A replaced
for replacement in "$@"; do
  [ -f "$replacement" ] || fail "no file $replacement"
  target=rtl/$(basename "$replacement")
  if [ ! -f "$target" ]; then
    module=$(sed -n -E 's/^[[:space:]]*module[[:space:]]+([A-Za-z_][A-Za-z0-9_]*).*/\1/p' "$replacement" | head -n 1)
    target=rtl/$module.sv
  fi
  [ -f "$target" ] || fail "$replacement matches no file in rtl/"
  replaced[$target]=$replacement
  echo "$target replaced by $replacement"
done

# SOURCES
# RTL: the package comes first, then the other units, the macro models and the clock gate.
# Netlist: cells come from the Liberty functions of all three flavours. Clock gates, which
# that leaves out, are copies of the one in sim/, and physical cells are empty modules.
sources=()
if [ -z "$netlist" ]; then
  for file in rtl/fec_gf_pkg.sv $(ls rtl/*.sv | grep -v '/fec_gf_pkg.sv$'); do
    sources+=("${replaced[$file]:-$file}")
  done
  run_timeout=30
else
  models=$build/models
  tests/cell_models.sh "$models" || fail "no cell models"
  cells=$build/other_cells.v
  : > "$cells"
  for cell in $(grep -ohE "\b(ICG[A-Za-z0-9]*|TAPCELL|FILLER[a-z0-9]*|DECAP[a-z0-9]*)_ASAP7_75t_(R|L|SL)\b" "$netlist" | sort -u); do
    case "$cell" in
      ICGx1_ASAP7_75t_R) ;;
      ICG*) sed "s/ICGx1_ASAP7_75t_R/$cell/" sim/ICGx1_ASAP7_75t_R.sv ;;
      *) echo "module $cell; endmodule" ;;
    esac
  done >> "$cells"
  sources+=("$netlist" "$models/cells.v" "$cells")
  run_timeout=120
fi
sources+=(sim/*.sv)

# BUILD
# Every variable without an initializer, flops and macro contents alike, takes a value
# from the run's seed, so each run powers up in its own state.
rm -rf "$build/obj_dir"
timeout 3600 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --timescale 1ns/1ps --x-assign unique --x-initial unique \
  --top-module power_up_tb -Mdir "$build/obj_dir" -o power_up_tb \
  tests/power_up/power_up_tb.sv "${sources[@]}" > "$build/compile.log" 2>&1 \
  || { grep -m 20 "%Error" "$build/compile.log"; fail "verilator failed, see $build/compile.log"; }
[ -x "$build/obj_dir/power_up_tb" ] || fail "no binary in $build/obj_dir"

# POWER-UPS
# The clk edge offset before the hclk edge steps from 100 ps to 800 ps, rounded.
passed=0
failed=0
for seed in $(seq 1 $power_ups); do
  offset=$(( 100 + (1400 * (seed - 1) + 15) / 30 ))
  log=$build/logs/seed_$seed.log
  timeout $run_timeout "$build/obj_dir/power_up_tb" +verilator+rand+reset+2 +verilator+seed+$seed \
    +offset_ps=$offset > "$log" 2>&1
  status=$?
  verdict=$(grep -m 1 -E "^POWER-UP (PASS|FAIL) seed" "$log")
  if [ $status -eq 0 ] && [ "$verdict" = "POWER-UP PASS seed $seed offset $offset ps" ] \
     && ! grep -q -E "POWER-UP FAIL|%Error" "$log"; then
    echo "PASS seed $seed offset $offset ps"
    passed=$((passed + 1))
  else
    reason=$(grep -E "^POWER-UP FAIL|%Error" "$log" | grep -v "FAIL seed" | sed 's/^POWER-UP FAIL //' | paste -s -d ';' | sed 's/;/; /g')
    [ $status -eq 124 ] && reason="timed out after $run_timeout s"
    [ -n "$reason" ] || reason="exit $status without a verdict"
    echo "FAIL seed $seed offset $offset ps: $reason ($log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -eq $power_ups ]
