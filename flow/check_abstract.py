"""Check a hand-off abstract against its layout's die and GDS.

The abstract's box is the rectangle from (0, 0) to SIZE after the shift that
ORIGIN gives; in the abstract's own coordinates it runs from -ORIGIN to
-ORIGIN + SIZE. The check fails unless:

  box        that box equals the die of the layout (DIEAREA of its DEF);
  pins       every pin shape lies inside the box;
  obstructions  every obstruction shape lies inside the box;
  foreign    FOREIGN names the GDS file's top structure, and that structure,
             placed as KLayout's LEF reader places it (its origin at the
             placement point less the FOREIGN point), lies inside the box
             placed at the same point.

Any line of the abstract that it does not read, a missing file, or a DEF
without units or die area fails the check. Usage:

  check_abstract.py LEVEL ABSTRACT DEF GDS
"""

import sys
from decimal import Decimal, InvalidOperation
from fractions import Fraction


class Unread(Exception):
    pass


def number(text, where):
    try:
        return Fraction(Decimal(text))
    except InvalidOperation:
        raise Unread(f"{where}: '{text}' is not a number")


def statements(path):
    """The abstract's statements, each a list of words, with line numbers."""
    with open(path) as file:
        lines = file.read().split("\n")
    result = []
    words = []
    start = None
    for index, line in enumerate(lines, 1):
        line = line.split("#", 1)[0]
        for word in line.split():
            if start is None:
                start = index
            if word == ";":
                result.append((start, words))
                words, start = [], None
            elif word.endswith(";"):
                words.append(word[:-1])
                result.append((start, words))
                words, start = [], None
            else:
                words.append(word)
        # END and MACRO-level block statements carry no semicolon
        if words and words[0] in ("END", "PORT", "OBS", "PIN", "MACRO", "UNITS"):
            result.append((start, words))
            words, start = [], None
    if words:
        raise Unread(f"line {start}: statement without an end: {' '.join(words)}")
    return result


# statements read and not needed for the box
HEADER = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
PIN_ATTRIBUTES = {"DIRECTION", "USE", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA",
                  "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA", "ANTENNAMODEL",
                  "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR",
                  "ANTENNAMAXCUTCAR"}
MACRO_ATTRIBUTES = {"CLASS", "SYMMETRY", "SITE"}


def read_abstract(path, level):
    macro = None
    size = None
    origin = None
    foreign = None
    shapes = []  # (kind, owner, layer, x0, y0, x1, y1, line)
    context = []  # stack of open blocks: ("UNITS",), ("MACRO", name), ("PIN", name), ("PORT",), ("OBS",)
    layer = None
    for line, words in statements(path):
        where = f"{path} line {line}"
        head = words[0]
        top = context[-1][0] if context else None
        if head == "END":
            if len(words) == 2 and words[1] == "LIBRARY" and not context:
                continue
            if not context:
                raise Unread(f"{where}: END outside any block")
            block = context.pop()
            if block[0] in ("MACRO", "PIN") and (len(words) != 2 or words[1] != block[1]):
                raise Unread(f"{where}: END {' '.join(words[1:])} closes {block[0]} {block[1]}")
            if block[0] in ("UNITS",) and words[1:] != ["UNITS"]:
                raise Unread(f"{where}: END {' '.join(words[1:])} closes UNITS")
            layer = None
            continue
        if top is None:
            if head in HEADER:
                continue
            if head == "UNITS":
                context.append(("UNITS",))
                continue
            if head == "MACRO" and len(words) == 2:
                if macro is not None:
                    raise Unread(f"{where}: a second MACRO {words[1]}")
                macro = words[1]
                context.append(("MACRO", macro))
                continue
        elif top == "UNITS":
            if head == "DATABASE" and len(words) == 3 and words[1] == "MICRONS":
                continue
        elif top == "MACRO":
            if head in MACRO_ATTRIBUTES:
                continue
            if head == "SIZE" and len(words) == 4 and words[2] == "BY":
                if size is not None:
                    raise Unread(f"{where}: a second SIZE")
                size = (number(words[1], where), number(words[3], where))
                continue
            if head == "ORIGIN" and len(words) == 3:
                if origin is not None:
                    raise Unread(f"{where}: a second ORIGIN")
                origin = (number(words[1], where), number(words[2], where))
                continue
            if head == "FOREIGN" and len(words) in (2, 4):
                if foreign is not None:
                    raise Unread(f"{where}: a second FOREIGN")
                point = (number(words[2], where), number(words[3], where)) if len(words) == 4 else (0, 0)
                foreign = (words[1], point)
                continue
            if head == "PIN" and len(words) == 2:
                context.append(("PIN", words[1]))
                continue
            if head == "OBS" and len(words) == 1:
                context.append(("OBS", "obstruction"))
                continue
        elif top == "PIN":
            if head in PIN_ATTRIBUTES:
                continue
            if head == "PORT" and len(words) == 1:
                context.append(("PORT", context[-1][1]))
                continue
        if top in ("PORT", "OBS"):
            if head == "LAYER" and len(words) == 2:
                layer = words[1]
                continue
            if head == "RECT":
                values = words[1:]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if len(values) != 4:
                    raise Unread(f"{where}: RECT with {len(values)} coordinates")
                if layer is None:
                    raise Unread(f"{where}: RECT before any LAYER")
                x0, y0, x1, y1 = (number(value, where) for value in values)
                kind = "pin" if top == "PORT" else "obstruction"
                shapes.append((kind, context[-1][1], layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), line))
                continue
            if head == "POLYGON":
                values = words[1:]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if len(values) < 6 or len(values) % 2:
                    raise Unread(f"{where}: POLYGON with {len(values)} coordinates")
                if layer is None:
                    raise Unread(f"{where}: POLYGON before any LAYER")
                xs = [number(value, where) for value in values[0::2]]
                ys = [number(value, where) for value in values[1::2]]
                kind = "pin" if top == "PORT" else "obstruction"
                shapes.append((kind, context[-1][1], layer, min(xs), min(ys), max(xs), max(ys), line))
                continue
        raise Unread(f"{where}: not read: {' '.join(words)}")
    if context:
        raise Unread(f"{path}: {context[-1][0]} not closed at the end of the file")
    if macro is None:
        raise Unread(f"{path}: no MACRO")
    if macro != level:
        raise Unread(f"{path}: MACRO {macro}, expected {level}")
    if size is None:
        raise Unread(f"{path}: no SIZE")
    if foreign is None:
        raise Unread(f"{path}: no FOREIGN")
    return size, origin or (0, 0), foreign, shapes


def read_die(path):
    with open(path) as file:
        text = file.read()
    units = None
    die = None
    for raw in text.split(";"):
        words = raw.replace("(", " ").replace(")", " ").split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) == 4:
            units = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            if len(words) != 5:
                raise Unread(f"{path}: DIEAREA is not one rectangle: {' '.join(words[1:])}")
            die = [int(value) for value in words[1:]]
        elif words[:1] == ["COMPONENTS"]:
            break
    if units is None:
        raise Unread(f"{path}: no UNITS DISTANCE MICRONS")
    if die is None:
        raise Unread(f"{path}: no DIEAREA")
    x0, y0, x1, y1 = (Fraction(value, units) for value in die)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def read_gds(path, name):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(name)
    if cell is None:
        raise Unread(f"{path}: no structure {name}")
    box = cell.bbox()
    if box.empty():
        raise Unread(f"{path}: structure {name} is empty")
    dbu = Fraction(Decimal(repr(layout.dbu)))
    return (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)


def microns(value):
    return f"{float(value):.3f}"


def rectangle(box):
    return f"({microns(box[0])}, {microns(box[1])}) to ({microns(box[2])}, {microns(box[3])})"


def inside(shape, box):
    return box[0] <= shape[0] and box[1] <= shape[1] and shape[2] <= box[2] and shape[3] <= box[3]


def main(argv):
    if len(argv) != 5:
        print(__doc__.strip().split("\n\n")[-1])
        return 2
    level, abstract, def_path, gds = argv[1:]
    results = []

    def result(name, passed, detail):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'}  {level} {name}: {detail}")

    try:
        size, origin, foreign, shapes = read_abstract(abstract, level)
        die = read_die(def_path)
    except (OSError, Unread) as error:
        print(f"FAIL  {level} abstract: {error}")
        return 1

    # the box in the abstract's own coordinates
    box = (-origin[0], -origin[1], -origin[0] + size[0], -origin[1] + size[1])
    result("box", box == die,
           f"ORIGIN {microns(origin[0])} {microns(origin[1])}, SIZE {microns(size[0])} BY {microns(size[1])}: "
           f"box {rectangle(box)}, die {rectangle(die)} um")

    for kind in ("pin", "obstruction"):
        own = [shape for shape in shapes if shape[0] == kind]
        outside = [shape for shape in own if not inside(shape[3:7], box)]
        detail = f"{len(own)} shape{'' if len(own) == 1 else 's'}, {len(outside)} outside the box"
        if outside:
            first = outside[0]
            detail += f", first {first[1]} on {first[2]} at {rectangle(first[3:7])} (line {first[7]})"
        result(f"{kind}s", bool(own) and not outside, detail)

    name, point = foreign
    try:
        structure = read_gds(gds, name)
    except (OSError, RuntimeError, Unread) as error:
        result("foreign", False, str(error))
    else:
        # placed at (0, 0): the box from (0, 0) to SIZE, the structure shifted by -FOREIGN
        placed = (structure[0] - point[0], structure[1] - point[1],
                  structure[2] - point[0], structure[3] - point[1])
        placed_box = (0, 0, size[0], size[1])
        result("foreign", inside(placed, placed_box),
               f"FOREIGN {name} {microns(point[0])} {microns(point[1])}: structure {rectangle(structure)}, "
               f"placed at (0, 0) {rectangle(placed)} in the box {rectangle(placed_box)} um")

    failed = results.count(False)
    print(f"{'PASS' if not failed else 'FAIL'}  {level} abstract: {len(results) - failed} of {len(results)} checks pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
