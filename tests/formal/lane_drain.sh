#!/bin/bash
# Usage: tests/formal/lane_drain.sh OUTDIR [reach], from the repository root.
set -uo pipefail
out=${1:-build/formal/lane_drain}
mkdir -p "$out"
status=0

here=$(pwd)
case $out in /*) work=$out ;; *) work=$here/$out ;; esac

# PROOF
(cd tests/formal && sby -f -d "$work/prove" lane_drain.sby prove) > "$out/prove.log" 2>&1
if grep -q 'DONE (PASS' "$out/prove.log"; then
  echo "lane_drain prove: $(grep -oE 'successful proof by k-induction' "$out/prove.log")"
else
  echo "lane_drain prove: FAIL, see $out/prove.log"
  status=1
fi

# CONE
# The proof passes the clock through every clock gate, which holds only while
# no gated register reaches a property.
echo 'module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK); endmodule' > "$out/icg_box.v"
sed -n '/^\[script\]/,/^\[files\]/p' tests/formal/lane_drain.sby | grep -v -E '^\[|^reach:|^select|^delete|^opt_clean' \
  | sed -e "s#^read_verilog icg_pass.v#read_verilog -lib $out/icg_box.v#" -e 's#^prove: ##' \
  -e 's#qe_pkg.sv qe_clock_gate.sv qe_lane.sv qe_lane_pool.sv#rtl/qe_pkg.sv rtl/qe_clock_gate.sv rtl/qe_lane.sv rtl/qe_lane_pool.sv#' \
  -e 's# lane_drain_check.sv# tests/formal/lane_drain_check.sv#' > "$out/cone.ys"
echo "write_json $out/cone.json" >> "$out/cone.ys"
if yosys -m slang -q -l "$out/cone.log" -s "$out/cone.ys" > /dev/null 2>&1 \
   && python3 tests/formal/cone_clocks.py "$out/cone.json" lane_drain_check > "$out/cone.txt"; then
  echo "lane_drain cone: $(head -1 "$out/cone.txt")"
else
  echo "lane_drain cone: FAIL, see $out/cone.log and $out/cone.txt"
  cat "$out/cone.txt" 2>/dev/null
  status=1
fi

# The result registers are gated, so the cone of the result bus must be refused.
if python3 tests/formal/cone_clocks.py "$out/cone.json" lane_drain_check --root result_data > "$out/cone_wrong.txt"; then
  echo "lane_drain cone of result_data: FAIL, passed although it holds gated registers"
  status=1
else
  echo "lane_drain cone of result_data: refused as it must"
fi

# REACH
# A result is held in lane 1 within 330 cycles, so the proof is not vacuous.
if [ "${2:-}" = reach ]; then
  (cd tests/formal && sby -f -d "$work/reach" lane_drain.sby reach) > "$out/reach.log" 2>&1
  if grep -q 'DONE (FAIL' "$out/reach.log"; then
    echo "lane_drain reach: $(grep -oE 'failed assertion .* step [0-9]+' "$out/reach.log" | sed 's/.* step/held in step/')"
  else
    echo "lane_drain reach: FAIL, lane 1 never held a result, see $out/reach.log"
    status=1
  fi
fi

exit $status
