#!/usr/bin/env bash
# Copies each file into DEST under its own name, but only where the content
# differs, so that the flow's date-based dependencies follow content alone.
# A missing file is left out of DEST, and the stage that needs it stops.
set -euo pipefail

dest=$1
shift
mkdir -p "$dest"

declare -A seen
for file in "$@"; do
  name=$(basename "$file")
  if [ ! -f "$file" ]; then
    echo "sync_inputs: $file is missing" >&2
    continue
  fi
  if [ -n "${seen[$name]:-}" ]; then
    echo "sync_inputs: $file and ${seen[$name]} share a name" >&2
    exit 1
  fi
  seen[$name]=$file
  if ! cmp -s "$file" "$dest/$name"; then
    cp "$file" "$dest/$name"
    echo "sync_inputs: $dest/$name updated"
  fi
done

# stale copies
for copy in "$dest"/*; do
  name=$(basename "$copy")
  if [ "$name" != manifest ] && [ -z "${seen[$name]:-}" ]; then
    rm -f "$copy"
    echo "sync_inputs: $dest/$name removed"
  fi
done

# the list itself, so that a removed file also counts as a change
printf '%s\n' "$@" | sort > "$dest/manifest.new"
if cmp -s "$dest/manifest.new" "$dest/manifest"; then
  rm "$dest/manifest.new"
else
  mv "$dest/manifest.new" "$dest/manifest"
fi
