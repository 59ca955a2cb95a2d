#!/bin/bash
set -euo pipefail
key=$1     # key file
words=$2   # settings that belong in the digest
shift 2

for file in "$@"; do
  if [ ! -r "$file" ]; then
    echo "stamp: cannot read $file" >&2
    exit 1
  fi
done

digest=$(
  {
    printf '%s\n' "$words"
    for file in "$@"; do
      printf '%s ' "$file"
      sha256sum < "$file"
    done
  } | sha256sum | cut -d ' ' -f 1
)

# The key is rewritten only when the digest changes, so that make redoes a
# stage on new content, never on a new date alone.
if [ ! -f "$key" ] || [ "$(cat "$key")" != "$digest" ]; then
  printf '%s\n' "$digest" > "$key"
fi
