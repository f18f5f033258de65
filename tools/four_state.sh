#!/bin/sh
# four-state run of a unit bench: FILE_LIST TOP SEED [plusargs]
set -e
list=$1
top=$2
seed=$3
shift 3
exec poppy sim -f "$list" --top "$top" --seed "$seed" "$@"
