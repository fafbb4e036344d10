#!/usr/bin/env bash
# Antenna check of a level's GDS with a stricter copy of the kit's antenna deck. The kit's deck passes a
# net whose only driver joins it through a higher metal, and gives every net a diode credit, so the
# gates behind a hardened block's pins escape it. The copy counts a diode only where one is drawn.
# Usage: scripts/strict_antenna.sh LEVEL [GDS [TOPCELL]]
# LEVEL names the build folder of the default GDS and the results folder build/antenna/LEVEL; TOPCELL is
# the GDS's top cell, LEVEL unless given (the ECO of release 1.2 keeps the top cell savu_tf in its own
# folder savu_tf_eco). Passes only when the deck ran, wrote its report, and the report holds no marker.
set -euo pipefail
cd "$(dirname "$0")/.."
level=${1:?usage: scripts/strict_antenna.sh LEVEL [GDS [TOPCELL]]}
gds=$(realpath -e "${2:-build/$level/final.gds}") || { echo "strict_antenna: no GDS" >&2; exit 1; }
topcell=${3:-$level}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
# The deck reads a relative report path from the layout's folder, so every path is absolute.
out=$(pwd)/build/antenna/$level
mkdir -p "$out"
[[ -f $decks/antenna.drc ]] || { echo "strict_antenna: no kit deck in $decks" >&2; exit 1; }

# The run-time copy of the deck lives in the build folder, never in the repository.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
# Each edit must have taken, or the copy would be the kit's deck.
for pattern in '"d" => diode' "area(d) > 0.16 ? 0 :" "script_dir = '$decks'"; do
  grep -qF "$pattern" "$out/strict.drc" || { echo "strict_antenna: deck edit missing: $pattern" >&2; exit 1; }
done

rm -f "$out/antenna.lyrdb"
start=$(date +%s)
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$topcell" -rd report="$out/antenna.lyrdb" \
  > "$out/antenna.log" 2>&1 || { tail -20 "$out/antenna.log"; echo "strict_antenna: the deck stopped" >&2; exit 1; }
# The deck can end with an error and still exit 0.
if grep -q '^ERROR' "$out/antenna.log"; then
  grep -m 3 '^ERROR' "$out/antenna.log" >&2
  echo "strict_antenna: the deck reported an error" >&2
  exit 1
fi
echo "strict_antenna: $level ran in $(( $(date +%s) - start )) s"
python3 scripts/count_markers.py "$out/antenna.lyrdb"
