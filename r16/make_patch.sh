#!/bin/sh
# make_patch.sh WORK > r16/r16.patch, with release 1.5's patched copy in build/eco2/src as the base
set -e
work=$(cd "$1" && pwd)
base=$(cd "$(dirname "$0")/.." && pwd)/build/eco2/src
for dir in rtl tb model tests/cases; do
  [ -d "$work/$dir" ] || continue
  (cd "$base" && diff -ruN "$dir" "$work/$dir" || true) |
    sed -e "s#^+++ $work/#+++ b/#" -e 's#^--- \([a-z]\)#--- a/\1#' -e 's#^\(---\|+++\) \([^\t]*\)\t.*#\1 \2#' |
    sed '/^diff -ruN/d'
done
