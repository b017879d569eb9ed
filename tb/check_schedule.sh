#!/bin/bash
# Schedule figures of one bench run

set -u

log=$1
args=$2
schedule_checks=${3:-}
limit=2600
status=0

test=$(echo "$args" | sed -n 's/.*+test=\([^ ]*\).*/\1/p')
case_name=$(echo "$args" | sed -n 's/.*+case=\([^ ]*\).*/\1/p')
if [ -z "$case_name" ] && [ "$test" = burst ]; then
    case_name=burst
fi

# covariance and solve time, when the checks were bound
if [ -n "$schedule_checks" ]; then
    line=$(grep -m 1 '^schedule: covariance and solve at most' "$log")
    longest=$(echo "$line" | sed -n 's/^schedule: covariance and solve at most \([0-9]*\) cycles per candidate over \([0-9]*\) candidates.*/\1/p')
    solved=$(echo "$line" | sed -n 's/^schedule: covariance and solve at most \([0-9]*\) cycles per candidate over \([0-9]*\) candidates.*/\2/p')
    if [ -z "$longest" ] || [ -z "$solved" ]; then
        echo "    schedule checks printed no figure"
        status=1
    elif [ "$longest" -gt $limit ]; then
        echo "    covariance and solve took $longest cycles for one candidate, above $limit"
        status=1
    elif [ "$solved" -eq 0 ] && [ "$test" != reset_min ]; then
        echo "    schedule checks timed no candidate"
        status=1
    fi
fi

# Growth of the first candidate's covariance and solve over release 1.2, whose
# figures come from the same checks on the RTL of 9f89071. The burst runs keep
# 3 full-queue drops with 350 more cycles before the first weights and give 4
# with 400, so the growth must stay within 350.
if [ -n "$schedule_checks" ]; then
    seed=$(echo "$args" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
    case "$test:$seed" in
        workload:1) before=1806 ;;
        nominal:2) before=1752 ;;
        late_channel:11) before=2111 ;;
        reset_min:*) before="" ;;
        *) before=1805 ;;
    esac
    first=$(sed -n 's/^schedule: first candidate \([0-9]*\) cycles from covariance start to weights written/\1/p' "$log")
    if [ -n "$before" ]; then
        if [ -z "$first" ]; then
            echo "    schedule checks printed no first candidate"
            status=1
        else
            growth=$((first - before))
            echo "    first weights after $first cycles, $growth over release 1.2 (margin 350)"
            if [ "$growth" -gt 350 ]; then
                echo "    first weights $growth cycles later than in release 1.2, above the margin of 350"
                status=1
            fi
        fi
    fi
fi

# Late drops in the burst runs. The bench accepts them as long as the beams
# started agree, so the bound of 0 is held here.
if [ "$case_name" = burst ]; then
    late=$(sed -n 's/.*status: [0-9]* candidates, [0-9]* dropped full, \([0-9]*\) dropped late,.*/\1/p' "$log")
    if [ -z "$late" ]; then
        echo "    burst run printed no status line"
        status=1
    else
        for count in $late; do
            if [ "$count" -gt 0 ]; then
                echo "    burst run dropped $count candidates late, expected none"
                status=1
            fi
        done
    fi
fi

exit $status
