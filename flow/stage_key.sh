#!/bin/bash
# Stage key from input contents
# The key file is replaced only when the hashes change, so make restarts a stage when an input's content
# changes and never for a date alone.
set -euo pipefail
key=$1
shift
mkdir -p "$(dirname "$key")"
sha256sum "$@" > "$key.new"
if cmp -s "$key.new" "$key"; then
    rm "$key.new"
else
    mv "$key.new" "$key"
    echo "key: $(basename "$key" .key) inputs changed"
fi
