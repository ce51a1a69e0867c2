#!/bin/sh
# Content stamp of a stage's inputs

# Rewrite the stamp only when the inputs' content changed, so that make reruns a stage
# on a change of content and never on a change of date alone.
stamp=$1
shift
settings=$1
shift
mkdir -p "$(dirname "$stamp")"
next="$stamp.next"
{
  printf 'settings %s\n' "$settings"
  for file in "$@"; do
    if [ ! -f "$file" ]; then
      echo "stamp: missing input $file" >&2
      exit 1
    fi
    sha256sum "$file"
  done
} > "$next" || exit 1
if [ -f "$stamp" ] && cmp -s "$next" "$stamp"; then
  rm -f "$next"
else
  mv "$next" "$stamp"
  echo "stamp: inputs of $(basename "$stamp" .inputs) changed"
fi
