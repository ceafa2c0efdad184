#!/bin/sh
# usage: own.sh NAME COMMAND...
# runs one of the project's own checks and records its outcome, so that
# every check runs and the verdict is taken once all have finished
set -u
name=$1
shift
results=build/signoff/own_checks.txt
mkdir -p "$(dirname "$results")"
if "$@"; then
  echo "$name PASS" >> "$results"
else
  echo "$name FAIL" >> "$results"
fi
