#!/usr/bin/env bash
set -euo pipefail

source_dir="$FLOW_HOME/platforms/asap7"
target="$1"
withdrawn="256x256"

# FRESH COPY
rm -rf "$target" "$target.partial"
mkdir -p "$(dirname "$target")"
cp -a "$source_dir" "$target.partial"

# WITHDRAWN MACRO
# Every view of the withdrawn macro goes, and so does every line that names it
# in a text file of the copy, so that any reference to it fails the build.
find "$target.partial" -name "*$withdrawn*" -print -delete
for file in $(grep -rlI "$withdrawn" "$target.partial" || true); do
  echo "removing lines naming $withdrawn from ${file#$target.partial/}"
  sed -i "/$withdrawn/d" "$file"
done

# CHECK
left=$(find "$target.partial" -name "*$withdrawn*")
named=$(grep -rlI "$withdrawn" "$target.partial" || true)
packed=$(find "$target.partial" -name '*.gz' -exec zgrep -l "$withdrawn" {} + || true)
if [ -n "$left$named$packed" ]; then
  echo "error: the platform copy still holds $withdrawn:" $left $named $packed >&2
  exit 1
fi

mv "$target.partial" "$target"
echo "platform copy in $target, without $withdrawn"
