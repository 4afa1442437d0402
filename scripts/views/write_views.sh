#!/usr/bin/env bash
# Hand-off views of the routed levels

set -u
views=${VIEWS_DIR:-build/views}
platform=${PLATFORM_DIR:-build/platform}
extractor=${EXTRACTOR:-openroad -no_splash -threads 1 -exit}
python=${PYTHON:-python3}
levels=${*:-rml_vote poulton_rml}

fail() {
    echo "views: FAIL $*"
    exit 1
}

# Take the speed grades in MHz, the base grade first
# The list has no default, so that no view is written at a period that the
# caller did not name.
grades=${GRADES:-}
[ -n "$grades" ] || fail "cannot run: GRADES names no speed grade"
echo "views: speed grades $(echo $grades | sed 's/ /, /g') MHz"

# Wire capacitance of each extraction corner against the kit's nominal rules
# Sign-off times slow with maximum and fast with minimum RC, 12% of
# capacitance either side of nominal, so the SPEF of each corner carries the
# same scale in its C_UNIT.
declare -A capacitance=([slow]=1.12 [typ]=1 [fast]=0.88)

for level in $levels; do
    echo "views: $level"
    out=$views/$level
    rm -rf "$out"
    mkdir -p "$out"

    # Check the flow's results
    for file in build/$level/6_final.def build/$level/6_final.gds build/$level/$level.lef \
                build/$level/${level}_slow.lib build/$level/${level}_typ.lib build/$level/${level}_fast.lib; do
        [ -s "$file" ] || fail "cannot run: $file is missing, so run the flow first"
    done

    # Copy the signed-off GDS, the abstract and the timing views
    cp build/$level/6_final.gds "$out/$level.gds"
    cp build/$level/$level.lef "$out/$level.lef"
    for corner in slow typ fast; do
        cp build/$level/${level}_$corner.lib "$out/"
    done
    echo "views: copied $level.gds, $level.lef and ${level}_{slow,typ,fast}.lib"

    # Write the netlists and extract the wires
    # The layout tool's own extraction reads about 4% more wire capacitance than
    # OpenRCX, which sign-off runs, so OpenROAD extracts the views from the DEF.
    LEVEL=$level VIEWS_LEVEL_DIR=$out PLATFORM_DIR=$platform $extractor scripts/views/write_netlist_spef.tcl \
        > "$out/netlist_spef.log" 2>&1 || { tail -20 "$out/netlist_spef.log"; fail "the netlist and SPEF session of $level stopped"; }
    grep '^views:' "$out/netlist_spef.log"

    # Scale the nominal extraction to each corner
    grep -q '^\*C_UNIT 1 PF$' "$out/$level.nominal.spef" || fail "$level.nominal.spef has no C_UNIT of 1 PF"
    for corner in slow typ fast; do
        sed "0,/^\*C_UNIT 1 PF\$/s//*C_UNIT ${capacitance[$corner]} PF/" "$out/$level.nominal.spef" > "$out/${level}_$corner.spef"
        echo "views: wrote ${level}_$corner.spef with C_UNIT ${capacitance[$corner]} PF"
    done
    rm "$out/$level.nominal.spef"

    # Write the stand-alone constraints of each mode, a file a grade where the mode reads it
    for mode in func shift; do
        $python scripts/views/write_sdc.py --level $level --mode $mode --grades "$grades" --views "$views" \
            --platform "$platform" || fail "no SDC for $level $mode"
    done
    rm -rf "$out/work"
done
echo "views: wrote $(echo $levels | sed 's/ /, /g') into $views"
