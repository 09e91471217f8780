#!/bin/bash
# Usage: tests/cell_models.sh FOLDER
# Writes FOLDER/cells.v, the ASAP7 cells of all three flavours as Verilog from their Liberty
# functions, unless it exists. Clock gates and physical cells are left out there.
set -u
models=$1
[ -s "$models/cells.v" ] && exit 0
mkdir -p "$models"
libraries=()
for library in /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{R,L,SL}VT_TT_*.lib*; do
  case "$library" in
    *.gz) zcat "$library" > "$models/$(basename "$library" .gz)" ;;
    *) cp "$library" "$models/" ;;
  esac
  libraries+=("$models/$(basename "$library" .gz)")
done
[ ${#libraries[@]} -gt 0 ] || { echo "no ASAP7 Liberty files"; exit 1; }
TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $models/cells.v.new" \
  > "$models/yosys.log" 2>&1 || { echo "yosys failed, see $models/yosys.log"; exit 1; }
rm -f "${libraries[@]}"
mv "$models/cells.v.new" "$models/cells.v"
