#!/bin/sh
# Content stamp of flow inputs

set -eu

if [ $# -eq 0 ]; then
  echo "usage: stamp.sh [-v VALUE]... FILE..." >&2
  exit 2
fi

# List each input with the hash of its content, by its path below the
# checkout, so that a copied work folder keeps its stamps
listing=""
while [ $# -gt 0 ]; do
  case "$1" in
    -v)
      listing="${listing}value $2
"
      shift 2
      ;;
    *)
      if [ ! -f "$1" ]; then
        echo "stamp.sh: missing input $1" >&2
        exit 1
      fi
      listing="${listing}file ${1#"$PWD"/} $(sha256sum < "$1" | cut -d' ' -f1)
"
      shift
      ;;
  esac
done

# Hash the listing, so that dates never count
printf '%s' "$listing" | sha256sum | cut -d' ' -f1
