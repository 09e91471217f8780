#!/bin/bash
# Usage: tests/scan/run.sh [--stitch] DATABASE [CHAIN_FILE]
# DATABASE is a placed .odb (stitched here first with --stitch) or a scan netlist (.v).
set -u
cd "$(dirname "$0")/../.."
root=$PWD
build=build/scan/sim
mkdir -p "$build"

fail() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

stitch=0
if [ "${1:-}" = "--stitch" ]; then
  stitch=1
  shift
fi
[ $# -ge 1 ] || fail "usage: tests/scan/run.sh [--stitch] DATABASE [CHAIN_FILE]"
[ -f "$1" ] || fail "no database $1"
database=$1
chains=${2:-$(dirname "$database")/scan_chains.txt}

# NETLIST
case "$database" in
  *.v)
    netlist=$database
    ;;
  *)
    if [ $stitch -eq 1 ]; then
      chains=$build/scan_chains.txt
    fi
    SCAN_DATABASE=$database SCAN_STITCH=$stitch RESULTS_DIR=$build FEC_ROOT=$root \
      openroad -exit -no_init -threads 4 tests/scan/netlist.tcl > "$build/netlist.log" 2>&1 \
      || fail "openroad failed, see $build/netlist.log"
    grep "scan_stitch:" "$build/netlist.log"
    netlist=$build/scan_netlist.v
    ;;
esac
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$chains" ] || fail "no chain file $chains"

# CELL MODELS
# Cells come from the Liberty functions of all three flavours. Clock gates, which that leaves
# out, are copies of one model, and physical cells are empty modules.
models=$build/models
tests/cell_models.sh "$models" || fail "no cell models"
cells=$build/other_cells.v
: > "$cells"
for cell in $(grep -ohE "\b(ICG[A-Za-z0-9]*|TAPCELL|FILLER[a-z0-9]*|DECAP[a-z0-9]*)_ASAP7_75t_(R|L|SL)\b" "$netlist" | sort -u); do
  case "$cell" in
    ICG*) sed "s/ICGx1_ASAP7_75t_R/$cell/" sim/ICGx1_ASAP7_75t_R.sv ;;
    *) echo "module $cell; endmodule" ;;
  esac
done >> "$cells"

# SIMULATION
python3 tests/scan/chain_checks.py "$chains" "$build/chain_checks.svh" || fail "bad chain file $chains"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module scan_tb -Mdir "$build/obj_dir" -o scan_tb -I"$build" \
  tests/scan/scan_tb.sv "$netlist" "$models/cells.v" "$cells" sim/*.sv > "$build/compile.log" 2>&1 \
  || { grep -m 20 "%Error" "$build/compile.log"; fail "verilator failed, see $build/compile.log"; }
timeout 1800 "$build/obj_dir/scan_tb" > "$build/scan.log" 2>&1
grep -qE "^[0-9]+ passed, [0-9]+ failed" "$build/scan.log" || { tail -20 "$build/scan.log"; fail "the simulation did not finish"; }
grep -E "FAIL|position|passed" "$build/scan.log" | head -60
grep -qE "^[1-9][0-9]* passed, 0 failed" "$build/scan.log"
