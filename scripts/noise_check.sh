#!/usr/bin/env bash
# Coupling noise on the quiet nets of both levels after sign-off
#
# Runs the noise script (scripts/net_noise.py) on each level's layout with
# sign-off's extracted parasitics at the slow and the fast corner, and with
# the router's extraction of every pair of nets from the noise ECO, scaled to
# the same corners. Exit 0 only if every level has no net over the threshold.

set -u
cd "$(dirname "$0")/.." || exit 2
python=${PYTHON:-python3}
platform=${PLATFORM_DIR:-build/platform}
stage=${NOISE_STAGE:-7_final}
runs=${NOISE_SIGNOFF_RUNS:-build/signoff}
block_views=${NOISE_BLOCK_VIEWS:-build/rml_vote/eco/rml_vote}
threshold=${NOISE_THRESHOLD:-0.30}
out=${NOISE_OUT:-build/checks/noise}
mkdir -p "$out"
lib=$platform/lib
status=0

for level in rml_vote poulton_rml; do
    case $level in
        rml_vote)
            macros=RM_IHPSG13_2P_256x32_c2_bm_bist
            blocks=()
            pins=() ;;
        poulton_rml)
            macros=RM_IHPSG13_1P_512x64_c2_bm_bist
            blocks=("$block_views")
            pins=(--macro-pin reset:rml_vote/rst_n --macro-pin scan_enable:rml_vote/scan_en --macro-pin clock:rml_vote/clk) ;;
    esac
    libs() {
        local corner=$1 macro_corner=$2 list="$lib/sg13g2_stdcell_$1.lib,$lib/${macros}_$2.lib"
        for block in "${blocks[@]}"; do
            list="$list,${block}_${3}.lib"
        done
        echo "$list"
    }
    signoff_spef=$runs/$level/parasitics
    pairs=build/$level/noise/$stage.spef
    "$python" scripts/net_noise.py --level "$level" --def "build/$level/$stage.def" --threshold "$threshold" \
        --corner "$signoff_spef/slow_1p08V_125C.spef" "$(libs slow_1p08V_125C slow_1p08V_125C slow)" \
        --corner "$signoff_spef/fast_1p32V_m40C.spef" "$(libs fast_1p32V_m40C fast_1p32V_m55C fast)" \
        --corner "$pairs" "$(libs slow_1p08V_125C slow_1p08V_125C slow)" 1.12 \
        --corner "$pairs" "$(libs fast_1p32V_m40C fast_1p32V_m55C fast)" 0.88 \
        "${pins[@]}" --csv "$out/$level.csv" > "$out/$level.log" 2>&1
    result=$?
    cat "$out/$level.log"
    case $result in
        0) echo "noise_check: PASS $level" ;;
        1) echo "noise_check: FAIL $level, nets over $threshold"; [ $status -lt 1 ] && status=1 ;;
        *) echo "noise_check: FAIL $level, the noise script could not run (exit $result)"; status=2 ;;
    esac
done
exit $status
