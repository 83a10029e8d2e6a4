#!/usr/bin/env bash
# Patched copy of the released sources
#
# Usage: scripts/eco/apply_patches.sh FOLDER PATCH...
set -euo pipefail
cd "$(dirname "$0")/../.."

folder=${1:?folder}
shift
[ $# -gt 0 ] || { echo "error: no patch given"; exit 1; }

# copy the released RTL and testbench
rm -rf "$folder"
mkdir -p "$folder"
cp -r rtl tb "$folder/"
echo "copied rtl and tb into $folder"

# apply each patch in turn
for patch_file in "$@"; do
  echo "applying $patch_file"
  patch -p1 --no-backup-if-mismatch --forward -d "$folder" < "$patch_file"
done

# list what the patches changed
{
  echo "# files that differ from the released sources"
  diff -rq rtl "$folder/rtl" | sed 's/^/rtl: /' || true
  diff -rq tb "$folder/tb" | sed 's/^/tb: /' || true
} > "$folder/patched.txt"
grep -c '^rtl\|^tb' "$folder/patched.txt" | sed 's/$/ files changed/'
