#!/usr/bin/env bash
# Compares this checkout's source with release 1.2's patched source.
# Release 1.2 is the release 1.1 source with the patches of its eco/ folder,
# applied by that commit's own 'make eco-src'. This script checks the commit
# out into a scratch folder, runs that target there, and writes a unified diff
# of rtl/, model/, tb/, the unit bench of wto_config and the bench cases
# against the checkout to OUTPUT.
# It exits 1 when the commit cannot be built or a folder is missing.
#   scripts/release_diff.sh COMMIT SCRATCH OUTPUT
set -u -o pipefail
commit=$1 scratch=$2 output=$3
root=$(git rev-parse --show-toplevel) || exit 1
rm -rf "$scratch" && mkdir -p "$scratch" || exit 1
git -C "$root" archive "$commit" | tar -x -C "$scratch" || { echo "release_diff: FAIL no commit $commit"; exit 1; }
make -C "$scratch" --no-print-directory eco-src > "$scratch/eco-src.log" 2>&1 \
  || { tail -5 "$scratch/eco-src.log"; echo "release_diff: FAIL make eco-src of $commit"; exit 1; }
patched=$scratch/build/eco/src
for folder in rtl model tb; do
  test -d "$patched/$folder" || { echo "release_diff: FAIL no $folder in the patched copy"; exit 1; }
done
test -d "$scratch/build/eco/cases" || { echo "release_diff: FAIL no cases of the patched model"; exit 1; }
{
  echo "# written by scripts/release_diff.sh: source of $(git -C "$root" rev-parse --short HEAD) against release 1.2's patched source (make eco-src of $commit)"
  for folder in rtl model tb; do
    diff -ru --exclude=__pycache__ "$patched/$folder" "$root/$folder"
  done
  if [ -f "$scratch/eco/unit/wto_config_tb.sv" ]; then
    diff -u "$scratch/eco/unit/wto_config_tb.sv" "$root/tb/unit/wto_config_tb.sv"
  fi
  for case in "$scratch"/build/eco/cases/*.hex; do
    diff -u "$case" "$root/tests/cases/$(basename "$case")"
  done
  ls "$root"/tests/cases/*.hex | while read -r case; do
    test -f "$scratch/build/eco/cases/$(basename "$case")" || echo "only in this checkout: tests/cases/$(basename "$case")"
  done
} | sed -e "s#$scratch/build/eco/src/#release-1.2/#g" -e "s#$scratch/build/eco/#release-1.2/#g" -e "s#$scratch/#release-1.2/#g" \
    -e "s#$root/#head/#g" \
    -e 's#^\(---\|+++\) \([^	]*\)	.*#\1 \2#' > "$output"
echo "release_diff: $(grep -c '^diff\|^---' "$output") file headers, $(grep -c '^[-+][^-+]' "$output") changed lines; see $output"
