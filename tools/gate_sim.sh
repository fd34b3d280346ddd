#!/bin/bash
set -uo pipefail

window=0
start=()
defines=()
while [ $# -gt 0 ]; do
    case $1 in
        -d)
            defines+=("-D$2")
            shift 2
            ;;
        -w)
            window=1
            saif=$2
            scope=$3
            from_ns=$4
            to_ns=$5
            shift 5
            ;;
        -s)
            start=(-initreg "random:$2")
            shift 2
            ;;
        *)
            break
            ;;
    esac
done
if [ $# -lt 3 ]; then
    echo "usage: gate_sim.sh [-d DEFINE] [-s SEED] [-w SAIF SCOPE FROM_NS TO_NS] LOG TOP FILE... [+PLUSARG...]" >&2
    exit 2
fi
log=$1
top=$2
shift 2

# four states, kit cell models without timing
# With -s the flops start from a random state of that seed instead of X.
options=(--top "$top" --threads "${SIM_THREADS:-1}" -nospecify -DFUNCTIONAL "${defines[@]}" "${start[@]}")

if [ $window -eq 0 ]; then
    $SIM $SIM_FLAGS "${options[@]}" "$@" >"$log" 2>&1
    exit $?
fi

# switching activity of SCOPE between two times
# Times go to the simulator in ticks of the finest precision, which is 1 ps under the benches'
# timescale. The run is stopped by its time-out, so it exits with 1 and only the status file tells
# a time-out from an error.
from_ticks=$(awk -v t="$from_ns" 'BEGIN { printf "%.0f", t * 1000 }')
to_ticks=$(awk -v t="$to_ns" 'BEGIN { printf "%.0f", t * 1000 }')
status=$log.status
rm -f "$saif" "$status"
$SIM $SIM_FLAGS "${options[@]}" --activity "$saif" --activity-scope "$scope" \
    --activity-from "$from_ticks" -timeout "$to_ticks" --status "$status" --status-ended \
    "$@" >"$log" 2>&1
code=$?
ended=$(sed -n 2p "$status" 2>/dev/null)
if [ "${ended%% *}" != timeout ] || grep -q '^ERROR' "$log"; then
    echo "the activity run did not end at $to_ns ns (exit $code, status '$ended')" >>"$log"
    exit 1
fi
exit 0
