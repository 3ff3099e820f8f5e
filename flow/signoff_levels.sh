#!/usr/bin/env bash
# ============================================================================
# signoff_levels.sh    Build and sign off all three levels side by side
# ============================================================================

# Release 1.1's frozen design and derivative B build side by side from the
# start, each on a lane of cores of its own. Lane A builds the frozen design
# and then its ECO, which takes that database as built. Lane B builds and
# signs off B, and then runs the frozen design's sign-off, checks and views.
# The thread counts of the two lanes add up to no more than the machine's
# cores in every phase, and the sign-off command, which starts as many jobs
# as its process may use cores, stays inside its lane. Each side logs to its
# own file, every side runs to its end, and any failure fails the whole.

set -uo pipefail

logs="${SIGNOFF_LOGS:-build/logs}"
threads_frozen="${THREADS_FROZEN:-8}"
threads_b="${THREADS_B:-7}"
lane_a="0-$(( threads_frozen - 1 ))"
lane_b="${threads_frozen}-$(( threads_frozen + threads_b - 1 ))"
make_quiet=(make --no-print-directory)

mkdir -p "${logs}"
start_all=$(date +%s)

cores=$(nproc)
if [ $(( threads_frozen + threads_b )) -gt "${cores}" ]; then
    echo "signoff: ${threads_frozen} + ${threads_b} threads exceed the ${cores} cores of this machine"
    exit 1
fi

stamp() {
    echo "[$(date -u +%H:%M:%S)] $*"
}

# ----------------------------------------------------------------------------
# Shared kit copies
# ----------------------------------------------------------------------------

# Both sides read build/kit_eco, so it is written once before they start
stamp "kit copies"
if ! "${make_quiet[@]}" kit build/kit/kit_fast.stamp kit-eco > "${logs}/kits.log" 2>&1 ||
   ! "${make_quiet[@]}" VARIANT=b build/kit_eco/kit_fast.stamp >> "${logs}/kits.log" 2>&1; then
    tail -n 20 "${logs}/kits.log"
    echo "signoff: the kit copies failed, see ${logs}/kits.log"
    exit 1
fi

# ----------------------------------------------------------------------------
# Sides
# ----------------------------------------------------------------------------

# Lane A: the frozen design's build, then its ECO
lane_frozen_and_eco() {
    local start
    start=$(date +%s)
    if ! "${make_quiet[@]}" THREADS="${threads_frozen}" gds > "${logs}/build_frozen.log" 2>&1; then
        echo "signoff: the frozen design's build failed, see ${logs}/build_frozen.log"
        return 1
    fi
    echo "$(( $(date +%s) - start )) s" > "${logs}/build_frozen.time"
    "${make_quiet[@]}" THREADS="${threads_frozen}" FROZEN_AS_BUILT=1 signoff-eco-all > "${logs}/signoff_eco.log" 2>&1
}

# Lane B: derivative B, then the frozen design's sign-off once lane A has
# written its GDS
lane_b_and_frozen_signoff() {
    local status=0
    "${make_quiet[@]}" VARIANT=b THREADS="${threads_b}" signoff-frozen > "${logs}/signoff_b.log" 2>&1 || status=1
    stamp "velella_tex_b ended"
    while [ ! -s "${logs}/build_frozen.time" ]; do
        if ! kill -0 "${frozen_lane}" 2> /dev/null; then
            echo "signoff: lane A ended without the frozen design's GDS"
            return 1
        fi
        sleep 30
    done
    stamp "velella_tex sign-off at ${threads_b} threads: ${logs}/signoff_frozen.log"
    "${make_quiet[@]}" THREADS="${threads_b}" FROZEN_AS_BUILT=1 signoff-frozen > "${logs}/signoff_frozen.log" 2>&1 || status=1
    return "${status}"
}

rm -f "${logs}/build_frozen.time"
stamp "lane A, cores ${lane_a}: velella_tex and its ECO at ${threads_frozen} threads: ${logs}/build_frozen.log, signoff_eco.log"
( taskset -cp "${lane_a}" "${BASHPID}" > /dev/null && lane_frozen_and_eco ) &
frozen_lane=$!
stamp "lane B, cores ${lane_b}: velella_tex_b, then the sign-off of velella_tex, at ${threads_b} threads: ${logs}/signoff_b.log"
( taskset -cp "${lane_b}" "${BASHPID}" > /dev/null && lane_b_and_frozen_signoff ) &
b_lane=$!

failed=0
wait "${frozen_lane}" || failed=1
stamp "lane A ended"
wait "${b_lane}" || failed=1
stamp "lane B ended"

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

for log in build_frozen signoff_frozen signoff_eco signoff_b; do
    test -f "${logs}/${log}.log" || continue
    echo "--- ${log}"
    grep -h -E "^SIGNOFF |failed|^FAIL|^PASS|^\[velella_tex\]|views-selftest:|check-" "${logs}/${log}.log"
done
echo "signoff: wall time $(( $(date +%s) - start_all )) s"
if [ "${failed}" -ne 0 ]; then
    echo "signoff: at least one step failed"
fi
exit "${failed}"
