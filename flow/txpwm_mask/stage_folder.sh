#!/usr/bin/env bash
# ECO stage folder

# Make build/txpwm_mask_stage, in which the release's stage scripts run unchanged with LEVEL=txpwm: its
# build/txpwm is the ECO's own folder, and the checkout's flow and constraints and the tile are linked in.
# The folder stands beside the ECO's, so that no link leads back into a folder that holds it.
set -euo pipefail
cd "$(dirname "$0")/../.."
stage=build/txpwm_mask_stage

mkdir -p build/txpwm_mask/logs "$stage/build"
ln -sfn "$PWD/flow" "$stage/flow"
ln -sfn "$PWD/constraints" "$stage/constraints"
ln -sfn ../../txpwm_mask "$stage/build/txpwm"
ln -sfn ../../txpwm_tile "$stage/build/txpwm_tile"
for link in flow constraints build/txpwm build/txpwm_tile; do
    if [[ ! -e $stage/$link ]]; then
        echo "stage link $link points at nothing" >&2
        exit 1
    fi
done
echo "Stage folder $stage: build/txpwm is build/txpwm_mask"
