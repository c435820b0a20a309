#!/usr/bin/env bash
# Four-state simulation of one bench run
# Usage: tools/four_state_sim.sh FILE_LIST TOP SEED [PLUSARGS...]
set -u
files=$1
top=$2
seed=$3
shift 3
exec poppy sim -f "$files" --top "$top" --seed "$seed" -DFUNCTIONAL "$@"
