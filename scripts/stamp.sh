#!/bin/bash
# Stage stamp
set -euo pipefail

# Arguments: the stamp, the stage's settings, then its input files and the stamps of the stages it starts from
stamp=$1
settings=$2
shift 2
built=${stamp%.stamp}.built
mkdir -p "$(dirname "$stamp")"
trap 'rm -f "$stamp.new"' EXIT

# List the settings and the hash of every input
{
  echo "settings: $settings"
  sha256sum -- "$@"
} > "$stamp.new"

# Replace the stamp only when the list changes
if ! cmp -s "$stamp.new" "$stamp"; then
  mv "$stamp.new" "$stamp"
fi

# Date the stamp before any target when the stage's target was built from this list, and now otherwise, so that
# make redoes the stage exactly when its inputs differ from those of its last run, whatever the files' dates
if cmp -s "$stamp" "$built"; then
  touch -d @0 "$stamp"
else
  touch "$stamp"
  echo "Inputs of ${stamp%.stamp} differ from its last run" >&2
fi
