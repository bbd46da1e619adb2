#!/bin/sh
# The project's own checks on the final layout, each open while signoff/pending lists one of its keys
# usage: flow/own_checks.sh        the base revision (keys fmc:KEY)
#        flow/own_checks.sh eco    the next stepping (make targets eco-check-*, keys fmc_eco:KEY)
set -u
cd "$(dirname "$0")/.."
make=${MAKE:-make}
status=0
case "${1:-base}" in
    base) prefix=""; name=fmc ;;
    eco) prefix="eco-"; name=fmc_eco ;;
    *) echo "own_checks.sh: unknown revision '$1'"; exit 2 ;;
esac

for entry in check-clock-slew:clock_transition check-clock-offset:port_register_skew,sram_clock_offset \
        check-cells:hold_buffer_area,slvt_share check-scan:scan_shift_sim check-reset:four_state_sim; do
    target=$prefix${entry%%:*}
    keys=$(echo "${entry#*:}" | tr , ' ')
    listed=""
    for key in $keys; do
        if grep -q "^\(fmc:\)\{0,1\}$key " signoff/pending && [ "$name" = fmc ] \
                || grep -q "^$name:$key " signoff/pending; then
            listed="$listed $key"
        fi
    done
    if $make --no-print-directory "$target"; then
        if [ -n "$listed" ]; then
            echo "own check $target: PASS, but signoff/pending still lists$listed"
            status=1
        else
            echo "own check $target: PASS"
        fi
    elif [ -n "$listed" ]; then
        echo "own check $target: OPEN, listed in signoff/pending as$listed"
    else
        echo "own check $target: FAIL"
        status=1
    fi
done
exit $status
