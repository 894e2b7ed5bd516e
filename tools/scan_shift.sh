#!/bin/sh
# run from the project root:
#   tools/scan_shift.sh [--top TOP_DIR] LEVEL BUILD OUT_DIR
# LEVEL is omx_lane or omx, BUILD the folder that holds both levels, TOP_DIR
# the top's final layout if not BUILD/omx
set -eu

top=""
if [ "${1:-}" = "--top" ]; then
    top=$2
    shift 2
fi
level=$1
build=$2
out=$3
top=${top:-$build/omx}
mkdir -p "$out"

cells=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/verilog/stdcell
simulate="poppy sim --threads ${THREADS:-4} --timescale 1ns/1ps -nospecify"

case $level in
omx_lane) netlists="$build/omx_lane/11_final.v" ;;
omx) netlists="$top/11_final.v $build/omx_lane/11_final.v" ;;
*) echo "unknown level $level"; exit 1 ;;
esac
for netlist in $netlists; do
    [ -f "$netlist" ] || { echo "scan shift $level: FAIL, netlist missing: $netlist"; exit 1; }
done

python3 scripts/scan_bench.py "$level" "$build" "$out" --top "$top"

. scripts/netlist_models.sh
models=$(netlist_models "$cells" "$out") || { echo "scan shift $level: FAIL, no cell models"; exit 1; }
for macro in macros/*.v; do
    models="$models -v $macro"
done

log=$out/scan_shift.log
status=0
$simulate -I "$out" -I tests/scan tests/scan/omx_scan_bench.sv $netlists $models --top omx_scan_bench --seed 1 \
    --cache "$out/cache" +seed=1 > "$log" 2>&1 || status=$?
grep "^SCAN" "$log" | grep -v "position\|edge [0-9]" || true
if [ $status -ne 0 ] || ! grep -q "^SCAN PASS" "$log"; then
    grep "^SCAN chain [0-9]* \(position\|edge\)" "$log" | head -10 || true
    grep "^ERROR" "$log" | head -10 || true
    echo "scan shift $level: FAIL (status $status, $log)"
    exit 1
fi
echo "scan shift $level: PASS"
