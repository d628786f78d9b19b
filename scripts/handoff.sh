#!/bin/sh
# Hand-off views of both levels from a routed flow build, with their manifest
# usage: scripts/handoff.sh FLOW_BUILD HANDOFF [SIGNOFF_OUT]
set -eu

flow_build=${1:?flow build folder}
handoff=${2:?hand-off folder}
signoff_out=${3:-build/signoff}
levels="toe_slice toe_top"

missing=0
need() {
    if [ ! -s "$1" ]; then
        echo "handoff: missing $1" >&2
        missing=1
    fi
}

# Views of each level
for level in $levels; do
    results=$flow_build/$level/results/asap7/$level/base
    abstract=$flow_build/$level/abstract
    need $results/6_final.gds
    need $results/6_final.v
    need $abstract/$level.lef
    for corner in slow typical fast; do
        need $abstract/${level}_$corner.lib
    done
    for corner in SS TT FF; do
        need $signoff_out/$level/parasitics/$corner.spef
    done
    for mode in func shift; do
        need constraints/${level}_$mode.sdc
    done
done
if [ $missing -ne 0 ]; then
    echo "handoff: FAIL, views missing" >&2
    exit 1
fi

rm -rf "$handoff"
for level in $levels; do
    results=$flow_build/$level/results/asap7/$level/base
    abstract=$flow_build/$level/abstract
    mkdir -p $handoff/$level
    cp $results/6_final.gds $handoff/$level/$level.gds
    cp $results/6_final.v $handoff/$level/$level.v
    cp $abstract/$level.lef $abstract/${level}_slow.lib $abstract/${level}_typical.lib \
        $abstract/${level}_fast.lib $handoff/$level/
    for corner in SS TT FF; do
        cp $signoff_out/$level/parasitics/$corner.spef $handoff/$level/${level}_$corner.spef
    done
    cp constraints/${level}_func.sdc constraints/${level}_shift.sdc $handoff/$level/
done

# Manifest: checksums, the commit and the runs that made the views
commit=$(git rev-parse HEAD)
state=clean
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
    state=dirty
fi
{
    echo "commit $commit ($state tree)"
    echo "layouts, netlists, LEF and Liberty from $flow_build"
    echo "SPEF from $signoff_out, SDC from constraints"
    for level in $levels; do
        if [ -r $signoff_out/$level/report.json ]; then
            echo "$level sign-off: $(python3 -c 'import json,sys; r=json.load(open(sys.argv[1])); print(r.get("verdict", "no verdict"))' $signoff_out/$level/report.json)"
        else
            echo "$level sign-off: no report"
        fi
    done
    echo
    (cd $handoff && find . -type f ! -name MANIFEST | sort | xargs sha256sum)
} > $handoff/MANIFEST
echo "handoff: $(find $handoff -type f ! -name MANIFEST | wc -l) views in $handoff"
