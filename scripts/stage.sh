#!/bin/sh
# ============================================================================
# stage.sh : runs a build step when the content of its inputs changes
# ============================================================================

set -eu

if [ $# -lt 3 ]; then
  echo "usage: sh scripts/stage.sh build/LEVEL/STAGE INPUT.. -- COMMAND.." >&2
  exit 2
fi

stage=$1
shift

# Inputs, up to the separator
inputs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs="$inputs $1"
  shift
done
if [ $# -lt 2 ]; then
  echo "stage.sh: no command after -- for $stage" >&2
  exit 2
fi
shift

# Content hash of the inputs and the command
# A folder counts by every file below it. A missing input fails the stage,
# so that no step runs on what an earlier one did not make.
list_files() {
  for input in $inputs; do
    if [ -d "$input" ]; then
      find "$input" -type f | LC_ALL=C sort
    elif [ -f "$input" ]; then
      echo "$input"
    else
      echo "stage.sh: input $input of $stage is missing" >&2
      return 1
    fi
  done
}
files=$(list_files)
hash=$(
  {
    for file in $files; do
      sha256sum "$file"
    done
    printf '%s\n' "$@"
  } | sha256sum | cut -d ' ' -f 1
)

stamp=$stage.hash
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "stage $stage: inputs unchanged"
  exit 0
fi

# Run
logs=$(dirname "$stage")/logs
log=$logs/$(basename "$stage").log
mkdir -p "$logs"
rm -f "$stamp"
echo "stage $stage: running, log in $log"
start=$(date +%s)
if "$@" > "$log" 2>&1; then
  echo "$hash" > "$stamp"
  echo "stage $stage: done in $(( $(date +%s) - start )) s"
else
  status=$?
  tail -n 30 "$log" >&2
  echo "stage $stage: failed with exit code $status, see $log" >&2
  exit "$status"
fi
