#!/usr/bin/env bash
# a stage guard that ignores its stamp and always runs the command
while [[ $# -gt 0 && $1 != -- ]]; do
  shift
done
shift
exec "$@"
