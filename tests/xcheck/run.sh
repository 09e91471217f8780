#!/bin/bash
# Usage: tests/xcheck/run.sh [FILE.sv ...]
#        tests/xcheck/run.sh --netlist DATABASE
# A file given here replaces the RTL file of the same name. DATABASE is a layout database
# (.odb), whose netlist is written here, or a gate netlist (.v).
set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

database=
if [ "${1:-}" = "--netlist" ]; then
  [ $# -eq 2 ] || fail "usage: tests/xcheck/run.sh --netlist DATABASE"
  database=$2
  [ -f "$database" ] || fail "no database $database"
  build=build/xcheck_netlist
else
  build=build/xcheck
fi
mkdir -p "$build"

if [ -z "$database" ]; then
  # RTL SOURCES
  # The package comes first, then the other units, the macro models and the clock gate.
  for replacement in "$@"; do
    [ -f "$replacement" ] || fail "no file $replacement"
  done
  sources=()
  for file in rtl/fec_gf_pkg.sv $(ls rtl/*.sv | grep -v '/fec_gf_pkg.sv$'); do
    for replacement in "$@"; do
      if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
        file=$replacement
      fi
    done
    sources+=("$file")
  done
  sources+=(sim/*.sv)
  defines=()
else
  # NETLIST
  # Bad input, seen to fail: the placed netlist with the reset input of the AND3 that feeds
  # u_packer.group[0] moved to a TIEHI net by sed, so that the bit never resets; tx_sob turns
  # unknown from the first block out.
  case "$database" in
    *.v)
      netlist=$database
      ;;
    *)
      netlist=$build/fec_decoder.v
      rm -f "$netlist"
      XCHECK_DATABASE=$database XCHECK_NETLIST=$netlist \
        timeout 600 openroad -exit -no_init -threads 4 tests/xcheck/netlist.tcl > "$build/netlist.log" 2>&1 \
        || fail "openroad failed, see $build/netlist.log"
      ;;
  esac
  [ -s "$netlist" ] || fail "no netlist $netlist"

  # CELL MODELS
  # Cells come from the Liberty functions of all three flavours. Clock gates, which that
  # leaves out, are copies of one model, and physical cells are empty modules.
  models=$build/models
  tests/cell_models.sh "$models" || fail "no cell models"

  # A flop model takes its input on every rising edge, also on one to an unknown. Such an
  # edge here leaves the flop unknown unless its input equals its state, so that an unknown
  # clock enable shows up behind its gate instead of clocking the flops.
  perl -0pe 's/(always \@\(posedge (\w+)\)\n\s+)(\w+) <= (\w+);/$1$3 <= $2 === 1\x27b1 || $3 === $4 ? $4 : 1\x27bx;/g' \
    "$models/cells.v" > "$build/cells.v"
  [ "$(grep -c "=== 1'b1 ||" "$build/cells.v")" -gt 0 ] || fail "no flop models to edit in $models/cells.v"

  # The R clock gate is always made, since the testbench's cell probes use it.
  cells=$build/other_cells.v
  : > "$cells"
  for cell in $( (echo ICGx1_ASAP7_75t_R; grep -ohE "\b(ICG[A-Za-z0-9]*|TAPCELL|FILLER[a-z0-9]*|DECAP[a-z0-9]*)_ASAP7_75t_(R|L|SL)\b" "$netlist") | sort -u); do
    case "$cell" in
      ICG*) sed "s/ICGx1_ASAP7_75t_R/$cell/" sim/ICGx1_ASAP7_75t_R.sv ;;
      *) echo "module $cell; endmodule" ;;
    esac
  done >> "$cells"
  sources=("$netlist" "$build/cells.v" "$cells" sim/fakeram7_128x64.sv sim/fakeregfile_128x64.sv)
  defines=(-DNETLIST)
fi

# SIMULATION
defines+=(-DBLOCK_FILE='"tests/cases/clean/rx.hex"')
rm -f "$build/xcheck.vvp" "$build/xcheck.log"
iverilog -g2012 -o "$build/xcheck.vvp" -s xcheck_tb "${defines[@]}" \
    tests/xcheck/xcheck_tb.sv "${sources[@]}" > "$build/compile.log" 2>&1 \
  || { grep -m 20 -E "error|sorry" "$build/compile.log"; fail "iverilog failed, see $build/compile.log"; }
timeout 1800 vvp -n "$build/xcheck.vvp" > "$build/xcheck.log" 2>&1
status=$?
grep -vE 'finish called' "$build/xcheck.log"
[ $status -eq 0 ] && grep -qE "^[0-9]+ passed, [0-9]+ failed" "$build/xcheck.log" \
  || fail "the simulation did not finish (exit $status), see $build/xcheck.log"
grep -qE "^[1-9][0-9]* passed, 0 failed" "$build/xcheck.log"
