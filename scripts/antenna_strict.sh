#!/bin/sh
# Antenna ratios of the final GDS with each layer's own connectivity: a gate counts as protected on a layer only
# if a diode joins its net on that layer or below. The kit's antenna deck decides protection on the whole net, so
# it counts a driver that only a higher metal joins, and passes the gate. The stricter deck is made here at run
# time from the kit's deck, as the sign-off command's help on closing (IHP section) gives it; no kit file is kept
# in the repository. Sign-off's own antenna item reads the kit's deck and is not replaced by this check.
#
# usage: scripts/antenna_strict.sh GDS TOPCELL OUT_DIR
# Writes OUT_DIR/strict.drc, OUT_DIR/antenna.lyrdb, OUT_DIR/antenna_strict.txt; exits 1 if any gate breaks a
# rule, 2 if the check could not run.
set -u
gds=$1
top=$2
out=$3
threads=${ANTENNA_THREADS:-4}
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
python=${PYTHON_EXE:-python3}

test -f "$gds" || { echo "antenna-strict: $gds is missing"; exit 2; }
test -f "$deck/antenna.drc" || { echo "antenna-strict: the kit's antenna deck is missing"; exit 2; }
command -v klayout > /dev/null || { echo "antenna-strict: klayout is missing"; exit 2; }
mkdir -p "$out"
rm -f "$out/antenna.lyrdb" "$out/antenna_strict.txt"

sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck'|" "$deck/antenna.drc" > "$out/strict.drc"
# Each of the three edits must have taken, or the deck is the kit's own
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area('; do
    grep -qF "$pattern" "$out/strict.drc" || { echo "antenna-strict: the kit's deck changed, edit not applied: $pattern"; exit 2; }
done

klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
    -rd threads="$threads" > "$out/klayout.log" 2>&1 || { tail -5 "$out/klayout.log"; echo "antenna-strict: klayout failed"; exit 2; }
test -s "$out/antenna.lyrdb" || { echo "antenna-strict: no report written"; exit 2; }

"$python" - "$out/antenna.lyrdb" "$out/antenna_strict.txt" <<'EOF'
import sys
import klayout.db as kdb
import klayout.rdb as rdb

report, table = sys.argv[1], sys.argv[2]
db = rdb.ReportDatabase("antenna")
db.load(report)
categories = list(db.each_category())
if not categories:
    print("antenna-strict: the report has no rule categories")
    sys.exit(2)
# One row a gate polygon: its box and the rules it breaks. An item carries the gate's area first, then the
# ratios and areas of the layers evaluated so far; the cumulative ratio grows with each layer, so the largest value
# after the first is the ratio on the rule's own layer.
gates = {}
for category in categories:
    for item in db.each_item_per_category(category.rdb_id()):
        box = None
        floats = []
        for value in item.each_value():
            if value.is_polygon():
                box = value.polygon().bbox()
            elif value.is_float():
                floats.append(value.float())
            elif value.is_box():
                box = value.box()
        ratio = max(floats[1:]) if len(floats) > 1 else None
        if box is None or ratio is None:
            print(f"antenna-strict: an item of {category.name()} has no polygon or ratio")
            sys.exit(2)
        key = (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))
        gates.setdefault(key, []).append((category.name(), ratio))
with open(table, "w") as out:
    out.write("# gate box (um), worst ratio, rules broken\n")
    for key, rules in sorted(gates.items(), key=lambda kv: -max(r for _, r in kv[1])):
        worst = max(r for _, r in rules)
        names = " ".join(sorted({n for n, _ in rules}))
        out.write(f"{key[0]:.3f} {key[1]:.3f} {key[2]:.3f} {key[3]:.3f} {worst:.1f} {names}\n")
count = len(gates)
above = sum(1 for rules in gates.values() if max(r for _, r in rules) > 220.0)
worst = max((max(r for _, r in rules) for rules in gates.values()), default=0.0)
print(f"antenna-strict: {count} gate polygons break a rule, {above} of them above a ratio of 220, worst {worst:.1f}")
sys.exit(1 if count else 0)
EOF
