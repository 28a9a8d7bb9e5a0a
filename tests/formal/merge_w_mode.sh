#!/bin/bash
# Usage: tests/formal/merge_w_mode.sh OUTDIR, from the repository root.
set -uo pipefail
out=${1:-build/formal/merge_w_mode}
mkdir -p "$out"
status=0

# MUTANT COPY
# w_mode loads the phase decode in reset too
sed -e 's/^      w_mode   <= 1.b0;$/      w_mode   <= (phase == PH_LPASS);/' rtl/qe_merge.sv > "$out/qe_merge_mutant.sv"
if cmp -s rtl/qe_merge.sv "$out/qe_merge_mutant.sv"; then
  echo "merge_w_mode: the reset of w_mode was not found in rtl/qe_merge.sv"
  exit 1
fi

# A wrong copy for the checks to reject: its carry also keeps its value in reset
sed -e 's/^    if (rst || !w_mode) begin$/    if (!w_mode) begin/' "$out/qe_merge_mutant.sv" > "$out/qe_merge_wrong.sv"
if cmp -s "$out/qe_merge_mutant.sv" "$out/qe_merge_wrong.sv"; then
  echo "merge_w_mode: the reset of the carry was not found in rtl/qe_merge.sv"
  exit 1
fi

echo 'module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK); endmodule' > "$out/icg_box.v"

read_merge() {
  echo "read_verilog -lib $out/icg_box.v"
  echo "read_slang --top merge_step -G RESET=$2 -G NOT_LPASS=$3 --ignore-assertions rtl/qe_pkg.sv rtl/qe_clock_gate.sv $1 tests/formal/merge_w_mode_wrap.sv"
  echo "proc; flatten; opt_clean"
}

# ONE STEP OF ORIGINAL AND MUTANT
# Both start from the same state, except the signals left unmatched, and must
# agree on every output and on every register's next value.
# Name, reset, phase other than PH_LPASS, unmatched signals, mutant copy
compare() {
  local name=$1 reset=$2 not_lpass=$3 unmatched=$4 mutant=${5:-$out/qe_merge_mutant.sv}
  printf '%s\n' $unmatched > "$out/$name.blacklist"
  {
    read_merge rtl/qe_merge.sv "$reset" "$not_lpass"
    echo "rename merge_step gold"
    echo "design -stash gold"
    read_merge "$mutant" "$reset" "$not_lpass"
    echo "rename merge_step gate"
    echo "design -copy-from gold -as gold gold"
    echo "equiv_make -blacklist $out/$name.blacklist gold gate equiv"
    echo "hierarchy -top equiv"
    echo "equiv_simple -seq 1"
    echo "equiv_status -assert"
  } > "$out/$name.ys"
  yosys -m slang -q -l "$out/$name.log" -s "$out/$name.ys" > /dev/null 2>&1
}

# Name, script; the property must hold in the second cycle from any state
holds() {
  local name=$1
  cat > "$out/$name.ys"
  yosys -m slang -q -l "$out/$name.log" -s "$out/$name.ys" > /dev/null 2>&1
}

verdict() {
  local name=$1 result=$2 expected=$3
  if [ "$result" -eq "$expected" ]; then
    echo "merge_w_mode $name: $([ "$expected" -eq 0 ] && echo proved || echo fails as it must)"
  else
    echo "merge_w_mode $name: FAIL, see $out/$name.log"
    grep -E 'Unproven|ERROR|failed' "$out/$name.log" | head -5
    status=1
  fi
}

# CHECKS
# Out of reset the two agree.
compare out_of_reset 0 0 ""
verdict out_of_reset $? 0

# In a reset cycle nothing but w_mode and its decode in_pass may differ.
compare reset 1 0 "u_merge.w_mode u_merge.in_pass"
verdict reset $? 0

# Compared as well, w_mode differs when the phase is PH_LPASS at a reset edge.
compare reset_w_mode 1 0 ""
verdict reset_w_mode $? 1

# A register that reads w_mode in reset shows the difference.
compare reset_wrong 1 0 "u_merge.w_mode u_merge.in_pass" "$out/qe_merge_wrong.sv"
verdict reset_wrong $? 1

# From the same state, in a reset cycle whose phase is not PH_LPASS, the two agree.
compare reset_not_lpass 1 1 ""
verdict reset_not_lpass $? 0

# From any state, a reset cycle whose phase is not PH_LPASS loads 0 into the
# mutant's w_mode, as every reset cycle does into the original's.
# Name, merge, phase other than PH_LPASS
w_mode_cleared() {
  {
    read_merge "$2" 1 "$3"
    echo "sat -seq 2 -prove-skip 1 -prove u_merge.w_mode 1'b0 -ignore_unknown_cells -verify"
  } | holds "$1"
}
w_mode_cleared mutant_cleared "$out/qe_merge_mutant.sv" 1
verdict mutant_cleared $? 0
w_mode_cleared original_cleared rtl/qe_merge.sv 0
verdict original_cleared $? 0
w_mode_cleared mutant_cleared_lpass "$out/qe_merge_mutant.sv" 0
verdict mutant_cleared_lpass $? 1

# The configuration holds PH_CLEAR in the cycle after one in reset.
{
  echo "read_verilog -lib $out/icg_box.v"
  echo "read_slang --top qe_config --ignore-assertions rtl/qe_pkg.sv rtl/qe_clock_gate.sv rtl/qe_config.sv"
  echo "proc; flatten; opt_clean"
  echo "sat -seq 2 -set-at 1 rst 1'b1 -prove-skip 1 -prove phase 4'd1 -ignore_unknown_cells -verify"
} | holds config_reset
verdict config_reset $? 0

exit $status
