#!/usr/bin/env bash
# Four-state reset simulation of jcp_tile with Icarus Verilog. Passes when no control
# output is unknown after reset. An optional argument names another RTL folder.
set -euo pipefail

rtl_dir=$(realpath "${1:-rtl}")
cd "$(dirname "$0")/.."
out_dir=${FOURSTATE_DIR:-build/fourstate}
mkdir -p "$out_dir"

if ! iverilog -g2012 -o "$out_dir/fourstate.vvp" -s jcp_fourstate_tb \
    "$rtl_dir"/*.sv models/*.sv tb/jcp_fourstate_tb.sv > "$out_dir/compile.log" 2>&1; then
  cat "$out_dir/compile.log"
  echo "FOURSTATE FAIL: Icarus could not build the tile from $rtl_dir"
  exit 1
fi

vvp -n "$out_dir/fourstate.vvp" > "$out_dir/sim.log" 2>&1 || true
cat "$out_dir/sim.log"

if [ "$(grep '^FOURSTATE ' "$out_dir/sim.log" | tail -n 1 | cut -d: -f1)" != "FOURSTATE PASS" ]; then
  grep -q '^FOURSTATE FAIL' "$out_dir/sim.log" || echo "FOURSTATE FAIL: the simulation gave no verdict"
  exit 1
fi
