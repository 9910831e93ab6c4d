#!/usr/bin/env bash
# Scan flush test of one seabed_hz netlist: trace the chains, build the test
# bench with the netlist and the cell models, run it, and give the verdict.
#
#   tb/scan/flush.sh NETLIST RUN_DIR
#
# Environment (the makefile sets them):
#   SCAN_MODELS   folder of the generated cell models (asap7_cells.v, cells.json)
#   SRAM_MODELS   the SRAM macro models
#   SIM           icarus or verilator
#   SIM_TIMEOUT   seconds each of build and run may take
#   PYTHON        the Python interpreter
#
# The last line is SCAN FLUSH PASS (exit 0) or SCAN FLUSH FAIL (exit 1).
# A step that cannot run (missing file, tool error, crash, time-out, a bench
# output without its sixteen chain lines or its verdict) is a FAIL.
set -u

netlist=$1
run=$2
here=$(cd "$(dirname "$0")" && pwd)

# wall-clock seconds since a start time, to 0.1 s
now() {
    date +%s.%N
}
elapsed() {
    awk -v start="$1" -v end="$(now)" 'BEGIN { printf "%.1f", end - start }'
}

verdict_fail() {
    echo "scan flush: $1"
    echo "SCAN FLUSH FAIL"
    exit 1
}

[ -f "$netlist" ] || verdict_fail "no netlist $netlist"
for file in "$SCAN_MODELS/asap7_cells.v" "$SCAN_MODELS/cells.json" $SRAM_MODELS; do
    [ -f "$file" ] || verdict_fail "no model file $file"
done
mkdir -p "$run"
rm -f "$run/trace.txt" "$run/chains.vh" "$run/trace.json" "$run/sim.log" "$run/build.log"

# paths in the log from the repository root
root=$(cd "$here/../.." && pwd)
echo "scan flush: netlist ${netlist#"$root/"}"
echo "scan flush: simulator $SIM; run folder ${run#"$root/"}"

# 1. trace: exit 2 means the netlist could not be read
start=$(now)
"$PYTHON" "$here/trace_chains.py" --netlist "$netlist" --cells "$SCAN_MODELS/cells.json" --out "$run" \
    > "$run/trace.log" 2>&1
status=$?
cat "$run/trace.log"
[ $status -eq 0 ] || verdict_fail "the chain trace could not run (exit $status)"
[ -f "$run/chains.vh" ] || verdict_fail "the chain trace wrote no chains.vh"
echo "scan flush: trace $(elapsed "$start") s"

# 2. build
sources="$here/scan_flush_tb.v $netlist $SCAN_MODELS/asap7_cells.v $SRAM_MODELS"
start=$(now)
case "$SIM" in
    icarus)
        timeout "$SIM_TIMEOUT" iverilog -g2012 -o "$run/sim.vvp" -I "$run" -s scan_flush_tb $sources \
            > "$run/build.log" 2>&1
        status=$?
        run_command="vvp -n $run/sim.vvp"
        ;;
    verilator)
        # four build jobs; a one-thread model; C++ at -O1 (OPT_FAST) and -O0
        # for the once-run code; no -march flags
        rm -rf "$run/verilator"
        timeout "$SIM_TIMEOUT" verilator --binary -j 4 --threads 1 --top-module scan_flush_tb \
            -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
            -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
            -I"$run" -Mdir "$run/verilator" $sources > "$run/build.log" 2>&1
        status=$?
        # flops and SRAM outputs start from random values, not zero
        run_command="$run/verilator/Vscan_flush_tb +verilator+rand+reset+2 +verilator+seed+1"
        ;;
    *)
        verdict_fail "unknown simulator $SIM"
        ;;
esac
build_time=$(elapsed "$start")
[ $status -eq 124 ] && verdict_fail "the $SIM build timed out after $SIM_TIMEOUT s"
[ $status -eq 0 ] || { tail -20 "$run/build.log"; verdict_fail "the $SIM build failed (exit $status)"; }
echo "scan flush: $SIM build $build_time s"

# 3. run
start=$(now)
timeout "$SIM_TIMEOUT" $run_command > "$run/sim.log" 2>&1
status=$?
run_time=$(elapsed "$start")
# the bench's lines, without the simulators' own and without the verdict,
# which this script prints last
grep -v -e '\$finish called' -e '^- ' -e '^SCAN FLUSH ' "$run/sim.log"
[ $status -eq 124 ] && verdict_fail "the $SIM run timed out after $SIM_TIMEOUT s"
[ $status -eq 0 ] || verdict_fail "the $SIM run failed (exit $status)"
echo "scan flush: $SIM run $run_time s"

# 4. verdict: sixteen chain lines and one verdict line from the bench
chains=$(grep -c '^chain [ 0-9][0-9]: ' "$run/sim.log")
[ "$chains" -eq 16 ] || verdict_fail "the bench printed $chains chain lines, not 16"
verdicts=$(grep -c '^SCAN FLUSH \(PASS\|FAIL\)$' "$run/sim.log")
[ "$verdicts" -eq 1 ] || verdict_fail "the bench printed $verdicts verdict lines, not 1"
if grep -q '^SCAN FLUSH PASS$' "$run/sim.log"; then
    echo "SCAN FLUSH PASS"
    exit 0
fi
echo "SCAN FLUSH FAIL"
exit 1
