#!/usr/bin/env bash
# Release 1.0 with the fence mend: the tree of the release 1.0 run commit
# (e26649a), with rtl.patch (srb_ingress: a fence request that is up while its
# crossing is stopped makes no marker when it is acknowledged), flow.patch (the
# outline frozen at RTL freeze, so that the die and pins stay those of release
# 1.0) and bench.patch (the core reset round of the fences run), laid out and
# signed off by that tree's own flow, constraints, sign-off configuration and
# locked limits.
#
#   run.sh tree       make build/fence_reset/tree; its build folder is kept
#   run.sh function   the tree's make function (bench, mutants, coverage)
#   run.sh signoff    the tree's make signoff: every stage to GDS, sign-off,
#                     hand-off views, clock report and the own checks
#   run.sh release    signoff run --release on the tree's build
#
# The tree takes a make target of its own through "run.sh make TARGET ...".
# Needs the project's history (the base commit). Outside CI.
set -euo pipefail
cd "$(dirname "$0")/../.."
here=$PWD/eco/fence_reset
base=e26649a
tree=build/fence_reset/tree

make_tree() {
  mkdir -p $tree
  find $tree -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
  git archive $base | tar -x -C $tree
  patch -s -p1 --fuzz=0 -d $tree < $here/rtl.patch
  patch -s -p1 --fuzz=0 -d $tree < $here/flow.patch
  patch -s -p1 --fuzz=0 -d $tree < $here/bench.patch

  # The release 1.0 records commit emptied the pending list. Its one row was the
  # project's own clock report, which make signoff runs.
  : > $tree/signoff/pending
  echo "tree: $base with rtl.patch, flow.patch and bench.patch in $tree"
}

case "${1:-}" in
  tree) make_tree ;;
  function) make_tree; make -C $tree --no-print-directory function ;;
  signoff) make_tree; cd $tree && scripts/signoff.sh ;;
  release) cd $tree && signoff run signoff/srb.toml --release -j 8 --out build/signoff/release ;;
  make) shift; make -C $tree --no-print-directory "$@" ;;
  *) echo "usage: $0 tree|function|signoff|release|make TARGET..."; exit 2 ;;
esac
