#!/bin/bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

CORES="${CI_CORES:-$(nproc)}"
FLOW_THREADS=4
TOP_CORES=2
MUTANT_CORES=$((CORES - FLOW_THREADS - TOP_CORES))
OUT=build/ci
STATUS="$OUT/status"
FUNCTION_CHECKS="${FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}"
TOP_CHECKS="${TOP_CHECKS:-lock,design,bench,coverage}"

if [ "$MUTANT_CORES" -lt 2 ]; then
  MUTANT_CORES=2
  echo "ci: $CORES cores are fewer than the lanes' $((FLOW_THREADS + TOP_CORES + MUTANT_CORES)); they share them, and the run is slower"
fi
rm -rf "$STATUS"
mkdir -p "$OUT" "$STATUS"

# Print a block of lines without interleaving with other lanes
say() {
  {
    flock 9
    printf '%s\n' "$@"
  } 9> "$OUT/.print.lock"
}

# Run one named step of a lane, logging to build/ci/NAME.log
# step LANE CORES NAME COMMAND...
step() {
  local lane="$1" cores="$2" name="$3"
  shift 3
  local start=$SECONDS
  say "ci: $name started ($lane lane, $cores cores)"
  if "$@" > "$OUT/$name.log" 2>&1; then
    echo "$lane,$cores,$((SECONDS - start)),passed" > "$STATUS/$name"
    say "ci: $name passed ($((SECONDS - start)) s)"
  else
    echo "$lane,$cores,$((SECONDS - start)),FAILED" > "$STATUS/$name"
    local lines
    mapfile -t lines < <(tail -25 "$OUT/$name.log" | sed 's/^/    /')
    say "ci: $name FAILED ($((SECONDS - start)) s), last lines of $OUT/$name.log:" "${lines[@]}"
  fi
}

# Judge a sign-off run by its verdict line, which --only runs end in PARTIAL
signoff_partial() {
  local log="$1"
  shift
  signoff run "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] && tail -1 "$log" | grep -q 'SIGNOFF PARTIAL'
}

# The lock comparison, which passes only on LOCK PASS
# Without the locked files beside the checkout the command prints LOCK N/A
# and exits 0, which must not count as a pass.
lock_passes() {
  local verdict
  verdict=$(signoff lock | tee /dev/stderr | tail -1)
  [ "$verdict" = "LOCK PASS" ]
}

# The tools of the flow, named in its make include
tools_present() {
  command -v signoff && command -v verilator && command -v python3 \
    && make -f flow/flow.mk ci_tools
}

lane_flow() {
  local c=$FLOW_THREADS
  local make_flow=(make -f flow/flow.mk THREADS="$FLOW_THREADS")
  step flow $c flow_rml_vote "${make_flow[@]}" build/rml_vote/3_1_place_gp.def
  step flow $c equivalence_rml_vote "${make_flow[@]}" rml_vote_equiv_place
  step flow $c equivalence_rule_rml_vote "${make_flow[@]}" rml_vote_equiv_place_rule
  step flow $c floorplan_rml_vote python3 scripts/check_floorplan.py --block rml_vote --def build/rml_vote/3_1_place_gp.def
  step flow $c withdrawn python3 scripts/check_withdrawn.py build/rml_vote/1_synth.v build/rml_vote/3_1_place_gp.def
  step flow $c early_rml_vote signoff_partial "$OUT/early_rml_vote.out" \
    signoff/rml_vote.toml --early build/rml_vote/3_1_place_gp.def --out "$OUT/early/rml_vote" -j "$c"
  step flow $c early_rml_vote_133 signoff_partial "$OUT/early_rml_vote_133.out" \
    signoff/rml_vote_133.toml --early build/rml_vote/3_1_place_gp.def --out "$OUT/early/rml_vote_133" -j "$c"
  step flow $c synth_poulton_rml "${make_flow[@]}" build/poulton_rml/1_synth.v
  step flow $c early_poulton_rml signoff_partial "$OUT/early_poulton_rml.out" \
    signoff/poulton_rml.toml --early build/poulton_rml/1_synth.v --out "$OUT/early/poulton_rml" -j "$c"
  step flow $c early_poulton_rml_133 signoff_partial "$OUT/early_poulton_rml_133.out" \
    signoff/poulton_rml_133.toml --early build/poulton_rml/1_synth.v --out "$OUT/early/poulton_rml_133" -j "$c"
  step flow $c function_rml_vote signoff_partial "$OUT/function_rml_vote.out" \
    signoff/rml_vote.toml --only "$FUNCTION_CHECKS" --out "$OUT/signoff_rml_vote" -j "$c"
}

lane_top() {
  step top $TOP_CORES tools tools_present
  step top $TOP_CORES lock lock_passes
  step top $TOP_CORES model_selftest python3 model/test_model.py
  step top $TOP_CORES sweep python3 model/sweep.py
  step top $TOP_CORES survivor_tests scripts/survivor_tests.sh
  step top $TOP_CORES bench_control tb/run_bench.sh --jobs "$TOP_CORES" poulton_rml_control
  step top $TOP_CORES function_poulton_rml signoff_partial "$OUT/function_poulton_rml.out" \
    signoff/poulton_rml.toml --only "$TOP_CHECKS" --out "$OUT/signoff_poulton_rml" -j "$TOP_CORES"
}

lane_mutants() {
  step mutants $MUTANT_CORES mutants_poulton_rml signoff_partial "$OUT/mutants_poulton_rml.out" \
    signoff/poulton_rml.toml --only mutants --out "$OUT/mutants_poulton_rml" -j "$MUTANT_CORES"
}

# Every step, in the order of the summary
STEPS=(tools lock model_selftest sweep survivor_tests bench_control
  function_rml_vote function_poulton_rml mutants_poulton_rml
  flow_rml_vote equivalence_rml_vote equivalence_rule_rml_vote floorplan_rml_vote withdrawn
  early_rml_vote early_rml_vote_133 synth_poulton_rml early_poulton_rml early_poulton_rml_133)

echo "ci: $CORES cores: flow $FLOW_THREADS, top $TOP_CORES, mutants $MUTANT_CORES"
start=$SECONDS
lane_mutants &
lane_top &
lane_flow &
wait
total=$((SECONDS - start))

# Summary; a step that left no status failed
passed=0
failed=0
failures=()
echo "step,lane,cores,seconds,result" > "$OUT/times.csv"
for name in "${STEPS[@]}"; do
  if [ -f "$STATUS/$name" ]; then
    line=$(cat "$STATUS/$name")
  else
    line="none,0,0,FAILED (no status)"
  fi
  echo "$name,$line" >> "$OUT/times.csv"
  case "$line" in
    *,passed) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)); failures+=("$name") ;;
  esac
done
echo "total,all,$CORES,$total,$([ $failed -eq 0 ] && echo passed || echo FAILED)" >> "$OUT/times.csv"
column -s, -t < "$OUT/times.csv" 2>/dev/null || cat "$OUT/times.csv"
if [ $failed -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed, $total s"
[ $failed -eq 0 ]
