#!/bin/sh
# The recheck stage (flow/lib/recheck.tcl): the router's checker on the whole die, and for each
# round a route of the nets at the markers that stand, each step in an OpenROAD process of its own.
# Takes RECHECK_IN, RECHECK_OUT, RECHECK_ROUNDS and FMC_BUILD from the environment, as
# recheck.tcl does; fails if a step fails or writes no outcome, or if a round's route stops on
# pins without access points five times.
set -eu
build=${FMC_BUILD:-build/fmc}
status=$build/recheck.status

# Runs one step and sets outcome to what it wrote
step() {
    rm -f "$status"
    RECHECK_STEP=$1 RECHECK_ROUND=$2 openroad -no_init -exit flow/lib/recheck.tcl
    if [ ! -f "$status" ]; then
        echo "recheck.sh: the $1 step of round $2 wrote no outcome" >&2
        exit 1
    fi
    outcome=$(cat "$status")
}

round=0
while :; do
    step check $round
    case $outcome in
        clean) exit 0 ;;
        route) ;;
        *) echo "recheck.sh: the check of round $round wrote '$outcome'" >&2; exit 1 ;;
    esac
    round=$((round + 1))
    tries=0
    while :; do
        step route $round
        case $outcome in
            routed) break ;;
            retry)
                tries=$((tries + 1))
                if [ "$tries" -ge 5 ]; then
                    echo "recheck.sh: the route of round $round stopped on DRT-1231 five times" >&2
                    exit 1
                fi
                ;;
            *) echo "recheck.sh: the route of round $round wrote '$outcome'" >&2; exit 1 ;;
        esac
    done
done
