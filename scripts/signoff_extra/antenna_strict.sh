#!/usr/bin/env bash
# antenna_strict.sh GDS TOPCELL OUT
# The kit's antenna deck credits a diode that only a higher metal joins, so
# it passes most nets that end on a hardened block's inputs. This run uses a
# copy of the deck, made here at run time, that credits no diode at all, and
# passes only when it finds no marker.
set -euo pipefail
gds=$(realpath -m "$1")
top=$2
out=$(realpath -m "$3")
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
klayout_bin=${KLAYOUT:-klayout}

[ -f "$gds" ] || { echo "antenna_strict: no GDS at $gds"; exit 2; }
[ -f "$decks/antenna.drc" ] || { echo "antenna_strict: no antenna deck in $decks"; exit 2; }
mkdir -p "$out"
rm -f "$out/antenna.lyrdb"

sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|  script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$out/strict.drc"
if cmp -s "$decks/antenna.drc" "$out/strict.drc"; then
  echo "antenna_strict: the deck copy is unchanged, so the kit's deck has moved on"
  exit 2
fi

start=$SECONDS
/usr/bin/time -v "$klayout_bin" -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$out/antenna.lyrdb" > "$out/run.log" 2>&1 || { tail -n 20 "$out/run.log"; exit 2; }
[ -f "$out/antenna.lyrdb" ] || { echo "antenna_strict: no report written"; exit 2; }

markers=$(grep -c '<item>' "$out/antenna.lyrdb" || true)
memory=$(sed -n 's/.*Maximum resident set size (kbytes): //p' "$out/run.log")
echo "antenna_strict: $gds ($top), $markers markers, $((SECONDS - start)) s, ${memory:-unknown} kB"
grep -o '<category>[^<]*</category>' "$out/antenna.lyrdb" | sort | uniq -c | head -n 20 || true
[ "$markers" -eq 0 ]
