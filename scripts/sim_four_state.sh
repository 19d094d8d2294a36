#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:?output folder}
shift
mkdir -p "$out"
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
    echo "FAIL four_state: $*"
    exit 1
}

# SOURCES
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ ${#files[@]} -gt 0 ] || fail "design.json lists no RTL files"
for swap in "$@"; do
    original=${swap%%=*}
    replacement=${swap#*=}
    found=0
    for index in "${!files[@]}"; do
        if [ "${files[$index]}" = "$original" ]; then
            files[$index]=$replacement
            found=1
        fi
    done
    [ $found -eq 1 ] || fail "$original is not in design.json"
done

# The clock gate is the kit's own cell model. Its latch primitive lies in the
# INVBUF file.
cells=("$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v")
for path in "${files[@]}" tb/macros/*.sv tests/four_state/four_state_tb.sv "${cells[@]}"; do
    [ -f "$path" ] || fail "missing source $path"
done

# BUILD AND RUN
iverilog -g2012 -gno-specify -s four_state_tb -o "$out/four_state.vvp" \
    "${files[@]}" tb/macros/*.sv "${cells[@]}" tests/four_state/four_state_tb.sv \
    > "$out/build.log" 2>&1 || fail "Icarus build failed, see $out/build.log"
vvp -n "$out/four_state.vvp" > "$out/run.log" 2>&1
verdict=$(grep -E '^(PASS|FAIL) four_state' "$out/run.log" | tail -n 1)
[ -n "$verdict" ] || fail "no verdict in $out/run.log"
echo "$verdict"
[[ $verdict == PASS* ]]
