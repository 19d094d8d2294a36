#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

folder=${1:?folder with netlist.v and chains.args}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
    echo "FAIL scan_shift: $*"
    exit 1
}

[ -f "$folder/netlist.v" ] || fail "no netlist in $folder"
[ -f "$folder/chains.args" ] || fail "no chain table in $folder"
cells=("$kit"/asap7sc7p5t_*_RVT_*.v)
[ -f "${cells[0]}" ] || fail "no cell models in $kit"

# SIMULATION COPY
# The kit has RVT models only. The other flavours have the same function, so
# the copy takes the RVT names. Every flop output also gets 10 ps, so that a
# flop behind more clock buffers than its chain neighbour still samples the
# old value in this zero-delay simulation.
{
    echo '`timescale 1ns/1ps'
    sed -E 's/_ASAP7_75t_(SL|L)([ (])/_ASAP7_75t_R\2/' "$folder/netlist.v" | awk '
        match($0, /\.QN\([^)]*\)/) && RLENGTH > 5 {
            name = substr($0, RSTART + 4, RLENGTH - 5)
            raw = name
            sub(/^\\/, "", raw)
            sub(/ +$/, "", raw)
            raw = "\\" raw "__undelayed "
            $0 = substr($0, 1, RSTART + 3) raw substr($0, RSTART + RLENGTH - 1)
            delayed[++count] = " assign #0.01 " name " = " raw ";"
        }
        /^endmodule/ { for (line = 1; line <= count; line++) print delayed[line] }
        { print }'
} > "$folder/netlist_sim.v"

# BUILD AND RUN
iverilog -g2012 -gno-specify -s scan_shift_tb -o "$folder/scan_shift.vvp" \
    tests/scan/scan_shift_tb.sv "$folder/netlist_sim.v" tb/macros/*.sv "${cells[@]}" \
    > "$folder/build.log" 2>&1 || fail "Icarus build failed, see $folder/build.log"
read -ra plusargs < <(tr '\n' ' ' < "$folder/chains.args")
vvp -n "$folder/scan_shift.vvp" "${plusargs[@]}" > "$folder/run.log" 2>&1
grep '^chain ' "$folder/run.log"
verdict=$(grep -E '^(PASS|FAIL) scan_shift' "$folder/run.log" | tail -n 1)
[ -n "$verdict" ] || fail "no verdict in $folder/run.log"
echo "$verdict"
[[ $verdict == PASS* ]]
