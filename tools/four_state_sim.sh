#!/bin/sh
# Four-state simulation in poppy
# Usage: tools/four_state_sim.sh THREADS TOP FILELIST [SOURCES...] [+PLUSARGS...]
threads=$1
top=$2
files=$3
shift 3
exec poppy sim --threads "$threads" --top "$top" -f "$files" "$@"
