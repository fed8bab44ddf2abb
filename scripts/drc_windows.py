import argparse
import collections
import concurrent.futures
import glob
import math
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

WINDOW = 10.0        # um, nominal window of the sign-off's sample
SAMPLE_FLOOR = 36    # windows the sign-off checks at least
SIGNOFF_HALO = 0.6   # um, its clips hold every shape that touches the window grown by this
ROUTE_MARGIN = 0.1   # um round a route element's points, for wire width, extension and via enclosure
# A new marker fails unless the start layout breaks the same rule in the same window, or the rule is one
# that the sign-off counted as a stock block's on this layout (its violations.txt). Those are rules that the
# router's own wiring breaks everywhere (via widths, parallel run lengths), and a moved wire takes its
# marker along.
CUT_LAYERS = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85, "V9": 95}
ROUTE_WORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW")


class InputError(Exception):
    pass


def log(text):
    print(text, flush=True)


# DEF ROUTING

def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    units, die, vias, nets = None, None, {}, {}
    section, net, via_text = None, None, ""
    with handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [int(number) for number in re.findall(r"-?\d+", text)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif text.startswith(("VIAS ", "SPECIALNETS ", "NETS ")):
                    section = text.split()[0]
                continue
            if text.startswith("END " + section):
                section = None
            elif section == "VIAS":
                via_text += " " + text
                if text.endswith(";"):
                    name = via_text.split()[1]
                    vias[name] = via_shape(via_text)
                    via_text = ""
            elif text.startswith("- "):
                net = (text.split()[1], section == "SPECIALNETS")
                nets[net] = collections.Counter()
            elif net is not None:
                words = text.rstrip(";").split()
                if words and words[0] == "+":
                    words = words[1:]
                if words and words[0] in ROUTE_WORDS:
                    nets[net][" ".join(words[1:])] += 1
                elif words and words[0] in ("RECT", "POLYGON"):
                    nets[net][" ".join(words)] += 1
    if units is None or die is None or not nets:
        raise InputError(f"{path}: no units, die area or nets, so it is not a routed DEF")
    return units, die, vias, nets


# Half size and cut layer of a via the DEF itself defines
def via_shape(text):
    def numbers(word, count):
        match = re.search(word + r"((?:\s+-?\d+){%d})" % count, text)
        return [int(value) for value in match.group(1).split()] if match else None

    layers = re.search(r"LAYERS\s+\S+\s+(\S+)", text)
    cut = layers.group(1) if layers else None
    size, spacing, rowcol = numbers("CUTSIZE", 2), numbers("CUTSPACING", 2), numbers("ROWCOL", 2)
    enclosure = numbers("ENCLOSURE", 4) or [0, 0, 0, 0]
    if size and spacing and rowcol:
        rows, columns = rowcol
        half_x = (columns * size[0] + (columns - 1) * spacing[0]) / 2 + max(enclosure[0], enclosure[2])
        half_y = (rows * size[1] + (rows - 1) * spacing[1]) / 2 + max(enclosure[1], enclosure[3])
        return (half_x, half_y), cut
    corners = [abs(int(value)) for value in re.findall(r"-?\d+", text.split("RECT", 1)[-1])] if "RECT" in text else []
    return ((max(corners), max(corners)) if corners else (0, 0)), cut


# Bounding box (DEF units) and vias of one route element
def element_geometry(element, units, vias):
    tokens = element.replace("(", " ( ").replace(")", " ) ").split()
    index = 2 if tokens[0] in ("RECT", "POLYGON") else 1
    width = int(tokens[1]) if index == 1 and len(tokens) > 1 and tokens[1].isdigit() else 0
    half = max(width / 2, ROUTE_MARGIN * units)
    xs, ys, placed, position = [], [], [], None
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = position[0] if values[0] == "*" else int(values[0])
            y = position[1] if values[1] == "*" else int(values[1])
            position = (x, y)
            xs += [x - half, x + half]
            ys += [y - half, y + half]
            index = close + 1
        elif token == "RECT":
            close = tokens.index(")", index)
            left, bottom, right, top = (int(value) for value in tokens[index + 2:close])
            xs += [position[0] + left, position[0] + right]
            ys += [position[1] + bottom, position[1] + top]
            index = close + 1
        elif token in ("SHAPE", "MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif token in ("+", "TAPER", "VIRTUAL") or token.isdigit():
            index += 1
        else:
            (half_x, half_y), cut = vias.get(token, ((0, 0), None))
            half_x, half_y = max(half_x, ROUTE_MARGIN * units), max(half_y, ROUTE_MARGIN * units)
            xs += [position[0] - half_x, position[0] + half_x]
            ys += [position[1] - half_y, position[1] + half_y]
            named = re.fullmatch(r"VIA(\d)\d", token)
            placed.append((cut or (f"V{named.group(1)}" if named else None), position[0] / units, position[1] / units))
            index += 1
    box = (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)
    return box, placed


# WINDOW GRID

# The die is cut into equal windows of about 10 um, as many as cover it, from its lower left corner.
def make_grid(die, units):
    x0, y0, x1, y1 = (value / units for value in die)
    columns = math.ceil((x1 - x0) / WINDOW - 1e-9)
    rows = math.ceil((y1 - y0) / WINDOW - 1e-9)
    return {"x0": x0, "y0": y0, "width": (x1 - x0) / columns, "height": (y1 - y0) / rows,
            "columns": columns, "rows": rows, "count": columns * rows}


def window_box(grid, window, grow=0.0):
    row, column = divmod(window, grid["columns"])
    left = grid["x0"] + column * grid["width"]
    bottom = grid["y0"] + row * grid["height"]
    return (left - grow, bottom - grow, left + grid["width"] + grow, bottom + grid["height"] + grow)


def windows_of(grid, box):
    def span(low, high, origin, size, count):
        return range(max(0, int((low - origin) // size)), min(count - 1, int((high - origin) // size)) + 1)

    columns = span(box[0], box[2], grid["x0"], grid["width"], grid["columns"])
    rows = span(box[1], box[3], grid["y0"], grid["height"], grid["rows"])
    return [row * grid["columns"] + column for row in rows for column in columns]


def expected_sample(count):
    return count if count <= SAMPLE_FLOOR else max(SAMPLE_FLOOR, math.ceil(count / 5))


# SIGN-OFF SAMPLE

# Each clip is placed on the grid by its via cuts on V1 and above, which are small and kept whole. Exactly one
# window grown by the sign-off's halo must hold them all, else the clip is not one window of this grid.
def signoff_windows(folder, grid, new_vias):
    clips = sorted(glob.glob(os.path.join(folder, "window*.gds")), key=lambda path: int(re.findall(r"\d+", os.path.basename(path))[0]))
    if not clips:
        raise InputError(f"{folder}: no window*.gds clips")
    checked = {}
    for clip in clips:
        stem = clip[:-len(".gds")]
        name = os.path.basename(clip)
        for path in (stem + ".log", stem + ".log.cmd", stem + ".lyrdb"):
            if not os.path.isfile(path):
                raise InputError(f"{folder}: {name} has no {os.path.basename(path)}")
        with open(stem + ".log") as handle:
            if "DECK FINISHED" not in handle.read():
                raise InputError(f"{folder}: the deck did not finish on {name}")
        with open(stem + ".log.cmd") as handle:
            if not re.search(r"input=\S*/" + re.escape(name) + r"(\s|$)", handle.read()):
                raise InputError(f"{folder}: {os.path.basename(stem)}.log.cmd does not run the deck on {name}")

        layout = db.Layout()
        try:
            layout.read(clip)
        except RuntimeError as error:
            raise InputError(f"{clip}: {error}")
        top = layout.top_cell()
        cuts = {}
        for layer, number in CUT_LAYERS.items():
            index = layout.find_layer(number, 0)
            if index is not None:
                cuts[layer] = db.Region(top.begin_shapes_rec(index))
        boxes = [polygon.bbox().to_dtype(layout.dbu) for region in cuts.values() for polygon in region.each()]
        if not boxes:
            raise InputError(f"{clip}: no via cuts on V1 or above to place it by")
        lefts, rights = [box.left for box in boxes], [box.right for box in boxes]
        bottoms, tops = [box.bottom for box in boxes], [box.top for box in boxes]
        matches = []
        for window in range(grid["count"]):
            x0, y0, x1, y1 = window_box(grid, window, SIGNOFF_HALO + 1e-6)
            if min(rights) >= x0 and max(lefts) <= x1 and min(tops) >= y0 and max(bottoms) <= y1:
                matches.append(window)
        if len(matches) != 1:
            raise InputError(f"{clip}: its cuts fit {len(matches)} windows of the grid, not one")
        window = matches[0]
        if window in checked:
            raise InputError(f"{clip}: window {window} was already checked as {checked[window]}")
        x0, y0, x1, y1 = window_box(grid, window)
        reach = max(x0 - min(rights), max(lefts) - x1, y0 - min(tops), max(bottoms) - y1)

        # Each side of the window, except on the die's edge, must be passed by the cuts
        column, row = window % grid["columns"], window // grid["columns"]
        if not ((column == 0 or min(lefts) < x0) and (row == 0 or min(bottoms) < y0)
                and (column == grid["columns"] - 1 or max(rights) > x1) and (row == grid["rows"] - 1 or max(tops) > y1)):
            raise InputError(f"{clip}: its cuts span ({min(lefts):.3f}, {min(bottoms):.3f}) to ({max(rights):.3f}, {max(tops):.3f}), "
                             f"less than window {window}")

        # The change's own vias must be in the clip, else the sign-off ran on another layout
        found = 0
        for cut, x, y, net in new_vias.get(window, []):
            spot = db.Region(db.DBox(x - 0.001, y - 0.001, x + 0.001, y + 0.001).to_itype(layout.dbu))
            if cut in cuts and not cuts[cut].interacting(spot).is_empty():
                found += 1
            elif x0 - SIGNOFF_HALO <= x <= x1 + SIGNOFF_HALO and y0 - SIGNOFF_HALO <= y <= y1 + SIGNOFF_HALO:
                raise InputError(f"{clip}: no {cut} cut at ({x:.3f}, {y:.3f}) for net {net}, so the sign-off ran on another layout")
        log(f"sign-off clip {name}: window {window} (column {column}, row {row}), "
            f"cuts reach {reach:.3f} um past it, {found} new vias of the change found")
        checked[window] = name

    expected = expected_sample(grid["count"])
    if len(checked) != expected:
        raise InputError(f"{folder}: {len(checked)} windows checked, the sign-off's rule gives {expected} of {grid['count']}")
    return checked


# ROUTER REPORT

def read_router_report(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no router DRC report")
    violations = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            found = re.match(r"violation type:\s*(.*)", text)
            if found:
                violations.append([found.group(1), None])
            elif text and not violations:
                raise InputError(f"{path}: cannot read the line '{text}'")
            else:
                found = re.match(r"bbox = \( ([-\d.]+), ([-\d.]+) \) - \( ([-\d.]+), ([-\d.]+) \)", text)
                if found:
                    violations[-1][1] = tuple(float(value) for value in found.groups())
    return violations


# DECK ON CLIPS

def write_clips(gds, boxes, folder, tag):
    layout = db.Layout()
    try:
        layout.read(gds)
        top = layout.top_cell()
    except RuntimeError as error:
        raise InputError(f"{gds}: {error}")
    name = top.name
    top.name = name + "_whole"
    paths = {}
    for window, box in boxes.items():
        clip = layout.cell(layout.clip(top.cell_index(), db.DBox(*box)))
        layout.flatten(clip.cell_index(), -1, True)
        clip.name = name
        options = db.SaveLayoutOptions()
        options.add_cell(clip.cell_index())
        paths[window] = os.path.join(folder, f"window{window}_{tag}.gds")
        layout.write(paths[window], options)
        layout.delete_cell(clip.cell_index())
    return paths


def run_deck(deck, clip):
    report = clip[:-len(".gds")] + ".lyrdb"
    if os.path.exists(report):
        os.remove(report)
    with open(clip[:-len(".gds")] + ".log", "w") as handle:
        done = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={clip}", "-rd", f"report_file={report}"],
                              stdout=handle, stderr=subprocess.STDOUT)
    return report if done.returncode == 0 and os.path.isfile(report) else None


# The deck names a few rules oddly (an empty name with the rule in the description, or the name run into
# its description), so the rule is taken from the head of whichever text is given.
def rule_name(category):
    text = category.name().strip() or category.description
    rule = text.split(" : ")[0].split()[0]
    half = len(rule) // 2
    return rule[:half] if rule[:half] == rule[half:] else rule


def marker_box(value):
    for test, get in (("is_box", "box"), ("is_polygon", "polygon"), ("is_edge", "edge"),
                      ("is_edge_pair", "edge_pair"), ("is_path", "path")):
        if getattr(value, test)():
            shape = getattr(value, get)()
            return shape if test == "is_box" else shape.bbox()
    return None


# Markers touching the window proper, keyed by rule and shape, and the count of those in the margin alone
def read_markers(path, window):
    database = rdb.ReportDatabase("")
    database.load(path)
    inside = collections.Counter()
    margin = 0
    for item in database.each_item():
        rule = rule_name(database.category_by_id(item.category_id()))
        values = [value for value in item.each_value() if marker_box(value) is not None]
        box = marker_box(values[0]) if values else None
        if box is None or box.touches(window):
            inside[(rule, values[0].to_s() if values else "")] += 1
        else:
            margin += 1
    return inside, margin


# MAIN

def main():
    parser = argparse.ArgumentParser(description="DRC of the windows that hold a metal-only change's wiring")
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--start-gds", required=True)
    parser.add_argument("--def", dest="changed_def", required=True)
    parser.add_argument("--gds", dest="changed_gds", required=True)
    parser.add_argument("--signoff-drc", required=True, help="the sign-off's drc folder of the changed layout")
    parser.add_argument("--router-report", required=True)
    parser.add_argument("--deck", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/drc/asap7.lydrc"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=float, default=1.0, help="um round each window in its clip")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    # KLayout runs in the clips folder, so every path is made absolute first.
    for name in ("start_def", "start_gds", "changed_def", "changed_gds", "signoff_drc", "router_report", "deck", "out"):
        setattr(arguments, name, os.path.abspath(getattr(arguments, name)))
    started = time.time()
    failures = []
    jobs = max(1, min(arguments.jobs, 4))
    clips_folder = os.path.join(arguments.out, "clips")
    os.makedirs(clips_folder, exist_ok=True)
    for path in (arguments.deck, arguments.start_gds, arguments.changed_gds):
        if not os.path.isfile(path):
            raise InputError(f"{path}: no such file")
    violations = read_router_report(arguments.router_report)

    # Changed nets
    units, die, start_vias, start_nets = read_def(arguments.start_def)
    changed_units, changed_die, vias, changed_nets = read_def(arguments.changed_def)
    if (changed_units, changed_die) != (units, die):
        raise InputError("the start and changed DEF differ in units or die area")
    grid = make_grid(die, units)
    log(f"grid: {grid['columns']} x {grid['rows']} = {grid['count']} windows of {grid['width']:.4f} x {grid['height']:.4f} um "
        f"from the die corner ({grid['x0']:g}, {grid['y0']:g})")

    nets = {}
    windows = collections.defaultdict(set)
    new_vias = collections.defaultdict(list)
    for net in sorted(set(start_nets) | set(changed_nets)):
        before = start_nets.get(net, collections.Counter())
        after = changed_nets.get(net, collections.Counter())
        added, removed = after - before, before - after
        if not added and not removed:
            continue
        name = net[0] + (" (special)" if net[1] else "")
        kind = "new" if net not in start_nets else "gone" if net not in changed_nets else "rewired"
        touched = set()
        for elements, via_table, is_added in ((added, vias, True), (removed, start_vias, False)):
            for element in elements:
                box, placed = element_geometry(element, units, via_table)
                for window in windows_of(grid, box):
                    touched.add(window)
                    windows[window].add(name)
                    if is_added:
                        new_vias[window] += [(cut, x, y, name) for cut, x, y in placed if cut]
        nets[name] = (kind, sum(added.values()), sum(removed.values()), sorted(touched))
        log(f"changed net {name}: {kind}, {sum(added.values())} route elements added, {sum(removed.values())} removed, windows {' '.join(map(str, sorted(touched)))}")
    log(f"changed nets: {len(nets)} of {len(changed_nets)}, in {len(windows)} windows ({time.time() - started:.0f} s)")

    # Sign-off sample
    checked = signoff_windows(arguments.signoff_drc, grid, new_vias)
    stock_file = os.path.join(arguments.signoff_drc, "violations.txt")
    if not os.path.isfile(stock_file):
        raise InputError(f"{stock_file}: no such file")
    with open(stock_file) as handle:
        stock_rules = {line.split()[0] for line in handle if line.strip()}
    log(f"sign-off stock rules on this layout: {' '.join(sorted(stock_rules))}")
    log(f"sign-off sample: {len(checked)} of {grid['count']} windows, {sum(window in checked for window in windows)} of the {len(windows)} changed ({time.time() - started:.0f} s)")

    # Router report
    by_type = collections.Counter(kind for kind, box in violations)
    log(f"router report {arguments.router_report}: {len(violations)} violations " + " ".join(f"{kind} {count}" for kind, count in sorted(by_type.items())))
    for kind, box in violations:
        places = windows_of(grid, box) if box else []
        failures.append(f"router violation {kind} at {box} (windows {' '.join(map(str, places)) or 'unknown'})")

    # Deck on the unchecked windows
    unchecked = sorted(window for window in windows if window not in checked)
    boxes = {window: window_box(grid, window, arguments.margin) for window in unchecked}
    results = {}
    if unchecked:
        clips = {"changed": write_clips(arguments.changed_gds, boxes, clips_folder, "changed"),
                 "start": write_clips(arguments.start_gds, boxes, clips_folder, "start")}
        log(f"deck {arguments.deck} on {len(unchecked)} windows, start and changed, {jobs} at a time")
        with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
            runs = {(window, tag): pool.submit(run_deck, arguments.deck, clips[tag][window])
                    for window in unchecked for tag in ("changed", "start")}
        for window in unchecked:
            reports = {tag: runs[(window, tag)].result() for tag in ("changed", "start")}
            if None in reports.values():
                failures.append(f"window {window}: the deck did not run to a report, see {clips_folder}")
                continue
            proper = db.DBox(*window_box(grid, window))
            changed, margin = read_markers(reports["changed"], proper)
            start, _ = read_markers(reports["start"], proper)
            new = changed - start
            start_rules = {rule for rule, shape in start} | stock_rules
            results[window] = (changed, new, margin, start_rules)
            excused = sum(count for (rule, shape), count in new.items() if rule in start_rules)
            log(f"window {window}: {sum(changed.values())} markers in the window, {sum(new.values())} new against the start "
                f"({excused} on rules that the start breaks here or the sign-off counts as stock), {sum((start - changed).values())} gone, {margin} in the margin only")
            for (rule, shape), count in sorted(new.items()):
                if rule in start_rules:
                    log(f"window {window}: new marker on a rule that the start breaks here or the sign-off counts as stock, not failed: {rule} {shape}")
                else:
                    failures.append(f"window {window}: new marker {rule} {shape}")

    # Table
    table = os.path.join(arguments.out, "drc_windows.txt")
    with open(table, "w") as handle:
        handle.write(f"# grid {grid['columns']} x {grid['rows']} windows of {grid['width']:.4f} x {grid['height']:.4f} um from ({grid['x0']:g}, {grid['y0']:g}), "
                     f"window = row * {grid['columns']} + column; clip margin {arguments.margin:g} um\n")
        handle.write("window\tcolumn\trow\tbox_um\tsignoff\tmarkers\tas_start\tnew_start_rule\tnew_other\tmargin_only\tnets\n")
        for window in sorted(windows):
            box = " ".join(f"{value:.3f}" for value in window_box(grid, window))
            if window in checked:
                deck = ["-"] * 5
            elif window in results:
                changed, new, margin, start_rules = results[window]
                own = sum(count for (rule, shape), count in new.items() if rule in start_rules)
                total = sum(changed.values())
                deck = [total, total - sum(new.values()), own, sum(new.values()) - own, margin]
            else:
                deck = ["not run"] * 5
            signoff = f"yes ({checked[window]})" if window in checked else "no"
            handle.write("\t".join(map(str, [window, window % grid["columns"], window // grid["columns"], box, signoff,
                                             *deck, " ".join(sorted(windows[window]))])) + "\n")
        handle.write("\nwindow\trule\tmarkers\tnew\n")
        for window, (changed, new, margin, start_rules) in sorted(results.items()):
            rules = collections.Counter()
            fresh = collections.Counter()
            for (rule, shape), count in changed.items():
                rules[rule] += count
            for (rule, shape), count in new.items():
                fresh[rule] += count
            for rule in sorted(rules):
                handle.write(f"{window}\t{rule}\t{rules[rule]}\t{fresh[rule]}\n")
    log(f"table: {table}")
    excused = sum(count for changed, new, margin, start_rules in results.values() for (rule, shape), count in new.items() if rule in start_rules)

    log(f"run time {time.time() - started:.0f} s")
    for failure in failures:
        log(f"drc windows FAIL: {failure}")
    if failures:
        log(f"drc windows: FAIL, {len(failures)} failures")
        return 1
    log(f"drc windows: PASS, {len(windows)} windows hold changed wiring of {len(nets)} nets: "
        f"{len(windows) - len(unchecked)} in the sign-off's sample, {len(unchecked)} checked here with no new marker "
        f"but {excused} on rules that the start breaks in the same window or the sign-off counts as stock; "
        f"router report clean")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, RuntimeError) as error:
        log(f"drc windows FAIL: {error}")
        log("drc windows: FAIL, an input could not be read")
        sys.exit(2)
