#!/usr/bin/env bash
# Tests of surviving mutants

set -u

usage="usage: scripts/survivor_tests.sh [--table FILE] [--two-state-only] [NUMBER ...]"
root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root" || exit 2

# Each line, fields apart by tabs: number, file, line, text, mutated text,
# bench, run, what the draw changed.
# The retire unit's mutant acts on the inverter of lowest_one only where
# report_single uses it, so the copy clears bit 14 of that one result.
# The bank's merge limit (96) and the zero-row take (100) have no test,
# because no input sequence shows them.
default_table=$(
  printf '%s\t' 0 rtl/vote/rml_retire.sv 796 \
    "report_flags == lowest_one(report_flags);" \
    "report_flags == (lowest_one(report_flags) & ~16'h4000);" \
    rml_retire +test=retire_step_peaks
  printf '%s\n' "rml_retire.sv:179, bit 14 of ~below in report_single stuck at 0"
  printf '%s\t' 25 rtl/vote/rml_raster.sv 716 \
    "two = two || (eligible[b][h][s] && one);" \
    "two = 1'b1;" \
    rml_raster +test=raster_offer_places
  printf '%s\n' "rml_raster.sv:716, two of the slot pick stuck at 1"
)

table=""
simulators="two-state four-state"
selected=()
while [ $# -gt 0 ]; do
  case "$1" in
    --table) table="$2"; shift 2 ;;
    --two-state-only) simulators="two-state"; shift ;;
    -h|--help) echo "$usage"; exit 0 ;;
    -*) echo "$usage" >&2; exit 2 ;;
    *) selected+=("$1"); shift ;;
  esac
done

if [ -n "$table" ]; then
  if [ ! -f "$table" ]; then
    echo "error: no mutant table at $table" >&2
    exit 2
  fi
  lines=$(grep -vE '^[[:space:]]*(#|$)' "$table")
else
  lines="$default_table"
fi

out="build/survivors"
mkdir -p "$out"
start=$(date +%s)
unexpected=0
checked=0

# Run one bench run and judge it: pass, caught, or unexpected
judge() {
  local where="$1"
  local bench="$2"
  local run="$3"
  local simulator="$4"
  local option=""
  local log
  local run_log
  local code
  [ "$simulator" = four-state ] && option="--four-state"
  log="$where/build/survivor_${bench}_${simulator}.log"
  mkdir -p "$where/build"
  # shellcheck disable=SC2086
  (cd "$where" && timeout 1200 tb/run_bench.sh $option --jobs 4 "$bench" "$run") < /dev/null > "$log" 2>&1
  code=$?
  run_log="$where/$(sed -n 's/^cpu time of all runs: .*, logs in //p' "$log" | tail -1)/run1.log"
  if [ "$code" = 124 ]; then
    echo "time-out"
  elif [ "$simulator" = two-state ] && ! grep -q '^built in' "$log"; then
    echo "build error"
  elif ! tail -1 "$log" | grep -qE '^[0-9]+ passed, [0-9]+ failed$'; then
    echo "no result line"
  elif [ ! -f "$run_log" ] || [ "$run_log" = "$where//run1.log" ]; then
    echo "no run log"
  elif [ "$code" = 0 ] && tail -1 "$log" | grep -q '^1 passed, 0 failed$' \
      && grep -q '^BENCH PASS$' "$run_log"; then
    echo "pass"
  elif [ "$code" != 0 ] && tail -1 "$log" | grep -q '^0 passed, 1 failed$' \
      && grep -q '^BENCH FAIL$' "$run_log" && grep -q '^ERROR' "$run_log" \
      && ! grep -q 'watchdog' "$run_log"; then
    echo "caught"
  else
    echo "unexpected result"
  fi
}

while IFS=$'\t' read -r number file line text mutated bench run what; do
  [ -z "$number" ] && continue
  if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " == *" $number "* ]]; then
    continue
  fi
  checked=$((checked + 1))
  echo "mutant $number: $what"
  verdict=PASS
  reason=""

  # check the entry
  if [ -z "$bench" ] || [ -z "$run" ] || [ ! -f "$file" ] || [ ! -f "tb/${bench}_tb.sv" ] \
      || ! grep -qxF -- "$run" "tb/${bench}_tb.runs"; then
    echo "FAIL mutant $number: the entry names a missing file, bench or run"
    unexpected=$((unexpected + 1))
    continue
  fi

  # copy the RTL and benches, then make the edit
  copy="$out/m$number"
  rm -rf "$copy"
  mkdir -p "$copy/tools"
  cp -r rtl tb "$copy/"
  cp tools/bench_four_state.sh "$copy/tools/"
  if ! python3 - "$copy/$file" "$line" "$text" "$mutated" <<'EOF'
import sys
path, number, text, mutated = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
lines = open(path).read().split("\n")
if number < 1 or number > len(lines) or lines[number - 1].count(text) != 1:
    sys.exit(1)
lines[number - 1] = lines[number - 1].replace(text, mutated)
open(path, "w").write("\n".join(lines))
EOF
  then
    echo "FAIL mutant $number: '$text' is not found once on line $line of $file"
    echo "error: the mutant edit could not be made" >&2
    exit 2
  fi
  echo "  edited $copy/$file line $line"

  # run on the RTL, then on the copy
  for simulator in $simulators; do
    result=$(judge "$root" "$bench" "$run" "$simulator")
    echo "  RTL, $simulator: $result"
    if [ "$result" != pass ]; then
      verdict=FAIL
      reason="$reason; RTL $simulator: $result"
    fi
    result=$(judge "$copy" "$bench" "$run" "$simulator")
    echo "  mutant, $simulator: $result"
    if [ "$result" != caught ]; then
      verdict=FAIL
      reason="$reason; mutant $simulator: $result"
    fi
  done

  if [ "$verdict" = PASS ]; then
    echo "PASS mutant $number: $bench $run passes on the RTL and fails on the mutant"
  else
    echo "FAIL mutant $number:${reason#;}"
    unexpected=$((unexpected + 1))
  fi
done <<< "$lines"

if [ "$checked" = 0 ]; then
  echo "error: no mutant selected" >&2
  exit 2
fi
echo "$checked mutants, $unexpected unexpected, $(( $(date +%s) - start )) s"
[ "$unexpected" = 0 ]
