import argparse
import hashlib
import sys

import klayout.db as db

# LAYERS
# GDS layer numbers of the metal masks that a metal-only change may redraw: V1 and M2 to M9 with their vias.
# Every other layer (wells, fins, gates, active, selects, threshold implants, LIG, LISD, V0 and M1) is the
# base, and its merged shapes must be the same in both layouts.
METAL_LAYERS = {21, 20, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}
TEXT_DATATYPES = {2, 3}


def load(path):
    layout = db.Layout()
    layout.read(path)
    if layout.top_cell() is None:
        sys.exit(f"FAIL {path}: no top cell")
    return layout


# Digest of the base layers as drawn: every cell's own shapes on those layers and every placement of a
# cell, in a fixed order. Equal digests mean equal masks. It is taken from the hierarchy, which the flow
# writes the same way each time, so that a rebuilt base can be held to a release's record in seconds.
def base_digest(layout):
    digest = hashlib.sha256()
    shapes = 0
    base = [index for index in layout.layer_indexes()
            if layout.get_info(index).layer not in METAL_LAYERS and layout.get_info(index).datatype not in TEXT_DATATYPES]
    base.sort(key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype))
    top = layout.top_cell()
    cells = sorted((layout.cell(index) for index in top.called_cells()), key=lambda cell: cell.name) + [top]
    for cell in cells:
        digest.update(f"cell {cell.name}\n".encode())
        for index in base:
            own = sorted(str(shape.polygon) for shape in cell.shapes(index).each() if shape.polygon is not None)
            shapes += len(own)
            info = layout.get_info(index)
            digest.update(f"layer {info.layer}/{info.datatype} {len(own)}\n".encode())
            digest.update("\n".join(own).encode())
        placed = sorted(f"{layout.cell(instance.cell_index).name} {instance.cplx_trans} {instance.na} {instance.nb}"
                        for instance in cell.each_inst())
        digest.update("\n".join(placed).encode())
    return digest.hexdigest(), len(cells), shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_gds")
    parser.add_argument("changed_gds", nargs="?")
    parser.add_argument("--record", help="the base's digest as a release recorded it: the start must match it")
    parser.add_argument("--write-record", help="write the start's digest to this file and stop")
    args = parser.parse_args()

    start = load(args.start_gds)
    if args.write_record or args.record:
        value, cells, shapes = base_digest(start)
        print(f"base digest of {args.start_gds}: {value} ({cells} cells, {shapes} base shapes)")
        if args.write_record:
            with open(args.write_record, "w") as handle:
                handle.write(f"{value} {cells} {shapes}\n")
            return
        with open(args.record) as handle:
            recorded = " ".join(line for line in handle if not line.startswith("#")).split()
        if recorded[:1] != [value]:
            sys.exit(f"FAIL the start's base layers differ from the record {args.record} ({' '.join(recorded)})")
        print(f"base digest equals the record {args.record}")
    if not args.changed_gds:
        sys.exit("FAIL no changed GDS to compare")

    changed = load(args.changed_gds)
    changed = load(args.changed_gds)
    if abs(start.dbu - changed.dbu) > 1e-12:
        sys.exit(f"FAIL database units differ: {start.dbu} and {changed.dbu}")

    found = set()
    for layout in (start, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer not in METAL_LAYERS and info.datatype not in TEXT_DATATYPES:
                found.add((info.layer, info.datatype))
    if not found:
        sys.exit("FAIL no base layer in either layout")

    store = db.DeepShapeStore()
    differences = 0
    for layer, datatype in sorted(found):
        regions = []
        for layout in (start, changed):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        xor = (regions[0] ^ regions[1]).merged()
        count = xor.count()
        area = xor.area() * start.dbu * start.dbu
        print(f"layer {layer}/{datatype}: {regions[0].count()} / {regions[1].count()} shapes, "
              f"{count} differ ({area:.6f} um2)")
        if count:
            differences += 1
            for polygon in list(xor.each())[:5]:
                box = polygon.bbox()
                print(f"FAIL layer {layer}/{datatype} differs at {box.left * start.dbu:.3f} {box.bottom * start.dbu:.3f} "
                      f"to {box.right * start.dbu:.3f} {box.top * start.dbu:.3f}")
    # The metal and via masks that the change redrew, for its release notes
    for layer in sorted(METAL_LAYERS):
        regions = []
        for layout in (start, changed):
            index = layout.find_layer(layer, 0)
            regions.append(db.Region() if index is None else db.Region(layout.top_cell().begin_shapes_rec(index), store))
        xor = (regions[0] ^ regions[1]).merged()
        print(f"metal layer {layer}/0: {xor.count()} regions differ ({xor.area() * start.dbu * start.dbu:.4f} um2)")

    if differences:
        print(f"BASE MASKS FAIL: {differences} of {len(found)} base layers differ")
        sys.exit(1)
    print(f"BASE MASKS PASS: {len(found)} base layers equal")


if __name__ == "__main__":
    main()
