#!/bin/sh
# Rewrites the stamp only when the contents of the inputs change, so that make
# redoes a stage for new contents and not for new dates.
set -e
stamp=$1
shift
sum=$(for file in "$@"; do printf '%s ' "$file"; sha256sum < "$file"; done | sha256sum | cut -d ' ' -f 1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$sum" > "$stamp"
fi
