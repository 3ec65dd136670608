#!/bin/bash
set -u

input=$1
work=$2

[ -f "$input" ] || { echo "no netlist or DEF at $input" >&2; exit 1; }
case $input in
    *.def)
        mkdir -p "$work"
        NETLIST_DEF=$input NETLIST_OUT=$work/netlist.v timeout 300 openroad -exit scripts/export_netlist.tcl \
            > "$work/export.log" 2>&1 || { echo "no netlist from $input (see $work/export.log)" >&2; exit 1; }
        echo "$work/netlist.v"
        ;;
    *)
        echo "$input"
        ;;
esac
