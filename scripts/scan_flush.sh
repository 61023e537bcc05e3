#!/usr/bin/env bash
# Scan flush of the stitched netlist
set -euo pipefail

# Read PLACED_DB CHAINS_FILE OUTPUT_DIR
project=$(cd "$(dirname "$0")/.." && pwd)
placed=$(realpath -m "${1:-build/flow/6_place.odb}")
chains=$(realpath -m "${2:-build/flow/scan_chains.txt}")
output=$(realpath -m "${3:-build/checks/scan_flush}")
threads=${NUM_CORES:-4}
mkdir -p "$output"
cd "$project"

fail() {
  echo "scan_flush: FAIL, $*"
  exit 1
}

# Find the tools, the kit views and the inputs
for tool in openroad yosys verilator awk; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
kit=${PDK_ROOT:?scan_flush: FAIL, PDK_ROOT is not set}/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
macro_libs=(
  "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib"
)
for file in "$placed" "$chains" "$cell_lib" "${macro_libs[@]}"; do
  [[ -f $file ]] || fail "$file not found"
done

# Count the registers of each chain as the stitching recorded them
lengths=$(awk '{count[$1]++} END {for (chain in count) printf "+length%s=%d\n", chain, count[chain]}' "$chains" | sort)
[[ $(wc -l <<< "$lengths") -eq 8 ]] || fail "$chains does not list eight chains"
echo "scan_flush: chain lengths from $chains:" $lengths

# Write the placed netlist
echo "scan_flush: writing the netlist of $placed"
cat > "$output/write_netlist.tcl" << EOF
read_db $placed
write_verilog $output/netlist.v
EOF
openroad -no_init -no_splash -exit -threads "$threads" "$output/write_netlist.tcl" > "$output/write_netlist.log" 2>&1 ||
  fail "OpenROAD could not write the netlist (see $output/write_netlist.log)"

# Model the cells from Liberty, and the macros as empty boxes, since no chain runs through them
echo "scan_flush: cell models from $cell_lib"
yosys -q -l "$output/cells.log" -p "read_liberty -ignore_miss_func $cell_lib
  setattr -mod -unset whitebox -unset blackbox =*
  write_verilog -noattr $output/cells.v
  design -reset
  read_liberty -lib ${macro_libs[*]}
  write_verilog -noattr -blackboxes $output/macros.v" || fail "Yosys could not read the Liberty views"

# Model the clock gate, which read_liberty leaves out: a latch open while CLK is low
cat > "$output/clock_gate_cell.v" << 'EOF'
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always_latch
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
EOF

# Build the flush bench
echo "scan_flush: building with Verilator"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" --top-module tb_scan_flush \
    --Mdir "$output/obj" -o flush tb/tb_scan_flush.sv "$output/netlist.v" "$output/cells.v" \
    "$output/macros.v" "$output/clock_gate_cell.v" > "$output/build.log" 2>&1 ||
  fail "Verilator could not build the bench (see $output/build.log)"

# Shift with test_mode and scan_en high, and pass only on the bench's own verdict
echo "scan_flush: shifting"
status=0
# shellcheck disable=SC2086
timeout 600 "$output/obj/flush" $lengths 2>&1 | tee "$output/run.log" || status=$?
if [[ $status -ne 0 ]] || ! grep -q '^FLUSH PASS$' "$output/run.log"; then
  fail "the bench did not pass, exit status $status (see $output/run.log)"
fi
echo "scan_flush: PASS"
