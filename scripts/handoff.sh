#!/bin/sh
# Hand-off views of both levels from a routed flow build, with their manifest
# usage: scripts/handoff.sh FLOW_BUILD HANDOFF [SIGNOFF_OUT [GRADE]]
set -eu

flow_build=${1:?flow build folder}
handoff=${2:?hand-off folder}
signoff_out=${3:-build/signoff}
grade=${4:-850}
levels="toe_slice toe_top"
case $grade in
    850) suffix= ;;
    950) suffix=_950 ;;
    *) echo "handoff: grade is 850 or 950, not $grade" >&2; exit 1 ;;
esac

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
        need $signoff_out/$level$suffix/parasitics/$corner.spef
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
        cp $signoff_out/$level$suffix/parasitics/$corner.spef $handoff/$level/${level}_$corner.spef
    done

    # The constraints take their grade from TOE_GRADE, so each copy sets it first
    for mode in func shift; do
        {
            echo "# $level, $mode mode, $grade MHz grade: written by scripts/handoff.sh from constraints/${level}_$mode.sdc"
            echo "set ::env(TOE_GRADE) $grade"
            cat constraints/${level}_$mode.sdc
        } > $handoff/$level/${level}_$mode.sdc
    done
done

# Manifest: checksums, the commit and the runs that made the views
commit=$(git rev-parse HEAD)
state=clean
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
    state=dirty
fi
{
    echo "commit $commit ($state tree), $grade MHz grade"
    echo "layouts, netlists, LEF and Liberty from $flow_build"
    echo "SPEF from $signoff_out, SDC from constraints with TOE_GRADE set to $grade"
    for level in $levels; do
        if [ -r $signoff_out/$level$suffix/report.json ]; then
            echo "$level$suffix sign-off: $(python3 -c 'import json,sys; r=json.load(open(sys.argv[1])); print(r.get("verdict", "no verdict"))' $signoff_out/$level$suffix/report.json)"
        else
            echo "$level$suffix sign-off: no report"
        fi
    done
    echo
    echo "The kit has one RC rule set, so the SS, TT and FF SPEF files of a level"
    echo "hold one extraction under three names, not three RC corners:"
    for level in $levels; do
        for corner in SS TT FF; do
            echo "  $level/${level}_$corner.spef: the one extraction of $level, named for the $corner timing corner"
        done
    done
    echo
    (cd $handoff && find . -type f ! -name MANIFEST | sort | xargs sha256sum)
} > $handoff/MANIFEST
echo "handoff: $(find $handoff -type f ! -name MANIFEST | wc -l) views in $handoff"
