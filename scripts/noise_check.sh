#!/usr/bin/env bash
# Coupling noise on the quiet nets of both levels

set -u
cd "$(dirname "$0")/.." || exit 2
python=${PYTHON:-python3}
platform=${PLATFORM_DIR:-build/platform}
stage=${NOISE_STAGE:-6_final}
runs=${NOISE_SIGNOFF_RUNS:-build/signoff}
block_views=${NOISE_BLOCK_VIEWS:-build/rml_vote/rml_vote}
threshold=${NOISE_THRESHOLD:-0.30}
out=${NOISE_OUT:-build/checks/noise}
mkdir -p "$out"
lib=$platform/lib
status=0

# Note a failure, keeping the worse exit code
fail() {
    echo "noise_check: FAIL $1"
    [ "$status" -lt "$2" ] && status=$2
}

for level in rml_vote poulton_rml; do
    echo "noise_check: $level"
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
        local list="$lib/sg13g2_stdcell_$1.lib,$lib/${macros}_$2.lib"
        for block in "${blocks[@]}"; do
            list="$list,${block}_${3}.lib"
        done
        echo "$list"
    }

    # Judge every net of the trees on sign-off's extraction and on the router's extraction of every pair
    signoff_spef=$runs/$level/parasitics
    pairs=build/$level/$stage.pairs.spef
    "$python" scripts/net_noise.py --level "$level" --def "build/$level/$stage.def" --threshold "$threshold" \
        --corner "$signoff_spef/slow_1p08V_125C.spef" "$(libs slow_1p08V_125C slow_1p08V_125C slow)" \
        --corner "$signoff_spef/fast_1p32V_m40C.spef" "$(libs fast_1p32V_m40C fast_1p32V_m55C fast)" \
        --corner "$pairs" "$(libs slow_1p08V_125C slow_1p08V_125C slow)" 1.12 \
        --corner "$pairs" "$(libs fast_1p32V_m40C fast_1p32V_m55C fast)" 0.88 \
        "${pins[@]}" --csv "$out/$level.csv" > "$out/$level.log" 2>&1
    result=$?
    cat "$out/$level.log"
    case $result in
        0) echo "noise_check: no net of $level over $threshold" ;;
        1) fail "$level, nets over $threshold" 1 ;;
        *) fail "$level, the noise script could not run (exit $result)" 2 ;;
    esac

    # Read the router's own estimate, which the final stage noted
    router=build/$level/$stage.router_noise
    if [ ! -s "$router" ]; then
        fail "$level, $router is missing" 2
    elif [ "$(cat "$router")" = none ]; then
        echo "noise_check: the router's estimate flags no net of $level"
    else
        fail "$level, the router's estimate flags $(cat "$router")" 1
    fi
done
[ $status -eq 0 ] && echo "noise_check: PASS"
exit $status
