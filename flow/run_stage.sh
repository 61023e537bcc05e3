#!/usr/bin/env bash
# Run a flow stage when its inputs change
set -euo pipefail

# Read NAME OUTPUT INPUT... -- COMMAND...
name=$1
output=$2
shift 2
inputs=()
while [[ $# -gt 0 && $1 != -- ]]; do
  inputs+=("$1")
  shift
done
shift

# Hash the inputs
#
# Files in the build folder are named relative to it, and other files relative to the project, so that a build folder
# moved to another checkout keeps its stamps.
digest=$(
  for file in "${inputs[@]}"; do
    name=${file#"$BUILD_DIR"/}
    echo "== ${name#"${PROJECT_DIR:-}"/}"
    cat "$file"
  done | sha256sum | cut -d' ' -f1
)

# Skip the stage when its output exists and the stamp holds the same digest of the inputs, the previous stage's stamp
# among them
stamp=$BUILD_DIR/$name.stamp
if [[ -f $output && -f $stamp && $(cat "$stamp") == "$digest" ]]; then
  echo "$name: inputs unchanged, kept $output"
  exit 0
fi

# Run it and record the digest
mkdir -p "$BUILD_DIR/logs"
rm -f "$stamp"
echo "$name: running"
start=$SECONDS
"$@" 2>&1 | tee "$BUILD_DIR/logs/$name.log"
echo "$digest" > "$stamp"
echo "$name: done in $((SECONDS - start)) s"
