#!/usr/bin/env bash
# Verilator lint of the whole RTL with the kit's SRAM model and our own cell models.
# Every warning of -Wall counts as an error, except inside the kit's files.
set -euo pipefail
cd "$(dirname "$0")/.."

sram_dir="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
sram_files=(
    "$sram_dir/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for file in "${sram_files[@]}"; do
    if [[ ! -f "$file" ]]; then
        echo "lint: missing SRAM model $file" >&2
        exit 1
    fi
done

shopt -s nullglob
rtl_files=(rtl/*.sv)
cell_files=(tb/cells/*.v)
if (( ${#rtl_files[@]} == 0 || ${#cell_files[@]} == 0 )); then
    echo "lint: no RTL or no cell models found" >&2
    exit 1
fi

out=build/lint
mkdir -p "$out"
cat > "$out/kit.vlt" <<VLT
\`verilator_config
lint_off -file "$sram_dir/*"
VLT

verilator --lint-only -Wall -DFUNCTIONAL --top-module jember_warp \
    "$out/kit.vlt" "${rtl_files[@]}" "${cell_files[@]}" "${sram_files[@]}"
echo "lint: ${#rtl_files[@]} RTL files clean"
