#!/usr/bin/env bash
# ============================================================================
# stage.sh : runs a stage when its inputs' content changes
# ============================================================================
set -euo pipefail
dir=$1; inputs=$2; settings=$3; shift 3
[ "$1" = "--" ] && shift
name=$(basename "$dir")
mkdir -p "$dir"

for f in $inputs; do
  if [ ! -f "$f" ]; then echo "[stage] $name: missing input $f (run the stage before)" >&2; exit 2; fi
done
# Paths inside the checkout count from its root, so that another checkout of the same files agrees
key=$( {
  for f in $inputs; do printf '%s ' "${f#"$PWD"/}"; sha256sum < "$f"; done
  printf 'settings %s\n' "$settings"
  openroad -version 2>/dev/null | head -1
  yosys -V 2>/dev/null | head -1
} | sha256sum | cut -d' ' -f1 )

if [ -f "$dir/.stamp" ] && [ "$(cat "$dir/.stamp")" = "$key" ]; then
  echo "[stage] $name: up to date (inputs unchanged, key ${key:0:12})"
  exit 0
fi

rm -f "$dir/.stamp"
echo "[stage] $name: running (key ${key:0:12}), log $dir/log"
start=$(date +%s)
set +e
"$@" > "$dir/log" 2>&1
rc=$?
set -e
end=$(date +%s)
echo "$name $((end - start)) s" > "$dir/runtime.txt"
if [ $rc -ne 0 ]; then
  tail -n 40 "$dir/log"
  echo "[stage] $name: FAILED (exit $rc) after $((end - start)) s; see $dir/log"
  exit $rc
fi
grep -E '^\[sarez\]|^\[ERROR|^Error' "$dir/log" | tail -n 60 || true
echo "$key" > "$dir/.stamp"
echo "[stage] $name: done in $((end - start)) s"
