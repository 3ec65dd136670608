#!/bin/bash
set -u

bound=$1
input=${2:-}
work=${3:-build/tests/latency}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
rm -f "$work"/*.log "$work"/*.f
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
        sources="$(grep '^rtl/' tb/files.f | sed "s#^rtl/#${CHECK_RTL:-rtl}/#")"
        # modules that a revision adds
        for file in "${CHECK_RTL:-rtl}"/*.v; do
            echo "$sources" | grep -qxF "$file" || sources="$file
$sources"
        done
        options="-DUNIT_DELAY="
        label="RTL in ${CHECK_RTL:-rtl}"
    else
        sources=$netlist
        options="-DNETLIST -DUNIT_DELAY=#1"
        label=$netlist
    fi
    # one file list a design, compiled and run by the simulator (tools/)
    {
        printf '%s\n' -DFUNCTIONAL $options
        case " ${MACROS:-} " in *" sky130_sram_1kbyte_1rw1r_32x256_8 "*) echo "-DFIFO_ADDR_BITS=8" ;; esac
        printf '%s\n' tests/latency_tb.sv $sources
        for macro in ${MACROS:-sky130_sram_2kbyte_1rw1r_32x512_8}; do echo "tb/models/$macro.v"; done
        echo "-v $cells/primitives.v"
        echo "-v $cells/sky130_fd_sc_hd.v"
    } > "$work/$design.f"
    tools/simulate.sh "$work/$design.log" 300 latency_tb "$work/$design.f" +bound=$bound; code=$?
    echo "$label:"
    [ $code -eq 0 ] || { status=1; echo "  simulator exit $code (see $work/$design.log)"; }
    grep '^cycles\|^latency-check' "$work/$design.log" | sed 's/^/  /'
    grep -q '^latency-check: PASS' "$work/$design.log" || status=1
done

[ $status -eq 0 ] || fail "on $names"
echo "latency-check: PASS on $names"
