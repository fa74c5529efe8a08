#!/usr/bin/env bash
# prove.sh for the strip's mutants: strip_prove.sh takes the arguments of prove.sh
set -euo pipefail

name=$1
work=$(pwd)
tree=build/formal/strip/tree/$name

# prove.sh runs in a tree of links whose mutate.py is strip_mutate.py, and writes to build/formal/strip/
rm -rf "$tree"
mkdir -p "$tree/tests/formal/equivalence" "$tree/build/formal"
ln -s "$work/rtl" "$work/models" "$tree/"
for file in "$work"/tests/formal/equivalence/*; do
  ln -s "$file" "$tree/tests/formal/equivalence/"
done
ln -sf "$work/tests/formal/equivalence/strip_mutate.py" "$tree/tests/formal/equivalence/mutate.py"
ln -s "$work/build/formal/strip" "$tree/build/formal/equivalence"

cd "$tree"
tests/formal/equivalence/prove.sh "$@" | sed 's|build/formal/equivalence/|build/formal/strip/|g'
