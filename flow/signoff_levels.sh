#!/usr/bin/env bash
# ============================================================================
# signoff_levels.sh    Build and sign off all three levels side by side
# ============================================================================

# Release 1.1's frozen design and derivative B build side by side from the
# start. Once the frozen design's GDS is written, its sign-off, checks and
# views run beside the ECO, which takes that database as built. Each side
# logs to its own file, every side runs to its end, and any failure fails
# the whole.

set -uo pipefail

logs="${SIGNOFF_LOGS:-build/logs}"
threads_frozen="${THREADS_FROZEN:-8}"
threads_b="${THREADS_B:-8}"
make_quiet=(make --no-print-directory)

mkdir -p "${logs}"
start_all=$(date +%s)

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

side_frozen_and_eco() {
    local start status=0
    start=$(date +%s)
    if ! "${make_quiet[@]}" THREADS="${threads_frozen}" gds > "${logs}/build_frozen.log" 2>&1; then
        echo "signoff: the frozen design's build failed, see ${logs}/build_frozen.log"
        return 1
    fi
    echo "$(( $(date +%s) - start )) s" > "${logs}/build_frozen.time"

    "${make_quiet[@]}" THREADS="${threads_frozen}" signoff-frozen > "${logs}/signoff_frozen.log" 2>&1 &
    local frozen=$!
    "${make_quiet[@]}" THREADS="${threads_frozen}" FROZEN_AS_BUILT=1 signoff-eco-all > "${logs}/signoff_eco.log" 2>&1 &
    local eco=$!
    wait "${frozen}" || status=1
    wait "${eco}" || status=1
    return "${status}"
}

side_b() {
    "${make_quiet[@]}" VARIANT=b THREADS="${threads_b}" signoff-frozen > "${logs}/signoff_b.log" 2>&1
}

stamp "velella_tex and its ECO at ${threads_frozen} threads: ${logs}/build_frozen.log, signoff_frozen.log, signoff_eco.log"
side_frozen_and_eco &
frozen_side=$!
stamp "velella_tex_b at ${threads_b} threads: ${logs}/signoff_b.log"
side_b &
b_side=$!

failed=0
wait "${frozen_side}" || failed=1
stamp "velella_tex and its ECO ended"
wait "${b_side}" || failed=1
stamp "velella_tex_b ended"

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
