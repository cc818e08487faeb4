#!/usr/bin/env bash
# Four-state (Icarus) reset check of the top-level RTL. The kit's SRAM model is
# copied without its specify block, which Icarus cannot read.
set -euo pipefail
cd "$(dirname "$0")/.."

work=build/fourstate
rtl_dir=${1:-rtl}
mkdir -p "$work"
sed '/^ *specify/,/^ *endspecify/d' "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v" > "$work/fakeram_256x128.v"
for cell in OR2x6_ASAP7_75t_R AND2x2_ASAP7_75t_R; do
  sed -n "/^module $cell /,/^endmodule/p" "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
done | sed '/^\s*specify/,/^\s*endspecify/d' > "$work/kit_cells.v"
grep -q "^module OR2x6_ASAP7_75t_R" "$work/kit_cells.v"
grep -q "^module AND2x2_ASAP7_75t_R" "$work/kit_cells.v"

iverilog -g2012 -o "$work/sim" -s capbuf_fourstate_tb \
    tb/capbuf_fourstate_tb.sv tb/models/ICGx1_ASAP7_75t_R.v "$work/kit_cells.v" "$work/fakeram_256x128.v" "$rtl_dir"/*.sv
vvp -n "$work/sim" | tee "$work/sim.log"
grep -qx "FOURSTATE PASS" "$work/sim.log"
