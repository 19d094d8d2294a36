#!/bin/bash
# Runs the control unit tests with Icarus Verilog from the project root.
set -euo pipefail

out=build/unit_control
mkdir -p "$out"
cell_models="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
failed=0

run() {
  local name=$1
  shift
  if ! vvp -n "$out/$name.vvp" "$@" > "$out/$name.log" 2>&1; then
    failed=1
  fi
  tail -n 3 "$out/$name.log"
  if ! grep -q "^PASS " "$out/$name.log" || grep -q "FAIL\|ERROR" "$out/$name.log"; then
    echo "FAIL $name $*"
    failed=1
  fi
}

# CONFIGURATION CROSSING
iverilog -g2012 -o "$out/control_config_sync.vvp" tests/unit/control_config_sync_tb.sv \
  rtl/ifs_sync.sv rtl/ifs_reset_sync.sv rtl/ifs_ring_node.sv rtl/ifs_config_sync.sv
for seed in 1237 4242; do
  run control_config_sync "+seed=$seed"
done

# SMOKE RUN OF THE TOP
test -f "$cell_models"
iverilog -g2012 -o "$out/control_smoke.vvp" tests/unit/control_smoke_tb.sv $rtl tb/macros/*.sv "$cell_models" \
  2> "$out/control_smoke_build.log" || { cat "$out/control_smoke_build.log"; exit 1; }
run control_smoke

exit $failed
