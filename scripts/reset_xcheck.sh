#!/usr/bin/env bash
# Four-state reset check
set -euo pipefail

# Read OUTPUT_DIR, and RTL_DIR to check another copy of the sources
project=$(cd "$(dirname "$0")/.." && pwd)
output=${1:-build/checks/reset_xcheck}
rtl_dir=${RTL_DIR:-$project/rtl}
mkdir -p "$output"
cd "$project"

# Find the tools and the kit models
for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || { echo "reset_xcheck: FAIL, $tool not found"; exit 1; }
done
kit=${PDK_ROOT:?reset_xcheck: FAIL, PDK_ROOT is not set}/ihp-sg13g2/libs.ref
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
for model in "${models[@]}"; do
  [[ -f $model ]] || { echo "reset_xcheck: FAIL, $model not found"; exit 1; }
done

# Take the sources from the design description
mapfile -t sources < <(python3 -c '
import json, sys
for name in json.load(open("design.json"))["files"]:
    print(name.replace("rtl/", sys.argv[1] + "/", 1))
' "$rtl_dir")
echo "reset_xcheck: ${#sources[@]} sources from $rtl_dir"

# Build with the kit's functional SRAM models and cell models
echo "reset_xcheck: building $output/reset_xcheck.vvp"
if ! iverilog -g2012 -DFUNCTIONAL -s tb_reset_xcheck -o "$output/reset_xcheck.vvp" \
    tb/tb_reset_xcheck.sv "${sources[@]}" "${models[@]}" > "$output/build.log" 2>&1; then
  grep -i 'error' "$output/build.log" | head -n 20 || true
  echo "reset_xcheck: FAIL, Icarus could not build the bench (see $output/build.log)"
  exit 1
fi

# Run it, and pass only on its own verdict
echo "reset_xcheck: running"
status=0
timeout 600 vvp -n "$output/reset_xcheck.vvp" 2>&1 | tee "$output/run.log" || status=$?
if [[ $status -ne 0 ]] || ! tail -n 3 "$output/run.log" | grep -q '^XCHECK PASS$'; then
  echo "reset_xcheck: FAIL, the bench did not pass, exit status $status (see $output/run.log)"
  exit 1
fi
echo "reset_xcheck: PASS"
