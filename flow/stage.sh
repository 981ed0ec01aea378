#!/bin/bash
# Flow stage by content stamp
set -euo pipefail

# Read STAGE PREVIOUS RESULT FILE... -- COMMAND...
stage=$1
previous=$2
result=$3
shift 3
files=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    files+=("$1")
    shift
done
shift
stamps=${FLOW_STAMPS:?FLOW_STAMPS is not set}
mkdir -p "$stamps"

# Hash the previous stamp, every input and the options
# Contents are hashed rather than dates compared, because the checkout is laid anew each session while build/ is kept.
# Inputs under build/ are named from the project's root, so that a clone in another folder finds its stamps valid.
if [ "$previous" != none ] && [ ! -f "$stamps/$previous" ]; then
    echo "flow: $stage needs $previous, which has no stamp" >&2
    exit 1
fi
hash=$({
    if [ "$previous" != none ]; then
        cat "$stamps/$previous"
    fi
    for file in "${files[@]}"; do
        echo "== ${file#"$PWD"/}"
        cat "$file"
    done
    echo "== options ${FLOW_OPTIONS:-}"
} | sha256sum | cut -c1-16)

# Skip a stage whose inputs are unchanged
if [ -f "$stamps/$stage" ] && [ "$(cat "$stamps/$stage")" = "$hash" ] && [ -f "$result" ]; then
    echo "flow: $stage is up to date ($hash)"
    exit 0
fi

# Run the stage and stamp it only when it succeeds
echo "flow: running $stage ($hash)"
rm -f "$stamps/$stage"
start=$(date +%s)
"$@"
echo "$hash" > "$stamps/$stage"
echo "flow: $stage done in $(( $(date +%s) - start )) s"
