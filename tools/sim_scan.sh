#!/bin/sh
top=$1
log=$2
shift 2
poppy sim --top "$top" --seed 1 "$@" > "$log" 2>&1
