#!/usr/bin/env bash
# content_stamp.sh STAMP FILE...
# Writes STAMP with a digest of the FILEs' names and content, and only when
# the digest differs from the one that STAMP holds, so that a rule that
# depends on STAMP (remade every run) follows the content of the files and
# not their dates. A new STAMP takes the date of the newest FILE: where the
# stamp is new but the results are not, they are judged by the files' dates
# once, as a rule on the files themselves would judge them. A missing file
# stops it.
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "content_stamp: usage: content_stamp.sh STAMP FILE..." >&2
  exit 2
fi
stamp=$1
shift
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "content_stamp: $file is missing" >&2
    exit 1
  fi
done

digest=$(for file in "$@"; do printf '%s %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "$file"; done | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
if [ -f "$stamp" ]; then
  echo "$digest" > "$stamp"
  echo "content_stamp: $stamp updated"
else
  echo "$digest" > "$stamp"
  touch -r "$(ls -t "$@" | head -n 1)" "$stamp"
  echo "content_stamp: $stamp written, dated as its newest file"
fi
