#!/bin/bash
# Verilog models of the kit's combinational cells from their Liberty functions (at any one corner), for the
# gate-level simulations: scan shift and the four-state simulation of a routed netlist.
# Usage: cell_models.sh OUTPUT_FILE; the platform's Liberty copies are under $BUILD_ROOT/platform/lib.
set -u -o pipefail
if (( $# != 1 )); then
  echo "usage: $0 OUTPUT_FILE"
  exit 1
fi
output=$1
platform_lib=${BUILD_ROOT:-build}/platform/lib
command -v yosys > /dev/null || { echo "FAILED: missing tool yosys"; exit 1; }
liberty=()
for vt in LVT RVT SLVT; do
  for group in AO_${vt}_TT_nldm_211120 INVBUF_${vt}_TT_nldm_220122 OA_${vt}_TT_nldm_211120 SIMPLE_${vt}_TT_nldm_211120; do
    lib=$platform_lib/asap7sc7p5t_$group.lib
    [[ -s $lib ]] || { echo "FAILED: missing $lib (make platform)"; exit 1; }
    liberty+=("read_liberty $lib;")
  done
done
rm -f "$output"
TMPDIR=/tmp timeout 300 yosys -q -p "${liberty[*]} write_verilog -noattr $output" > "${output%.v}.log" 2>&1 \
  || { echo "FAILED: cell models, see ${output%.v}.log"; exit 1; }
[[ -s $output ]] || { echo "FAILED: no cell models in $output"; exit 1; }
