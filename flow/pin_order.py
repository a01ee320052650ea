#!/usr/bin/env python3
import argparse
import os
import re
import sys
import textwrap
import traceback
from decimal import Decimal

CLUSTERS = 8
DATA_BITS = 32
TILE_MASTER = "ord_tile"
EDGES = ["north", "east", "south", "west"]
ROTATION_NAMES = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX"}
ROTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
}


class CannotRun(Exception):
    pass


def tile_pins():
    return ["cpl_valid"] + ["cpl_data[%d]" % bit for bit in range(DATA_BITS)] + ["cpl_ready"]


def top_pin(cluster, tile_pin):
    return tile_pin.replace("cpl_", "cpl%d_" % cluster, 1)


# DEF
def section(text, name, path):
    match = re.search(r"^%s \d+ ;(.*?)^END %s\b" % (name, name), text, re.S | re.M)
    if not match:
        raise CannotRun("%s: no %s section" % (path, name))
    return match.group(1)


def transform(orient, box):
    if orient not in ROTATIONS:
        raise CannotRun("orientation %s is not handled" % orient)
    corners = [ROTATIONS[orient](x, y) for x in (box[0], box[2]) for y in (box[1], box[3])]
    return (min(c[0] for c in corners), min(c[1] for c in corners),
            max(c[0] for c in corners), max(c[1] for c in corners))


def read_def(path, wanted, instances=()):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise CannotRun("%s: %s" % (path, error.strerror))

    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CannotRun("%s: no UNITS line or no rectangular DIEAREA" % path)
    design = {"path": path, "dbu": int(units.group(1)), "die": tuple(int(v) for v in die.groups())}

    design["instances"] = {}
    if instances:
        components = section(text, "COMPONENTS", path)
        for name in instances:
            match = re.search(r"^\s*- %s (\S+) [^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)" % re.escape(name),
                              components, re.M)
            if not match:
                raise CannotRun("%s: instance %s is missing or unplaced" % (path, name))
            design["instances"][name] = {"master": match.group(1), "x": int(match.group(2)),
                                         "y": int(match.group(3)), "orient": match.group(4)}

    design["pins"] = {}
    wanted_set = set(wanted)
    for statement in re.split(r";[ \t]*\n", section(text, "PINS", path)):
        fields = statement.split()
        if len(fields) < 2 or fields[0] != "-" or fields[1] not in wanted_set:
            continue
        name = fields[1]
        shapes = re.findall(r"\+ LAYER (\S+)[^(;]*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        places = re.findall(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if len(shapes) != 1 or len(places) != 1 or "+ POLYGON" in statement or "+ VIA" in statement:
            raise CannotRun("%s: pin %s has %d shapes and %d placements, one of each expected"
                            % (path, name, len(shapes), len(places)))
        layer, *rect = shapes[0]
        x, y, orient = places[0]
        box = transform(orient, [int(v) for v in rect])
        design["pins"][name] = {"layer": layer,
                                "box": (box[0] + int(x), box[1] + int(y), box[2] + int(x), box[3] + int(y))}

    missing = [name for name in wanted if name not in design["pins"]]
    if missing:
        raise CannotRun("%s: pin %s not found (%d of %d missing)" % (path, missing[0], len(missing), len(wanted)))
    return design


# GEOMETRY
def edge_of(box, die):
    touches = {"west": box[0] == die[0], "south": box[1] == die[1], "east": box[2] == die[2], "north": box[3] == die[3]}
    edges = [edge for edge in EDGES if touches[edge]]
    return edges[0] if len(edges) == 1 else None


def place_in_top(box, tile_die, instance):
    local = (box[0] - tile_die[0], box[1] - tile_die[1], box[2] - tile_die[0], box[3] - tile_die[1])
    outline = transform(instance["orient"], (0, 0, tile_die[2] - tile_die[0], tile_die[3] - tile_die[1]))
    turned = transform(instance["orient"], local)
    dx = instance["x"] - outline[0]
    dy = instance["y"] - outline[1]
    return (turned[0] + dx, turned[1] + dy, turned[2] + dx, turned[3] + dy)


def microns(half_units, dbu):
    value = Decimal(half_units) / (2 * dbu)
    rounded = value.quantize(Decimal("0.001"))
    return str(rounded) if rounded == value else format(value.normalize(), "f")


# PIN TABLE
def cluster_rows(cluster, top, tile):
    instance = top["instances"]["u_tile%d" % cluster]
    if instance["master"] != TILE_MASTER:
        raise CannotRun("%s: u_tile%d is a %s, not %s" % (top["path"], cluster, instance["master"], TILE_MASTER))
    die = top["die"]
    rows = []
    for name in tile_pins():
        pin = top["pins"][top_pin(cluster, name)]
        box = pin["box"]
        edge = edge_of(box, die)
        if edge is None:
            raise CannotRun("%s: pin %s at %s does not lie on exactly one die edge"
                            % (top["path"], top_pin(cluster, name), box))
        along = 0 if edge in ("north", "south") else 1
        tile_box = place_in_top(tile["pins"][name]["box"], tile["die"], instance)
        rows.append({
            "pin": top_pin(cluster, name),
            "edge": edge,
            "offset": box[along] + box[along + 2] - 2 * die[along],
            "centre": (box[0] + box[2] - 2 * die[0], box[1] + box[3] - 2 * die[1]),
            "layer": pin["layer"],
            "width": 2 * (box[along + 2] - box[along]),
            "tile_pin": name,
            "tile_centre": (tile_box[0] + tile_box[2] - 2 * die[0], tile_box[1] + tile_box[3] - 2 * die[1]),
            "tile_layer": tile["pins"][name]["layer"],
            "along": along,
        })
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["offset"], row["pin"]))
    return instance, rows


def bus_bit(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def steps(first, second):
    top_bus, top_index = bus_bit(first["pin"])
    next_bus, next_index = bus_bit(second["pin"])
    tile_bus, tile_index = bus_bit(first["tile_pin"])
    next_tile_bus, next_tile_index = bus_bit(second["tile_pin"])
    if None in (top_index, next_index, tile_index, next_tile_index):
        return None
    if (top_bus, tile_bus) != (next_bus, next_tile_bus) or abs(next_index - top_index) != 1:
        return None
    if next_tile_index - tile_index != next_index - top_index or second["offset"] == first["offset"]:
        return None
    if any(first[key] != second[key] for key in ("edge", "layer", "width", "tile_layer")):
        return None
    return (next_index - top_index, second["offset"] - first["offset"],
            second["tile_centre"][0] - first["tile_centre"][0], second["tile_centre"][1] - first["tile_centre"][1])


def runs(rows):
    # A run is a stretch of bus bits whose index, offset and tile position all move by one fixed step,
    # so its first and last rows fix every bit in between.
    grouped = []
    start = 0
    while start < len(rows):
        end = start + 1
        step = steps(rows[start], rows[end]) if end < len(rows) else None
        if step:
            while end + 1 < len(rows) and steps(rows[end], rows[end + 1]) == step:
                end += 1
            if end - start + 1 >= 3:
                grouped.append(rows[start:end + 1])
                start = end + 1
                continue
        grouped.append(rows[start:start + 1])
        start += 1
    return grouped


def point(centre, dbu):
    return "(%s, %s)" % (microns(centre[0], dbu), microns(centre[1], dbu))


def table_row(run, dbu):
    first, last = run[0], run[-1]
    if len(run) == 1:
        names = "``%s``" % first["pin"]
        offsets = microns(first["offset"], dbu)
        tile_names = "``%s``" % first["tile_pin"]
        tile_places = point(first["tile_centre"], dbu)
    else:
        names = "``%s`` to ``%s``" % (first["pin"], last["pin"])
        offsets = "%s to %s, step %s" % (microns(first["offset"], dbu), microns(last["offset"], dbu),
                                         microns(run[1]["offset"] - first["offset"], dbu))
        tile_names = "``%s`` to ``%s``" % (first["tile_pin"], last["tile_pin"])
        tile_places = "%s to %s" % (point(first["tile_centre"], dbu), point(last["tile_centre"], dbu))
    cells = [names, first["edge"], offsets, first["layer"], microns(first["width"], dbu),
             tile_names, tile_places, first["tile_layer"]]
    return ["   * - " + cells[0]] + ["     - " + cell for cell in cells[1:]]


def alignment(rows, dbu):
    worst = max(rows, key=lambda row: abs(row["centre"][row["along"]] - row["tile_centre"][row["along"]]))
    shift = abs(worst["centre"][worst["along"]] - worst["tile_centre"][worst["along"]])
    across = sorted({abs(row["centre"][1 - row["along"]] - row["tile_centre"][1 - row["along"]]) for row in rows})
    distance = microns(across[0], dbu)
    if len(across) > 1:
        distance += " to " + microns(across[-1], dbu)
    if shift == 0:
        return "Each top pin lies at the offset of its tile pin and %s um outside it." % distance
    return "Top and tile pins differ in offset by up to %s um (``%s``), and each top pin lies %s um outside its " \
        "tile pin." % (microns(shift, dbu), worst["pin"], distance)


# DOCUMENT
HEADER = """\
Completion pin order
====================

Each cluster reaches its tile through the completion ports ``cplN_valid``,
``cplN_data[31:0]`` and ``cplN_ready``. Clusters 0 to 3 enter on the top's
north edge and clusters 4 to 7 on its south edge. The floorplan places each
of these pins over the matching ``cpl_`` pin on the outer edge of its own
tile (``u_tileN``). Tiles 0 to 3 form the north row in R0, and tiles 4 to 7
the south row in R180.

This note is generated from the routed DEFs of the top and the tile by
``flow/pin_order.py`` (``make pin-order``), and is not edited by hand.

* Offsets are in um from the die's southwest corner, measured along the
  edge, so a pin on the north or south edge is given by its x.
* Rows run west to east along the edge. In the north row that gives
  ``valid``, data bit 0 to 31, then ``ready``. The south tiles are turned,
  so there the order is ``ready``, data bit 31 to 0, then ``valid``.
* Width is the pin shape's extent along the edge.
* Tile pin positions are the centres of the tile's own pin shapes, moved by
  the tile's placement and orientation into top coordinates.
* A row that names two bits stands for every bit between them. It is used
  where consecutive bits lie at one constant step on one layer, for both the
  top pins and the tile pins, and each bit lies at the first offset plus a
  whole number of steps.

The pins are placed in the floorplan stage by
``flow/paonia_ord/floorplan.tcl`` with the procedures of ``flow/pins.tcl``.
A later rebuild with changed clock trees or routes should leave them in
place. ``make check-pin-order`` regenerates this note from the routed layout
and fails on the first line that no longer matches. The text is compared in
full, and a bit that leaves its step breaks its range, which fails the check
too.
"""


def document(top, tile):
    dbu = top["dbu"]
    if tile["dbu"] != dbu:
        raise CannotRun("%s and %s use different database units" % (top["path"], tile["path"]))
    clusters = []
    for cluster in range(CLUSTERS):
        instance, rows = cluster_rows(cluster, top, tile)
        clusters.append((cluster, instance, rows))

    lines = HEADER.splitlines()
    lines += ["", "Clusters", "--------", "",
              "The clusters follow each other west to east along both edges.", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - cluster", "     - edge", "     - offsets (um)", "     - westmost pin",
              "     - tile", "     - orientation"]
    for cluster, instance, rows in sorted(clusters, key=lambda c: (EDGES.index(c[2][0]["edge"]), c[2][0]["offset"])):
        edges = sorted({row["edge"] for row in rows}, key=EDGES.index)
        lines += ["   * - %d" % cluster, "     - " + ", ".join(edges),
                  "     - %s to %s" % (microns(rows[0]["offset"], dbu), microns(rows[-1]["offset"], dbu)),
                  "     - ``%s``" % rows[0]["pin"], "     - ``u_tile%d``" % cluster,
                  "     - " + ROTATION_NAMES[instance["orient"]]]

    for cluster, instance, rows in clusters:
        title = "Cluster %d" % cluster
        lines += ["", title, "-" * len(title), "",
                  *textwrap.wrap("``u_tile%d`` is placed at %s in %s. %s" % (
                      cluster, point((2 * (instance["x"] - top["die"][0]), 2 * (instance["y"] - top["die"][1])), dbu),
                      ROTATION_NAMES[instance["orient"]], alignment(rows, dbu)), 76, break_long_words=False,
                      break_on_hyphens=False),
                  "", ".. list-table::", "   :header-rows: 1", "",
                  "   * - pin", "     - edge", "     - offset (um)", "     - layer", "     - width (um)",
                  "     - tile pin", "     - tile pin in top (um)", "     - tile layer"]
        for run in runs(rows):
            lines += table_row(run, dbu)
    return "\n".join(lines) + "\n"


# CHECK
def compare(expected_path, text, regenerated_path):
    try:
        with open(expected_path) as file:
            expected = file.read().splitlines()
    except OSError as error:
        raise CannotRun("%s: %s" % (expected_path, error.strerror))
    regenerated = text.splitlines()
    for number in range(max(len(expected), len(regenerated))):
        old = expected[number] if number < len(expected) else "(end of file)"
        new = regenerated[number] if number < len(regenerated) else "(end of file)"
        if old != new:
            headings = [expected[line - 1] for line in range(1, min(number, len(expected)))
                        if re.fullmatch(r"([-=])\1+", expected[line]) and expected[line - 1].strip()]
            print("FAIL pin order: %s line %d (%s) differs from the layout"
                  % (expected_path, number + 1, headings[-1] if headings else "top"))
            print("  committed:   %s" % old.strip())
            print("  regenerated: %s (%s)" % (new.strip(), regenerated_path))
            return False
    print("PASS pin order: %s matches the layout, %d completion pins of %d clusters"
          % (expected_path, CLUSTERS * len(tile_pins()), CLUSTERS))
    return True


def main():
    parser = argparse.ArgumentParser(description="Write the completion pin order of the top from its routed DEF.")
    parser.add_argument("top_def", help="routed DEF of the top")
    parser.add_argument("tile_def", help="routed DEF of the tile")
    parser.add_argument("--out", required=True, help="the note to write")
    parser.add_argument("--against", help="committed note that the written one must match")
    args = parser.parse_args()

    try:
        top_names = [top_pin(cluster, name) for cluster in range(CLUSTERS) for name in tile_pins()]
        top = read_def(args.top_def, top_names, ["u_tile%d" % cluster for cluster in range(CLUSTERS)])
        tile = read_def(args.tile_def, tile_pins())
        text = document(top, tile)
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as file:
            file.write(text)
        if args.against:
            return 0 if compare(args.against, text, args.out) else 1
    except CannotRun as error:
        print("ERROR pin order: %s" % error, file=sys.stderr)
        return 2
    # A crash ends as 2 too, so that it is never read as a difference.
    except Exception:
        traceback.print_exc()
        print("ERROR pin order: the script failed", file=sys.stderr)
        return 2
    print("wrote %s" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
