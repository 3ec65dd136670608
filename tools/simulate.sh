#!/bin/bash
# Compiles and runs one bench in the simulator, in four states.
#   tools/simulate.sh LOG SECONDS TOP FILELIST [+PLUSARG ...]
# FILELIST holds sources, -D defines and -v libraries, one a line.
# SIM_ERRORS=report keeps $error messages of models in the log without
# changing the exit status; the bench's own result line then decides.
# Exit status: the simulator's, 124 when SECONDS run out.
set -u
[ $# -ge 4 ] || { echo "usage: $0 LOG SECONDS TOP FILELIST [+PLUSARG ...]" >&2; exit 2; }
log=$1
seconds=$2
top=$3
list=$4
shift 4
[ -f "$list" ] || { echo "no file list at $list" >&2; exit 2; }
options=(--top "$top" --timescale 1ns/1ps --threads "${SIM_THREADS:-4}" -f "$list")
[ "${SIM_ERRORS:-fail}" = report ] && options+=(--error-exit 0)
timeout "$seconds" poppy sim "${options[@]}" "$@" > "$log" 2>&1
