#!/bin/bash
# Usage: stamp.sh STAMP [FILE...] < settings
# Rewrites STAMP only when the sha256 of the settings on stdin and of the files' contents
# changes, so that make reruns a stage on a change of content and never on a date alone.
set -euo pipefail

stamp=$1
shift

digest=$( {
  cat
  for file in "$@"; do
    if [ ! -f "$file" ]; then
      echo "stamp.sh: missing input $file" >&2
      exit 1
    fi
    # A stamp of the stage before counts by its name, so that a build folder can be moved
    case $file in
      */stamps/*) printf '%s ' "$(basename "$file")" ;;
      *) printf '%s ' "$file" ;;
    esac
    sha256sum < "$file"
  done
} | sha256sum | cut -d' ' -f1 )

if [ "$digest" != "$(cat "$stamp" 2>/dev/null || true)" ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$digest" > "$stamp"
fi
