#!/bin/bash
set -u

input=$1
work=${2:-build/tests/scan}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_models=$(for macro in ${MACROS:-sky130_sram_2kbyte_1rw1r_32x512_8}; do echo "tb/models/$macro.v"; done)
rm -f "$work"/*.log "$work"/*.f "$work"/chains.args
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
cat > "$work/scan.f" <<LIST
-DFUNCTIONAL
-DUNIT_DELAY=#1
tests/scan_tb.sv
$netlist
$sram_models
-v $cells/primitives.v
-v $cells/sky130_fd_sc_hd.v
LIST

# The memory model reports its unknown selects until the chains are
# filled, so its messages stay in the log and do not set the exit status
# (SIM_ERRORS=report); the bench's closing line decides.
SIM_ERRORS=report tools/simulate.sh "$work/sim.log" 600 scan_tb "$work/scan.f" +four_state $(cat "$work/chains.args")
status=$?
grep '^chain\|^scan-check' "$work/sim.log"
[ $status -eq 0 ] || fail "simulator exit $status (see $work/sim.log)"
grep -q '^scan-check: PASS' "$work/sim.log" || fail "no passing line in $work/sim.log"
