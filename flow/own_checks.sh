#!/bin/sh
# The project's own checks on the final layout, each open while signoff/pending lists one of its keys
set -u
cd "$(dirname "$0")/.."
make=${MAKE:-make}
status=0

for entry in check-clock-slew:clock_transition check-clock-offset:port_register_skew,sram_clock_offset \
        check-cells:hold_buffer_area,slvt_share check-scan:scan_shift_sim check-reset:four_state_sim; do
    target=${entry%%:*}
    keys=$(echo "${entry#*:}" | tr , ' ')
    listed=""
    for key in $keys; do
        if grep -q "^$key " signoff/pending; then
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
