#!/usr/bin/env bash
# SRAM access counts on the power workload

set -u

usage="usage: scripts/power_count/run.sh rml_vote|poulton_rml"
if [ $# -ne 1 ]; then
  echo "$usage" >&2
  exit 2
fi
name="$1"
root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root" || exit 2
case "$name" in
  rml_vote) counters="bank_access_count.sv" ;;
  poulton_rml) counters="bank_access_count.sv edge_store_access_count.sv collect_read_count.sv" ;;
  *) echo "$usage" >&2; exit 2 ;;
esac
bench="${name}_tb"
out="build/power/${name}_count"
period_ns=8.474
for file in "tb/${bench}.f" "designs/${name}.json"; do
  if [ ! -f "$file" ]; then
    echo "missing $file" >&2
    exit 2
  fi
done
mkdir -p "$out"

# Take the workload run that sign-off's power check simulates: the bench's first run
if ! plusargs=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["plusargs"][0])' \
    "designs/${name}.json"); then
  echo "no bench runs in designs/${name}.json" >&2
  exit 2
fi
echo "workload of $bench: $plusargs"

# Copy the bench's file list and add the counters, which bind into the SRAM wrappers' parents
cp "tb/${bench}.f" "$out/bench.f"
for counter in $counters; do
  echo "scripts/power_count/$counter" >> "$out/bench.f"
done

echo "building $bench with the counters in $out"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique -j 4 --top-module "$bench" -f "$out/bench.f" \
    --Mdir "$out/obj" -o bench > "$out/build.log" 2>&1; then
  grep -m 5 '%Error' "$out/build.log"
  echo "build failed, see $out/build.log" >&2
  exit 2
fi

echo "running the workload"
# shellcheck disable=SC2086
timeout 600 "$out/obj/bench" +verilator+seed+1 $plusargs "+period_ns=$period_ns" > "$out/run.log" 2>&1
code=$?
if [ "$code" != 0 ] || ! grep -q '^BENCH PASS' "$out/run.log"; then
  grep -m 5 -E 'ERROR|BENCH FAIL|%Error' "$out/run.log"
  echo "workload run failed (exit $code), see $out/run.log" >&2
  exit 2
fi

python3 scripts/power_count/tables.py "$out/run.log" --period-ns "$period_ns" --out "$out/counts.rst" || exit 2
echo "counts in $out/counts.rst"
