#!/bin/sh
# Content stamp of a build step's inputs: stamp.sh STAMP FILE...
#
# STAMP holds one hash line per input and is rewritten only when a line
# changes, so make sees a newer stamp for new content and never for a new
# checkout's dates. A missing input fails.
set -e
stamp=$1
shift

sums=$(sha256sum -- "$@")
if [ -f "$stamp" ] && [ "$sums" = "$(cat "$stamp")" ]; then
  exit 0
fi

mkdir -p "$(dirname "$stamp")"
if [ -f "$stamp" ]; then
  changed=$(printf '%s\n' "$sums" | grep -vxF -f "$stamp" | cut -d' ' -f3- | tr '\n' ' ')
  echo "$(basename "$stamp"): new ${changed:-input list}"
fi
printf '%s\n' "$sums" > "$stamp"
