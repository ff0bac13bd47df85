#!/bin/bash
set -euo pipefail

# KEY FILE... [-- WORD...]
# KEY is rewritten only when the digest of the files and words changes, so a
# stage that depends on it is redone on new content, never on new dates

key=$1
shift

digest=$(
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    if [ ! -f "$1" ]; then
      echo "stamp.sh: missing input $1" >&2
      exit 1
    fi
    printf '%s\n' "$1"
    sha256sum < "$1"
    shift
  done
  if [ $# -gt 0 ]; then
    shift
    printf '%s\n' "$@"
  fi
)
digest=$(printf '%s' "$digest" | sha256sum | cut -d' ' -f1)

mkdir -p "$(dirname "$key")"
if [ ! -f "$key" ] || [ "$(cat "$key")" != "$digest" ]; then
  echo "$digest" > "$key"
fi
