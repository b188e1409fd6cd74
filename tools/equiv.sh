#!/usr/bin/env bash
# Proves a layout netlist of hme equal to the RTL (gatesyn ref, eqcheck), with
# scan_en held low and the scan outputs taken off both sides.
set -euo pipefail

netlist=$1
work=$(realpath -m "$2")
: "${DESIGN_TOP:?}" "${RTL_FILES:?}" "${PLATFORM_DIR:?}" "${BUILD_DIR:?}" "${THREADS:=4}"

# eqcheck refuses paths through links and inputs in its working folder, so
# it runs in the real folder with its inputs one level down.
rm -rf "$work"
mkdir -p "$work/in"

libs=()
for vt in LVT RVT SLVT; do
    libs+=("$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
           "$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
           "$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
           "$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
           "$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=("$PLATFORM_DIR/lib/NLDM/fakeregfile_128x64.lib" "$PLATFORM_DIR/lib/NLDM/fakeregfile_32x46.lib")

lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done

# Reference without scan_out
# shellcheck disable=SC2086
gatesyn ref --top "$DESIGN_TOP" "${lib_flags[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES

# Netlist copy without scan_out
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head, count=1)
body = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ";" + body)
PYTHON

# A grade with clock gates at register enables proves them as enables, with
# the hints that synthesis wrote for them (which hold its stages too).
clock_gates=as_cells
hints="$BUILD_DIR/synth_stages"
if [ "${EQUIV_CLOCK_GATES:-cells}" = enables ]; then
    clock_gates=as_enables
    hints="$BUILD_DIR/synth_hints"
fi
cp -r "$hints" "$work/in/stages"

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$DESIGN_TOP'"
    echo "verilog_design2_top: '$DESIGN_TOP'"
    printf "liberty_files: ["
    printf "'%s', " "${libs[@]}" | sed 's/, $//'
    echo "]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'hclk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "clock_gates: $clock_gates"
    echo "threads: $THREADS"
    echo "budget_wall_s: 1200"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
if eqcheck --config job.yaml; then
    echo "equivalence: PASS"
else
    status=$?
    echo "equivalence: FAIL (eqcheck exit $status)"
    exit 1
fi
