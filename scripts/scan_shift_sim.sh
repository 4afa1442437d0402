#!/usr/bin/env bash
# Scan shift simulation of every chain

set -u
usage="usage: scripts/scan_shift_sim.sh [--level rml_vote|poulton_rml] [--netlist LEVEL=FILE[,FILE...]] [--self-test]"
root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root" || exit 2
levels="rml_vote poulton_rml"
declare -A netlists=(
  [rml_vote]="build/signoff/rml_vote/layout/final.v"
  [poulton_rml]="build/signoff/poulton_rml/layout/final.v,build/signoff/rml_vote/layout/final.v"
)
self_test=0

while [ $# -gt 0 ]; do
  case "$1" in
    --level) levels="$2"; shift 2 ;;
    --netlist) netlists["${2%%=*}"]="${2#*=}"; shift 2 ;;
    --self-test) self_test=1; shift ;;
    -h|--help) echo "$usage"; exit 0 ;;
    *) echo "scan_shift_sim: FAIL cannot run: unknown argument $1"; exit 2 ;;
  esac
done

platform="${PLATFORM_DIR:-build/platform}"
out="build/checks/scan"
chains=8
mkdir -p "$out"

# Cell models from the typical Liberty
# The clock gate's state table has no Liberty function that the reader takes,
# so the testbench's own model of that cell stands in.
cell_library="$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
cell_models="$out/cells.v"
if [ ! -f "$cell_library" ]; then
  echo "scan_shift_sim: FAIL cannot run: no $cell_library; run the technology set-up first"
  exit 2
fi
if [ ! -s "$cell_models" ] || [ "$cell_library" -nt "$cell_models" ]; then
  echo "scan_shift_sim: writing cell models from $(basename "$cell_library")"
  if ! TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $cell_library; write_verilog -noattr $cell_models.new" \
      > "$out/cells.log" 2>&1; then
    tail -5 "$out/cells.log"
    echo "scan_shift_sim: FAIL cannot run: the cell models were not written"
    exit 2
  fi
  mv "$cell_models.new" "$cell_models"
fi

# Build and run one level, and judge its chains
run_level() {
  local level="$1"
  local folder="$out/$level"
  local files
  IFS=',' read -r -a files <<< "${netlists[$level]}"
  for file in "${files[@]}"; do
    if [ ! -f "$file" ]; then
      echo "scan_shift_sim: FAIL cannot run: no netlist $file"
      return 2
    fi
  done
  mkdir -p "$folder"

  # Count the flops that the chains must hold
  local count
  count=$(python3 scripts/scan/count_flops.py --top "$level" "${files[@]}")
  if [[ ! "$count" =~ ^FLOPS\ ([0-9]+)\ ([0-9]+)$ ]]; then
    echo "scan_shift_sim: FAIL cannot run: $count"
    return 2
  fi
  local scan_flops="${BASH_REMATCH[1]}"
  local plain_flops="${BASH_REMATCH[2]}"
  local flops=$((scan_flops + plain_flops))
  local cycles=$((flops + 128))
  echo "scan_shift_sim: $level: $scan_flops scan flops and $plain_flops plain flops in ${files[*]}"

  # Compile the netlist with the cell and memory models
  local define=""
  [ "$level" = poulton_rml ] && define="+define+SCAN_TOP"
  echo "scan_shift_sim: $level: building"
  local start=$SECONDS
  # shellcheck disable=SC2086
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --x-initial unique --x-assign unique -j 4 $define --top-module scan_shift_tb \
      --Mdir "$folder/obj" -o scan_shift \
      "$cell_models" tb/cells/sg13g2_slgcp_1.sv tb/rml_tb_pkg.sv tb/models/*.sv "${files[@]}" scripts/scan/scan_shift_tb.sv \
      > "$folder/build.log" 2>&1; then
    grep -m 5 '%Error' "$folder/build.log"
    echo "scan_shift_sim: FAIL cannot run: $level did not build, see $folder/build.log"
    return 2
  fi
  echo "scan_shift_sim: $level: built in $((SECONDS - start)) s, shifting $cycles cycles"

  # Shift from a random start state
  start=$SECONDS
  if ! timeout 1800 "$folder/obj/scan_shift" +cycles=$cycles +verilator+rand+reset+2 +verilator+seed+7 \
      > "$folder/sim.log" 2>&1; then
    tail -5 "$folder/sim.log"
    echo "scan_shift_sim: FAIL cannot run: the $level simulation stopped, see $folder/sim.log"
    return 2
  fi
  grep -E '^SCAN ' "$folder/sim.log" | grep -v 'cycles shifted' | sed "s/^SCAN /scan_shift_sim: $level: /"

  # Every chain must shift and all chains together must hold every flop once
  local found total
  found=$(grep -cE '^SCAN chain [0-9]+ length [1-9][0-9]*$' "$folder/sim.log")
  total=$(sed -n 's/^SCAN lengths total \(-\{0,1\}[0-9]*\)$/\1/p' "$folder/sim.log")
  if [ -z "$total" ]; then
    echo "scan_shift_sim: FAIL cannot run: no total in $folder/sim.log"
    return 2
  fi
  local detail="$found of $chains chains shift, $total flops on chains of $flops in $((SECONDS - start)) s"
  if [ "$found" -eq "$chains" ] && [ "$total" -eq "$flops" ] && [ "$plain_flops" -eq 0 ]; then
    echo "scan_shift_sim: PASS $level: $detail"
    return 0
  fi
  echo "scan_shift_sim: FAIL $level: $detail, $plain_flops flops without scan"
  return 1
}

# Negative test: a stitched partition passes, and one whose chain skips a flop fails
if [ "$self_test" -eq 1 ]; then
  netlists[rml_vote]="tests/cases/scan_shift_sim/rml_vote_stitched.v"
  run_level rml_vote
  good=$?
  netlists[rml_vote]="tests/cases/scan_shift_sim/rml_vote_skipped.v"
  run_level rml_vote
  bad=$?
  if [ "$good" -eq 0 ] && [ "$bad" -eq 1 ]; then
    echo "scan_shift_sim: PASS self-test, the stitched partition passed and the skipped flop was caught"
    exit 0
  fi
  echo "scan_shift_sim: FAIL self-test, status $good on the stitched partition and $bad on the broken one"
  exit 1
fi

worst=0
for level in $levels; do
  run_level "$level"
  status=$?
  [ "$status" -gt "$worst" ] && worst=$status
done
[ "$worst" -eq 0 ] && echo "scan_shift_sim: PASS every chain of every level"
exit "$worst"
