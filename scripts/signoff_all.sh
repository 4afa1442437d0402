#!/bin/bash
# Sign-off of every level and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
OUT=build/signoff_all
mkdir -p "$OUT"
passed=0
failed=0
failures=()

# Run one named step, logging to build/signoff_all/NAME.log
step() {
  local name="$1"
  shift
  local start=$SECONDS
  echo "signoff: $name ..."
  if "$@" > "$OUT/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: $name FAILED ($((SECONDS - start)) s)"
  fi
  tail -3 "$OUT/$name.log" | sed 's/^/    /'
}

# Judge a whole run by its verdict line; only SIGNOFF PASS passes
# Each level's run goes to build/signoff/LEVEL, where the checks below and
# the top's levels check read it.
signoff_level() {
  local config="$1"
  local level="$2"
  signoff run "signoff/$config.toml" --out "build/signoff/$level" -j "$THREADS"
  python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' \
    "build/signoff/$level/report.json"
}

# Whole sign-off of each configuration, one at a time, each partition first
# One layout serves both speed grades, so the 133 MHz configurations judge
# the same files at their own period and power goals.
step signoff_rml_vote signoff_level rml_vote rml_vote
step signoff_poulton_rml signoff_level poulton_rml poulton_rml
step signoff_rml_vote_133 signoff_level rml_vote_133 rml_vote_133
step signoff_poulton_rml_133 signoff_level poulton_rml_133 poulton_rml_133

# Checks of each grade that the sign-off command does not make
# Flat timing reads each grade's own sign-off netlists and parasitics, and
# IR and EM each grade's power.
for grade in 118 133; do
  suffix=$([ $grade = 133 ] && echo _133)
  period=$([ $grade = 133 ] && echo 7.518 || echo 8.474)
  runs=build/signoff
  step flat_timing_$grade env CORE_PERIOD=$period \
    PARTITION_NETLIST=$runs/rml_vote$suffix/layout/final.v TOP_NETLIST=$runs/poulton_rml$suffix/layout/final.v \
    PARTITION_SPEF=$runs/rml_vote$suffix/parasitics/CORNER.spef TOP_SPEF=$runs/poulton_rml$suffix/parasitics/CORNER.spef \
    tclsh scripts/flat_timing.tcl
  step clock_tree_$grade env CORE_PERIOD=$period tclsh scripts/clock_tree_check.tcl
  step ir_em_$grade python3 scripts/ir_em_check.py --partition-run $runs/rml_vote$suffix --top-run $runs/poulton_rml$suffix
done

# Checks of the layout, which both grades share
export CORE_PERIOD=8.474
step scan_shift scripts/scan_shift_sim.sh
step four_state scripts/xcheck_sim.sh
step four_state_tied_reset scripts/xcheck_sim.sh --self-test-routed
step outline python3 scripts/check_outline.py
step noise scripts/noise_check.sh
step lockstep make --no-print-directory lockstep
step withdrawn python3 scripts/check_withdrawn.py \
  build/rml_vote/1_synth.v build/rml_vote/6_final.def build/rml_vote/6_final.gds \
  build/poulton_rml/1_synth.v build/poulton_rml/6_final.def build/poulton_rml/6_final.gds

if [ $failed -gt 0 ]; then
  echo "signoff: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
