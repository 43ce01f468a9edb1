#!/bin/sh
# Gate-level simulation with poppy, with SDF delays and the models' timing checks: gls.sh TOP LOG SUMMARY FILE...
# GLS_SDF lists SCOPE=FILE pairs at the maximum delays. Without it the run has no delays and no specify
# blocks, for a reference run. GLS_DEFINES adds macros, and SIM_LIBRARIES, SIM_THREADS and SIM_TIMEOUT are
# those of simulate.sh. SUMMARY gets the simulator's own report in the lines that checks/gls/run.sh reads:
#   annotation FILE cells M N iopath M N interconnect M N checks M N
#   parse FILE errors N
#   unresolved FILE wires N
#   violations N
# and GLS_VIOLATIONS, if set, gets one line a violation: time_ps instance cell check limit_ps short_ps.
set -u

top=$1
log=$2
summary=$3
shift 3

: > "$summary"
command -v poppy > /dev/null || { echo "poppy not found" > "$log"; exit 127; }

libraries=""
for model in ${SIM_LIBRARIES:-}; do
    libraries="$libraries -v $model"
done
defines=""
for name in ${GLS_DEFINES:-}; do
    defines="$defines -D$name"
done

report=$log.tchk
rm -f "$report"
if [ -n "${GLS_SDF:-}" ]; then
    # -neg_tchk lets the negative hold and setup limits of the Liberty act through the models' delayed
    # inputs; without it they would be taken as zero. -tchk_xgen makes a violation drive the flop's
    # output unknown through its notifier, as in the kit's models. -sdf_port_wires applies the wire
    # delays into the partitions' ports and out to the level's own output ports.
    timing="-neg_tchk -tchk_xgen -sdf_port_wires -tchk_report $report"
    for pair in $GLS_SDF; do
        timing="$timing -sdf max:$pair"
    done
else
    timing="-nospecify -DFUNCTIONAL"
fi

timeout "${SIM_TIMEOUT:-1800}" poppy sim --top "$top" --seed 1 --threads "${SIM_THREADS:-4}" \
    --timescale 1ns/1ps $timing $defines $libraries "$@" > "$log" 2>&1
status=$?

[ -n "${GLS_SDF:-}" ] || exit $status

# Annotation, one line a file:
# [sdf] FILE (Max, scope S): cells M/N matched ...; IOPATH N (M applied); INTERCONNECT/PORT N (M applied, ...);
# TIMINGCHECK N (M applied); ...
sed -n 's/^\[sdf\] \([^ ]*\) .*cells \([0-9]*\)\/\([0-9]*\) matched.*IOPATH \([0-9]*\) (\([0-9]*\) applied).*INTERCONNECT\/PORT \([0-9]*\) (\([0-9]*\) applied.*TIMINGCHECK \([0-9]*\) (\([0-9]*\) applied.*/annotation \1 cells \2 \3 iopath \5 \4 interconnect \7 \6 checks \9 \8/p' \
    "$log" >> "$summary"
sed -n 's/^\[sdf\] \([^ ]*\) .*; parse errors \([0-9]*\);.*/parse \1 errors \2/p' "$log" >> "$summary"
sed -n 's/^\[sdf\] \([^ ]*\) .*INTERCONNECT\/PORT [0-9]* ([0-9]* applied, \([0-9]*\) unresolved).*/unresolved \1 wires \2/p' \
    "$log" >> "$summary"

# Violations: [tchk] timing checks (...): N violation(s) on M instance(s)
sed -n 's/^\[tchk\] timing checks .*: \([0-9]*\) violation(s) on .*/violations \1/p' "$log" >> "$summary"

# The report's columns: t instance cell check t_ref t_event limit short_by
if [ -n "${GLS_VIOLATIONS:-}" ]; then
    : > "$GLS_VIOLATIONS"
    if [ -f "$report" ]; then
        awk -F '\t' 'NR == 1 && $1 != "t" { exit 3 } NR > 1 { print $1, $2, $3, $4, $7, $8 }' "$report" \
            > "$GLS_VIOLATIONS" || echo "violation report not parsed" >> "$summary"
    fi
fi
exit $status
