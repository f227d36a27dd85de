#!/bin/bash
# content_stamp.sh, which lets the top's repair rounds follow their scripts'
# content rather than their dates, on two files written here: a new stamp
# takes the newest file's date, a file touched without a change leaves the
# stamp alone, a changed file or a changed list renews it, and a missing
# file stops it without writing.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
tool=$root/flow/common/content_stamp.sh
work=$root/build/ci_dev/content_stamp
rm -rf "$work"
mkdir -p "$work"
failures=0
check() {
  if eval "$2"; then
    echo "content_stamp: $1"
  else
    echo "FAIL: content_stamp: $1"
    failures=$((failures + 1))
  fi
}
stamp=$work/stamp
echo a > "$work/a"
echo b > "$work/b"
touch -d '2026-01-01 00:00:00' "$work/a"
touch -d '2026-01-02 00:00:00' "$work/b"

"$tool" "$stamp" "$work/a" "$work/b" > "$work/1.out" 2>&1
check "a new stamp takes the newest file's date" \
  '[ "$(stat -c %Y "$stamp")" = "$(stat -c %Y "$work/b")" ]'

touch "$work/a"
"$tool" "$stamp" "$work/a" "$work/b" > "$work/2.out" 2>&1
check "a file touched without a change leaves the stamp as it was" \
  '[ "$(stat -c %Y "$stamp")" = "$(stat -c %Y "$work/b")" ] && [ ! -s "$work/2.out" ]'

echo c > "$work/a"
touch -d '2025-01-01 00:00:00' "$work/a"
"$tool" "$stamp" "$work/a" "$work/b" > "$work/3.out" 2>&1
check "a changed file renews the stamp, however old its date" \
  '[ "$(stat -c %Y "$stamp")" -gt "$(stat -c %Y "$work/b")" ] && grep -q updated "$work/3.out"'

touch -d '2026-01-01 00:00:00' "$stamp"
"$tool" "$stamp" "$work/a" > "$work/4.out" 2>&1
check "a shorter list renews the stamp" \
  '[ "$(stat -c %Y "$stamp")" -gt "$(stat -c %Y "$work/b")" ]'

rm -f "$work/new"
if "$tool" "$work/new" "$work/a" "$work/missing" > "$work/5.out" 2>&1; then
  check "a missing file stops it" false
else
  check "a missing file stops it, and nothing is written: $(cat "$work/5.out")" '[ ! -e "$work/new" ]'
fi

exit $failures
