#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-$(nproc)}
out=build/ci
mkdir -p "$out"
failed=()

step() {
    local name=$1
    shift
    echo "== $name: $*"
    if "$@" 2>&1 | tee "$out/$name.log"; then
        echo "== $name: passed"
        return 0
    fi
    echo "== $name: FAILED"
    failed+=("$name")
    return 1
}

skip() {
    echo "== $1: FAILED, not run because $2 failed"
    failed+=("$1")
}

# REFERENCE MODEL
# The model's own tests, then the generator, whose output must equal the
# committed cases.
step model-tests python3 -m unittest discover -s model -p 'test_*.py'
step cases-current scripts/check_cases.sh

# UPDATED KIT
# Built from the installed kit first, since the kit-update, spare and fix
# configurations read it.
step kit-update make build/kit_update/banned.txt

# REVISION B
# The patch is applied to a copy of the RTL and bench, and both spare levels
# and the fixed top are read with their lock, design and bench checks. Their
# layouts, mutants and coverage run in make signoff. These steps run beside
# the rest, with four jobs, and their log follows at the end.
revision_b() {
    failed=()
    step lane-spare-function signoff run signoff/cpr_lane_spare.toml -j 4 --only lock,design,bench --out "$out/lane-spare-function"
    step top-spare-function signoff run signoff/spantik_cpr_spare.toml -j 4 --only lock,design,bench --out "$out/top-spare-function"
    if step revision-b make revision-b; then
        step top-fix-function signoff run signoff/spantik_cpr_fix.toml -j 4 --only lock,design,bench --out "$out/top-fix-function"
    else
        skip top-fix-function revision-b
    fi
    ((${#failed[@]} == 0))
}
revision_b > "$out/revision_b_steps.log" 2>&1 &
revision_b_pid=$!

# AXI RESET MEND
# Revisions A1 and B1 are patched copies, and their mended tops are read
# with their lock, design and bench checks, beside the rest with four jobs.
# Revision B1's copy is made from revision B's, which the step above makes.
axi_reset_mend() {
    failed=()
    if step revision-a1 make revision-a1; then
        step top-1250-a1-function signoff run signoff/spantik_cpr_1250_a1.toml -j 4 --only lock,design,bench --out "$out/top-1250-a1-function"
    else
        skip top-1250-a1-function revision-a1
    fi
    while kill -0 "$revision_b_pid" 2>/dev/null && [[ ! -e build/revision_b/done ]]; do sleep 5; done
    if step revision-b1 make revision-b1; then
        step top-b1-function signoff run signoff/spantik_cpr_b1.toml -j 4 --only lock,design,bench --out "$out/top-b1-function"
    else
        skip top-b1-function revision-b1
    fi
    ((${#failed[@]} == 0))
}
axi_reset_mend > "$out/axi_reset_mend_steps.log" 2>&1 &
axi_reset_mend_pid=$!

# FUNCTION
step lane-function signoff run signoff/cpr_lane.toml -j "$jobs" --only lock,design,bench,mutants,coverage --out "$out/lane-function"
step top-function signoff run signoff/spantik_cpr.toml -j "$jobs" --only lock,design,bench,mutants,coverage --out "$out/top-function"

# PROOF
step formal make formal

# LANE THROUGH PLACEMENT AND EQUIVALENCE
if step lane-flow make ci-flow; then
    step lane-early signoff run signoff/cpr_lane.toml -j "$jobs" --early build/cpr_lane/3_place.def --out "$out/lane-early"
    step lane-floorplan env LEVEL=cpr_lane DEF=build/cpr_lane/3_place.def \
        openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
else
    skip lane-early lane-flow
    skip lane-floorplan lane-flow
fi

# TOP THROUGH PLACEMENT
# The top is placed too, since its pins, lanes and chains are held to the
# floorplan.
if step top-flow make spantik_cpr-place; then
    step top-early signoff run signoff/spantik_cpr.toml -j "$jobs" --early build/spantik_cpr/3_place.def --out "$out/top-early"
    step top-floorplan env LEVEL=spantik_cpr DEF=build/spantik_cpr/3_place.def \
        openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
else
    skip top-early top-flow
    skip top-floorplan top-flow
fi

# KIT UPDATE
# The ECO and ECO trial configurations are read with their design check, and
# held to the locked limits where the lock is at hand.
step lane-eco-lock signoff run signoff/cpr_lane_eco.toml --only lock,design --out "$out/lane-eco-lock"
step top-eco-lock signoff run signoff/spantik_cpr_eco.toml --only lock,design --out "$out/top-eco-lock"
step lane-trial-lock signoff run signoff/cpr_lane_trial.toml --only lock,design --out "$out/lane-trial-lock"
step top-trial-lock signoff run signoff/spantik_cpr_trial.toml --only lock,design --out "$out/top-trial-lock"

# 1250 MHZ GRADE
# The grade's configurations are read with their design check. Both levels
# are placed in the floorplans of the 1.0625 GHz levels, held to the
# floorplan targets and compared with those floorplans, and their constraints
# are held to the grade's limits. The grade's top is placed with the grade's
# lane, so that lane is routed first.
step lane-1250-lock signoff run signoff/cpr_lane_1250.toml --only lock,design --out "$out/lane-1250-lock"
step top-1250-lock signoff run signoff/spantik_cpr_1250.toml --only lock,design --out "$out/top-1250-lock"
if step lane-1250-flow make cpr_lane_1250-place; then
    step lane-1250-early signoff run signoff/cpr_lane_1250.toml -j "$jobs" --early build/cpr_lane_1250/3_place.def --out "$out/lane-1250-early"
    step lane-1250-floorplan env LEVEL=cpr_lane KIT=update GRADE=1250 DEF=build/cpr_lane_1250/3_place.def BASE_DEF=build/cpr_lane/2_floorplan.def \
        openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
else
    skip lane-1250-early lane-1250-flow
    skip lane-1250-floorplan lane-1250-flow
fi
if step top-1250-flow make spantik_cpr_1250-place; then
    step top-1250-early signoff run signoff/spantik_cpr_1250.toml -j "$jobs" --early build/spantik_cpr_1250/3_place.def --out "$out/top-1250-early"
    step top-1250-floorplan env LEVEL=spantik_cpr KIT=update GRADE=1250 DEF=build/spantik_cpr_1250/3_place.def BASE_DEF=build/spantik_cpr/2_floorplan.def \
        openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
else
    skip top-1250-early top-1250-flow
    skip top-1250-floorplan top-1250-flow
fi

wait "$revision_b_pid"
revision_b_status=$?
cat "$out/revision_b_steps.log"
if ((revision_b_status != 0)); then
    failed+=("revision-b-steps")
fi
wait "$axi_reset_mend_pid"
axi_reset_mend_status=$?
cat "$out/axi_reset_mend_steps.log"
if ((axi_reset_mend_status != 0)); then
    failed+=("axi-reset-mend-steps")
fi

if ((${#failed[@]})); then
    echo "ci: failed: ${failed[*]}"
    exit 1
fi
echo "ci: passed"
