#!/bin/bash
set -eo pipefail
level=$1
rounds=$2
build=${BUILD_DIR:-build}/$level
work=$build/eco
rm -rf "$work"
mkdir -p "$work" $build/logs $build/reports
cp $build/5_2_route.odb "$work/round_0.odb"

extract() {
    INPUT_DB=$work/round_$1.odb SPEF=$work/round_$1.spef PLATFORM_DIR=$PLATFORM_DIR LEVEL=$level \
        $OPENROAD flow/extract.tcl > $build/logs/5_3_extract_$1.log 2>&1
    checks=()
    for mode in func shift; do
        for corner in $CORNERS; do
            LEVEL=$level PLATFORM_DIR=$PLATFORM_DIR INPUT_DB=$work/round_$1.odb SPEF=$work/round_$1.spef \
                CORNERS=$corner LANE_VIEWS=$LANE_VIEWS MODE=$mode CHECK_FILE=$work/round_$1_${mode}_$corner.check \
                $OPENROAD flow/eco_check.tcl > $build/logs/5_3_check_$1_${mode}_$corner.log 2>&1 &
            checks+=($!)
        done
    done
    for check in "${checks[@]}"; do
        wait $check
    done
    cat $work/round_$1_*.check > $work/round_$1.check
    cat $work/round_$1.check
}

# MISS
# Negative slack in ps, one ps for each slew or capacitance violation, and
# the ps by which clock branches miss their aims.
miss() {
    awk 'NF != 13 { print "unreadable check line: " $0 > "/dev/stderr"; exit 1 }
        { m += ($5 < 0 ? -$5 : 0) + ($7 < 0 ? -$7 : 0) + $9 + $11 + $13 } END { printf "%.2f\n", m }' $work/round_$1.check
}

# ROUNDS
# Extraction and checks after every round. The rounds stop once the checks
# pass, after ROUNDS repairs, or when a round does not lower the miss, and
# the round with the least miss is kept.
round=0
best=0
extract 0
while :; do
    current=$(miss $round)
    echo "ECO round $round: miss $current"
    if awk -v now="$current" -v least="$(miss $best)" 'BEGIN { exit !(now < least) }'; then
        best=$round
    fi
    if [ "$current" = "0.00" ]; then
        echo "ECO round $round: every check passes"
        break
    fi
    if [ $round -ge $rounds ]; then
        echo "ECO round $round: checks still miss after $rounds repairs"
        break
    fi
    if [ $best -ne $round ]; then
        echo "ECO round $round: no better than round $best, stopped"
        break
    fi
    next=$((round + 1))
    LEVEL=$level PLATFORM_DIR=$PLATFORM_DIR INPUT_DB=$work/round_$round.odb OUTPUT_DB=$work/round_$next.odb \
        SPEF=$work/round_$round.spef REPORTS_DIR=$build/reports CORNERS="$CORNERS" LANE_VIEWS=$LANE_VIEWS \
        FAST_CLOCK_FILE=$work/round_${round}_func_FF.check.clock $OPENROAD flow/eco.tcl > $build/logs/5_3_eco_$next.log 2>&1
    round=$next
    extract $round
done
echo "ECO: round $best kept"
cp "$work/round_$best.odb" $build/5_3_eco.odb
cp "$work/round_$best.check" $build/reports/5_3_eco.check
