#!/usr/bin/env bash
# Lockstep traces against a reference RTL

set -u
usage="usage: scripts/lockstep.sh [--ref COMMIT] [--ref-take FILE]... [--dut-rtl DIR] [--jobs N] [--reads-may-drop] [rml_vote|poulton_rml ...]"
root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root" || exit 2
reference=d7250ec
design_rtl=rtl
jobs=4
compare_options=()
taken=()

while [ $# -gt 0 ]; do
  case "$1" in
    --ref) reference="$2"; shift 2 ;;
    --ref-take) taken+=("$2"); shift 2 ;;
    --dut-rtl) design_rtl="$2"; shift 2 ;;
    --jobs) jobs="$2"; shift 2 ;;
    --reads-may-drop) compare_options+=(--reads-may-drop); shift ;;
    -h|--help) echo "$usage"; exit 0 ;;
    -*) echo "lockstep: FAIL cannot run: unknown option $1" >&2; exit 2 ;;
    *) break ;;
  esac
done
levels="${*:-rml_vote poulton_rml}"
out="build/lockstep"
period_ns=8.474
started=$SECONDS

# Check the design RTL
if [ ! -d "$design_rtl/common" ]; then
  echo "lockstep: FAIL cannot run: $design_rtl holds no RTL (no common/ folder)"
  exit 2
fi

# Extract the reference RTL
if ! commit=$(git rev-parse --verify --quiet "$reference^{commit}"); then
  echo "lockstep: FAIL cannot run: commit $reference is not in this repository"
  exit 2
fi
reference_rtl="$out/ref/rtl"
echo "lockstep: extracting rtl/ of ${commit:0:7} into $out/ref"
rm -rf "$out/ref"
mkdir -p "$out/ref"
if ! git archive "$commit" rtl | tar -x -C "$out/ref"; then
  echo "lockstep: FAIL cannot run: rtl/ of ${commit:0:7} could not be extracted"
  exit 2
fi

# Put the design's own copy of each taken file into the reference
# A change that the benches cover on its own, such as a mended unit, is
# taken into the reference, so that the traces still judge the rest.
for file in "${taken[@]}"; do
  case "$file" in
    rtl/*) ;;
    *) echo "lockstep: FAIL cannot run: $file is not under rtl/"; exit 2 ;;
  esac
  if [ ! -f "$design_rtl/${file#rtl/}" ] || [ ! -f "$out/ref/$file" ]; then
    echo "lockstep: FAIL cannot run: $file is not in both RTLs"
    exit 2
  fi
  cp "$design_rtl/${file#rtl/}" "$out/ref/$file"
  echo "lockstep: the reference takes the design's $file"
done
echo "lockstep: reference ${commit:0:7}, design RTL $design_rtl"

# Write a bench's file list with another RTL folder and the tracer
file_list() {
  local level="$1"
  local rtl_dir="$2"
  local list="$3"
  {
    echo "scripts/lockstep/rml_lockstep_pkg.sv"
    sed -e "s#^-y rtl/#-y $rtl_dir/#" -e "s#^rtl/#$rtl_dir/#" "tb/${level}_tb.f"
    echo "scripts/lockstep/rml_lockstep_sram_2p.sv"
    echo "scripts/lockstep/rml_lockstep_sram_1p.sv"
    echo "scripts/lockstep/rml_lockstep_bank.sv"
    echo "scripts/lockstep/${level}_lockstep.sv"
  } > "$list"
}

# Build one bench in the simulator as tb/run_bench.sh does
build() {
  local level="$1"
  local side="$2"
  local rtl_dir="$3"
  local folder="$out/$level/$side"
  mkdir -p "$folder"
  file_list "$level" "$rtl_dir" "$folder/files.f"

  # Refuse a list that still names the working RTL, which would compare it with itself
  if ! grep -q "^\(-y \)\?$rtl_dir/" "$folder/files.f" \
      || { [ "$rtl_dir" != rtl ] && grep -q '^\(-y \)\?rtl/' "$folder/files.f"; }; then
    echo "lockstep: the file list of tb/${level}_tb.f was not moved to $rtl_dir" > "$folder/build.log"
    echo "%Error: file list not moved to $rtl_dir" >> "$folder/build.log"
    return 1
  fi

  rm -f "$folder/obj/bench"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique -j 2 --top-module "${level}_tb" -f "$folder/files.f" \
    --Mdir "$folder/obj" -o bench > "$folder/build.log" 2>&1
}

# Run one line of the .runs file on one side; the trace is judged later
run_side() {
  local level="$1"
  local side="$2"
  local number="$3"
  local args="$4"
  local folder="$out/$level/$side"
  rm -f "$folder/run$number.trace"
  # shellcheck disable=SC2086
  timeout 900 "$folder/obj/bench" +verilator+seed+1 $args "+period_ns=$period_ns" \
    "+lockstep_trace=$folder/run$number.trace" > "$folder/run$number.log" 2>&1
  echo $? > "$folder/run$number.status"
}

# The bench's own verdict and exit status, for the report only
bench_verdict() {
  local folder="$1"
  local number="$2"
  local status
  status=$(cat "$folder/run$number.status" 2>/dev/null || echo none)
  if grep -q 'BENCH FAIL' "$folder/run$number.log"; then
    echo "bench FAIL"
  elif grep -q '^BENCH PASS' "$folder/run$number.log" && [ "$status" = 0 ]; then
    echo "bench PASS"
  else
    echo "bench stopped with status $status"
  fi
}

total_passed=0
total_failed=0
for level in $levels; do
  runs="tb/${level}_tb.runs"
  if [ ! -f "$runs" ] || [ ! -f "tb/${level}_tb.f" ] || [ ! -f "scripts/lockstep/${level}_lockstep.sv" ]; then
    echo "lockstep: FAIL cannot run: no bench, file list or tracer for level $level"
    total_failed=$((total_failed + 1))
    continue
  fi

  # Build both sides at once
  echo "lockstep: $level: building the bench on both RTLs"
  start=$SECONDS
  build "$level" ref "$reference_rtl" &
  reference_build=$!
  build "$level" dut "$design_rtl" &
  design_build=$!
  wait "$reference_build"
  reference_status=$?
  wait "$design_build"
  design_status=$?
  if [ "$reference_status" -ne 0 ] || [ "$design_status" -ne 0 ]; then
    for side in ref dut; do
      grep -m 5 '%Error' "$out/$level/$side/build.log"
    done
    echo "lockstep: FAIL cannot run: $level did not build (status $reference_status on the reference, $design_status on the design)"
    total_failed=$((total_failed + 1))
    continue
  fi
  echo "lockstep: $level: built in $((SECONDS - start)) s"

  # Run every line on both sides
  mapfile -t lines < <(grep -vE '^[[:space:]]*(#|$)' "$runs")
  if [ ${#lines[@]} -eq 0 ]; then
    echo "lockstep: FAIL cannot run: $runs holds no run"
    total_failed=$((total_failed + 1))
    continue
  fi
  echo "lockstep: $level: running ${#lines[@]} runs on both sides, $jobs at a time"
  start=$SECONDS
  running=0
  for index in "${!lines[@]}"; do
    for side in ref dut; do
      run_side "$level" "$side" "$((index + 1))" "${lines[$index]}" &
      running=$((running + 1))
      if [ "$running" -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
      fi
    done
  done
  wait
  echo "lockstep: $level: ran in $((SECONDS - start)) s"

  # Compare each run's traces
  for index in "${!lines[@]}"; do
    number=$((index + 1))
    reference_trace="$out/$level/ref/run$number.trace"
    design_trace="$out/$level/dut/run$number.trace"
    detail=$(python3 scripts/lockstep/compare_traces.py "${compare_options[@]}" "$reference_trace" "$design_trace")
    status=$?
    verdicts="reference $(bench_verdict "$out/$level/ref" "$number"), design $(bench_verdict "$out/$level/dut" "$number")"
    if [ "$status" -eq 0 ]; then
      result=PASS
      total_passed=$((total_passed + 1))
    else
      result=FAIL
      total_failed=$((total_failed + 1))
    fi
    printf 'lockstep: %s %s run %d: %s\n' "$result" "$level" "$number" "${lines[$index]}"
    printf '    %s\n' "$detail" "$verdicts"
  done
done

echo "lockstep: finished in $((SECONDS - started)) s, traces in $out"
echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
