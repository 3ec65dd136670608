#!/bin/bash
set -u

input=$1
work=${2:-build/tests/scan}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_model=tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
rm -f "$work"/*.log "$work"/*.vvp "$work"/chains.args
mkdir -p "$work"

fail() {
    echo "scan-check: FAIL, $*"
    exit 1
}

netlist=$(tests/netlist.sh "$input" "$work") || fail "no netlist"
echo "scan-check: $input, simulated as $netlist"

# chain lengths
python3 tests/scan_chains.py "$netlist" "$work/chains.args" > "$work/chains.log" 2>&1 ||
    { grep -v ': [0-9]* flops' "$work/chains.log"; fail "broken chains in $netlist"; }

# gate-level shift
# The flop models get one unit of delay on Q, so that a clock tree of
# zero-delay buffers cannot race data through two flops at one edge.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_tb -o "$work/scan.vvp" \
    tests/scan_tb.sv "$netlist" "$sram_model" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    > "$work/compile.log" 2>&1 || { tail -5 "$work/compile.log"; fail "compile (see $work/compile.log)"; }

# The memory model reports its unknown selects until the chains are
# filled, so its messages stay in the log.
timeout 600 vvp -n "$work/scan.vvp" +four_state $(cat "$work/chains.args") > "$work/sim.log" 2>&1
status=$?
grep '^chain\|^scan-check' "$work/sim.log"
[ $status -eq 0 ] || fail "simulator exit $status (see $work/sim.log)"
grep -q '^scan-check: PASS' "$work/sim.log" || exit 1
