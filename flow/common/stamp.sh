#!/bin/bash
# Content stamps of flow stages
set -euo pipefail

action=$1
output=$2
settings=${3:-}
shift 3 || shift $#

digest() {
  printf 'settings %s\n' "$(printf '%s' "$settings" | sha256sum | cut -d' ' -f1)"
  for input in "$@"; do
    if [ -d "$input" ]; then
      printf '%s %s\n' "$input" "$(find "$input" -type f -print0 | sort -z | xargs -0 cat | sha256sum | cut -d' ' -f1)"
    elif [ -e "$input" ]; then
      printf '%s %s\n' "$input" "$(sha256sum < "$input" | cut -d' ' -f1)"
    else
      printf '%s missing\n' "$input"
    fi
  done
}

# OUTPUT.sha holds the digest of the inputs and settings that made OUTPUT.
# The digest is taken before the stage runs and kept only once it has passed,
# so an input edited while the stage runs makes the next call run it again.
case $action in
  check)
    [ -e "$output" ] && [ -e "$output.sha" ] || exit 1
    digest "$@" | cmp -s - "$output.sha"
    ;;
  begin)
    rm -f "$output.sha"
    digest "$@" > "$output.sha.new"
    ;;
  commit)
    mv "$output.sha.new" "$output.sha"
    ;;
  *)
    echo "stamp.sh: unknown action $action" >&2
    exit 2
    ;;
esac
