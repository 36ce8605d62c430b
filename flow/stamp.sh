#!/bin/sh
set -e
action=$1
stamp=$2
shift 2
words=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    words="$words $1"
    shift
done
[ "$1" = "--" ] && shift
for file in "$@"; do
    [ -f "$file" ] || { echo "stamp: missing input $file" >&2; exit 2; }
done
sum=$( { printf '%s\n' "$words"; for file in "$@"; do
        printf '%s\n' "$file"; cat "$file"; done; } | sha256sum | cut -d' ' -f1 )
case $action in
check) [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ] ;;
write) echo "$sum" > "$stamp" ;;
*) echo "stamp: unknown action $action" >&2; exit 2 ;;
esac
