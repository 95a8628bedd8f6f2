#!/bin/sh
# Content stamp of a build stage
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
# Hash the files and copy the settings
for item in "$@"; do
  case $item in
    *=*) echo "setting $item" ;;
    *) sha256sum "$item" ;;
  esac
done > "$stamp.new"
# Replace the stamp only when a hash or setting changed, so that make redoes a stage on content, not on dates
if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
  echo "stamp: $(basename "$stamp") changed"
fi
