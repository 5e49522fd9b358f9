#!/bin/sh
# Stage input stamp
set -eu
stamp=$1
shift

# Hash each input: a file, NAME=value, or section:TITLE for the sections of
# flow/settings.tcl whose heading begins with TITLE
digest=$(
  for input in "$@"; do
    case $input in
      section:*)
        title=${input#section:}
        awk -v title="# $title" '/^# / { keep = index($0, title) == 1 } keep' flow/settings.tcl
        ;;
      *=*) echo "$input" ;;
      *) sha256sum "$input" ;;
    esac
  done | sha256sum | cut -d' ' -f1
)

# Rewrite the stamp only on a change, so that make reruns a stage when its
# inputs' content changes and never on a date alone
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  echo "$digest" > "$stamp"
  echo "Inputs of $(basename "$stamp" .stamp) changed"
fi
