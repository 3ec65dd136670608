#!/bin/bash
set -u

bound=$1
input=${2:-}
work=${3:-build/tests/latency}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
models="tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v $cells/primitives.v $cells/sky130_fd_sc_hd.v"
rm -f "$work"/*.log "$work"/*.vvp
mkdir -p "$work"

fail() {
    echo "latency-check: FAIL, $*"
    exit 1
}

# designs: the RTL, and a netlist when one is given
designs="rtl"
names="RTL"
if [ -n "$input" ]; then
    netlist=$(tests/netlist.sh "$input" "$work") || fail "no netlist"
    designs="rtl netlist"
    names="RTL and $input"
fi

status=0
for design in $designs; do
    if [ "$design" = rtl ]; then
        sources="$(grep '^rtl/' tb/files.f)"
        options="-DUNIT_DELAY="
        label="RTL"
    else
        sources=$netlist
        options="-DNETLIST -DUNIT_DELAY=#1"
        label=$netlist
    fi
    iverilog -g2012 -DFUNCTIONAL $options -s latency_tb -o "$work/$design.vvp" \
        tests/latency_tb.sv $sources $models > "$work/$design.compile.log" 2>&1 ||
        { tail -5 "$work/$design.compile.log"; fail "compile of $label"; }
    timeout 300 vvp -n "$work/$design.vvp" +bound=$bound > "$work/$design.log" 2>&1 || status=1
    echo "$label:"
    grep '^cycles\|^latency-check' "$work/$design.log" | sed 's/^/  /'
    grep -q '^latency-check: PASS' "$work/$design.log" || status=1
done

[ $status -eq 0 ] || fail "on $names"
echo "latency-check: PASS on $names"
