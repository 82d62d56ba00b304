#!/usr/bin/env bash
# Content-keyed stage runner
set -euo pipefail

name=$1
stamp=$2
shift 2
inputs=()
while [[ $# -gt 0 && $1 != "--" ]]; do
  inputs+=("$1")
  shift
done
shift

# Hash the inputs' contents and the command, never their dates
for input in "${inputs[@]}"; do
  if [[ ! -e $input ]]; then
    echo "$name: missing input $input" >&2
    exit 1
  fi
done
key=$( { sha256sum "${inputs[@]}" | cut -d' ' -f1; printf '%s\n' "$*"; } | sha256sum | cut -d' ' -f1)

if [[ -f $stamp && $(cat "$stamp") == "$key" ]]; then
  echo "$name: inputs unchanged, skipped"
  exit 0
fi

# Leave the stamp alone in a dry run (make -n), which only prints the commands
flags=${MAKEFLAGS%% *}
if [[ $flags != -* && $flags == *n* ]]; then
  "$@"
  exit 0
fi

echo "$name: running"
rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
start=$(date +%s)
"$@"
echo "$key" > "$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"
