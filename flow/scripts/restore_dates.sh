#!/usr/bin/env bash
# Set each committed flow input's date to its last commit, so that the flow
# reruns a stage when an input's content changes and not when the checkout
# is laid anew. Files with local changes keep their own date.
set -euo pipefail
cd "$(git rev-parse --show-toplevel)"

changed=$(git status --porcelain --untracked-files=no | cut -c4-)
git log --format='@%ct' --name-only -- rtl constraints flow designs Makefile |
awk '/^@/ { date = $0; next } NF && !($0 in seen) { seen[$0] = 1; print date, $0 }' |
while read -r date file; do
    [ -f "$file" ] || continue
    if grep -qxF "$file" <<<"$changed"; then
        continue
    fi
    touch -d "$date" "$file"
done
