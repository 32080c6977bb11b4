#!/bin/bash
# HELD ROUTING ROUNDS
# Usage: NETS_FILE=FILE held_route.sh LEVEL DIR ROUNDS ITERATIONS OUTPUT
# Each round routes the touched nets (NETS_FILE) in a scratch session with
# every other signal net held (held_route.tcl), then splices their wiring into
# the guided database (splice.tcl) and compares the router's checker in the
# routed nets' region before and after (region_check.tcl). A round releases
# the held nets that the router's markers name, or, once the router ends
# clean, looks at the markers that the splice added: a corner spacing marker
# at a routed corner blocks its gap in the next round, which starts from the
# spliced layout and routes only the nets at such corners again, and the held
# nets that other new markers name are released to it. The stage ends once no
# new marker names a held net, and fails if the router's markers name none, or
# after the last round.
set -euo pipefail
level=$1
dir=$2
rounds=$3
iterations=$4
output=$5
nets=${NETS_FILE:?NETS_FILE must name the touched nets}
scripts=$(dirname "$0")
released=$dir/patch/released.txt
blockages=$dir/patch/blockages.txt
ripup=$dir/patch/ripup.txt
base=$dir/5_2_guides.def
: > "$released"
: > "$blockages"
: > "$ripup"

# Reads "NAME markers: N, held nets in them: M" from a log into $markers and
# $blocking, or fails.
read_count() {
    local line
    line=$(grep "^$1 markers: " "$2" || true)
    if [[ ! $line =~ ^$1\ markers:\ ([0-9]+),\ held\ nets\ in\ them:\ ([0-9]+)$ ]]; then
        echo "no '$1 markers' line in $2"
        exit 1
    fi
    markers=${BASH_REMATCH[1]}
    blocking=${BASH_REMATCH[2]}
}

# Reads the splice check's line into $markers and $blocking, or fails.
read_splice() {
    local line
    line=$(grep "^Splice markers: " "$1" || true)
    if [[ ! $line =~ ^Splice\ markers:\ ([0-9]+),\ held\ nets\ in\ them:\ ([0-9]+),\ corners\ blocked:\ ([0-9]+)$ ]]; then
        echo "no splice marker line in $1"
        exit 1
    fi
    markers=${BASH_REMATCH[1]}
    blocking=${BASH_REMATCH[2]}
}

release() {
    if ((blocking == 0)); then
        echo "round $round: markers remain between routed nets alone"
        exit 1
    fi
    cat "$1" >> "$released"
    echo >> "$released"
    sed -i '/^$/d' "$released"
}

common="LEVEL=$level PLATFORM_DIR=$PLATFORM_DIR LANE_VIEWS=$LANE_VIEWS REPORTS_DIR=$dir/reports
    NETS_FILE=$nets RELEASED_FILE=$released BLOCKAGES_FILE=$blockages"
for ((round = 0; round < rounds; round++)); do
    log=$dir/logs/5_2_held_$round.log
    env $common HELD_DEF=$base RIPUP_FILE=$ripup HELD_GUIDES=$dir/5_2_guides.guide \
        BLOCKING_FILE=$dir/patch/blocking_$round.txt HELD_ITERATIONS=$iterations OUTPUT_DB=$dir/5_2_held.odb \
        $OPENROAD $scripts/held_route.tcl > "$log" 2>&1 || { tail -20 "$log"; exit 1; }
    read_count "Held route" "$log"
    echo "round $round: $(grep -c . "$released" || true) released, $markers router markers, $blocking held nets in them"
    if ((markers > 0)); then
        release "$dir/patch/blocking_$round.txt"
        continue
    fi
    log=$dir/logs/5_2_splice_$round.log
    env $common INPUT_DB=$dir/5_2_guides.odb HELD_DB=$dir/5_2_held.odb REGION_FILE=$dir/patch/region.txt \
        OUTPUT_DB=$output.new OUTPUT_DEF=$dir/5_2_splice_$round.def $OPENROAD $scripts/splice.tcl > "$log" 2>&1 || { tail -20 "$log"; exit 1; }
    echo "round $round: $(grep '^Nets spliced' "$log")"
    for state in before after; do
        log=$dir/logs/5_2_check_${state}_$round.log
        if [[ $state == before ]]; then
            db=$dir/5_2_guides.odb
            extra=
        else
            db=$output.new
            extra="BEFORE_FILE=$dir/reports/5_2_markers_before.rpt BLOCKING_FILE=$dir/patch/splice_blocking_$round.txt
                NEW_BLOCKAGES_FILE=$dir/patch/blockages_$round.txt RIPUP_FILE=$dir/patch/ripup_$round.txt"
        fi
        env $common INPUT_DB=$db REGION_FILE=$dir/patch/region.txt MARKERS_FILE=$dir/reports/5_2_markers_$state.rpt $extra \
            $OPENROAD $scripts/region_check.tcl > "$log" 2>&1 || { tail -20 "$log"; exit 1; }
    done
    read_splice "$log"
    corners=$(grep -c . "$dir/patch/blockages_$round.txt" || true)
    echo "round $round: $markers markers added, $blocking held nets in them, $corners corners blocked," \
        "$(grep '^New markers between' "$log")"
    if ((blocking == 0 && corners == 0)); then
        mv "$output.new" "$output"
        exit 0
    fi
    cat "$dir/patch/blockages_$round.txt" >> "$blockages"
    echo >> "$blockages"
    sed -i '/^$/d' "$blockages"
    cp "$dir/patch/ripup_$round.txt" "$ripup"
    base=$dir/5_2_splice_$round.def
    if ((blocking > 0)); then
        release "$dir/patch/splice_blocking_$round.txt"
    fi
done
echo "markers remain after $rounds rounds"
exit 1
