#!/bin/bash
set -eu -o pipefail
folder=$1
cd "$(dirname "$0")/.."

# The commit of the project tree, and whether it held changes, stand above the hashes.
commit=$(git rev-parse HEAD)
state=clean
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
  state=dirty
fi
{
  echo "# commit $commit"
  echo "# tree $state"
  (cd "$folder" && find . -type f ! -name 'MANIFEST.sha256*' | sort | xargs sha256sum)
} > "$folder/MANIFEST.sha256.new"
mv "$folder/MANIFEST.sha256.new" "$folder/MANIFEST.sha256"
echo "manifest: $folder, $(grep -vc '^#' "$folder/MANIFEST.sha256") files, commit $commit ($state)"
