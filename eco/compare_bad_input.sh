#!/bin/sh
# Layout comparison on a moved cell

set -u
base=${1:?usage: compare_bad_input.sh BASE.def [WORK_DIR]}
work=${2:-$(dirname "$base")/compare_bad_input}
here=$(dirname "$0")
moved="$work/moved_cell.def"
note="$work/moved_cell.txt"
report="$work/moved_cell_report.txt"
mkdir -p "$work"
rm -f "$moved" "$note" "$report"

# Move the first placed logic cell by one site
echo "Writing $moved from $base with one cell moved by one site"
awk -v note="$note" '
  /^ROW / && !site { for (i = 1; i < NF; i++) if ($i == "STEP") site = $(i + 1) }
  /^COMPONENTS / { inside = 1 }
  /^END COMPONENTS/ { inside = 0 }
  inside && !done && $1 == "-" && $3 ~ /^sg13g2_/ && $3 !~ /^sg13g2_(fill|decap|antenna)/ {
    for (i = 4; i < NF - 2; i++) {
      if ($i == "PLACED" && $(i + 1) == "(") {
        $(i + 2) = $(i + 2) + site
        $0 = "    " $0
        print $2 > note
        done = 1
        break
      }
    }
  }
  { print }
' "$base" > "$moved"
cell=$(cat "$note" 2>/dev/null)
if [ -z "$cell" ]; then
  echo "FAIL no placed logic cell found in $base"
  exit 1
fi
echo "Moved $cell"

# Compare with no cell allowed to move
python3 "$here/compare.py" "$base" "$moved" --max-moved 0 --report "$report"
status=$?

# Expect exactly this failure
if [ "$status" -eq 1 ] && grep -q "^FAIL moved cells 1 <= 0" "$report" &&
   grep -qF "moved $cell (" "$report"; then
  echo "PASS the comparison failed on the moved cell $cell as expected"
  exit 0
fi
echo "FAIL the comparison did not report the moved cell $cell (exit $status)"
exit 1
