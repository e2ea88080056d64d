# =====================================================================
# run_check.sh
# Runs one database check in OpenROAD
# =====================================================================

# Sourced by each check with $name set; prints only the verdict line.
database=${1:-build/gavia_ccm/placed.odb}
here=$(cd "$(dirname "$0")" && pwd)

if [ ! -f "$database" ]; then
  echo "FAIL $name: no database at $database"
  exit 2
fi
if ! command -v openroad > /dev/null; then
  echo "FAIL $name: openroad not found"
  exit 2
fi

log=$(mktemp)
CHECK_DB=$database CHECK_ROOT=$here/.. \
  openroad -no_init -no_splash -exit "$here/$name.tcl" > "$log" 2>&1
verdict=$(grep -E '^(PASS|FAIL) ' "$log" | tail -n 1)
if [ -z "$verdict" ]; then
  echo "FAIL $name: the check did not finish"
  tail -n 5 "$log" >&2
  rm -f "$log"
  exit 2
fi
grep -E '^  ' "$log" >&2
rm -f "$log"
echo "$verdict"
[[ $verdict == PASS* ]]
