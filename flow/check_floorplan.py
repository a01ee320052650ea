#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(FLOW_DIR)

UTILIZATION_PCT = 68.0
UTILIZATION_TOLERANCE = 5.0
ASPECT = 1.2
ASPECT_TOLERANCE = 0.1
CHANNEL_MAX_UM = 10.0
CLOCK_CORNER_UM = 10.0
# Die outlines frozen with the RTL, width and height in um
OUTLINES = {"ord_tile": (62.640, 75.600), "paonia_ord": (281.280, 185.760)}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

TILE_SIDES = [
    (r"^cpl_", "north"),
    (r"^(tok_in_|ring_in_)", "west"),
    (r"^(tok_out_|ring_out_)", "east"),
    (r"^(clk_|rst_|tile_id|rel_|scan_)", "south"),
]
TOP_SIDES = [
    (r"^cpl[0-3]_", "north"),
    (r"^cpl[4-7]_", "south"),
    (r"^(disp_|rel[01]_)", "east"),
    (r"^scan_(in|out)\[[2-5]\]$", "east"),
    (r"^(clk_ring|rst_|ring_|scan_)", "west"),
]


# DEF
def statements(text, section):
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in re.split(r";\s*\n", match.group(1)) if s.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    design = {"dbu": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = [int(v) for v in re.findall(r"-?\d+", re.search(r"^DIEAREA(.*?);", text, re.M).group(1))]
    design["die"] = (min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2]))

    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, _ = (int(v) for v in match.groups())
        design["rows"].append((x, y, count_x * step_x if count_x > 1 else step_x))

    design["components"] = {}
    for statement in statements(text, "COMPONENTS"):
        fields = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        design["components"][fields[1].replace("\\", "")] = {
            "master": fields[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }

    design["pins"] = {}
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        design["pins"][name] = {
            "layers": set(re.findall(r"\+ LAYER (\S+)", statement)),
            "use": use.group(1) if use else "SIGNAL",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
        }

    design["regions"] = {}
    for statement in statements(text, "REGIONS"):
        corners = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", statement)]
        design["regions"][statement.split()[1]] = [a + b for a, b in zip(corners[0::2], corners[1::2])]
    design["groups"] = {}
    for statement in statements(text, "GROUPS"):
        fields = statement.split()
        region = re.search(r"\+ REGION (\S+)", statement)
        members = [f.replace("\\", "") for f in fields[2:fields.index("+")]] if "+" in fields else fields[2:]
        design["groups"][fields[1]] = (members, region.group(1) if region else None)

    design["blockages"] = []
    match = re.search(r"^BLOCKAGES.*?;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if match:
        for statement in re.split(r";\s*\n", match.group(1)):
            if "PLACEMENT" in statement and "+ SOFT" not in statement and "+ PARTIAL" not in statement:
                for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                    design["blockages"].append(tuple(int(v) for v in box))

    special = re.search(r"^SPECIALNETS.*?;(.*?)^END SPECIALNETS", text, re.S | re.M)
    design["supply_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d|Pad) ", special.group(1))) if special else set()
    design["straps"] = {}
    for block in re.split(r";\s*\n", special.group(1)) if special else []:
        net = re.match(r"\s*- (\S+)", block)
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
            half = int(width) // 2
            box = (min(int(x0), int(x1)) - half, min(int(y0), int(y1)) - half,
                   max(int(x0), int(x1)) + half, max(int(y0), int(y1)) + half)
            design["straps"].setdefault((net.group(1), layer), []).append(box)
    return design


# LEF
def read_sizes(paths):
    sizes = {}
    for path in paths:
        for match in re.finditer(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S | re.M):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def kit_lefs():
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    return [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in ("R", "L", "SL")]


# SETTINGS
def read_settings(level):
    settings = {}
    for line in open(os.path.join(FLOW_DIR, level, "settings.tcl")):
        match = re.match(r"\s*set (\w+) (\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_limits(level):
    with open(os.path.join(ROOT, "signoff", level + ".limits.toml"), "rb") as file:
        return tomllib.load(file)


# CHECKS
class Checks:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failed += 1


def side_of(pin, die):
    distances = {
        "west": pin["x"] - die[0],
        "east": die[2] - pin["x"],
        "south": pin["y"] - die[1],
        "north": die[3] - pin["y"],
    }
    return min(distances, key=distances.get)


def check_pin_sides(checks, design, rules, extra=None):
    misses = []
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            misses.append("%s unplaced" % name)
            continue
        side = side_of(pin, design["die"])
        expected = next((s for pattern, s in rules if re.match(pattern, name)), None)
        if extra:
            expected = extra(name, pin, side, expected, misses)
        if expected and side != expected:
            misses.append("%s on %s, not %s" % (name, side, expected))
    checks.item("pin sides", not misses, "; ".join(misses[:20]) or "%d pins on their edges" % len(design["pins"]))


def check_layers(checks, design, level, settings):
    routing = read_limits(level).get("routing", {})
    top_layer = routing.get("top_layer")
    supply_layer = routing.get("top_supply_layer")
    signal_top = settings["signal_layers"].split("-")[-1]
    checks.item("routing layers", signal_top == top_layer,
                "set_routing_layers reaches %s, the limit is %s" % (signal_top, top_layer))
    high = [n for n, p in design["pins"].items()
            if p["use"] not in ("POWER", "GROUND") and any(LAYERS.index(l) > LAYERS.index(top_layer) for l in p["layers"])]
    checks.item("signal pin layers", not high, ", ".join(high[:10]) or "every signal pin at or below %s" % top_layer)
    highest = max(design["supply_layers"], key=LAYERS.index) if design["supply_layers"] else None
    checks.item("supply layers", highest == supply_layer, "grid reaches %s, the limit is %s" % (highest, supply_layer))


def check_scan(checks, design):
    plain = sorted(n for n, c in design["components"].items() if c["master"].startswith("DFF"))
    scan = sum(1 for c in design["components"].values() if c["master"].startswith("SDF"))
    checks.item("scan flops", not plain,
                ("plain flops: " + ", ".join(plain[:10])) if plain else "%d flops, all scan flops" % scan)


def inside(x, y, box):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_outline(checks, design, level):
    dbu = design["dbu"]
    die = design["die"]
    width = (die[2] - die[0]) / dbu
    height = (die[3] - die[1]) / dbu
    frozen = OUTLINES[level]
    checks.item("outline", abs(width - frozen[0]) < 0.0005 and abs(height - frozen[1]) < 0.0005,
                "die %.3f x %.3f um, frozen at %.3f x %.3f um" % (width, height, *frozen))


def check_tile(checks, design, settings, sizes):
    dbu = design["dbu"]
    die = design["die"]
    row_height = sizes["TAPCELL_ASAP7_75t_R"][1] * dbu
    core_area = sum(width * row_height for _, _, width in design["rows"])
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] * dbu * dbu
                    for c in design["components"].values() if c["master"] in sizes)
    utilization = 100.0 * cell_area / core_area
    checks.item("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
                "%.1f%% of the rows, target %.0f%% within %.0f points" % (utilization, UTILIZATION_PCT, UTILIZATION_TOLERANCE))

    width = (die[2] - die[0]) / dbu
    height = (die[3] - die[1]) / dbu
    checks.item("aspect", abs(height / width - ASPECT) <= ASPECT_TOLERANCE,
                "%.3f x %.3f um, 1:%.2f, target 1:%.1f" % (width, height, height / width, ASPECT))

    check_pin_sides(checks, design, TILE_SIDES)

    # Region members must stand in their region's boxes.
    outside = []
    for group, (members, region) in design["groups"].items():
        boxes = design["regions"].get(region, [])
        for member in members:
            cell = design["components"].get(member)
            if cell and cell["x"] is not None and not any(inside(cell["x"], cell["y"], b) for b in boxes):
                outside.append("%s outside %s" % (member, region))
    blocked = [n for n, c in design["components"].items() if c["x"] is not None and c["master"] in sizes
               and any(inside(c["x"], c["y"], b) for b in design["blockages"])]
    checks.item("keep-outs", not outside and not blocked,
                "; ".join((outside + ["%s in a blockage" % n for n in blocked])[:10])
                or "%d regions hold their cells, no cell in a blockage" % len(design["groups"]))


def check_top(checks, design, settings, sizes, tile_size):
    dbu = design["dbu"]
    tiles = {}
    for index in range(8):
        cell = design["components"].get("u_tile%d" % index)
        if not cell or cell["x"] is None:
            checks.item("tiles", False, "u_tile%d is missing or unplaced" % index)
            return
        tiles[index] = cell

    # DEF orientation N is R0 and S is R180.
    for index, cell in tiles.items():
        expected = "N" if index < 4 else "S"
        status = cell["status"] == "FIXED"
        checks.item("orientation u_tile%d" % index, cell["orient"] == expected and status,
                    "%s %s, expected %s FIXED" % (cell["orient"], cell["status"], expected))

    width, height = (round(v * dbu) for v in tile_size)
    boxes = {i: (c["x"], c["y"], c["x"] + width, c["y"] + height) for i, c in tiles.items()}
    north = [boxes[i] for i in (0, 1, 2, 3)]
    south = [boxes[i] for i in (7, 6, 5, 4)]
    order = all(a[2] <= b[0] for row in (north, south) for a, b in zip(row, row[1:]))
    rows = min(b[1] for b in north) >= max(b[3] for b in south)
    checks.item("tile order", order and rows,
                "tiles 0 to 3 west to east in the north row, 7 to 4 west to east in the south row"
                if order and rows else "tiles out of their rows or columns")
    channels = [(b[0] - a[2]) / dbu for row in (north, south) for a, b in zip(row, row[1:])]
    checks.item("channels", all(0 < c <= CHANNEL_MAX_UM for c in channels),
                "widths %s um, at most %.0f" % (", ".join("%.3f" % c for c in channels), CHANNEL_MAX_UM))

    def top_pin_rules(name, pin, side, expected, misses):
        match = re.match(r"^cpl(\d)_", name)
        if match:
            box = boxes[int(match.group(1))]
            if not box[0] <= pin["x"] <= box[2]:
                misses.append("%s not over u_tile%s" % (name, match.group(1)))
        if name == "clk_core":
            die = design["die"]
            corner = max(pin["x"] - die[0], pin["y"] - die[1]) / dbu
            if corner > CLOCK_CORNER_UM:
                misses.append("clk_core %.1f um from the southwest corner" % corner)
            return side if side in ("west", "south") else "west"
        return expected

    check_pin_sides(checks, design, TOP_SIDES, top_pin_rules)

    halo = float(settings["tile_halo"]) * dbu
    kept_out = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes.values()]
    intruders = []
    for name, cell in design["components"].items():
        if cell["master"] in sizes and cell["x"] is not None:
            w, h = sizes[cell["master"]]
            box = (cell["x"], cell["y"], cell["x"] + w * dbu, cell["y"] + h * dbu)
            if any(overlaps(box, k) for k in kept_out + design["blockages"]):
                intruders.append(name)
    checks.item("keep-outs", not intruders,
                ("cells within a tile halo: " + ", ".join(sorted(intruders)[:10])) if intruders
                else "no cell within %.2f um of a tile" % (halo / dbu))


def check_power_sources(checks, design, path):
    dbu = design["dbu"]
    with open(path, "rb") as file:
        sources = tomllib.load(file)["power"]["sources"]
    astray = []
    for net, points in sorted(sources.items()):
        for layer, x, y in points:
            x, y = round(x * dbu), round(y * dbu)
            if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in design["straps"].get((net, layer), [])):
                astray.append("%s %s %.3f %.3f" % (net, layer, x / dbu, y / dbu))
    count = sum(len(points) for points in sources.values())
    checks.item("power sources", count and not astray,
                ("off their straps: " + ", ".join(astray[:6])) if astray else "%d feed points on their straps" % count)


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("level", choices=["ord_tile", "paonia_ord"])
    parser.add_argument("def_file")
    parser.add_argument("--tile-lef", help="the tile's abstract, for the top")
    parser.add_argument("--power-sources", help="feed points that must stand on the top's M9 straps")
    args = parser.parse_args()

    design = read_def(args.def_file)
    settings = read_settings(args.level)
    sizes = read_sizes(kit_lefs())
    checks = Checks()
    print("%s: %s" % (args.level, args.def_file))
    check_outline(checks, design, args.level)
    if args.level == "ord_tile":
        check_tile(checks, design, settings, sizes)
    else:
        if not args.tile_lef:
            parser.error("the top needs --tile-lef")
        check_top(checks, design, settings, sizes, read_sizes([args.tile_lef])["ord_tile"])
        if args.power_sources:
            check_power_sources(checks, design, args.power_sources)
    check_layers(checks, design, args.level, settings)
    check_scan(checks, design)
    print("%s: %d items failed" % (args.level, checks.failed) if checks.failed else "%s: all items passed" % args.level)
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
