#!/bin/bash
# Runs a command in one of a number of slots, each a lock file, and waits for a free slot.
# make signoff runs the sign-offs of its levels through it, since each sign-off holds about
# 9 GB and eight jobs of its own.
# Usage: signoff_slot.sh SLOTS LOCK_PREFIX COMMAND [ARGUMENTS...]
set -u
slots=$1
prefix=$2
shift 2
mkdir -p "$(dirname "$prefix")"
while :; do
  for ((slot = 1; slot <= slots; slot++)); do
    exec 9> "$prefix.$slot.lock"
    if flock -n 9; then
      "$@"
      exit $?
    fi
    exec 9>&-
  done
  sleep 15
done
