#!/bin/sh
# rewrites STAMP only when the digest of the listed files and values changes
set -e
stamp=$1
shift
digest=$(
    for item in "$@"; do
        case $item in
        *=*) echo "$item" ;;
        *) sha256sum "$item" ;;
        esac
    done | sha256sum | cut -d ' ' -f 1
)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
    echo "$digest" > "$stamp"
fi
