#!/usr/bin/env bash
# Read-back of the hand-off views

set -u
views=${VIEWS_DIR:-build/views}
platform=${PLATFORM_DIR:-build/platform}
python=${PYTHON:-python3}
placer=${PLACER:-openroad -no_splash -threads 1 -exit}
timer=${TIMER:-openroad -no_splash -threads 1 -exit}
levels=${*:-rml_vote poulton_rml}
script_dir=$(dirname "$0")

fail() {
    echo "check_views: FAIL $*"
    exit 1
}

# Stop on a log that holds a warning or an error
clean_log() {
    local log=$1
    if grep -E -q '^(\[(WARNING|ERROR)|Warning|Error)' "$log"; then
        grep -E '^(\[(WARNING|ERROR)|Warning|Error)' "$log" | head -10
        return 1
    fi
}

for level in $levels; do
    out=$views/$level
    work=$out/check
    rm -rf "$work"
    mkdir -p "$work"
    source_lefs="--lef $platform/lef/sg13g2_stdcell.lef"
    for master in $(echo "source flow/$level/setup.tcl; puts \$::macro_masters" | tclsh); do
        source_lefs="$source_lefs --lef $platform/lef/$master.lef"
    done
    for name in $(echo "source flow/$level/setup.tcl; puts \$::abstracts" | tclsh); do
        source_lefs="$source_lefs --lef $views/$name/$name.lef"
    done

    # Read the LEF and each Liberty view into the placer and the timer
    declare -A arc=()
    for corner in slow typ fast; do
        log=$work/abstract_$corner.log
        LEVEL=$level CORNER=$corner VIEWS_DIR=$views PLATFORM_DIR=$platform WORK_DIR=$work \
            $placer $script_dir/check_abstract.tcl > "$log" 2>&1
        status=$?
        if [ $corner = slow ]; then
            grep '^check_abstract:' "$log" | grep -v RESULT
        else
            grep "^check_abstract: $corner:" "$log"
        fi
        clean_log "$log" || fail "$level $corner: the abstract reads with warnings or errors (see $log)"
        result=$(sed -n 's/^check_abstract: RESULT //p' "$log")
        [ $status -eq 0 ] && [ -n "$result" ] || fail "$level $corner: the abstract does not read back (see $log)"
        set -- $result
        arc[$corner]=$3
        port=$2
    done

    # Hold each corner's clock-to-output arc below the slower corner's
    echo "check_views: $level clk to $port: slow ${arc[slow]} ns, typ ${arc[typ]} ns, fast ${arc[fast]} ns"
    $python -c "import sys; slow, typ, fast = map(float, sys.argv[1:]); sys.exit(0 if fast < typ < slow else 1)" \
        "${arc[slow]}" "${arc[typ]}" "${arc[fast]}" \
        || fail "$level: the clk to $port arc does not fall from slow to typ to fast, so a view carries another corner's delays"

    # Read each mode's SDC against the routed netlist
    for mode in func shift; do
        sdc=$out/${level}_$mode.sdc
        [ -s "$sdc" ] || fail "cannot run: $sdc is missing"
        if grep -E -q '^\s*source\b|/opt/' "$sdc"; then
            fail "$sdc reads a file outside the views"
        fi
        for corner in slow fast; do
            log=$work/sdc_${mode}_$corner.log
            LEVEL=$level CORNER=$corner VIEWS_DIR=$views PLATFORM_DIR=$platform SDC=$sdc \
                $timer $script_dir/check_sdc.tcl > "$log" 2>&1
            status=$?
            grep -E '^(views|check_sdc):' "$log" | grep -v '^views: read '
            clean_log "$log" || fail "$level $mode at $corner: the SDC reads with warnings or errors (see $log)"
            grep -q '^check_sdc: .* setup wns' "$log" && [ $status -eq 0 ] \
                || fail "$level $mode at $corner: the SDC does not read back (see $log)"
        done
    done

    # Compare the netlist's cells with the GDS
    $python $script_dir/check_cells.py --level $level --netlist "$out/$level.v" --gds "$out/$level.gds" $source_lefs \
        || fail "$level: the netlist and the GDS differ"
    echo "check_views: $level read back"
done
echo "check_views: PASS $(echo $levels | sed 's/ /, /g')"
