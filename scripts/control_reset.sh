#!/usr/bin/env bash
# Control reset at a frame start
set -euo pipefail

# Read OUTPUT_DIR, and RTL_DIR to check another copy of the sources
project=$(cd "$(dirname "$0")/.." && pwd)
output=$(realpath -m "${1:-$project/build/checks/control_reset}")
rtl_dir=$(realpath -m "${RTL_DIR:-$project/rtl}")
mkdir -p "$output"
cd "$project"

fail() {
  echo "control_reset: FAIL, $*"
  exit 1
}

# Find the tools, the kit models and the bench
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for file in design.json tb/tb_control_reset.sv "${models[@]}"; do
  [[ -f $file ]] || fail "$file not found"
done

# Take the sources from the design description
sources=()
mapfile -t sources < <(python3 -c '
import json, sys
for name in json.load(open("design.json"))["files"]:
    print(name.replace("rtl/", sys.argv[1] + "/", 1))
' "$rtl_dir")
[[ ${#sources[@]} -gt 0 ]] || fail "no sources read from design.json"
for file in "${sources[@]}"; do
  [[ -f $file ]] || fail "$file not found"
done
echo "control_reset: ${#sources[@]} sources from $rtl_dir"

# Build with the kit's functional SRAM models and cell models
echo "control_reset: building $output/control_reset.vvp"
if ! iverilog -g2012 -DFUNCTIONAL -s tb_control_reset -o "$output/control_reset.vvp" \
    tb/tb_control_reset.sv "${sources[@]}" "${models[@]}" > "$output/build.log" 2>&1; then
  grep -i 'error' "$output/build.log" | head -n 20 || true
  fail "Icarus could not build the bench (see $output/build.log)"
fi

# Run it, and pass only on its own verdict
echo "control_reset: running seven cases, control reset at h + 0 to h + 6"
status=0
timeout 300 vvp -n "$output/control_reset.vvp" 2>&1 | tee "$output/run.log" || status=$?
if [[ $status -ne 0 ]]; then
  fail "the bench ended with exit status $status (see $output/run.log)"
fi
verdict=$(grep -E '^CONTROL RESET (PASS|FAIL)' "$output/run.log" | tail -n 1 || true)
if [[ -z $verdict ]]; then
  fail "the bench ended without its verdict (see $output/run.log)"
fi
if [[ $verdict != "CONTROL RESET PASS" ]]; then
  fail "${verdict#CONTROL RESET FAIL: } (see $output/run.log)"
fi
echo "control_reset: PASS"
