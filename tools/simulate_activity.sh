#!/bin/sh
# a netlist bench that writes the activity of one scope from a time in ns to the end of the run
saif=$1
scope=$2
from_ns=$3
shift 3
from_ticks=$(awk -v ns="$from_ns" 'BEGIN { printf "%.0f", ns * 1000 }')
exec "$(dirname "$0")/simulate_netlist.sh" "$@" --activity "$saif" --activity-scope "$scope" --activity-from "$from_ticks"
