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

# Take the speed grades in MHz, the base grade first
grades=${GRADES:-}
[ -n "$grades" ] || fail "cannot run: GRADES names no speed grade"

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

    # Find each grade's period and the SDC files of the views
    periods=$($python $script_dir/grades.py periods --level $level --grades "$grades") \
        || { echo "$periods"; fail "cannot run: no period for every grade of $level"; }
    sdc_files=$($python $script_dir/grades.py sdc --level $level --grades "$grades") \
        || { echo "$sdc_files"; fail "cannot run: no SDC list for $level"; }

    # Read the LEF and each Liberty view into the placer and the timer at each grade's period
    declare -A arc=()
    base=""
    while read -r grade period; do
        for corner in slow typ fast; do
            log=$work/abstract_${grade}_$corner.log
            CORE_PERIOD=$period LEVEL=$level CORNER=$corner VIEWS_DIR=$views PLATFORM_DIR=$platform WORK_DIR=$work \
                $placer $script_dir/check_abstract.tcl < /dev/null > "$log" 2>&1
            status=$?
            if [ -z "$base" ] && [ $corner = slow ]; then
                grep '^check_abstract:' "$log" | grep -v RESULT
            else
                grep "^check_abstract: $corner at" "$log"
            fi
            clean_log "$log" || fail "$level $corner at $grade MHz: the abstract reads with warnings or errors (see $log)"
            result=$(sed -n 's/^check_abstract: RESULT //p' "$log")
            [ $status -eq 0 ] && [ -n "$result" ] || fail "$level $corner at $grade MHz: the abstract does not read back (see $log)"
            set -- $result
            arc[$grade,$corner]=$3
            port=$2
        done

        # Hold each corner's clock-to-output arc below the slower corner's
        echo "check_views: $level at $grade MHz, clk to $port: slow ${arc[$grade,slow]} ns," \
            "typ ${arc[$grade,typ]} ns, fast ${arc[$grade,fast]} ns"
        $python -c "import sys; slow, typ, fast = map(float, sys.argv[1:]); sys.exit(0 if fast < typ < slow else 1)" \
            "${arc[$grade,slow]}" "${arc[$grade,typ]}" "${arc[$grade,fast]}" < /dev/null \
            || fail "$level: the clk to $port arc does not fall from slow to typ to fast, so a view carries another corner's delays"

        # Hold the arcs to the base grade's, since one Liberty view serves every grade
        base=${base:-$grade}
        for corner in slow typ fast; do
            [ "${arc[$grade,$corner]}" = "${arc[$base,$corner]}" ] \
                || fail "$level $corner: the clk to $port arc is ${arc[$grade,$corner]} ns at $grade MHz and ${arc[$base,$corner]} ns at $base MHz"
        done
    done <<< "$periods"

    # Read each SDC against the routed netlist at slow and fast
    # Negative slack is reported and not failed, because sign-off judges timing
    # and the read-back only shows that every view links and times.
    summary=()
    while read -r name mode covered period; do
        sdc=$out/$name
        [ -s "$sdc" ] || fail "cannot run: $sdc is missing"
        if grep -E -q '^\s*source\b|/opt/' "$sdc"; then
            fail "$sdc reads a file outside the views"
        fi
        if grep -q 'env(' "$sdc"; then
            fail "$sdc reads the environment, so its period is not written in"
        fi
        for corner in slow fast; do
            log=$work/sdc_${name%.sdc}_$corner.log
            CLK_PERIOD=$period LEVEL=$level CORNER=$corner VIEWS_DIR=$views PLATFORM_DIR=$platform SDC=$sdc \
                $timer $script_dir/check_sdc.tcl < /dev/null > "$log" 2>&1
            status=$?
            grep -E '^(views|check_sdc):' "$log" | grep -v -E '^views: read |^check_sdc: RESULT'
            clean_log "$log" || fail "$level $name at $corner: the SDC reads with warnings or errors (see $log)"
            result=$(sed -n 's/^check_sdc: RESULT //p' "$log")
            [ $status -eq 0 ] && [ -n "$result" ] || fail "$level $name at $corner: the SDC does not read back (see $log)"
            set -- $result
            summary+=("$(printf '%-26s %-7s %-5s %-4s %8s %9s %8s' $name $covered $mode $corner $3 $4 $5)")
        done
    done <<< "$sdc_files"

    # Print the slack of every SDC
    echo "check_views: $level slack read back (ns)"
    printf 'check_views:   %-26s %-7s %-5s %-4s %8s %9s %8s\n' file MHz mode at setup tns hold
    for line in "${summary[@]}"; do
        echo "check_views:   $line"
    done

    # Compare the netlist's cells with the GDS
    $python $script_dir/check_cells.py --level $level --netlist "$out/$level.v" --gds "$out/$level.gds" $source_lefs \
        || fail "$level: the netlist and the GDS differ"
    echo "check_views: $level read back"
done
echo "check_views: PASS $(echo $levels | sed 's/ /, /g')"
