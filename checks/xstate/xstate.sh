#!/bin/sh
# Four-state reset check: xstate.sh NETLIST WORK_FOLDER MODEL_FILES...

netlist=$1
work=$2
shift 2
here=$(dirname "$0")
mkdir -p "$work"

if [ ! -f "$netlist" ]; then
  echo "netlist $netlist not found"
  echo "XSTATE FAIL"
  exit 1
fi

# Compile
# Icarus reports the kit's ifnone paths even with specify blocks off, so those lines are not errors.
echo "iverilog -g2012 -gno-specify -DFUNCTIONAL -s xstate_tb -o $work/xstate.vvp $here/xstate_tb.sv $netlist $*" > "$work/compile.log.cmd"
start=$(date +%s)
iverilog -g2012 -gno-specify -DFUNCTIONAL -s xstate_tb -o "$work/xstate.vvp" "$here/xstate_tb.sv" "$netlist" "$@" \
  > "$work/compile.log" 2>&1
status=$?
errors=$(grep -v 'ifnone with an edge' "$work/compile.log" | grep -iE 'error|syntax|unable|sorry')
echo "compile: $(( $(date +%s) - start )) s, log $work/compile.log"
if [ $status -ne 0 ] || [ -n "$errors" ]; then
  echo "compile failed (exit $status)"
  echo "$errors" | head -10
  echo "XSTATE FAIL"
  exit 1
fi

# One run for each order of reset release
verdict=PASS
for order in core_first apb_first; do
  log=$work/$order.log
  echo "vvp -n $work/xstate.vvp +order=$order" > "$log.cmd"
  start=$(date +%s)
  timeout 600 vvp -n "$work/xstate.vvp" +order=$order > "$log" 2>&1
  status=$?
  grep "^$order: " "$log"
  echo "$order: $(( $(date +%s) - start )) s, log $log"
  if [ $status -ne 0 ] || [ "$(grep "^$order: " "$log" | tail -1)" != "$order: PASS" ]; then
    verdict=FAIL
  fi
done

echo "XSTATE $verdict"
[ $verdict = PASS ]
