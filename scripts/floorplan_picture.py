"""Floorplan picture of a placed or routed DEF.

usage: floorplan_picture.py DEF PNG [--width PIXELS] [--clock PNG]

Run with a Python that has the klayout module. Cells are drawn by unit, macros
outlined, the capture flops marked, pins drawn on their edges and the M8/M9
straps left faint. With --clock, a second picture shows the clock tree buffers
and the nets from each buffer to its sinks.
"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

PLATFORM = Path("/opt/orfs/flow/platforms/asap7/lef")
MACRO_MASTERS = ("fakeregfile_32x46", "fakeregfile_64x64", "fakeregfile_128x64")

# UNITS AND COLOURS
UNITS = [
    ("u_resampler_a", "#4f81bd", "resampler A"),
    ("u_resampler_b", "#9bbb59", "resampler B"),
    ("u_xover_a", "#8064a2", "crossover A"),
    ("u_xover_b", "#4bacc6", "crossover B"),
    ("u_mix", "#f79646", "mixer"),
    ("u_merge", "#c0504d", "merge"),
    ("u_delay_", "#d99694", "delay lines"),
    ("u_rx_", "#948a54", "receivers"),
    ("u_ebuf_", "#948a54", None),
    ("u_cfg_cross", "#77933c", "configuration crossing"),
    ("u_ring", "#31859b", "register ring"),
    ("u_snapshot", "#31859b", None),
    ("u_timebase", "#e46c0a", "timebase"),
]
OTHER_COLOUR = "#a6a6a6"
CLOCK_COLOUR = "#000000"
CAPTURE_COLOUR = "#ff0000"
MACRO_COLOUR = "#404040"
STRAP_COLOUR = "#c8c8c8"
MARK_COLOURS = ["#ff00ff", "#00d000", "#ffd700", "#00bfff", "#9400d3"]
PIN_GROUPS = [
    (r"^adc_a_|^fclk_a$", "#4f81bd", "band A bus"),
    (r"^adc_b_|^fclk_b$", "#9bbb59", "band B bus"),
    (r"^out_", "#c0504d", "output stream"),
    (r"^ring_|^cfg_", "#31859b", "register ring"),
    (r"^scan_|^test_mode$", "#7f7f7f", "scan"),
    (r".", "#000000", "clocks, resets, sync"),
]
SKIPPED_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def read_def(path):
    """Components, pins, die area and M8/M9 special wires; coordinates in DEF units."""
    design = {"components": [], "pins": [], "straps": [], "nets": {}}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                design["die"] = numbers[:4]
            elif re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS) ", stripped):
                section = stripped.split()[0]
                statement = ""
            elif stripped.startswith("END "):
                section = None
            elif section:
                statement += " " + stripped
                if stripped.endswith(";"):
                    parse_statement(design, section, statement)
                    statement = ""
    return design


def parse_statement(design, section, statement):
    words = statement.split()
    if section == "COMPONENTS":
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if match:
            design["components"].append((words[1], words[2], int(match.group(1)), int(match.group(2)), match.group(3)))
    elif section == "PINS":
        match = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if match and "USE POWER" not in statement and "USE GROUND" not in statement:
            design["pins"].append((words[1], int(match.group(6)), int(match.group(7))))
            design.setdefault("pin_positions", {})[words[1]] = (int(match.group(6)), int(match.group(7)))
    elif section == "SPECIALNETS":
        for match in re.finditer(r"(M8|M9) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", statement):
            layer, width, x0, y0, x1, y1 = match.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            design["straps"].append((layer, int(width), int(x0), int(y0), int(x1), int(y1)))
    elif section == "NETS" and "USE CLOCK" in statement:
        pins = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        design["nets"][words[1]] = [(instance, pin) for instance, pin in pins]


def colour_of(name, master):
    if re.match(r"u_rx_[ab]\.cap_", name):
        return "capture"
    if master.startswith("BUF") and ("clkbuf" in name or "clkload" in name or name.startswith("clk")):
        return "clock"
    for prefix, _, _ in UNITS:
        if name.startswith(prefix):
            return prefix
    return "other"


def build_view(layout, layers, width, height, box):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "4")
    view.set_config("text-color", "#000000")
    view.set_config("text-lazy-rendering", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for layer_index, style in layers:
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layer_index).layer}/{layout.get_info(layer_index).datatype}@{index + 1}"
        props.fill_color = int(style["colour"][1:], 16)
        props.frame_color = int(style.get("frame", style["colour"])[1:], 16)
        props.dither_pattern = style.get("dither", 0)
        props.width = style.get("width", 1)
        props.transparent = style.get("transparent", False)
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(box)
    return view


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--clock")
    parser.add_argument("--mark", action="append", default=[],
                        help="regular expression of instance names to ring, with a legend label after '='; may repeat")
    args = parser.parse_args()

    lefs = list(PLATFORM.glob("asap7sc7p5t_28_*_1x_220121a.lef")) + [PLATFORM / f"{m}.lef" for m in MACRO_MASTERS]
    sizes = lef_sizes(lefs)
    design = read_def(args.def_file)
    if "die" not in design or not design["components"]:
        sys.exit(f"floorplan picture: no die area or components in {args.def_file}")
    dbu = design["dbu"]

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("picture")
    layer_number = iter(range(1, 200))

    def new_layer():
        return layout.layer(next(layer_number), 0)

    die_layer = new_layer()
    strap_layer = new_layer()
    cell_layers = {prefix: new_layer() for prefix, _, _ in UNITS}
    other_layer = new_layer()
    clock_layer = new_layer()
    capture_layer = new_layer()
    macro_layer = new_layer()
    text_layer = new_layer()
    pin_layers = [new_layer() for _ in PIN_GROUPS]
    wire_layer = new_layer()
    marks = []
    for number, mark_text in enumerate(args.mark):
        pattern, label = (mark_text.split("=", 1) + [""])[:2]
        marks.append({"pattern": pattern, "label": label, "layer": new_layer(),
                      "colour": MARK_COLOURS[number % len(MARK_COLOURS)], "boxes": []})

    x0, y0, x1, y1 = design["die"]
    top.shapes(die_layer).insert(db.Box(x0, y0, x1, y1))

    # STRAPS
    for layer, width, sx0, sy0, sx1, sy1 in design["straps"]:
        half = width // 2
        top.shapes(strap_layer).insert(db.Box(min(sx0, sx1) - half, min(sy0, sy1) - half, max(sx0, sx1) + half, max(sy0, sy1) + half))

    # CELLS
    positions = {}
    counts = {}
    for name, master, x, y, orient in design["components"]:
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = db.Box(x, y, x + int(round(w * dbu)), y + int(round(h * dbu)))
        positions[name] = box.center()
        if master in MACRO_MASTERS:
            top.shapes(macro_layer).insert(box)
            top.shapes(text_layer).insert(db.Text(name.split(".")[0].replace("u_", ""), db.Trans(box.center())))
            continue
        if SKIPPED_MASTERS.match(master):
            continue
        kind = colour_of(name, master)
        counts[kind] = counts.get(kind, 0) + 1
        for mark in marks:
            if re.search(mark["pattern"], name.replace("\\", "")):
                mark["boxes"].append(box)
        if kind == "capture":
            top.shapes(capture_layer).insert(box)
        elif kind == "clock":
            top.shapes(clock_layer).insert(box)
        elif kind == "other":
            top.shapes(other_layer).insert(box)
        else:
            top.shapes(cell_layers[kind]).insert(box)

    # MARKS
    # Marked cells get a ring 1.5 um outside their outline, since a single gate is below a pixel. Cells that
    # stand together, such as a spare island, share one ring.
    for mark in marks:
        if not mark["boxes"]:
            sys.exit(f"floorplan picture: no instance matches {mark['pattern']}")
        outer = db.Region([box.enlarged(int(1.5 * dbu)) for box in mark["boxes"]]).merged()
        inner = db.Region([box.enlarged(int(1.0 * dbu)) for box in mark["boxes"]]).merged()
        top.shapes(mark["layer"]).insert(outer - inner)

    # PINS
    # Pins are a few tens of nm wide: each is drawn as a mark 1.5 um deep in the die margin.
    mark = int(1.5 * dbu)
    half = int(0.6 * dbu)
    for name, x, y in design["pins"]:
        group = next(i for i, (pattern, _, _) in enumerate(PIN_GROUPS) if re.search(pattern, name))
        edge = min((x - x0, "west"), (x1 - x, "east"), (y - y0, "south"), (y1 - y, "north"))[1]
        if edge == "west":
            box = db.Box(x0, y - half, x0 + mark, y + half)
        elif edge == "east":
            box = db.Box(x1 - mark, y - half, x1, y + half)
        elif edge == "south":
            box = db.Box(x - half, y0, x + half, y0 + mark)
        else:
            box = db.Box(x - half, y1 - mark, x + half, y1)
        top.shapes(pin_layers[group]).insert(box)

    # LEGEND
    # Swatches to the east of the die.
    legend = [(cell_layers[prefix], colour, label) for prefix, colour, label in UNITS if label]
    legend += [(other_layer, OTHER_COLOUR, "repair and port buffers"), (capture_layer, CAPTURE_COLOUR, "capture flops"),
               (clock_layer, CLOCK_COLOUR, "clock buffers"), (macro_layer, MACRO_COLOUR, "register files"),
               (strap_layer, STRAP_COLOUR, "M8/M9 supply straps")]
    legend += [(pin_layers[i], colour, f"pins: {label}") for i, (_, colour, label) in enumerate(PIN_GROUPS)]
    legend += [(mark["layer"], mark["colour"], mark["label"] or mark["pattern"]) for mark in marks]
    step = min(int(5.5 * dbu), (y1 - y0) // len(legend))
    lx = x1 + int(6 * dbu)
    ly = y1 - step
    for layer, _, label in legend:
        top.shapes(layer).insert(db.Box(lx, ly, lx + int(4 * dbu), ly + int(4 * dbu)))
        top.shapes(text_layer).insert(db.Text(label, db.Trans(db.Point(lx + int(6 * dbu), ly + int(2 * dbu)))))
        ly -= step

    styles = [(die_layer, {"colour": "#000000", "dither": 1, "width": 2}),
              (strap_layer, {"colour": STRAP_COLOUR, "dither": 5, "transparent": True})]
    styles += [(cell_layers[prefix], {"colour": colour, "dither": 0}) for prefix, colour, _ in UNITS]
    styles += [(other_layer, {"colour": OTHER_COLOUR, "dither": 0}),
               (capture_layer, {"colour": CAPTURE_COLOUR, "dither": 0}),
               (clock_layer, {"colour": CLOCK_COLOUR, "dither": 0}),
               (macro_layer, {"colour": "#ffffff", "frame": MACRO_COLOUR, "dither": 0, "width": 3}),
               (text_layer, {"colour": "#000000"})]
    styles += [(pin_layers[i], {"colour": colour, "dither": 0}) for i, (_, colour, _) in enumerate(PIN_GROUPS)]
    styles += [(mark["layer"], {"colour": mark["colour"], "dither": 0}) for mark in marks]

    margin = int(3 * dbu)
    box = db.DBox(-3.0, -3.0, (x1 + 70 * dbu) / dbu, (y1 + margin) / dbu)
    height = int(args.width * box.height() / box.width())
    view = build_view(layout, styles, args.width, height, box)
    view.save_image(args.png, args.width, height)
    print(f"floorplan picture: {args.png}, {len(design['components'])} components, " +
          ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))

    # CLOCK TREE
    if args.clock:
        clock = db.Layout()
        clock.dbu = layout.dbu
        clock_top = clock.create_cell("clock")
        die_copy = clock.layer(1, 0)
        macro_copy = clock.layer(2, 0)
        wires = clock.layer(3, 0)
        buffers = clock.layer(4, 0)
        clock_top.shapes(die_copy).insert(db.Box(x0, y0, x1, y1))
        for shape in top.shapes(macro_layer).each():
            clock_top.shapes(macro_copy).insert(shape.box)
        nets = 0
        for name, pins in design["nets"].items():
            drivers = [positions.get(instance) or db.Point(*design["pin_positions"].get(pin, (0, 0)))
                       for instance, pin in pins if pin == "Y" or instance == "PIN"]
            loads = [positions[instance] for instance, pin in pins if pin != "Y" and instance in positions]
            if not drivers or not loads:
                continue
            nets += 1
            for end in loads:
                clock_top.shapes(wires).insert(db.Edge(drivers[0], end))
        for shape in top.shapes(clock_layer).each():
            clock_top.shapes(buffers).insert(shape.box.enlarged(int(0.5 * dbu)))
        clock_styles = [(die_copy, {"colour": "#000000", "dither": 1, "width": 2}),
                        (macro_copy, {"colour": "#ffffff", "frame": MACRO_COLOUR, "dither": 0, "width": 2}),
                        (wires, {"colour": "#4f81bd", "dither": 1}),
                        (buffers, {"colour": "#c0504d", "dither": 0})]
        box = db.DBox(-3.0, -3.0, (x1 + margin) / dbu, (y1 + margin) / dbu)
        height = int(args.width * box.height() / box.width())
        view = build_view(clock, clock_styles, args.width, height, box)
        view.save_image(args.clock, args.width, height)
        print(f"clock picture: {args.clock}, {nets} clock nets")


if __name__ == "__main__":
    main()
