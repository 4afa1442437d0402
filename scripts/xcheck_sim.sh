#!/usr/bin/env bash
# Four-state reset check of each level

set -u
usage="usage: scripts/xcheck_sim.sh [--level rml_vote|poulton_rml] [--rtl | --routed | --netlist LEVEL=FILE[,FILE...]] [--self-test | --self-test-routed]"
root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root" || exit 2
levels="rml_vote poulton_rml"
declare -A netlists=()
sources="rtl routed"
self_test=0
self_test_routed=0

while [ $# -gt 0 ]; do
  case "$1" in
    --level) levels="$2"; shift 2 ;;
    --netlist) netlists["${2%%=*}"]="${2#*=}"; sources="given"; shift 2 ;;
    --rtl) sources="rtl"; shift ;;
    --routed) sources="routed"; shift ;;
    --self-test) self_test=1; shift ;;
    --self-test-routed) self_test_routed=1; shift ;;
    -h|--help) echo "$usage"; exit 0 ;;
    *) echo "xcheck_sim: FAIL cannot run: unknown argument $1"; exit 2 ;;
  esac
done

# Routed netlists, by default the sign-off runs' own exports
partition_netlist="${PARTITION_NETLIST:-build/signoff/rml_vote/layout/final.v}"
top_netlist="${TOP_NETLIST:-build/signoff/poulton_rml/layout/final.v}"
declare -A routed=(
  [rml_vote]="$partition_netlist"
  [poulton_rml]="$top_netlist,$partition_netlist"
)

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

# Write the file list of a level: its RTL, or netlists with the kit's cells
file_list() {
  local level="$1"
  local list="$2"
  local netlist="$3"
  {
    echo "+libext+.sv"
    if [ -n "$netlist" ]; then
      echo "$platform/verilog/sg13g2_stdcell.v"
      tr ',' '\n' <<< "$netlist"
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

# Simulate one level from its RTL or from netlists, and judge its log
run_level() {
  local level="$1"
  local netlist="${2:-}"
  local folder="$out/$level"
  local source="RTL"
  if [ -n "$netlist" ]; then
    folder="$out/${level}_netlist"
    source="netlist $netlist"
  fi
  mkdir -p "$folder"
  file_list "$level" "$folder/files.f" "$netlist" || return 2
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

# Judge a negative test: only a caught fault passes
judge_self_test() {
  local status="$1"
  local what="$2"
  if [ "$status" -eq 1 ]; then
    echo "xcheck_sim: PASS self-test, $what was caught"
    exit 0
  fi
  echo "xcheck_sim: FAIL self-test, $what gave status $status"
  [ "$status" -eq 2 ] && exit 2
  exit 1
}

# Negative test: a partition whose candidate valid comes from a register without reset
if [ "$self_test" -eq 1 ]; then
  run_level rml_vote tests/cases/xcheck_sim/rml_vote_unreset.v
  judge_self_test $? "the unreset output"
fi

# Negative test on the routed partition: the reset pin of the candidate count's low bit tied high
# The count holds its value until a candidate arrives, so an unreset bit stays
# unknown and takes cand_valid with it. An output flop would not do, because
# its input is known from the first clock edge of reset. The copy is written
# at run time, since routed netlists are never kept.
if [ "$self_test_routed" -eq 1 ]; then
  bad="$out/rml_vote_tied_reset.v"
  mkdir -p "$out"
  echo "xcheck_sim: tying off the reset pin of u_link.cand_count[0] in $partition_netlist"
  if ! python3 - "$partition_netlist" "$bad" <<'TIE'
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
flop = re.compile(r"(\\u_link\.cand_count\[0\]\$\S*\s*\((?:[^;]*?))\.RESET_B\([^()]*\)", re.S)
text, count = flop.subn(r"\1.RESET_B(1'b1)", text, count=1)
if count != 1:
    sys.exit(f"no reset pin of u_link.cand_count[0] in {source}")
open(target, "w").write(text)
TIE
  then
    echo "xcheck_sim: FAIL cannot run: the routed partition netlist could not be changed"
    exit 2
  fi
  run_level rml_vote "$bad"
  judge_self_test $? "the routed partition with a tied-off reset"
fi

# Run each level from each source
worst=0
for source in $sources; do
  for level in $levels; do
    case "$source" in
      rtl) run_level "$level" ;;
      routed) run_level "$level" "${routed[$level]}" ;;
      given)
        [ -n "${netlists[$level]:-}" ] || { echo "xcheck_sim: FAIL cannot run: no netlist given for $level"; worst=2; continue; }
        run_level "$level" "${netlists[$level]}" ;;
    esac
    status=$?
    [ "$status" -gt "$worst" ] && worst=$status
  done
done
if [ "$worst" -eq 0 ]; then
  echo "xcheck_sim: PASS every level and source ($sources)"
fi
exit "$worst"
