#!/usr/bin/env bash
# Write a stage's input key; the file is rewritten only when its content changes,
# so make reruns a stage on a change of content and never on a date alone.
set -euo pipefail
key=$1
shift
new=$(mktemp)
trap 'rm -f "$new"' EXIT
for item in "$@"; do
  if [[ -f $item ]]; then
    printf '%s %s\n' "$(sha256sum <"$item" | cut -d' ' -f1)" "$item"
  elif [[ $item == *=* ]]; then
    printf 'setting %s\n' "$item"
  else
    echo "stamp: $item is neither a file nor a setting" >&2
    exit 1
  fi
done >"$new"
mkdir -p "$(dirname "$key")"
if ! cmp -s "$new" "$key"; then
  cp "$new" "$key"
fi
