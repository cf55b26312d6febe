#!/bin/bash
# Detailed route of an ECO stage, in fresh sessions until it routes or a limit is reached.
#
# usage: flow/eco_route.sh FLOW_BUILD STAGE THREADS
#
# Each try runs flow/rsch/eco_route.tcl from STAGE_placed.odb to STAGE.odb. When the router stops
# with DRT-1231 (a pin without access point), the pin's cell is added to
# FLOW_BUILD/eco/STAGE_reroute_cells.txt, whose cells' and neighbours' nets the next try routes
# again.
# Any other failure, a repeated pin or a fifth stop ends the stage with an error.

set -uo pipefail

if [ $# -ne 3 ]; then
    echo "usage: $0 FLOW_BUILD STAGE THREADS" >&2
    exit 2
fi
build=$1
stage=$2
threads=$3
list=$build/eco/${stage}_reroute_cells.txt
tries=5

mkdir -p "$build/logs" "$build/eco"
rm -f "$build/$stage.odb"
: > "$list"
for try in $(seq 1 $tries); do
    log=$build/logs/${stage}_route_$try.log
    echo "eco_route: try $try, $(wc -l < "$list") cells listed for a new route"
    RSCH_BUILD=$build RSCH_ROUTE_STAGE=$stage RSCH_ECO_REROUTE=$list \
        openroad -threads "$threads" -no_init -exit flow/rsch/eco_route.tcl > "$log" 2>&1
    status=$?
    cp "$log" "$build/logs/${stage}_route.log"
    if [ $status -eq 0 ] && [ -f "$build/$stage.odb" ] && \
        grep -q '^Detailed route violations after the ECO: 0$' "$log"; then
        echo "eco_route: routed on try $try"
        exit 0
    fi
    pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log" | head -1)
    if [ -z "$pin" ]; then
        echo "eco_route: try $try failed without DRT-1231, see $log" >&2
        tail -5 "$log" >&2
        exit 1
    fi
    cell=${pin%/*}
    if grep -qxF -- "$cell" "$list"; then
        echo "eco_route: DRT-1231 again on $pin, already listed, see $log" >&2
        exit 1
    fi
    echo "eco_route: try $try stopped with DRT-1231 on $pin"
    echo "$cell" >> "$list"
done
echo "eco_route: no clean route in $tries tries" >&2
exit 1
