#!/bin/sh
# No --x-initial or -initreg option is given, so that every register and memory word
# starts unknown.
top=$1
log=$2
shift 2
poppy sim --top "$top" --seed 1 "$@" > "$log" 2>&1
