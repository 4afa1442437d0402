#!/usr/bin/env bash
# Tests of the sign-off scripts on their own small cases

set -u
root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root" || exit 2
cases=tests/cases
log_folder=build/checks/tests
mkdir -p "$log_folder"
passed=0
failed=0

# Run one command and compare its exit status with the expected one
expect() {
  local wanted="$1"
  local name="$2"
  shift 2
  local log="$log_folder/$name.log"
  echo "run_script_tests: $name, expecting exit $wanted"
  "$@" > "$log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E ': (PASS|FAIL)' "$log" | tail -1)
  if [ "$status" -eq "$wanted" ]; then
    passed=$((passed + 1))
    echo "run_script_tests: PASS $name (exit $status) ${verdict:+| $verdict}"
  else
    failed=$((failed + 1))
    echo "run_script_tests: FAIL $name (exit $status, wanted $wanted), log in $log"
    tail -5 "$log" | sed 's/^/  /'
  fi
}

# Outline and channels
outline=(python3 scripts/check_outline.py --lef $cases/check_outline/cells.lef
         --partition-start $cases/check_outline/partition_start.def --partition $cases/check_outline/partition.def)
expect 0 outline_good "${outline[@]}" --top $cases/check_outline/top_good.def
expect 1 outline_bad "${outline[@]}" --top $cases/check_outline/top_bad.def
expect 2 outline_missing "${outline[@]}" --top $cases/check_outline/no_such.def

# IR drop over both levels and current density
ir=(python3 scripts/ir_em_check.py --tech-lef $cases/ir_em_check/tech.lef --lef $cases/ir_em_check/cells.lef
    --partition-run $cases/ir_em_check/partition)
expect 0 ir_em_good "${ir[@]}" --top-run $cases/ir_em_check/top_good
expect 1 ir_em_bad "${ir[@]}" --top-run $cases/ir_em_check/top_bad
expect 2 ir_em_missing "${ir[@]}" --top-run $cases/ir_em_check/no_such

# Flat timing and the clock tree, on a hand-made hierarchy
export PARTITION_NETLIST=$cases/flat_timing/rml_vote.v
export TOP_NETLIST=$cases/flat_timing/poulton_rml.v
export TOP_SPEF=$cases/flat_timing/poulton_rml.spef
export SDC=$cases/flat_timing/func.sdc
export MODES=func
export CORNERS="slow fast"
PARTITION_SPEF=$cases/flat_timing/rml_vote.spef expect 0 flat_timing_good tclsh scripts/flat_timing.tcl
PARTITION_SPEF=$cases/flat_timing/rml_vote_heavy_data.spef expect 1 flat_timing_bad tclsh scripts/flat_timing.tcl
PARTITION_SPEF=$cases/flat_timing/no_such.spef expect 2 flat_timing_missing tclsh scripts/flat_timing.tcl
export SCAN_ENABLE_MODE=func
PARTITION_SPEF=$cases/flat_timing/rml_vote.spef SCAN_ENABLE_PORT=din expect 0 flat_timing_enable_good tclsh scripts/flat_timing.tcl
PARTITION_SPEF=$cases/flat_timing/rml_vote.spef SCAN_ENABLE_PORT=dout expect 2 flat_timing_enable_untimed tclsh scripts/flat_timing.tcl
unset SCAN_ENABLE_MODE

# Clock tree and the lead of the top's one store macro
# The store's clock leads its read registers by 0.157 ns at slow, so a target of 0.20 ns must fail.
export STORE_COUNT=1
PARTITION_SPEF=$cases/flat_timing/rml_vote.spef expect 0 clock_tree_good tclsh scripts/clock_tree_check.tcl
PARTITION_SPEF=$cases/clock_tree_check/rml_vote_heavy_clock.spef expect 1 clock_tree_bad tclsh scripts/clock_tree_check.tcl
PARTITION_SPEF=$cases/flat_timing/rml_vote.spef MIN_STORE_LEAD=0.20 expect 1 clock_tree_store_lead_bad tclsh scripts/clock_tree_check.tcl
unset STORE_COUNT
unset PARTITION_NETLIST TOP_NETLIST TOP_SPEF SDC MODES CORNERS

# Coupling noise on a reset net: weakly held with a large coupling, and a SPEF line that is not understood
noise=(python3 scripts/net_noise.py --level noise_test --def $cases/net_noise/noise_test.def --port-driver sg13g2_buf_1/X)
expect 0 net_noise_good "${noise[@]}" --corner $cases/net_noise/good.spef $cases/net_noise/cells.lib
expect 1 net_noise_bad "${noise[@]}" --corner $cases/net_noise/bad.spef $cases/net_noise/cells.lib
expect 2 net_noise_broken "${noise[@]}" --corner $cases/net_noise/broken.spef $cases/net_noise/cells.lib
expect 2 net_noise_missing "${noise[@]}" --corner $cases/net_noise/no_such.spef $cases/net_noise/cells.lib
expect 0 def_layer_diff_same python3 scripts/def_layer_diff.py $cases/net_noise/noise_test.def $cases/net_noise/noise_test.def
expect 2 def_layer_diff_missing python3 scripts/def_layer_diff.py $cases/net_noise/noise_test.def $cases/net_noise/no_such.def

# Simulations, each with its own negative test
expect 0 scan_shift_self_test scripts/scan_shift_sim.sh --self-test
expect 0 xcheck_self_test scripts/xcheck_sim.sh --self-test

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
