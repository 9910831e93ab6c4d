#!/usr/bin/env bash
# Self-test of the scan flush test: it must fail on damaged copies of a
# netlist, on the damaged chain and on that chain alone.
#
#   tb/scan/selftest.sh NETLIST SELFTEST_DIR
#
# Environment: as for flush.sh, and SELFTEST_CHAIN, SELFTEST_DONOR (the chain
# that is cut, and the chain whose net the cut SI takes in the cross damage).
#
# Two damaged copies, one link cut in the middle of chain SELFTEST_CHAIN:
#   tie    its SI pin on the constant 1'b0
#   cross  its SI pin on the middle net of chain SELFTEST_DONOR
# For each, the flush test must end with SCAN FLUSH FAIL, the cut chain's line
# must say FAIL with wrong bits in the shifted sequence (the simulation saw
# the damage, not only the trace), and every other chain's line must say
# PASS. Otherwise the self-test fails (exit 1).
set -u

netlist=$1
out=$2
here=$(cd "$(dirname "$0")" && pwd)
chain=$SELFTEST_CHAIN
donor=$SELFTEST_DONOR

fail() {
    echo "scan flush selftest: FAIL: $1"
    exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$out/trace"

# chain order of the undamaged netlist
"$PYTHON" "$here/trace_chains.py" --netlist "$netlist" --cells "$SCAN_MODELS/cells.json" \
    --out "$out/trace" > "$out/trace/trace.log" 2>&1 || fail "the trace of the undamaged netlist could not run"
grep -q "^chain *$chain: .*trace complete" "$out/trace/trace.txt" || fail "chain $chain of the undamaged netlist is not complete"

for mode in tie cross; do
    run="$out/$mode"
    mkdir -p "$run"
    "$PYTHON" "$here/damage_netlist.py" --netlist "$netlist" --trace "$out/trace/trace.json" \
        --mode "$mode" --chain "$chain" --donor "$donor" --out "$run/damaged.v" || fail "no damaged copy ($mode)"
    if "$here/flush.sh" "$run/damaged.v" "$run" > "$run/flush.log" 2>&1; then
        cat "$run/flush.log"
        fail "the flush test passed on the damaged netlist ($mode)"
    fi
    tail -1 "$run/flush.log" | grep -q '^SCAN FLUSH FAIL$' || fail "no SCAN FLUSH FAIL verdict ($mode)"
    grep "^chain *$chain: .*trace broken" "$run/flush.log"
    line=$(grep "^chain *$chain: .*, \(PASS\|FAIL\)$" "$run/flush.log")
    echo "$line"
    echo "$line" | grep -q 'first wrong at shift .*, FAIL$' \
        || fail "chain $chain does not fail on wrong shifted bits ($mode)"
    others=$(grep '^chain *[0-9]*: .*, PASS$' "$run/flush.log" | grep -v "^chain *$chain:" | wc -l)
    [ "$others" -eq 15 ] || fail "$others of the 15 other chains pass ($mode); the damage is in chain $chain alone"
    echo "scan flush selftest: $mode damage: chain $chain fails, the 15 other chains pass, verdict SCAN FLUSH FAIL"
done
echo "scan flush selftest: pass: the flush test fails on both damaged netlists"
