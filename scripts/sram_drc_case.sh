#!/usr/bin/env bash
# ============================================================================
# sram_drc_case.sh : kit DRC deck on the SRAM layout alone
# ============================================================================
# The SRAM layout as flow/gds.py streams it from the kit's LEF with
# MACRO_LAYOUT=metal (pins as drawn metal; the flow's default now leaves the
# cell empty, as the kit does). Run on that one cell, the deck reports the
# M4.S.2 markers that sign-off found beside the SRAM pins up to the eighth
# build, with no design around them. Give it such a GDS as the argument; an
# empty SRAM cell fails the case.
set -euo pipefail
cd "$(dirname "$0")/.."

platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
source_gds=${1:-build/zrop_slice/fakeram.gds}
out=build/sram_drc_case
mkdir -p "$out"
[ -f "$source_gds" ] || { echo "SRAM DRC CASE FAILED: no $source_gds"; exit 1; }

# One top cell: the SRAM
cat > "$out/extract.rb" <<'RUBY'
layout = RBA::Layout::new
layout.read($source)
cell = layout.cell("fakeram_256x128") or raise "no fakeram_256x128 in #{$source}"
cell.bbox.empty? and raise "fakeram_256x128 is empty in #{$source} (streamed with MACRO_LAYOUT=empty)"
result = RBA::Layout::new
result.dbu = layout.dbu
result.create_cell("fakeram_256x128").copy_tree(cell)
result.write($target)
RUBY
klayout -b -r "$out/extract.rb" -rd source="$source_gds" -rd target="$out/fakeram_256x128.gds"

klayout -b -r "$platform/drc/asap7.lydrc" -rd in_gds="$PWD/$out/fakeram_256x128.gds" \
  -rd report_file="$PWD/$out/fakeram_256x128.lyrdb" > "$out/deck.log" 2>&1
[ -f "$out/fakeram_256x128.lyrdb" ] || { echo "SRAM DRC CASE FAILED: the deck wrote no report"; exit 1; }

count=$(grep -c "<category>'M4.S.2'</category>" "$out/fakeram_256x128.lyrdb" || true)
echo "SRAM DRC CASE: $count M4.S.2 markers in fakeram_256x128 alone"
