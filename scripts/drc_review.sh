#!/usr/bin/env bash
# DRC review over more windows than the sign-off's own draw.
#
#   scripts/drc_review.sh CONFIG CORES SEED...
#
# Runs the sign-off command's DRC alone on the built level of CONFIG once for
# each SEED, into build/drc_review/NAME_sSEED, one run after another with
# CORES cores. A review run is no sign-off. Any run that does not end with a
# DRC PASS line makes the script fail. The windows that the runs checked are
# counted by scripts/drc_windows.py.
set -uo pipefail
cd "$(dirname "$0")/.."

config=$1
cores=$2
shift 2
name=$(basename "$config" .toml)
failed=0
mkdir -p build/drc_review
for seed in "$@"; do
    out=build/drc_review/${name}_s${seed}
    start=$(date +%s)
    signoff run "$config" --only drc --seed "$seed" -j "$cores" --out "$out" > "$out.log" 2>&1
    status=$?
    verdict=$(grep -E '^(PASS|FAIL) +drc' "$out.log" || echo "no drc line")
    echo "$name seed $seed: exit $status, $verdict, $(( $(date +%s) - start )) s"
    if [[ $status -ne 0 || $verdict != PASS* ]]; then
        failed=1
    fi
done
exit $failed
