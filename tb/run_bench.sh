#!/usr/bin/env bash
# Testbench runs

set -u

usage="usage: tb/run_bench.sh [--four-state] [--jobs N] poulton_rml|rml_vote [PATTERN]"
simulator=verilator
jobs=4
while [ $# -gt 0 ]; do
  case "$1" in
    --four-state) simulator=four-state; shift ;;
    --jobs) jobs="$2"; shift 2 ;;
    -h|--help) echo "$usage"; exit 0 ;;
    *) break ;;
  esac
done
if [ $# -lt 1 ]; then
  echo "$usage" >&2
  exit 2
fi
name="$1"
pattern="${2:-}"

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root" || exit 2
bench="${name}_tb"
files="tb/${bench}.f"
runs="tb/${bench}.runs"
period_ns=8.474
out="build/tb/${name}/${simulator}"
# The four-state simulator is run through a hook of the tool set
hook="${BENCH_FOUR_STATE:-tools/bench_four_state.sh}"
if [ "$simulator" = four-state ] && [ ! -x "$hook" ]; then
  echo "no four-state simulator hook at $hook"
  echo "0 passed, 1 failed"
  exit 1
fi
for file in "$files" "$runs"; do
  if [ ! -f "$file" ]; then
    echo "missing $file" >&2
    exit 2
  fi
done
mkdir -p "$out"

# Build once for Verilator
if [ "$simulator" = verilator ]; then
  echo "building $bench"
  start=$(date +%s)
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --x-initial unique --x-assign unique -j 4 --top-module "$bench" -f "$files" \
      --Mdir "$out/obj" -o bench > "$out/build.log" 2>&1; then
    grep -m 5 '%Error' "$out/build.log"
    echo "build failed, see $out/build.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
  echo "built in $(( $(date +%s) - start )) s"
fi

run_one() {
  local number="$1"
  local args="$2"
  local log="$out/run${number}.log"
  local code
  local seconds
  if [ "$simulator" = verilator ]; then
    # shellcheck disable=SC2086
    timeout 600 "$out/obj/bench" +verilator+seed+1 $args "+period_ns=$period_ns" > "$log" 2>&1
    code=$?
    seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -1)
  else
    # Verilator's own plusargs become the hook's random start and seed
    local random=0
    local seed="$number"
    local plain=""
    local word
    for word in $args; do
      case "$word" in
        +verilator+rand+reset+2) random=1 ;;
        +verilator+seed+*) seed="${word#+verilator+seed+}" ;;
        +verilator+*) ;;
        *) plain="$plain $word" ;;
      esac
    done
    local begin
    begin=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 1800 "$hook" "$files" "$bench" "$seed" "$name" "$random" $plain \
      "+period_ns=$period_ns" > "$log" 2>&1
    code=$?
    seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  fi
  echo "$code ${seconds:-0}" > "$log.result"
}

# Judge a run as sign-off does: the last line printed is BENCH PASS
verdict() {
  local log="$1"
  local code="$2"
  local body
  body=$(sed '/^- .*Verilog \$finish/,$d; /^- S i m u l a t i o n/,$d' "$log")
  if grep -q 'BENCH FAIL' "$log"; then
    echo FAIL
  elif grep -qE '%(Error|Fatal)|Assertion failed|\$readmem file not found' "$log"; then
    echo FAIL
  elif [ "$code" != 0 ]; then
    echo FAIL
  elif [ "$(echo "$body" | grep -vE '^(FIGURE |- )' | sed '/^[[:space:]]*$/d' | tail -1)" != "BENCH PASS" ]; then
    echo FAIL
  else
    echo PASS
  fi
}

mapfile -t lines < <(grep -vE '^[[:space:]]*(#|$)' "$runs" | { if [ -n "$pattern" ]; then grep -F -- "$pattern"; else cat; fi; })
if [ ${#lines[@]} -eq 0 ]; then
  echo "no run matches"
  echo "0 passed, 1 failed"
  exit 1
fi

echo "running ${#lines[@]} runs of $bench in $simulator, $jobs at a time"
running=0
for index in "${!lines[@]}"; do
  run_one "$((index + 1))" "${lines[$index]}" &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

passed=0
failed=0
total=0
for index in "${!lines[@]}"; do
  number=$((index + 1))
  log="$out/run${number}.log"
  read -r code seconds < "$log.result" || { code=1; seconds=0; }
  result=$(verdict "$log" "$code")
  figures=$(grep -E '^FIGURE ' "$log" | sed 's/^FIGURE //' | paste -sd ',' | sed 's/,/, /g')
  printf '%-4s %-45s %6.1f s  %s\n' "$result" "${lines[$index]}" "$seconds" "$figures"
  if [ "$result" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    grep -m 3 -E 'ERROR|%Error|BENCH FAIL|Assertion' "$log" | sed 's/^/       /'
  fi
  total=$(echo "$total + $seconds" | bc)
done
echo "cpu time of all runs: $total s, logs in $out"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
