#!/bin/bash
# the stamp is rewritten only when the hash of the text and of the files' contents changes, so
# that make redoes a stage on a change of content and not on a new date.
set -euo pipefail
stamp=$1
text=$2
shift 2
[ $# -gt 0 ] || { echo "stamp.sh: no input files for $stamp" >&2; exit 1; }

digest=$( { printf '%s\n' "$text"; sha256sum -- "$@"; } | sha256sum | cut -d ' ' -f 1 )

if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  mkdir -p "$(dirname "$stamp")"
  printf '%s\n' "$digest" > "$stamp"
fi
