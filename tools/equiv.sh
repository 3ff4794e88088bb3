#!/usr/bin/env bash
# Words: top, work folder, synthesis stages folder, stitched netlist, last
# netlist, then the RTL files.
set -euo pipefail

top=$1
work=$2
stages=$3
stitched=$4
last=$5
shift 5

platform=$FLOW_HOME/platforms/ihp-sg13g2
stdcell_lib=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
io_lib=$platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
macro_libs=()
macro_list=""
for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist; do
  macro_libs+=(--lib "$platform/lib/${macro}_slow_1p08V_125C.lib")
  macro_list+=", '$platform/lib/${macro}_slow_1p08V_125C.lib'"
done

# The checker refuses paths through a link and inputs beside its job, so each
# job runs in a real folder with its inputs one level down.
root=$(pwd)
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/rtl" "$work/layout"
mkdir -p "$work/rtl/in" "$work/layout/in"

# PAD MODELS
# Read from Liberty the pads are boxes, whose outputs are free, so scan_en
# held at its port would not reach the core. As plain wires it does.
cat > "$work/rtl/in/pads.v" <<'MODELS'
module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA (input c2p, output pad);
  assign pad = c2p;
endmodule
module sg13g2_IOPadOut30mA (input c2p, output pad);
  assign pad = c2p;
endmodule
module sg13g2_IOPadVdd ();
endmodule
module sg13g2_IOPadVss ();
endmodule
module sg13g2_IOPadIOVdd ();
endmodule
module sg13g2_IOPadIOVss ();
endmodule
MODELS
cp "$work/rtl/in/pads.v" "$work/layout/in/pads.v"

# RTL AGAINST THE STITCHED NETLIST
# The synthesis stages guide this search. They name the pads too.
(cd "$root" && gatesyn ref --top "$top" --lib "$stdcell_lib" --lib "$io_lib" "${macro_libs[@]}" \
  --threads "${SYNTH_THREADS:-8}" -o "$work/rtl/in/ref.v" --findings "$work/rtl/in/findings.txt" "$@")
cp "$stitched" "$work/rtl/in/net.v"
cp -r "$stages" "$work/rtl/in/stages"
for stage in "$work"/rtl/in/stages/*.v; do
  cat "$work/rtl/in/pads.v" >> "$stage"
done

# Values that the RTL leaves open may then take any value in the netlist.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/rtl/in/findings.txt"; then
  golden_x=dont_care
fi

# Three unrelated clocks, so the control rule is off and crossings are left
# to the sign-off. Scan enable is held low: with it the netlist is the RTL.
cat > "$work/rtl/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes', 'in/pads.v']
  - ['in/net.v', 'in/ref.v.boxes', 'in/pads.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$stdcell_lib'$macro_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'lclk', 'spi_sck']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'report.json'
threads: ${EQUIV_THREADS:-8}
budget_wall_s: ${EQUIV_WALL_S:-1800}
EOF
(cd "$work/rtl" && eqcheck --config job.yaml)

# STITCHED AGAINST THE LAST NETLIST
# The timing-driven placement repairs logic that the stages no longer
# describe, so the last netlist is proved against the stitched one. Both
# carry the same scan, so nothing is held.
cp "$stitched" "$work/layout/in/stitched.v"
cp "$last" "$work/layout/in/net.v"
cat > "$work/layout/job.yaml" <<EOF
input_paths:
  - ['in/stitched.v', 'in/pads.v']
  - ['in/net.v', 'in/pads.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$stdcell_lib'$macro_list]
mode: replace
clock: ['clk', 'lclk', 'spi_sck']
control_rule: off
report_json: 'report.json'
threads: ${EQUIV_THREADS:-8}
budget_wall_s: ${EQUIV_WALL_S:-1800}
EOF
(cd "$work/layout" && eqcheck --config job.yaml)
