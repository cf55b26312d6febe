#!/bin/bash
# Rewrite STAMPFILE only when the content of the inputs changes.
#
# usage: flow/stamp.sh STAMPFILE file...
#
# Each file argument is recorded by its path and sha256. An argument of the form NAME=VALUE is a
# setting (a make variable such as NUM_SQ=32) and is recorded as it stands. A make rule that
# depends on STAMPFILE then reruns when a file's content or a setting changes, and not when a
# file is only touched or checked out again.

set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: $0 STAMPFILE file..." >&2
    exit 2
fi

stamp=$1
shift

mkdir -p "$(dirname "$stamp")"
next=$(mktemp "$stamp.XXXXXX")
trap 'rm -f "$next"' EXIT

for input in "$@"; do
    if [[ $input == *=* && ! -e $input ]]; then
        echo "setting $input" >>"$next"
    elif [ -f "$input" ]; then
        sha256sum "$input" >>"$next"
    else
        echo "$0: $input is missing" >&2
        exit 1
    fi
done

if [ -f "$stamp" ] && cmp -s "$next" "$stamp"; then
    exit 0
fi
mv "$next" "$stamp"
echo "$stamp: inputs changed"
