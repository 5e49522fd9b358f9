#!/bin/sh
# Stage input stamp
set -eu
stamp=$1
shift

# Hash each input: a file, NAME=value, or section:TITLE for the sections of
# flow/settings.tcl whose heading begins with TITLE. A heading is a comment
# line after a blank line; a section runs to the next heading. Comment lines
# and blank lines of the flow's own scripts and settings are left out, since
# they change no result.
code() {
  grep -v -E '^[[:space:]]*(#|$)' "$1" || true
}
digest=$(
  for input in "$@"; do
    case $input in
      section:*)
        title=${input#section:}
        awk -v title="# $title" '
          /^# / && blank { keep = index($0, title) == 1 }
          { blank = $0 ~ /^[[:space:]]*$/ }
          keep' flow/settings.tcl \
          | grep -v -E '^[[:space:]]*(#|$)' || true
        ;;
      *=*) echo "$input" ;;
      flow/*.tcl|flow/*.py)
        echo "$input $(code "$input" | sha256sum | cut -d' ' -f1)"
        ;;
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
