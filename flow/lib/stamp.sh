#!/bin/sh
# Usage: stamp.sh STAMP FILE...
# Rewrites STAMP only when the content of the files or of STAMP_VALUES changed,
# so that make reruns a stage on content and never on dates alone.
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
{
    sha256sum "$@"
    printf '%s\n' "$STAMP_VALUES"
} > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
    rm -f "$stamp.new"
else
    mv "$stamp.new" "$stamp"
fi
