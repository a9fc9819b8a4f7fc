#!/usr/bin/env bash
# Output skew at every corner

set -u
cd "$(dirname "$0")/.."
export NUM_CORES=${NUM_CORES:-3}
failed=()

# Run one openroad session per corner; a session that ends without its summary line fails
for corner in slow typ fast; do
    echo "Checking output skew at the $corner corner"
    log=$(SKEW_CORNER=$corner openroad -exit -no_init scripts/output_skew.tcl 2>&1)
    rc=$?
    grep -vE '^(OpenROAD |Features included|This program is licensed|Components of this program|\[INFO ORD-0030\])' <<< "$log"
    if [[ $rc -ne 0 ]] || ! grep -q "^Output skew check at $corner: every item passed" <<< "$log"; then
        grep -q "^Output skew check at $corner:" <<< "$log" || echo "FAIL session-$corner: openroad ended with exit $rc and no summary"
        failed+=("$corner")
    fi
done

if [[ ${#failed[@]} -ne 0 ]]; then
    echo "Output skew: failed at ${failed[*]}"
    exit 1
fi
echo "Output skew: every corner passed"
