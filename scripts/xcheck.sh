#!/bin/sh
# ------------------------------------------------------------------
# xcheck.sh  four-state reset simulation of RTL and netlist
# ------------------------------------------------------------------

# Arguments: log folder, RTL folder, and optionally a netlist. The
# simulator command comes from SIMULATE and SIMULATE_CELLS.
set -u
logs=$1
rtl=$2
netlist=${3:-}
testbench=tests/xcheck/fellhorn_mdm_xcheck_tb.sv
gate_model=tb/models/sky130_fd_sc_hd__sdlclkp_4.v
models="tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
mkdir -p "$logs"
status=0

# A run passes only on its own pass line, because the simulator
# exits 0 after a failing testbench too.
run() {
  view=$1
  shift
  start=$(date +%s)
  $SIMULATE fellhorn_mdm_xcheck_tb "$@" > "$logs/$view.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  grep "^xcheck:" "$logs/$view.log" | sed "s/^/$view: /"
  if [ $code -ne 0 ] || ! grep -q "^xcheck: passed" "$logs/$view.log"; then
    echo "$view: FAIL (exit $code, $seconds s, log $logs/$view.log)"
    grep -i "error" "$logs/$view.log" | head -5
    status=1
  else
    echo "$view: passed in $seconds s"
  fi
}

for file in $testbench $gate_model $models; do
  if [ ! -f "$file" ]; then
    echo "xcheck: FAIL, $file is missing"
    exit 1
  fi
done
if ! ls "$rtl"/*.sv > /dev/null 2>&1; then
  echo "xcheck: FAIL, no RTL in $rtl"
  exit 1
fi

run rtl $gate_model $models "$rtl"/*.sv $testbench

if [ -n "$netlist" ]; then
  if [ ! -f "$netlist" ]; then
    echo "xcheck: FAIL, $netlist is missing"
    exit 1
  fi
  # The kit's cell models include the clock gate
  run netlist $SIMULATE_CELLS $models "$netlist" $testbench
fi

exit $status
