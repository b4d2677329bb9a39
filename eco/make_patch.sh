#!/bin/sh
# Writes the ECO patch from a work copy: make_patch.sh WORK > eco/eco1.patch
# WORK holds rtl/, tb/, model/ and tests/cases/ as changed; the repository's own copies are the base.
set -e
work=$1
root=$(cd "$(dirname "$0")/.." && pwd)
for dir in rtl tb model tests/cases; do
  [ -d "$work/$dir" ] || continue
  (cd "$root" && diff -ruN "$dir" "$work/$dir" || true) |
    sed -e "s#^+++ $work/#+++ b/#" -e 's#^--- \([a-z]\)#--- a/\1#' -e 's#^\(---\|+++\) \([^\t]*\)\t.*#\1 \2#' |
    sed '/^diff -ruN/d'
done
