#!/usr/bin/env python3
# =====================================================================
# base_digest.py
# Digest of a base database's cells and base layers
# =====================================================================

import hashlib
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

ORIENTS = ["R0", "R90", "R180", "R270", "MY", "MX", "MXR90", "MYR90"]
MASK = (1 << 64) - 1

# The cell table is an invertible Bloom lookup table of the cell lines:
# taken from the digest's table, the database's table leaves the cells
# that differ, so a check names them without the reference's cell list.
# Three parts of 64 rows give back some 140 differing lines: 70 moved cells.
TABLE_PARTS = 3
TABLE_SIDE = 64
TABLE_ROWS = TABLE_PARTS * TABLE_SIDE
FIELDS = 5

# Differing cells named in the verdict
NAMED = 3


class CannotRun(Exception):
    pass


def sha256_of(lines):
    digest = hashlib.sha256()
    for line in lines:
        digest.update(line.encode())
        digest.update(b"\n")
    return digest.hexdigest()


def hash64(text):
    return int.from_bytes(hashlib.sha256(text.encode()).digest()[:8], "big")


# ---------------------------------------------------------------------
# Database
# ---------------------------------------------------------------------

def read_dump(path):
    units, routing, masters, cells, done = None, set(), set(), [], None
    try:
        handle = open(path)
    except OSError as error:
        raise CannotRun(f"cannot read the database's cells: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            kind = fields[0] if fields else ""
            if kind == "units" and len(fields) == 2 and fields[1].isdigit():
                units = int(fields[1])
            elif kind == "layer" and len(fields) == 3:
                routing.add(fields[1])
            elif kind == "master" and len(fields) == 2:
                masters.add(fields[1])
            elif kind == "cell" and len(fields) == 6 and all(re.fullmatch(r"-?\d+", f) for f in fields[3:5]):
                cells.append(" ".join(fields[1:]))
            elif kind == "done" and len(fields) == 2:
                done = int(fields[1])
            else:
                raise CannotRun(f"unparsed line {number} of the database's cells: {line.strip()[:80]}")
    if done is None or done != len(cells) or not units or not routing or not cells:
        raise CannotRun("the database's cells are incomplete")
    cells.sort()
    return units, routing, masters, cells


def key_of(fields):
    return hash64(" ".join(f"{field:016x}" for field in fields))


def entry(line):
    name, master, x, y, orient = line.split(" ")
    fields = (hash64(name), hash64(master), int(x) & MASK, int(y) & MASK,
              ORIENTS.index(orient) if orient in ORIENTS else hash64(orient))
    return key_of(fields), fields


def rows_of(key):
    return [part * TABLE_SIDE + (key >> (16 * part)) % TABLE_SIDE for part in range(TABLE_PARTS)]


def cell_table(cells):
    table = [[0, 0] + [0] * FIELDS for _ in range(TABLE_ROWS)]
    for line in cells:
        key, fields = entry(line)
        for row in rows_of(key):
            slot = table[row]
            slot[0] += 1
            slot[1] ^= key
            for index, field in enumerate(fields):
                slot[2 + index] ^= field
    return table


def differing_cells(theirs, ours):
    """(in the digest only, in the database only, complete): entries (key, fields)."""
    table = [[a[0] - b[0]] + [x ^ y for x, y in zip(a[1:], b[1:])] for a, b in zip(theirs, ours)]
    found = {1: [], -1: []}
    progress = True
    while progress:
        progress = False
        for slot in table:
            if slot[0] not in (1, -1):
                continue
            key, fields = slot[1], tuple(slot[2:])
            if key_of(fields) != key:
                continue
            side = slot[0]
            found[side].append((key, fields))
            for row in rows_of(key):
                other = table[row]
                other[0] -= side
                other[1] ^= key
                for index, field in enumerate(fields):
                    other[2 + index] ^= field
            progress = True
    complete = all(not any(slot) for slot in table)
    return found[1], found[-1], complete


def signed(value):
    return value - (1 << 64) if value >> 63 else value


def place_words(fields, masters, units):
    master = masters.get(fields[1], "an unknown master")
    orient = ORIENTS[fields[4]] if fields[4] < len(ORIENTS) else "an unknown orientation"
    return master, f"{signed(fields[2]) / units:g} {signed(fields[3]) / units:g} {orient}"


def name_cells(theirs, ours, cells, masters, units):
    names = {hash64(line.split(" ")[0]): line.split(" ")[0] for line in cells}
    masters = {hash64(name): name for name in masters | {line.split(" ")[1] for line in cells}}
    was = {fields[0]: fields for _, fields in theirs}
    now = {fields[0]: fields for _, fields in ours}

    # A cell in the place of one of another name is taken as renamed
    gone = defaultdict(list)
    for name_hash in was.keys() - now.keys():
        gone[was[name_hash][1:]].append(name_hash)
    words = []
    for name_hash in sorted(now, key=lambda h: names[h]):
        name = names[name_hash]
        master, place = place_words(now[name_hash], masters, units)
        if name_hash in was:
            old_master, old_place = place_words(was[name_hash], masters, units)
            if old_master != master:
                words.append(f"{name} is {master}, was {old_master}")
            else:
                words.append(f"{name} moved from {old_place} to {place}")
        elif gone[now[name_hash][1:]]:
            gone[now[name_hash][1:]].pop()
            words.append(f"{name} renamed ({master} at {place})")
        else:
            words.append(f"{name} added ({master} at {place})")
    for left in gone.values():
        for name_hash in left:
            master, place = place_words(was[name_hash], masters, units)
            words.append(f"a {master} at {place} missing")
    return words


# ---------------------------------------------------------------------
# Kit layers
# ---------------------------------------------------------------------

def kit_layers(flow_home, routing):
    """(GDS layer numbers of routing and cut layers, {"L/D": name})."""
    folder = os.path.join(flow_home, "platforms", "asap7", "KLayout")
    try:
        technology = open(os.path.join(folder, "asap7.lyt")).read()
        properties = ElementTree.parse(os.path.join(folder, "asap7.lyp"))
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRun(f"cannot read the kit's layers: {error}")
    lefdef = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", technology, re.S)
    if not lefdef:
        raise CannotRun("asap7.lyt has no LEF/DEF layer map")
    numbers, names = set(), {}
    for name, number, datatype in re.findall(r"'([^':;]+?)\s*:\s*(\d+)/(\d+)'", lefdef[1]):
        names[f"{number}/{datatype}"] = name
        if name.split(".")[0] in routing:
            numbers.add(int(number))
    if not numbers:
        raise CannotRun("asap7.lyt maps none of the database's routing layers")
    for item in properties.iter("properties"):
        source, name = item.findtext("source"), item.findtext("name")
        found = re.fullmatch(r"(\d+)/(\d+)@\d+", (source or "").strip())
        if found and name:
            names[f"{found[1]}/{found[2]}"] = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name).strip()
    return numbers, names


# ---------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------

def shape_words(shape, trans):
    if shape.is_text():
        return f"text {shape.text.transformed(trans)}"
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        return str(shape.polygon.transformed(trans))
    if shape.is_edge():
        return f"edge {shape.edge.transformed(trans)}"
    return f"other {shape}"


def placements(cell, top_index):
    found = []
    for parent in cell.each_parent_inst():
        if parent.parent_cell_index() != top_index:
            continue
        inst = parent.child_inst()
        array = inst.cell_inst
        for trans in (array.each_cplx_trans() if array.is_complex() else array.each_trans()):
            found.append(str(trans))
    return found


def read_layout(path, masters, routing_numbers):
    """(gds dbu, placements (count, sha), {"L/D": (count, sha)})."""
    try:
        import klayout.db as db
    except ImportError as error:
        raise CannotRun(f"no klayout module: {error}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"cannot read {path}: {str(error)[:120]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotRun(f"{path} has {len(tops)} top cells")
    top = tops[0]
    layers = {index: f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}"
              for index in layout.layer_indexes()}
    front = {index for index in layers if layout.get_info(index).layer not in routing_numbers}

    # Cells placed in the top, with their shapes and places
    pieces = defaultdict(list)
    counts = defaultdict(int)
    placed = []
    for child_index in top.each_child_cell():
        cell = layout.cell(child_index)
        master = cell.name in masters
        taken = [index for index in layers if (master or index in front) and not cell.bbox(index).empty()]
        if not taken and not master:
            continue
        places = sorted(placements(cell, top.cell_index()))
        if master:
            placed += [f"{cell.name} {place}" for place in places]
        places_hash = sha256_of(places)
        for index in taken:
            shapes, iterator = [], cell.begin_shapes_rec(index)
            while not iterator.at_end():
                shapes.append(shape_words(iterator.shape(), iterator.trans()))
                iterator.next()
            shapes.sort()
            pieces[index].append(f"{cell.name} {sha256_of(shapes)} {len(shapes)} {places_hash} {len(places)}")
            counts[index] += len(shapes) * len(places)

    # Shapes of the top itself on front-end layers
    for index in front:
        shapes = [shape_words(shape, db.ICplxTrans()) for shape in top.shapes(index).each()]
        if shapes:
            shapes.sort()
            pieces[index].append(f"{top.name} {sha256_of(shapes)} {len(shapes)} top 1")
            counts[index] += len(shapes)

    placed.sort()
    base = {layers[index]: (counts[index], sha256_of(sorted(pieces[index]))) for index in pieces if counts[index]}
    return layout.dbu, (len(placed), sha256_of(placed)), base


# ---------------------------------------------------------------------
# Digest
# ---------------------------------------------------------------------

def layer_key(name):
    layer, datatype = name.split("/")
    return int(layer), int(datatype)


def compute(dump, gds, flow_home):
    units, routing, masters, cells = read_dump(dump)
    numbers, names = kit_layers(flow_home, routing)
    gds_units, placed, base = read_layout(gds, masters, numbers)
    if placed[0] == 0 or not base:
        raise CannotRun(f"{gds} places none of the database's cells")
    return {
        "units": f"{units} {gds_units:g}",
        "cells": (len(cells), sha256_of(cells)),
        "placements": placed,
        "layers": base,
        "names": names,
        "table": cell_table(cells),
        "list": cells,
        "masters": masters,
        "odb_units": units,
    }


def write(out, label, found):
    lines = [f"made by scripts/base_digest from {label}",
             f"units {found['units']}",
             "cells {} {}".format(*found["cells"]),
             "placements {} {}".format(*found["placements"])]
    for name in sorted(found["layers"], key=layer_key):
        count, digest = found["layers"][name]
        lines.append(f"layer {name} {count} {digest} {found['names'].get(name, 'unnamed')}")
    for index, slot in enumerate(found["table"]):
        lines.append(f"table {index} {slot[0]} " + " ".join(f"{field:016x}" for field in slot[1:]))
    try:
        with open(out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        raise CannotRun(f"cannot write the digest: {error}")
    return (f"{found['cells'][0]} cells, {found['placements'][0]} GDS placements, {len(found['layers'])} base layers "
            f"with {sum(count for count, _ in found['layers'].values())} shapes")


def read_digest(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(f"cannot read the digest: {error}")
    digest = {"layers": {}, "table": [None] * TABLE_ROWS}
    counted = r"(\d+) ([0-9a-f]{64})"
    for number, line in enumerate(text.splitlines(), 1):
        if number == 1 and line.startswith("made by scripts/base_digest from "):
            digest["label"] = line[len("made by scripts/base_digest from "):]
        elif found := re.fullmatch(r"units (\d+ \S+)", line):
            digest["units"] = found[1]
        elif found := re.fullmatch(rf"(cells|placements) {counted}", line):
            digest[found[1]] = (int(found[2]), found[3])
        elif found := re.fullmatch(rf"layer (\d+/\d+) {counted} .*", line):
            digest["layers"][found[1]] = (int(found[2]), found[3])
        elif found := re.fullmatch(r"table (\d+) (-?\d+)((?: [0-9a-f]{16}){%d})" % (FIELDS + 1), line):
            if int(found[1]) < TABLE_ROWS:
                digest["table"][int(found[1])] = [int(found[2])] + [int(field, 16) for field in found[3].split()]
            else:
                raise CannotRun(f"digest line {number}: no table row {found[1]}")
        else:
            raise CannotRun(f"unparsed digest line {number}: {line[:80]}")
    missing = [key for key in ("label", "units", "cells", "placements") if key not in digest]
    missing += ["layer lines"] * (not digest["layers"]) + ["table rows"] * (None in digest["table"])
    if missing:
        raise CannotRun(f"the digest lacks {', '.join(missing)}")
    return digest


def check(digest_path, found, folder):
    digest = read_digest(digest_path)
    faults = []
    with open(os.path.join(folder, "cells.txt"), "w") as handle:
        handle.write("\n".join(found["list"]) + "\n")

    if digest["units"] != found["units"]:
        faults.append(f"units differ ({found['units']} here, {digest['units']} in the digest)")

    if digest["cells"] != found["cells"]:
        theirs, ours, complete = differing_cells(digest["table"], found["table"])
        named = name_cells(theirs, ours, found["list"], found["masters"], found["odb_units"])
        count = f"{len(named)}{'+' * (not complete)} " * bool(named)
        words = (f"{count}{'cell differs' if count == '1 ' else 'cells differ'} "
                 f"({found['cells'][0]} here, {digest['cells'][0]} in the digest)")
        with open(os.path.join(folder, "differing_cells.txt"), "w") as handle:
            handle.write("\n".join(named + ["(more than the cell table can name)"] * (not complete)) + "\n")
        if named:
            more = f"{len(named) - NAMED}{'+' * (not complete)}" if len(named) > NAMED else "some" * (not complete)
            words += ": " + "; ".join(named[:NAMED]) + f"; and {more} more" * bool(more)
        else:
            words += ": more than the cell table can name"
        faults.append(words)

    if digest["placements"] != found["placements"]:
        faults.append(f"GDS placements differ ({found['placements'][0]} here, "
                      f"{digest['placements'][0]} in the digest)")

    layers = []
    for name in sorted(digest["layers"].keys() | found["layers"].keys(), key=layer_key):
        ours, theirs = found["layers"].get(name), digest["layers"].get(name)
        if ours != theirs:
            label = f"{name} {found['names'].get(name, 'unnamed')}"
            layers.append(f"{label} ({ours[0] if ours else 'none'} here, {theirs[0] if theirs else 'none'} in the digest)")
    with open(os.path.join(folder, "differing_layers.txt"), "w") as handle:
        handle.write("\n".join(layers) + "\n")
    if layers:
        faults.append("base layers differ: " + ", ".join(layers[:NAMED]) + f" and {len(layers) - NAMED} more" * (len(layers) > NAMED))

    if faults:
        same = sum(digest["layers"].get(name) == counted for name, counted in found["layers"].items())
        equal = ["cells"] * (digest["cells"] == found["cells"])
        equal += ["GDS placements"] * (digest["placements"] == found["placements"])
        equal += [f"{same} base layers"] * (same > 0)
        return False, "; ".join(faults) + f" ({', '.join(equal[:-1])}{' and ' * (len(equal) > 1)}{equal[-1]} equal)" * bool(equal)
    shapes = sum(count for count, _ in found["layers"].values())
    return True, (f"{found['cells'][0]} cells, {found['placements'][0]} GDS placements and {len(found['layers'])} "
                  f"base layers with {shapes} shapes, as in {digest['label']}")


def main(arguments):
    if len(arguments) != 6 or arguments[0] not in ("write", "check"):
        raise CannotRun("usage: base_digest.py write|check DIGEST LABEL|FOLDER CELLS GDS FLOW_HOME")
    mode, digest, extra, dump, gds, flow_home = arguments
    found = compute(dump, gds, flow_home)
    if mode == "write":
        print(f"base_digest: wrote {digest}: {write(digest, extra, found)}")
        return 0
    passed, words = check(digest, found, extra)
    print(f"{'PASS' if passed else 'FAIL'} base_digest: {words}")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except CannotRun as error:
        print(f"FAIL base_digest: {error}")
        sys.exit(2)
