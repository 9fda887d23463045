#!/bin/bash
# The compact floorplan held to the base's settings alone: the floorplan check
# has to run to its end and fail, on the utilization and the bank row only.
set -uo pipefail

results=${1:?usage: check_mismatch.sh RESULTS_DIR}

for file in 3_3_place_gp.odb 1_synth.odb floorplan_plan.json scan_chains.json; do
    if [ ! -f "$results/$file" ]; then
        echo "check_mismatch: $results/$file is missing (make VARIANT=compact global-place)"
        exit 1
    fi
done

output=$(openroad -python -exit -no_splash scripts/check_floorplan.py \
    --odb "$results/3_3_place_gp.odb" --synth-odb "$results/1_synth.odb" \
    --plan "$results/floorplan_plan.json" --chains "$results/scan_chains.json" \
    --config flow/config.mk 2>&1)
status=$?
echo "$output"

# Exit 1 is a judged layout that missed targets; 2 or anything else is a check that did not run
if [ "$status" != 1 ]; then
    echo "check_mismatch: FAIL, the check ended with status $status, not 1 for missed targets"
    exit 1
fi

failures=$(grep '^FAIL: ' <<<"$output")
unexpected=$(grep -v -E '^FAIL: (utilization at floorplan |arrangement: |bank row: |\.\.\. and [0-9]+ more$)' <<<"$failures")
missing=""
grep -q '^FAIL: utilization at floorplan ' <<<"$failures" || missing="$missing utilization"
grep -q '^FAIL: bank row: ' <<<"$failures" || missing="$missing bank-row"

if [ -n "$missing" ]; then
    echo "check_mismatch: FAIL, no failure of:$missing"
    exit 1
fi
if [ -n "$unexpected" ]; then
    echo "check_mismatch: FAIL, failures for other reasons:"
    echo "$unexpected"
    exit 1
fi
echo "check_mismatch: PASS, the check failed as expected, $(wc -l <<<"$failures") failures of utilization, arrangement and bank row"
