#!/bin/bash
# ====================================================================
# build_lock.sh  one make call per build folder
# ====================================================================
# Usage: build_lock.sh BUILD_FOLDER MAKE_PID
# Prints "ok" once the folder is the caller's, or the reason to stop.
set -euo pipefail

build=$1
owner=$2
mkdir -p "$build"

# The guard makes the test and the claim one step for concurrent calls.
exec 9>>"$build/.make_lock"
flock 9

holder=$(cat "$build/.make_owner" 2>/dev/null || true)
if [ -n "$holder" ] && [ "$holder" != "$owner" ] && kill -0 "$holder" 2>/dev/null \
        && grep -q make "/proc/$holder/comm" 2>/dev/null; then
    echo "another make call (process $holder) is working in $build; run this one when it has ended, or give it another BUILD"
    exit 0
fi
echo "$owner" > "$build/.make_owner"
echo ok
