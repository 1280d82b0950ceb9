#!/bin/sh
# One hand-off view and its manifest line: handoff_view.sh DIR NAME SOURCE STAGE
#
# The view is copied, never linked, so that nothing in the hand-off folder can
# change a result of the flow. The first call writes the manifest's head with
# the commit that the folder was built from.
set -e
dir=$1
name=$2
source=$3
stage=$4
manifest=$dir/MANIFEST

test -s "$source" || { echo "handoff_view.sh: $source is missing or empty"; exit 1; }

if [ ! -f "$manifest" ]; then
  commit=$(git rev-parse --short HEAD)
  if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
    commit="$commit with uncommitted changes"
  fi
  {
    echo "# $(basename "$dir") hand-off from commit $commit"
    echo "# view, then the stage or step that made it, then the file it was copied from and that file's date"
  } > "$manifest"
fi

cp "$source" "$dir/$name"
printf '%s\n    %s\n    %s, %s\n' "$name" "$stage" "$(realpath "$source")" "$(date -r "$source" '+%Y-%m-%d %H:%M')" >> "$manifest"
