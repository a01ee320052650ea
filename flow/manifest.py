#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
import tomllib
from pathlib import Path

CORNERS = ("SS", "TT", "FF")


class ViewError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# LIBERTY
class Group:
    def __init__(self, kind, name, parent):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []
        self.parent = parent


def statements(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    start = 0
    quoted = False
    for index, char in enumerate(text):
        if char == '"':
            quoted = not quoted
        elif not quoted and char in "{};":
            yield text[start:index].strip(), char
            start = index + 1
    if text[start:].strip():
        raise ViewError(f"{path}: text after the last statement: '{text[start:].strip()[:60]}'")


def read_liberty(path):
    root = Group("root", "", None)
    group = root
    for body, end in statements(path):
        if end == "{":
            match = re.fullmatch(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)", body)
            if not match:
                raise ViewError(f"{path}: unparsed group '{body[:60]}'")
            child = Group(match.group(1), match.group(2), group)
            group.children.append(child)
            group = child
        elif end == "}":
            if body:
                raise ViewError(f"{path}: unparsed statement '{body[:60]}'")
            if group.parent is None:
                raise ViewError(f"{path}: a brace closes no group")
            group = group.parent
        elif body:
            match = re.fullmatch(r"(\w+)\s*:\s*(.*)", body, flags=re.S) or \
                re.fullmatch(r"(\w+)\s*\((.*)\)", body, flags=re.S)
            if not match:
                raise ViewError(f"{path}: unparsed statement '{body[:60]}'")
            group.attributes.setdefault(match.group(1), []).append(match.group(2).strip().strip('"'))
    if group is not root:
        raise ViewError(f"{path}: the file ends inside {group.kind} {group.name}")
    return root


def walk(group, kind):
    for child in group.children:
        if child.kind == kind:
            yield child
        yield from walk(child, kind)


def table_mean(group):
    numbers = [float(value) for text in group.attributes.get("values", [])
               for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]
    if not numbers:
        raise ViewError(f"table {group.kind} has no values")
    return sum(numbers) / len(numbers)


def timing_view(path, level):
    """Pins, clock pins and the late clock-to-output arcs of one timing view."""
    library = read_liberty(path)
    cells = list(walk(library, "cell"))
    if len(cells) != 1 or cells[0].name != level:
        raise ViewError(f"{path}: one cell {level} expected, found {[cell.name for cell in cells]}")
    pins = {}
    for pin in walk(cells[0], "pin"):
        pins[pin.name] = pin
    clocks = {name for name, pin in pins.items() if pin.attributes.get("clock") == ["true"]}
    arcs = {}
    for name, pin in pins.items():
        if pin.attributes.get("direction") != ["output"]:
            continue
        for timing in pin.children:
            if timing.kind != "timing" or timing.attributes.get("timing_type") != ["rising_edge"]:
                continue
            # The early arc of a pair carries an sdf_cond.
            if "sdf_cond" in timing.attributes:
                continue
            related = timing.attributes.get("related_pin", [""])[0]
            rises = [table_mean(table) for table in timing.children if table.kind == "cell_rise"]
            if related in clocks and rises:
                worst = max(rises)
                arcs[(name, related)] = max(worst, arcs.get((name, related), worst))
    return set(pins), clocks, arcs


def lef_pins(path, level):
    pins = set()
    macro = None
    use = {}
    current = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["PIN"] and macro == level:
            current = words[1]
            pins.add(current)
        elif words[:1] == ["USE"] and current:
            use[current] = words[1]
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == current:
            current = None
    if not pins:
        raise ViewError(f"{path}: no pins of macro {level}")
    return {pin for pin in pins if use.get(pin) not in ("POWER", "GROUND")}


def check_timing_views(level, views, folder, problems):
    libs = {scope: folder / file for file, (_, _, scope) in views.items() if file.endswith(".lib")}
    lefs = [folder / file for file in views if file.endswith(".lef")]
    found = {}
    for corner in CORNERS:
        if corner not in libs:
            raise ViewError(f"no timing view of {level} at {corner}")
        found[corner] = timing_view(libs[corner], level)
    pins, clocks, _ = found["SS"]
    if lefs:
        abstract = lef_pins(lefs[0], level)
        if abstract != pins:
            problems.append(f"{lefs[0].name} and {libs['SS'].name} differ in pins: "
                            f"{sorted(abstract ^ pins)[:6]}")
    for corner in CORNERS:
        corner_pins, _, arcs = found[corner]
        if corner_pins != pins:
            problems.append(f"{libs[corner].name} has other pins than the SS view: {sorted(corner_pins ^ pins)[:6]}")
        for clock in sorted(clocks):
            if not any(related == clock for _, related in arcs):
                problems.append(f"{libs[corner].name}: no clock-to-output arc from {clock}")

    # With several corners loaded in one session, the fast view takes the slow corner's delays.
    print(f"{'clock to output (ps, mean of late rise)':<44} " + " ".join(f"{corner:>8}" for corner in CORNERS))
    for clock in sorted(clocks):
        keys = [key for key in found["SS"][2] if key[1] == clock]
        means = []
        for corner in CORNERS:
            values = [found[corner][2][key] for key in keys if key in found[corner][2]]
            means.append(sum(values) / len(values) if values else float("nan"))
        print(f"  {clock + ', ' + str(len(keys)) + ' outputs':<42} " + " ".join(f"{mean:>8.1f}" for mean in means))
        for corner, mean in zip(CORNERS, means):
            print(f"FIGURE {level}_{clock}_clock_to_output_{corner}_ps {mean:.1f}")
        slower = 0
        for key in keys:
            ss, tt, ff = (found[corner][2].get(key) for corner in CORNERS)
            if None in (tt, ff) or not ff < tt < ss:
                slower += 1
                if slower <= 3:
                    delays = ", ".join(f"{corner} " + ("none" if delay is None else f"{delay:.1f}")
                                       for corner, delay in zip(CORNERS, (ss, tt, ff)))
                    problems.append(f"{key[0]} from {clock}: clock to output {delays} ps is not faster "
                                    "at each faster corner")
        if slower > 3:
            problems.append(f"{slower - 3} more outputs of {clock} are not faster at each faster corner")


# MANIFEST
def check_source(file, path, digest, source, scope, modes, problems):
    if source == "-":
        return
    if not Path(source).is_file():
        raise ViewError(f"{file}: its source {source} is missing")
    if sha256(source) != digest:
        problems.append(f"{file} differs from its source {source}")
    if path.suffix == ".sdc":
        if scope not in modes:
            problems.append(f"{file}: sign-off has no mode {scope}")
        elif source not in modes[scope]:
            problems.append(f"{file}: sign-off reads {', '.join(modes[scope])} for mode {scope}, not {source}")


def main():
    parser = argparse.ArgumentParser(description="Check a level's hand-off views and write their manifest")
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", required=True, help="the views' folder")
    parser.add_argument("--signoff", required=True, help="the level's sign-off configuration, for its modes")
    parser.add_argument("--out", help="the manifest, written only when every view passes")
    parser.add_argument("--view", nargs=4, action="append", default=[], metavar=("FILE", "STAGE", "SOURCE", "SCOPE"),
                        help="a file of the folder, the stage that made it, the file it copies or -, "
                             "and its corner, mode or 'all'")
    args = parser.parse_args()

    # A manifest left from an earlier run must not outlive a failed one.
    if args.out:
        Path(args.out).unlink(missing_ok=True)
    folder = Path(args.folder)
    views = {file: (stage, source, scope) for file, stage, source, scope in args.view}
    print(f"Hand-off views of {args.level} in {folder}")
    problems = []
    rows = []
    try:
        if not views:
            raise ViewError("no view is listed")
        config = tomllib.loads(Path(args.signoff).read_text())
        modes = {mode["name"]: mode.get("sdc", []) for mode in config.get("mode", [])}
        for file, (stage, source, scope) in views.items():
            path = folder / file
            if not path.is_file() or path.stat().st_size == 0:
                raise ViewError(f"{path} is missing or empty")
            digest = sha256(path)
            check_source(file, path, digest, source, scope, modes, problems)
            rows.append((file, digest, path.stat().st_size, stage, source, scope))
        if any(file.endswith(".lib") for file in views):
            check_timing_views(args.level, views, folder, problems)
    except (OSError, ViewError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL: {error}")
        return 2

    print(f"FIGURE views_{args.level}_files {len(rows)}")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"FAIL: {len(problems)} problems in the views of {args.level}")
        return 1

    if args.out:
        lines = ["file\tsha256\tbytes\tstage\tcopy_of\tcorner_or_mode"]
        lines += ["\t".join(str(field) for field in row) for row in sorted(rows)]
        Path(args.out).write_text("\n".join(lines) + "\n")
        print(f"wrote {args.out}")
    print(f"PASS: {len(rows)} views of {args.level}, each copy equal to its source")
    return 0


if __name__ == "__main__":
    sys.exit(main())
