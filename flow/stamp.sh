#!/bin/sh
set -eu

stamp=$1
shift
new=$stamp.new
: > "$new"
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    echo "setting $1" >> "$new"
    shift
done
[ $# -gt 0 ] && shift
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp: $file is missing" >&2
        rm -f "$new"
        exit 1
    fi
    sha256sum "$file" >> "$new"
done

# the stamp is rewritten only when a setting or a file's content changes, so
# that make redoes a stage by content and not by date
if [ -f "$stamp" ] && cmp -s "$new" "$stamp"; then
    rm -f "$new"
else
    mv "$new" "$stamp"
fi
