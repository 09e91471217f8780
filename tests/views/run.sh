#!/bin/bash
# Usage: tests/views/run.sh [VIEWS_FOLDER]
# Reads the hand-off views as an integrator would and compares them with the flat block.
set -u
cd "$(dirname "$0")/../.."
root=$PWD
flow_home=${FLOW_HOME:-/opt/orfs/flow}
views=$(realpath -m "${1:-build/flow/results/asap7/fec_decoder/${FLOW_VARIANT:-base}/views}")
build=${VIEWS_READBACK:-build/views/readback}
mkdir -p "$build"
rm -f "$build"/*.tsv "$build"/*.rpt "$build"/*.log

fail() {
  echo "FAIL: $1"
  echo "0 passed, 1 failed"
  exit 1
}

for file in fec_decoder.gds fec_decoder.lef fec_decoder.v fec_decoder.scan fec_decoder_func.sdc fec_decoder_shift.sdc \
  fec_decoder_SS.lib fec_decoder_FF.lib fec_decoder_SS_min.lib fec_decoder_FF_min.lib fec_decoder_SS.spef fec_decoder_FF.spef; do
  [ -s "$views/$file" ] || fail "no view $views/$file"
done
for tool in openroad sta python3; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done

# LIBRARIES
settings=$(make --no-print-directory -s -f "$flow_home/Makefile" DESIGN_CONFIG="$root/flow/config.mk" \
  WORK_HOME="$root/build/flow" print-SLOW_LIB_FILES print-FAST_LIB_FILES print-TECH_LEF 2>/dev/null)
setting() { echo "$settings" | sed -n "s/^$1: //p"; }
tech_lef=$(setting TECH_LEF)
[ -f "$tech_lef" ] || fail "no technology LEF from the flow's settings"

# SESSIONS
# Each corner is read alone, flat from the netlist and SPEF views, then as a model in a wrapper.
for corner in SS FF; do
  case $corner in
    SS) libraries=$(setting SLOW_LIB_FILES) ;;
    FF) libraries=$(setting FAST_LIB_FILES) ;;
  esac
  [ -n "$libraries" ] || fail "no $corner libraries from the flow's settings"
  start=$SECONDS
  VIEWS_DIR=$views VIEWS_OUT=$build VIEWS_CORNER=$corner VIEWS_STEP=flat VIEWS_LIBRARIES="$libraries" \
    timeout 1200 sta -no_init -no_splash -threads 1 -exit tests/views/views.tcl > "$build/flat_$corner.log" 2>&1 \
    || fail "flat timing at $corner failed, see $build/flat_$corner.log"
  middle=$SECONDS
  VIEWS_DIR=$views VIEWS_OUT=$build VIEWS_CORNER=$corner VIEWS_STEP=block VIEWS_LIBRARIES="$libraries" \
    VIEWS_TECH_LEF=$tech_lef \
    timeout 600 openroad -no_init -no_splash -threads 1 -exit tests/views/views.tcl > "$build/block_$corner.log" 2>&1 \
    || { grep -h "^Error" "$build/block_$corner.log"; fail "the model session at $corner failed, see $build/block_$corner.log"; }
  echo "$corner: flat $((middle - start)) s, model $((SECONDS - middle)) s"
done

# COMPARISON
python3 tests/views/compare.py "$build"
