#!/usr/bin/env bash
# Hand-off file list
set -u

list="$1"
shift
missing=0
rm -f "$list"
printf '%-52s %11s  %s\n' file bytes sha256
for file in "$@"; do
  if [ ! -s "$file" ]; then
    echo "missing or empty: $file"
    missing=$((missing + 1))
    continue
  fi
  printf '%-52s %11d  %s\n' "$file" "$(stat -c %s "$file")" "$(sha256sum "$file" | cut -d ' ' -f 1)" | tee -a "$list"
done
if [ $missing -gt 0 ]; then
  echo "FAIL hand-off: $missing files missing"
  exit 1
fi
echo "Hand-off list written to $list"
