#!/bin/bash
# Four-state reset check

set -euo pipefail

cd "$(dirname "$0")/.."
work=build/xcheck
fault=false
if [ "${1:-}" = --demo-fault ]; then
  fault=true
elif [ $# -ne 0 ]; then
  echo "usage: scripts/xcheck.sh [--demo-fault]"
  exit 2
fi
rm -rf "$work"
mkdir -p "$work"

# Generate the clock gate model
# The platform has a simulation model of the RVT gate only. The RTL instantiates the LVT gate,
# whose function is the same, so the model is renamed.
cell_models=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cell_models" ]; then
  echo "xcheck: no ASAP7 cell models at $cell_models (is FLOW_HOME set?)"
  echo "XCHECK FAIL"
  exit 1
fi
echo "xcheck: generating the ICGx1_ASAP7_75t_L model from $cell_models"
awk '/^primitive altos_latch \(/ { copy = 1 } copy { print } copy && /^endprimitive/ { exit }' \
  "$cell_models" > "$work/clock_gate.v"
sed -n '/^module ICGx1_ASAP7_75t_R /,/^endmodule/p' "$cell_models" \
  | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' >> "$work/clock_gate.v"
if ! grep -q '^module ICGx1_ASAP7_75t_L ' "$work/clock_gate.v"; then
  echo "xcheck: no ICGx1_ASAP7_75t_R model in $cell_models"
  echo "XCHECK FAIL"
  exit 1
fi

# Copy the RTL and add the deliberate fault
rtl=rtl
if $fault; then
  rtl=$work/rtl
  cp -r rtl "$rtl"
  echo "xcheck: applying tests/cases/xcheck_fault.patch to a copy of the RTL"
  patch --quiet -p1 -d "$work" < tests/cases/xcheck_fault.patch
fi

# List the sources, packages first
{
  echo "+timescale+1ns/1ps"
  echo "$work/clock_gate.v"
  echo "$rtl/occ_pkg.sv"
  echo "$rtl/occ_class_pkg.sv"
  ls "$rtl"/*.sv | grep -v -e '/occ_pkg.sv$' -e '/occ_class_pkg.sv$'
  ls tb/sram/*.sv
  echo "tests/cases/xcheck_tb.sv"
} > "$work/sources.f"

# Build
# Icarus says "sorry" where an always_comb process becomes sensitive to a whole vector, which
# only costs simulation time, so those lines are left out of the log shown.
echo "xcheck: building with Icarus"
if ! iverilog -g2012 -s xcheck_tb -o "$work/xcheck.vvp" -c "$work/sources.f" > "$work/build.log" 2>&1; then
  grep -v 'sorry: constant selects' "$work/build.log" || true
  echo "xcheck: the build failed"
  echo "XCHECK FAIL"
  exit 1
fi

# Run each release order of the power-up resets
failed=0
for order in together core_first cfg_first; do
  echo "xcheck: run with the resets released $order"
  status=0
  vvp -n "$work/xcheck.vvp" "+release=$order" 2>&1 | tee "$work/run_$order.log" || status=$?
  if [ $status -ne 0 ] || [ "$(tail -n 1 "$work/run_$order.log")" != "XCHECK PASS" ]; then
    failed=$((failed + 1))
  fi
done

# Judge
if $fault; then
  if [ $failed -eq 3 ]; then
    echo "xcheck: every run failed on the deliberate fault, as it must"
    exit 0
  fi
  echo "xcheck: $((3 - failed)) run(s) passed despite the deliberate fault"
  exit 1
fi
if [ $failed -ne 0 ]; then
  echo "xcheck: $failed of 3 runs failed"
  echo "XCHECK FAIL"
  exit 1
fi
echo "XCHECK PASS"
