#!/bin/sh
# The abstract check on a small block whose die starts at (0, 10) um, as
# revision B's top starts above its given-up strip: the abstract as the flow
# writes it passes, and each fault fails for its own reason.
cd "$(dirname "$0")/../.."
python=${PYTHON:-python3}

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failed=0

# GDS: the structure blk over the die, and one without it
if ! "$python" - "$scratch" <<'EOF'
import sys
import klayout.db as db
for name, path in (("blk", "blk.gds"), ("other", "other.gds")):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(1, 0)).insert(db.Box(0, 10000, 20000, 40000))
    layout.write(f"{sys.argv[1]}/{path}")
EOF
then
  echo "FAIL  no GDS written for the test"
  exit 1
fi

cat > "$scratch/die.def" <<'EOF'
VERSION 5.8 ;
DESIGN blk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 10000 ) ( 20000 40000 ) ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
EOF
grep -v DIEAREA "$scratch/die.def" > "$scratch/no_die.def"

cat > "$scratch/good.lef" <<'EOF'
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO blk
  FOREIGN blk 0 10 ;
  ORIGIN 0 -10 ;
  CLASS BLOCK ;
  SIZE 20 BY 30 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20 0.4 20.024 ;
    END
  END a
  PIN b
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10 10 10.024 10.4 ;
    END
  END b
  OBS
    LAYER M1 ;
     RECT  0 10 20 40 ;
  END
END blk
END LIBRARY
EOF

# name, file, DEF, GDS, line that the log must hold
expect() {
  name=$1 lef=$2 def=$3 gds=$4 pattern=$5
  if "$python" flow/check_abstract.py blk "$lef" "$def" "$gds" > "$scratch/$name.log" 2>&1; then
    echo "FAIL  $name passed"
    cat "$scratch/$name.log"
    failed=$((failed + 1))
  elif grep -q -E "$pattern" "$scratch/$name.log"; then
    echo "PASS  $name fails: $(grep -E "$pattern" "$scratch/$name.log" | head -n 1)"
  else
    echo "FAIL  $name failed for another reason"
    cat "$scratch/$name.log"
    failed=$((failed + 1))
  fi
}

# the good abstract passes
if "$python" flow/check_abstract.py blk "$scratch/good.lef" "$scratch/die.def" "$scratch/blk.gds" > "$scratch/good.log" 2>&1; then
  echo "PASS  the good abstract passes"
else
  echo "FAIL  the good abstract fails"
  cat "$scratch/good.log"
  failed=$((failed + 1))
fi

# as write_abstract_lef writes it: no ORIGIN, SIZE to the die's north-east corner
sed -e '/ORIGIN/d' -e 's/FOREIGN blk 0 10 ;/FOREIGN blk 0 0 ;/' -e 's/SIZE 20 BY 30/SIZE 20 BY 40/' \
  "$scratch/good.lef" > "$scratch/unmended.lef"
expect unmended "$scratch/unmended.lef" "$scratch/die.def" "$scratch/blk.gds" "^FAIL  blk box: .*box \(0.000, 0.000\)"

# a pin below the die
sed -e 's/RECT  10 10 10.024 10.4/RECT  10 9.6 10.024 10/' "$scratch/good.lef" > "$scratch/pin.lef"
expect pin_outside "$scratch/pin.lef" "$scratch/die.def" "$scratch/blk.gds" "^FAIL  blk pins: 2 shapes, 1 outside the box, first b "

# an obstruction over the given-up strip
sed -e 's/RECT  0 10 20 40/RECT  0 0 20 40/' "$scratch/good.lef" > "$scratch/obs.lef"
expect obstruction_outside "$scratch/obs.lef" "$scratch/die.def" "$scratch/blk.gds" "^FAIL  blk obstructions: 1 shape, 1 outside"

# FOREIGN with the sign turned, which puts the structure 20 um high
sed -e 's/FOREIGN blk 0 10 ;/FOREIGN blk 0 -10 ;/' "$scratch/good.lef" > "$scratch/foreign.lef"
expect foreign_sign "$scratch/foreign.lef" "$scratch/die.def" "$scratch/blk.gds" "^FAIL  blk foreign: .*placed at \(0, 0\) \(0.000, 20.000\)"

# FOREIGN naming a structure that the GDS lacks
expect foreign_missing "$scratch/good.lef" "$scratch/die.def" "$scratch/other.gds" "^FAIL  blk foreign: .*no structure blk"

# a statement that the check does not read
sed -e 's/  CLASS BLOCK ;/  CLASS BLOCK ;\n  PROPERTY area 600 ;/' "$scratch/good.lef" > "$scratch/unread.lef"
expect unread_line "$scratch/unread.lef" "$scratch/die.def" "$scratch/blk.gds" "^FAIL  blk abstract: .* line [0-9]+: not read: PROPERTY"

# no DIEAREA, and no DEF at all
expect no_die "$scratch/good.lef" "$scratch/no_die.def" "$scratch/blk.gds" "^FAIL  blk abstract: .*no DIEAREA"
expect missing_def "$scratch/good.lef" "$scratch/none.def" "$scratch/blk.gds" "^FAIL  blk abstract: .*No such file"

# an abstract cut short
head -n 20 "$scratch/good.lef" > "$scratch/short.lef"
expect cut_short "$scratch/short.lef" "$scratch/die.def" "$scratch/blk.gds" "^FAIL  blk abstract: .*not closed"

[ "$failed" -eq 0 ]
