#!/bin/bash
# Test of scripts/eco_cones.py on the netlists in tests/cases/eco_cones: the output must
# keep the cell that feeds both cones, lose the one that fed only the named register, and
# equal the new netlist (Yosys equiv_simple and equiv_induct over both registers). Three
# bad inputs must make the script fail: a register glob that matches nothing, a start
# netlist without the register, and a line it does not understand.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cases=$root/tests/cases/eco_cones
lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
work=${ECO_CONES_WORK:-$root/build/tests/eco_cones}
rm -rf "$work"
mkdir -p "$work"
failed=0
pass() { echo "PASS $1"; }
fail() { echo "FAIL $1"; failed=$((failed + 1)); }
cones() { python3 "$root/scripts/eco_cones.py" --liberty "$lib/*_SS_*" "$@"; }

if cones --start "$cases/start.v" --new "$cases/new.v" --registers 'u_c.count*' --out "$work/out.v" \
    > "$work/out.log" 2>&1; then
    pass "splice runs"
else
    fail "splice runs: $(tail -1 "$work/out.log")"
fi
if grep -q '^  INVx1_ASAP7_75t_R _5_ ' "$work/out.v" 2>/dev/null && ! grep -q ' _6_ ' "$work/out.v"; then
    pass "shared cell kept, cone-only cell taken out"
else
    fail "shared cell kept, cone-only cell taken out"
fi
equal() {
    yosys -q -p "read_liberty -ignore_miss_dir $lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz; \
        read_liberty -ignore_miss_dir $lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz; \
        read_liberty -ignore_miss_func $lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib; \
        read_verilog $cases/new.v; rename top gold; read_verilog $1; rename top gate; flatten; \
        equiv_make gold gate equiv; hierarchy -top equiv; equiv_simple -seq 2; equiv_induct; \
        equiv_status -assert" > "$2" 2>&1
}
if equal "$work/out.v" "$work/equiv.log"; then
    pass "output equals the new netlist"
else
    fail "output equals the new netlist: $(grep ERROR "$work/equiv.log" | head -1)"
fi
# The equivalence step itself must see a wrong output.
sed 's/\.B(en),/.B(b),/' "$work/out.v" > "$work/wrong.v"
if ! equal "$work/wrong.v" "$work/wrong.log" && grep -q "unproven" "$work/wrong.log"; then
    pass "a wrong output is found unequal"
else
    fail "a wrong output is found unequal"
fi

bad() {
    local label=$1
    shift
    if cones "$@" --out "$work/bad.v" > "$work/bad.log" 2>&1; then
        fail "$label: the script passed"
    elif [ -e "$work/bad.v" ]; then
        fail "$label: the script wrote an output"
    elif grep -q "eco_cones: error:" "$work/bad.log"; then
        pass "$label: $(tail -1 "$work/bad.log")"
    else
        fail "$label: no error message ($(tail -1 "$work/bad.log"))"
    fi
    rm -f "$work/bad.v"
}
bad "glob that matches nothing" --start "$cases/start.v" --new "$cases/new.v" --registers 'u_c.none*'
sed 's/count\[0\]/count[1]/' "$cases/start.v" > "$work/start_renamed.v"
bad "register missing from the start" --start "$work/start_renamed.v" --new "$cases/new.v" --registers 'u_c.count[[]0[]]*'
sed 's/^  wire _4_;/  assign _4_ = _3_;/' "$cases/start.v" > "$work/start_assign.v"
bad "line not understood" --start "$work/start_assign.v" --new "$cases/new.v" --registers 'u_c.count*'

echo "eco_cones: $failed failed"
[ "$failed" -eq 0 ]
