#!/bin/sh
# run from the project root:
#   tools/sim_checks.sh xcheck OUT_DIR [RTL_DIR]
#   tools/sim_checks.sh xcheck-netlist OUT_DIR NETLIST...
#   tools/sim_checks.sh latency OUT_DIR [RTL_DIR] [-- JUDGE_OPTIONS]
set -eu

mode=$1
out=$2
shift 2
mkdir -p "$out"

cells=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/verilog/stdcell
runs=${XCHECK_RUNS:-1:random 2:random 3:random 4:random 5:link 6:idle 7:alone 8:alone}
simulate="poppy sim --threads ${THREADS:-4} --timescale 1ns/1ps -nospecify"

for file in "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
            "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"; do
    [ -f "$file" ] || { echo "cell models missing: $file"; exit 1; }
done

# The RTL reads only the few cells that its wrappers instantiate.
rtl_cells="-v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $cells/asap7sc7p5t_AO_RVT_TT_201020.v \
    -v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"

# file list with the design taken from another folder, for a changed copy
design_list() {
    sed "s#^-y rtl\$#-y $2#; s#^rtl/#$2/#" "$1"
}

# Random lane data at four seeds and a valid link at four more, one of them
# with macro read data unknown while a port is idle and two with a lane reset
# and a core reset alone in mid-traffic.
run_xcheck() {
    list=$1
    shift
    grep -v "^macros/" "$list" > "$list.idle"
    echo tests/xcheck/macros_unknown_idle.v >> "$list.idle"
    for run in $runs; do
        seed=${run%:*}
        kind=${run#*:}
        log=$out/$kind$seed.log
        words=+seed=$seed
        files=$list
        [ "$kind" = random ] || words="$words +traffic"
        [ "$kind" = idle ] && files=$list.idle
        [ "$kind" = alone ] && words="$words +alone"
        if $simulate -f "$files" "$@" --top omx_xcheck --seed "$seed" --cache "$out/cache" $words \
            > "$log" 2>&1 && grep -q "^XCHECK PASS" "$log"; then
            grep "^XCHECK [0-9s]" "$log" | tail -4
        else
            grep -E "^XCHECK|ERROR|error" "$log" | head -20
            echo "four-state reset check: FAIL at seed $seed, $kind ($log)"
            exit 1
        fi
    done
    echo "four-state reset check: PASS ($runs)"
}

case $mode in
xcheck)
    # Every gate must stand in its wrapper, whose instances give the count that the watched cells are held to.
    stray=$(grep -l "ICG[A-Za-z0-9]*_ASAP7" "${1:-rtl}"/*.sv | grep -v "/omx_clock_gate.sv\$" || true)
    [ -z "$stray" ] || { echo "four-state reset check: FAIL, clock gate cell outside its wrapper: $stray"; exit 1; }
    design_list tests/xcheck/rtl.f "${1:-rtl}" > "$out/files.f"
    run_xcheck "$out/files.f" $rtl_cells
    ;;

xcheck-netlist)
    [ $# -gt 0 ] || { echo "no netlist given"; exit 1; }
    . scripts/netlist_models.sh
    netlist_cells=$(netlist_models "$cells" "$out") || exit 1
    for netlist in "$@"; do
        [ -f "$netlist" ] || { echo "netlist missing: $netlist"; exit 1; }
    done
    gates=$(python3 tests/xcheck/count_gates.py "$@") || exit 1
    echo "clock gates in the netlists: $gates"
    { grep -v -e "^-y" -e "^+libext" -e "^rtl/" tests/xcheck/rtl.f; printf "%s\n" "$@"; } > "$out/files.f"
    run_xcheck "$out/files.f" $netlist_cells +gates=$gates
    ;;

latency)
    design=rtl
    if [ $# -gt 0 ] && [ "$1" != "--" ]; then
        design=$1
        shift
    fi
    [ $# -gt 0 ] && [ "$1" = "--" ] && shift
    design_list tests/latency/rtl.f "$design" > "$out/files.f"
    design_list tests/latency/loop.f "$design" > "$out/loop.f"
    status=0
    $simulate -f "$out/files.f" $rtl_cells --top omx_latency --seed 1 --cache "$out/cache" > "$out/latency.log" 2>&1 \
        || { status=$?; echo "latency harness: the simulation ended with status $status ($out/latency.log)"; }
    $simulate -f "$out/loop.f" $rtl_cells --top omx_loop --seed 1 --cache "$out/loop_cache" > "$out/loop.log" 2>&1 \
        || { status=$?; echo "loop harness: the simulation ended with status $status ($out/loop.log)"; }
    python3 scripts/judge_latency.py "$out/latency.log" --stress "$out/loop.log" "$@" || status=1
    exit $status
    ;;

*)
    echo "unknown mode $mode"
    exit 1
    ;;
esac
