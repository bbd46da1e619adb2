#!/bin/sh
# Four-state reset run of a gate-level netlist in Icarus: tests/reset_x/run_reset_x.sh [NETLIST [+PLUSARG ...]]
set -u

cd "$(dirname "$0")/../.."
netlist=${1:-build/fmc/final.v}
[ $# -gt 0 ] && shift
work=${SIM_WORK:-build/sims/reset_x}
limit=${SIM_TIMEOUT:-540}

fail() {
    echo "four-state: FAIL, $*"
    exit 1
}

[ -f "$netlist" ] || fail "$netlist does not exist"
for tool in iverilog vvp python3; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
mkdir -p "$work" || fail "can't create $work"
start=$(date +%s)

# Models and port map
python3 tests/scan/cell_models.py "$work/cells.v" tb/macro/ICGx1_ASAP7_75t_L.sv >"$work/models.log" 2>&1 ||
    fail "cell models: $(tail -1 "$work/models.log")"
python3 tests/scan/port_map.py "$netlist" "$work/ports.svh" >"$work/ports.log" 2>&1 ||
    fail "port map: $(tail -1 "$work/ports.log")"

# Compile
timeout "$limit" iverilog -g2012 -o "$work/reset_x.vvp" -s reset_x_tb -I "$work" \
    tests/reset_x/reset_x_tb.sv tb/macro/*.sv "$work/cells.v" "$netlist" >"$work/compile.log" 2>&1 ||
    fail "iverilog stopped, see $work/compile.log"

# Reset and run
timeout "$limit" vvp -n "$work/reset_x.vvp" "$@" >"$work/run.log" 2>&1
status=$?
grep -v -e '^four-state:' -e '\$finish called' -e '^FATAL:' -e '^ *Time:' -e '^ *$' "$work/run.log" | head -40
verdict=$(grep '^four-state:' "$work/run.log" | tail -1)
seconds=$(( $(date +%s) - start ))
[ $status -eq 124 ] && fail "time-out after $limit s in vvp"
[ -n "$verdict" ] || fail "no verdict from the simulation (exit $status), see $work/run.log"
echo "$verdict, $seconds s"
case "$verdict" in
    *PASS*) [ $status -eq 0 ] || exit 1 ;;
    *) exit 1 ;;
esac
