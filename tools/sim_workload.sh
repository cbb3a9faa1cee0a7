#!/bin/sh
# The dump module is compiled as a second top beside the bench, so the bench is used as it
# stands. One thread keeps the run beside other jobs on the machine and repeats it exactly.
bench=$1
dump=$2
log=$3
shift 3
poppy sim --top "$bench" --top "$dump" --seed 1 --threads 1 --build-threads 1 "$@" > "$log" 2>&1
