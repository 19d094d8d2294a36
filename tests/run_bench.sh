#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${BENCH_OUT:-build/bench}
jobs=${BENCH_JOBS:-4}
filter=${1:-}
mkdir -p "$out"

# SOURCES FROM design.json AND THE MACRO MODELS
python3 - "$out" <<'EOF'
import json, pathlib, sys, tomllib
out = pathlib.Path(sys.argv[1])
design = json.loads(pathlib.Path("design.json").read_text())
bench = design["bench"]
models = []
config_path = "signoff/siquijor_ifs.toml"
while config_path:
    config = tomllib.loads(pathlib.Path(config_path).read_text())
    models += [path for macro in config.get("macro", []) for path in macro.get("model", [])]
    config_path = config.get("include")
files = design["files"] + models + bench["files"]
for path in files:
    if not pathlib.Path(path).is_file():
        sys.exit(f"missing source {path}")
inc = (design.get("inc") or []) + (bench.get("inc") or [])
inc = list(dict.fromkeys(inc + [str(pathlib.Path(path).parent) for path in files]))
(out / "files.txt").write_text("\n".join(files) + "\n")
(out / "inc.txt").write_text("\n".join(inc) + "\n")
(out / "top.txt").write_text(bench["top"] + "\n")
(out / "runs.txt").write_text("\n".join(bench["plusargs"]) + "\n")
(out / "period.txt").write_text(str(design["clocks"][0]["period_ns"]) + "\n")
EOF

# BUILD
# Kit cells that the RTL instantiates come from the unit tests' models (-y).
mapfile -t files < "$out/files.txt"
mapfile -t inc < "$out/inc.txt"
top=$(cat "$out/top.txt")
period=$(cat "$out/period.txt")
verilator --binary --timing --timescale 1ns/1ps -j "$jobs" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  --x-initial unique --x-assign unique \
  --top-module "$top" --Mdir "$out/obj" -o bench \
  -y tests/unit "${inc[@]/#/-I}" "${files[@]}" > "$out/build.log" 2>&1 || {
  grep -m 5 "%Error" "$out/build.log" || tail -20 "$out/build.log"
  echo "BUILD FAIL (see $out/build.log)"
  exit 1
}

# RUNS
failed=0
total_ms=0
while IFS= read -r plusargs; do
  [[ -z "$plusargs" ]] && continue
  [[ -n "$filter" && "$plusargs" != *"$filter"* ]] && continue
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log="$out/$name.log"
  read -ra args <<< "$plusargs"
  start=$(date +%s%N)
  "$out/obj/bench" +verilator+seed+1 "${args[@]}" "+period_ns=$period" > "$log" 2>&1 || true
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  total_ms=$((total_ms + milliseconds))
  verdict=$(grep -v "^- \|^FIGURE " "$log" | grep -v '^\s*$' | tail -1 || true)
  figures=$(grep "^FIGURE pass_cycles" "$log" | cut -d' ' -f2- | tr '\n' ' ' || true)
  if [[ "$verdict" != "BENCH PASS" ]] || grep -q "BENCH FAIL\|%Error" "$log"; then
    failed=$((failed + 1))
    verdict="BENCH FAIL"
  fi
  printf '%-28s %-10s %7d ms  %s\n' "$name" "$verdict" "$milliseconds" "$figures"
done < "$out/runs.txt"

# SELF-TEST
# A copy of the sustained case with bit 0 of its last expected result beat
# flipped must fail on that beat and on no other.
if [[ -z "$filter" || "+test=sustained +seed=3" == *"$filter"* ]]; then
  mkdir -p "$out/corrupt"
  python3 - tests/cases/sustained_3.hex "$out/corrupt/sustained_3.hex" <<'EOF'
import pathlib, sys
lines = pathlib.Path(sys.argv[1]).read_text().splitlines()
last = max(k for k, line in enumerate(lines) if line.startswith("05_"))
fields = lines[last].split("_")
fields[-1] = f"{int(fields[-1], 16) ^ 1:016x}"
lines[last] = "_".join(fields)
pathlib.Path(sys.argv[2]).write_text("\n".join(lines) + "\n")
EOF
  log="$out/selftest_sustained.log"
  beats=$(grep -c "^05_" tests/cases/sustained_3.hex)
  "$out/obj/bench" +verilator+seed+1 +test=sustained +seed=3 "+cases=$out/corrupt" "+period_ns=$period" > "$log" 2>&1 || true
  if grep -q "^BENCH FAIL" "$log" && grep -q "result beat $((beats - 1)): expected" "$log" \
     && [[ $(grep -c "^ERROR" "$log") -eq 1 ]]; then
    verdict="fails"
  else
    failed=$((failed + 1))
    verdict="does not fail"
  fi
  printf '%-28s %s on a flipped result bit\n' "selftest,sustained" "$verdict"
fi

printf 'total %d ms, %d failed\n' "$total_ms" "$failed"
[[ $failed -eq 0 ]]
