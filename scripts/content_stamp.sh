#!/bin/bash
# ============================================================================
# content_stamp.sh  --  touch a stamp only when input contents change
# ============================================================================
# usage: content_stamp.sh STAMP FILE...
stamp=$1
shift
for file in "$@"; do
    [ -f "$file" ] || { echo "content_stamp: missing input $file" >&2; exit 1; }
done
mkdir -p "$(dirname "$stamp")"
digest=$( (printf '%s\n' "$@"; cat "$@") | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
    echo "$digest" > "$stamp"
fi
