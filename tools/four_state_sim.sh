#!/usr/bin/env bash
# Four-state simulation for the project's own checks: four_state_sim.sh FILELIST TOP [plusargs...]
set -u
files=$1
top=$2
shift 2
exec poppy sim -f "$files" --top "$top" --seed 1 --threads 2 "$@"
