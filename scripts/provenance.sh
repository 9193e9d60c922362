#!/usr/bin/env bash
# Writes the checkout's commit and changed files, for the record of a run.
set -euo pipefail
cd "$(dirname "$0")/.."

commit=$(git rev-parse HEAD)
# The record files are the run's own output and are left out.
changes=$(git status --porcelain --untracked-files=normal -- . ':!build' \
    ':!runs/signoff.csv' ':!runs/signoff_provenance.txt')
echo "commit $commit"
echo "started $(date -u +%Y-%m-%dT%H:%M:%SZ)"
if [[ -z $changes ]]; then
    echo "tree clean"
else
    echo "tree changed: $(wc -l <<<"$changes") paths differ from the commit"
    sed 's/^/  /' <<<"$changes"
fi
