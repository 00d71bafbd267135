#!/bin/sh
# Four-state simulation in poppy
# Usage: tools/four_state_sim.sh THREADS TOP FILELIST SEED [SOURCES...] [+PLUSARGS...]
threads=$1
top=$2
files=$3
seed=$4
shift 4
exec poppy sim --threads "$threads" --top "$top" --seed "$seed" -f "$files" "$@"
