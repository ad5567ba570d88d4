#!/usr/bin/env bash
# Content key of a flow stage
#
# Writes the hash of the named files' contents and of the extra words to the
# key file, and leaves the file untouched when the hash has not changed, so
# that make redoes a stage only when an input's content changes.
set -euo pipefail

key=$1
shift
files=()
words=()
while [[ $# -gt 0 && $1 != -- ]]; do
    files+=("$1")
    shift
done
[[ $# -gt 0 ]] && shift
words=("$@")

for file in "${files[@]}"; do
    if [[ ! -e $file ]]; then
        echo "stamp: missing input $file" >&2
        exit 1
    fi
done

mkdir -p "$(dirname "$key")"
new=$( { for file in "${files[@]}"; do
            if [[ -d $file ]]; then
                (cd "$file" && find . -type f -print0 | sort -z | xargs -0 sha256sum)
            else
                printf '%s ' "$(basename "$file")"
                sha256sum < "$file"
            fi
        done
        printf '%s\n' "${words[@]}"; } | sha256sum | cut -d' ' -f1)
if [[ -f $key && $(cat "$key") == "$new" ]]; then
    exit 0
fi
echo "$new" > "$key"
echo "stamp: $(basename "$key") changed"
