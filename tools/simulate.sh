#!/bin/sh
# Four-state simulation of one harness with poppy: simulate.sh TOP LOG FILE...
# SIM_LIBRARIES lists cell and macro models, SIM_THREADS and SIM_TIMEOUT (seconds) bound the run.
set -u

top=$1
log=$2
shift 2

command -v poppy > /dev/null || { echo "poppy not found" > "$log"; exit 127; }

libraries=""
for model in ${SIM_LIBRARIES:-}; do
    libraries="$libraries -v $model"
done

# FUNCTIONAL selects the memory models' behavioural core. The cells' specify blocks are left out, so that no
# timing check can turn a signal unknown and the result depends on the logic alone.
timeout "${SIM_TIMEOUT:-600}" poppy sim --top "$top" --seed 1 --threads "${SIM_THREADS:-2}" \
    --timescale 1ns/1ps -nospecify -DFUNCTIONAL $libraries "$@" > "$log" 2>&1
