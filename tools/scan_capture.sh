#!/bin/sh
# run from the project root:
#   tools/scan_capture.sh [--top TOP_DIR] [--rtl RTL_DIR] LEVEL BUILD OUT_DIR
# LEVEL is omx_lane or omx, BUILD the folder that holds both levels, TOP_DIR
# the top's final layout if not BUILD/omx and RTL_DIR its RTL if not rtl
# (another layout and its RTL); SEEDS and PATTERNS set the runs
set -eu

top=""
rtl=rtl
while [ $# -gt 0 ]; do
    case $1 in
    --top) top=$2; shift 2 ;;
    --rtl) rtl=$2; shift 2 ;;
    *) break ;;
    esac
done
level=$1
build=$2
out=$3
top=${top:-$build/omx}
seeds=${SEEDS:-1 2 3}
patterns=${PATTERNS:-4}
mkdir -p "$out"

root=$(pwd)
out=$(cd "$out" && pwd)
rtl=$(cd "$rtl" && pwd)
cells=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/verilog/stdcell
simulate="poppy sim --threads ${THREADS:-4} --timescale 1ns/1ps -nospecify"

case $level in
omx_lane) netlists="$build/omx_lane/11_final.v"; defines="" ;;
omx) netlists="$top/11_final.v $build/omx_lane/11_final.v"; defines="-D SCAN_TOP" ;;
*) echo "unknown level $level"; exit 1 ;;
esac
for netlist in $netlists; do
    [ -f "$netlist" ] || { echo "scan capture $level: FAIL, netlist missing: $netlist"; exit 1; }
done
netlists=$(for netlist in $netlists; do case $netlist in /*) echo "$netlist" ;; *) echo "$root/$netlist" ;; esac; done)

python3 scripts/capture_bench.py prepare "$level" "$build" "$out" --top "$top" --seeds $seeds --patterns "$patterns" \
    || { echo "scan capture $level: FAIL (no bench)"; exit 1; }

. scripts/netlist_models.sh
models=$(netlist_models "$cells" "$out") || { echo "scan capture $level: FAIL, no cell models"; exit 1; }
macros=""
for macro in "$root"/macros/*.v; do
    macros="$macros -v $macro"
done
rtl_cells="-v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $cells/asap7sc7p5t_AO_RVT_TT_201020.v \
    -v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
bench=$root/tests/scan/omx_capture_bench.sv

# Each seed has a netlist run, then an RTL run from its loads and macro
# outputs. A random load is no reachable state, so the RTL run drops the
# design's own assertions.
for seed in $seeds; do
    folder=$out/seed$seed
    start=$(date +%s)
    if ! (cd "$folder" && $simulate -I "$out" -I "$root/tests/scan" $defines "$bench" $netlists $models $macros \
            --top omx_capture_bench --seed "$seed" --cache "$out/cache_netlist" +seed="$seed" \
            > netlist.log 2>&1); then
        grep -E "^CAPTURE|ERROR|rror" "$folder/netlist.log" | head -10
        echo "scan capture $level: FAIL, netlist run of seed $seed ($folder/netlist.log)"
        exit 1
    fi
    if ! (cd "$folder" && $simulate --no-assert -I "$out" -I "$root/tests/scan" $defines -D CAPTURE_RTL "$bench" -y "$rtl" +libext+.sv \
            "$rtl/$level.sv" $rtl_cells $macros --top omx_capture_bench --seed "$seed" \
            --cache "$out/cache_rtl" > rtl.log 2>&1) || ! grep -q "^CAPTURE RTL DONE" "$folder/rtl.log"; then
        grep -E "^CAPTURE|ERROR|rror" "$folder/rtl.log" | head -10
        echo "scan capture $level: FAIL, RTL run of seed $seed ($folder/rtl.log)"
        exit 1
    fi
    grep "^CAPTURE pattern" "$folder/netlist.log" | head -5 || true
    echo "scan capture $level: seed $seed simulated in $(($(date +%s) - start)) s"
done

python3 scripts/capture_bench.py judge "$level" "$build" "$out" --top "$top" --seeds $seeds --patterns "$patterns" \
    --cells "$cells"
