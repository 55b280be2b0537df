#!/usr/bin/env bash
# ============================================================================
# setup_platform.sh -- run-time copy of the asap7 platform
# ============================================================================
set -euo pipefail

source_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
target_dir=${1:-build/platform/asap7}
staging_dir=$target_dir.new

rm -rf "$staging_dir"
mkdir -p "$(dirname "$target_dir")"
cp -a "$source_dir" "$staging_dir"
chmod -R u+w "$staging_dir"

# ----------------------------------------------------------------------------
# Unused macro
# ----------------------------------------------------------------------------
rm -f "$staging_dir/lef/fakeram_256x128.lef" \
      "$staging_dir/lib/NLDM/fakeram_256x128.lib" \
      "$staging_dir/verilog/fakeram_256x128.v"

for listing in $(grep -rlI --exclude-dir=gds fakeram_256x128 "$staging_dir" || true); do
  sed -i '/fakeram_256x128/d' "$listing"
done

# ----------------------------------------------------------------------------
# Wire values
# ----------------------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um, where the tree is routed
# on M5 at 19; take the clock estimate from M5.
sed -i 's/^set_wire_rc -clock .*/set_wire_rc -clock -layer M5/' "$staging_dir/setRC.tcl"

# M8 and M9 have no resistance in the platform, which stops the drop
# analysis of any grid that reaches them.
cat >> "$staging_dir/setRC.tcl" <<'EOF'

set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03
EOF

rm -rf "$target_dir"
mv "$staging_dir" "$target_dir"
