#!/usr/bin/env bash
# Proofs of partition mutant survivors

set -u

usage="usage: scripts/proofs/run.sh [--edit NUMBER=TEXT] [--timeout SECONDS] [NUMBER ...]"
root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root" || exit 2

# Each line, fields apart by tabs: number, file, text, mutated text, job,
# what the draw changed. The copy of rml_bank.sv mutates every bank, which
# covers the drawn instance g_bank[0].
table=$(
  printf '%s\t' 96 rtl/vote/rml_bank.sv \
    "entry_increment[entry][lane] <= 4'd13" "1'b1" merge_limit
  printf '%s\n' "rml_bank.sv, the merge limit compare stuck at 1"
  printf '%s\t' 100 rtl/vote/rml_retire.sv \
    "pending_valid && !pending_test" "1'b1 && !pending_test" zero_take
  printf '%s\n' "rml_retire.sv, pending_valid stuck at 1 in the zero-row take"
)

limit=1200
selected=()
declare -A edits
while [ $# -gt 0 ]; do
  case "$1" in
    --edit) edits["${2%%=*}"]="${2#*=}"; shift 2 ;;
    --timeout) limit="$2"; shift 2 ;;
    -h|--help) echo "$usage"; exit 0 ;;
    -*) echo "$usage" >&2; exit 2 ;;
    *) selected+=("$1"); shift ;;
  esac
done

if ! command -v sby > /dev/null || ! command -v yosys-smtbmc > /dev/null || ! command -v yices-smt2 > /dev/null; then
  echo "error: sby, yosys-smtbmc or yices-smt2 is missing" >&2
  exit 2
fi

out="build/proofs"
mkdir -p "$out"
start=$(date +%s)
unexpected=0
checked=0

# Run one proof job and print its verdict and time
prove() {
  local job="$1"
  local task="$2"
  local dir="$3"
  local begin
  local code
  local log="$dir/logfile.txt"
  begin=$(date +%s)
  # shellcheck disable=SC2086
  (cd "$root/scripts/proofs" && timeout "$limit" sby -j 1 -f -d "$dir" "$job.sby" $task) < /dev/null > "$dir.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - begin ))
  if [ "$code" = 124 ]; then
    verdict="time-out"
  elif [ ! -f "$log" ] || ! grep -qE 'DONE \((PASS|FAIL|UNKNOWN|ERROR), rc=[0-9]+\)' "$log"; then
    verdict="no result"
  elif grep -q 'DONE (PASS, rc=0)' "$log"; then
    verdict="pass"
  elif grep -q 'DONE (FAIL, rc=2)' "$log" && grep -q 'counterexample trace' "$log" \
      && [ -f "$dir/engine_0/trace.vcd" ]; then
    verdict="counterexample"
  elif grep -q 'DONE (UNKNOWN' "$log"; then
    verdict="induction failed"
  else
    verdict="error"
  fi
}

while IFS=$'\t' read -r number file text mutated job what; do
  [ -z "$number" ] && continue
  if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " == *" $number "* ]]; then
    continue
  fi
  checked=$((checked + 1))
  [ -n "${edits[$number]+set}" ] && mutated="${edits[$number]}"
  echo "mutant $number: $what"
  reason=""

  # copy the RTL file and make the edit
  copy="$out/m$number"
  rm -rf "$copy"
  mkdir -p "$copy"
  if ! line=$(python3 - "$file" "$copy/$(basename "$file")" "$text" "$mutated" <<'EOF'
import sys
source, target, text, mutated = sys.argv[1:5]
lines = open(source).read().split("\n")
hits = [number for number, line in enumerate(lines) if text in line]
if len(hits) != 1 or lines[hits[0]].count(text) != 1:
    sys.exit(1)
lines[hits[0]] = lines[hits[0]].replace(text, mutated)
open(target, "w").write("\n".join(lines))
print(hits[0] + 1)
EOF
  ); then
    echo "FAIL mutant $number: '$text' is not found exactly once in $file"
    unexpected=$((unexpected + 1))
    continue
  fi
  echo "  edited $copy/$(basename "$file") line $line: '$text' -> '$mutated'"

  # prove the invariant on the RTL from reset
  prove "$job" "" "$root/$copy/property"
  echo "  invariant on the RTL, k-induction at depth 1: $verdict, $seconds s"
  [ "$verdict" != pass ] && reason="$reason; invariant: $verdict"

  # compare mutant and RTL from every state that meets it
  prove "${job}_step" step "$root/$copy/step"
  echo "  mutant against the RTL where the invariant holds: $verdict, $seconds s"
  [ "$verdict" != pass ] && reason="$reason; mutant: $verdict"

  # check that the comparison from any state finds the edit
  prove "${job}_step" free "$root/$copy/free"
  echo "  mutant against the RTL from any state: $verdict, $seconds s"
  [ "$verdict" != counterexample ] && reason="$reason; any state: $verdict where a counterexample is expected"

  if [ -z "$reason" ]; then
    echo "PASS mutant $number: the invariant holds on the RTL and the mutant equals the RTL wherever it holds"
  else
    echo "FAIL mutant $number:${reason#;}"
    unexpected=$((unexpected + 1))
  fi
done <<< "$table"

if [ "$checked" = 0 ]; then
  echo "error: no mutant selected" >&2
  exit 2
fi
echo "$checked mutants, $unexpected unexpected, $(( $(date +%s) - start )) s, logs in build/proofs"
[ "$unexpected" = 0 ]
