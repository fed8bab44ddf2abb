#!/usr/bin/env bash
# Usage: scripts/release_checkout.sh COMMIT FOLDER
# A release made before a later locked limits file existed misses that file, and the sign-off's lock check
# wants every locked file present, so each locked limits file of this checkout that the release lacks is
# copied in. Then make release in FOLDER rebuilds the release.
set -euo pipefail
commit=${1:?usage: release_checkout.sh COMMIT FOLDER}
folder=${2:?usage: release_checkout.sh COMMIT FOLDER}
root=$(cd "$(dirname "$0")/.." && pwd)

git clone -q "$root" "$folder"
git -C "$folder" checkout -q "$commit"

for limits in $(git -C "$root" ls-files 'signoff/*.limits.toml'); do
  if [ ! -e "$folder/$limits" ]; then
    git -C "$root" show "HEAD:$limits" > "$folder/$limits"
    echo "release checkout: $limits copied in from $(git -C "$root" rev-parse --short HEAD)"
  fi
done
echo "release checkout: $folder at $(git -C "$folder" rev-parse --short HEAD); run make release there"
