#!/bin/bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
OUT=build/ci
FUNCTION_CHECKS="${FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}"
mkdir -p "$OUT"
passed=0
failed=0
failures=()

# Run one named step, logging to build/ci/NAME.log
step() {
  local name="$1"
  shift
  local start=$SECONDS
  echo "ci: $name ..."
  if "$@" > "$OUT/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED ($((SECONDS - start)) s), last lines of $OUT/$name.log:"
    tail -25 "$OUT/$name.log" | sed 's/^/    /'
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

# Hold the locked limits and the model
step lock signoff lock
step model_selftest python3 model/test_model.py
step sweep python3 model/sweep.py

# Function: design, bench and mutants of each level
for level in rml_vote poulton_rml; do
  step "function_$level" signoff_partial "$OUT/function_$level.out" \
    "signoff/$level.toml" --only "$FUNCTION_CHECKS" --out "$OUT/signoff_$level" -j "$THREADS"
done

# Flow through global placement of the partition, with its checks
step flow_rml_vote make -f flow/flow.mk THREADS="$THREADS" build/rml_vote/3_1_place_gp.def
step equivalence_rml_vote make -f flow/flow.mk THREADS="$THREADS" rml_vote_equiv_place
step equivalence_rule_rml_vote make -f flow/flow.mk THREADS="$THREADS" rml_vote_equiv_place_rule
step floorplan_rml_vote python3 scripts/check_floorplan.py --block rml_vote --def build/rml_vote/3_1_place_gp.def
step withdrawn python3 scripts/check_withdrawn.py build/rml_vote/1_synth.v build/rml_vote/3_1_place_gp.def

# Constraints of every level, early
step early_rml_vote signoff_partial "$OUT/early_rml_vote.out" \
  signoff/rml_vote.toml --early build/rml_vote/3_1_place_gp.def --out "$OUT/early/rml_vote"
step synth_poulton_rml make -f flow/flow.mk THREADS="$THREADS" build/poulton_rml/1_synth.v
step early_poulton_rml signoff_partial "$OUT/early_poulton_rml.out" \
  signoff/poulton_rml.toml --early build/poulton_rml/1_synth.v --out "$OUT/early/poulton_rml"

# Summary
if [ $failed -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
