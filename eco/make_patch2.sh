#!/bin/sh
# make_patch2.sh WORK > eco/eco2.patch, with release 1.4's source in build/lp/src as the base
set -e
work=$(cd "$1" && pwd)
base=$(cd "$(dirname "$0")/.." && pwd)/build/lp/src
for dir in rtl tb model tests/cases; do
  [ -d "$work/$dir" ] || continue
  (cd "$base" && diff -ruN "$dir" "$work/$dir" || true) |
    sed -e "s#^+++ $work/#+++ b/#" -e 's#^--- \([a-z]\)#--- a/\1#' -e 's#^\(---\|+++\) \([^\t]*\)\t.*#\1 \2#' |
    sed '/^diff -ruN/d'
done
