#!/bin/bash
set -u

work=$1
input=${2:-}
shift $(( $# < 2 ? $# : 2 ))
cases="$*"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
rm -f "$work"/*.f "$work"/*.log
mkdir -p "$work"

fail() {
    echo "xprop-check: FAIL, $*"
    exit 1
}

# The RTL comes from CHECK_RTL, a patched copy for a revision or grade.
# A case file replaces the RTL file of the module that it declares.
folder=${CHECK_RTL:-rtl}
rtl=$(grep '^rtl/' tb/files.f | sed "s#^rtl/#$folder/#")
# modules that a revision adds
for file in "$folder"/*.v; do
    echo "$rtl" | grep -qxF "$file" || rtl="$file
$rtl"
done
for case_file in $cases; do
    [ -f "$case_file" ] || fail "no case file $case_file"
    module=$(sed -n 's/^module \([a-z0-9_]*\).*/\1/p' "$case_file" | head -1)
    echo "$rtl" | grep -qx "$folder/$module.v" || fail "$case_file replaces no RTL file"
    rtl=$(echo "$rtl" | sed "s#^$folder/$module.v\$#$case_file#")
    echo "xprop-check: $folder/$module.v replaced by $case_file"
done

models="$(for macro in ${MACROS:-sky130_sram_2kbyte_1rw1r_32x512_8}; do echo "tb/models/$macro.v"; done)
-v $cells/primitives.v
-v $cells/sky130_fd_sc_hd.v"

printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= "$rtl" "$models" tests/xprop_tb.sv > "$work/rtl.f"

if [ -n "$input" ]; then
    netlist=$(tests/netlist.sh "$input" "$work") || fail "no netlist"
    printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= -DNETLIST "$netlist" "$models" tests/xprop_tb.sv > "$work/netlist.f"
fi
