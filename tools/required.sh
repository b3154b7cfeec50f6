#!/usr/bin/env bash
# Commands of the synthesis, layout, simulation and equivalence tools that the build calls.
set -u
missing=0
for command in gatesyn laypnr poppy eqcheck; do
  if ! command -v "$command" > /dev/null; then
    echo "missing command: $command"
    missing=1
  fi
done
exit $missing
