#!/bin/sh
# Sets each tracked file's modification time to the time of the last commit that changed it.
# The revision targets (the qnan slice ECO, the yield ECO and the patched copies) are file targets by
# date, so in a fresh clone over a cached build folder every one of them looks out of date. Run this
# in such a clone before resuming a build; files with uncommitted changes keep their own time.
set -e
cd "$(git rev-parse --show-toplevel)"
changed=$(git status --porcelain --untracked-files=no | cut -c4-)
git ls-files | while IFS= read -r file; do
  if printf '%s\n' "$changed" | grep -qxF "$file"; then
    continue
  fi
  time=$(git log -1 --format=%ct -- "$file")
  [ -n "$time" ] && touch -m -d "@$time" "$file"
done
