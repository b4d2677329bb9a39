#!/bin/sh
# Writes the low-power implementation's patch from a work copy: make_patch.sh WORK > lp/lp.patch
# WORK holds rtl/ as changed; release 1.1's source in build/eco1/src is the base.
set -e
work=$(cd "$1" && pwd)
base=$(cd "$(dirname "$0")/.." && pwd)/build/eco1/src
(cd "$base" && diff -ruN rtl "$work/rtl" || true) |
  sed -e "s#^+++ $work/#+++ b/#" -e 's#^--- \([a-z]\)#--- a/\1#' -e 's#^\(---\|+++\) \([^\t]*\)\t.*#\1 \2#' |
  sed '/^diff -ruN/d'
