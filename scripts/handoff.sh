#!/bin/sh
# ============================================================================
# handoff.sh
# Collect one level's hand-off views of one stepping
# ============================================================================

# handoff.sh STEPPING LEVEL BASE FINAL PERIOD OUT
# BASE holds the flow's final netlist and parasitics, FINAL the GDS,
# abstract, DEF and timing views. The constraints of both modes are copied
# with the stepping's core period set ahead of them.
set -u
stepping=$1 level=$2 base=$3 final=$4 period=$5 out=$6

fail() {
  echo "FAIL handoff $stepping $level: $1"
  exit 1
}

rm -rf "$out"
mkdir -p "$out" || fail "cannot make $out"

# Layout and views
for file in "$final/$level.gds" "$final/$level.lef" "$final/$level.def" \
            "$final/${level}_SS.lib" "$final/${level}_TT.lib" "$final/${level}_FF.lib"; do
  test -s "$file" || fail "missing $file"
  cp "$file" "$out/" || fail "cannot copy $file"
done
test -s "$base/6_final.v" || fail "no netlist in $base"
cp "$base/6_final.v" "$out/$level.v"
test -s "$base/6_final.spef" || fail "no parasitics in $base"
cp "$base/6_final.spef" "$out/$level.spef"

# Constraints by mode
here=$(dirname "$0")/..
for mode in func shift; do
  sdc="$here/constraints/${level}_$mode.sdc"
  test -s "$sdc" || fail "missing $sdc"
  {
    echo "# ${level}_$mode.sdc of stepping $stepping, written by scripts/handoff.sh"
    echo "set ::core_period $period"
    echo
    cat "$sdc"
  } > "$out/${level}_$mode.sdc"
done

(cd "$out" && sha256sum * > SHA256SUMS) || fail "no checksums"
echo "handoff $stepping $level: $(ls "$out" | wc -l) files in $out"
