#!/usr/bin/env bash
# Four-state reset check of each level

set -u
usage="usage: scripts/xcheck_sim.sh [--level rml_vote|poulton_rml] [--netlist LEVEL=FILE[,FILE...]] [--self-test]"
root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root" || exit 2
levels="rml_vote poulton_rml"
declare -A netlists=()
self_test=0

while [ $# -gt 0 ]; do
  case "$1" in
    --level) levels="$2"; shift 2 ;;
    --netlist) netlists["${2%%=*}"]="${2#*=}"; shift 2 ;;
    --self-test) self_test=1; shift ;;
    -h|--help) echo "$usage"; exit 0 ;;
    *) echo "xcheck_sim: FAIL cannot run: unknown argument $1"; exit 2 ;;
  esac
done

# The simulator command comes from the tools' make include
sim4="${SIM4_RUN:-}"
if [ -z "$sim4" ]; then
  sim4=$(printf 'print_sim4_run:\n\t@echo $(SIM4_RUN)\n' |
         make --no-print-directory -s -f tools/tools.mk -f - print_sim4_run 2>/dev/null)
fi
if [ -z "$sim4" ]; then
  echo "xcheck_sim: FAIL cannot run: no SIM4_RUN in the environment or in tools/tools.mk"
  exit 2
fi

platform="${PLATFORM_DIR:-build/platform}"
out="build/checks/xcheck"

# Write the file list of a level: its RTL, or the given netlists with the kit's cells
file_list() {
  local level="$1"
  local list="$2"
  {
    echo "+libext+.sv"
    if [ -n "${netlists[$level]:-}" ]; then
      echo "$platform/verilog/sg13g2_stdcell.v"
      tr ',' '\n' <<< "${netlists[$level]}"
    elif [ -f "designs/$level.json" ]; then
      echo "-y tb/cells"
      python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "designs/$level.json"
    else
      echo "-y rtl/common"
      echo "-y rtl/vote"
      [ "$level" = poulton_rml ] && echo "-y rtl/top"
      echo "-y tb/cells"
      echo "rtl/common/rml_pkg.sv"
      echo "rtl/common/rml_tables_pkg.sv"
    fi
    echo "tb/rml_tb_pkg.sv"
    ls tb/models/*.sv
    echo "scripts/xcheck/${level}_xcheck.sv"
  } > "$list"
  while read -r entry; do
    case "$entry" in
      +*|-y*) ;;
      *) [ -f "$entry" ] || { echo "xcheck_sim: FAIL cannot run: no file $entry"; return 1; } ;;
    esac
  done < "$list"
}

# Simulate one level and judge its log
run_level() {
  local level="$1"
  local folder="$out/$level"
  local source="RTL"
  [ -n "${netlists[$level]:-}" ] && source="netlist ${netlists[$level]}"
  mkdir -p "$folder"
  file_list "$level" "$folder/files.f" || return 2
  echo "xcheck_sim: $level: simulating the $source"
  local start=$SECONDS
  # shellcheck disable=SC2086
  timeout 1800 $sim4 -f "$folder/files.f" --top "${level}_xcheck" > "$folder/sim.log" 2>&1
  local status=$?
  grep -E '^XCHECK ' "$folder/sim.log" | sed 's/^XCHECK /xcheck_sim: /'
  if grep -q "^XCHECK PASS $level" "$folder/sim.log" && [ "$status" -eq 0 ]; then
    echo "xcheck_sim: PASS $level $source in $((SECONDS - start)) s"
    return 0
  fi
  if grep -q "XCHECK FAIL $level" "$folder/sim.log"; then
    echo "xcheck_sim: FAIL $level, log in $folder/sim.log"
    return 1
  fi
  tail -15 "$folder/sim.log" | sed 's/^/  /'
  echo "xcheck_sim: FAIL cannot run: $level ended with status $status and no verdict, log in $folder/sim.log"
  return 2
}

# Negative test: a partition whose candidate valid comes from a register without reset
if [ "$self_test" -eq 1 ]; then
  netlists[rml_vote]="tests/cases/xcheck_sim/rml_vote_unreset.v"
  run_level rml_vote
  status=$?
  if [ "$status" -eq 1 ]; then
    echo "xcheck_sim: PASS self-test, the unreset output was caught"
    exit 0
  fi
  echo "xcheck_sim: FAIL self-test, the bad partition gave status $status"
  exit 1
fi

worst=0
for level in $levels; do
  run_level "$level"
  status=$?
  [ "$status" -gt "$worst" ] && worst=$status
done
if [ "$worst" -eq 0 ]; then
  echo "xcheck_sim: PASS every level"
fi
exit "$worst"
