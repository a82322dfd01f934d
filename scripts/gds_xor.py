#!/usr/bin/env python3
import argparse
import sys

import klayout.db as kdb

# ASAP7's layers below M1: well to V0 (1 to 18), and the implant and marker layers that cells draw
BELOW_M1 = set(range(1, 19)) | {88, 97, 98, 99, 110}


def load(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_xor: {path} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--a", required=True, help="the first GDS, A0's")
    parser.add_argument("--b", required=True, help="the second GDS, B0's")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    first, first_top = load(args.a)
    second, second_top = load(args.b)
    if first_top.name != second_top.name:
        sys.exit(f"gds_xor: top cells {first_top.name} and {second_top.name} differ")
    if first.dbu != second.dbu:
        sys.exit(f"gds_xor: database units {first.dbu} and {second.dbu} differ")

    layers = set()
    for layout in (first, second):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer in BELOW_M1:
                layers.add((info.layer, info.datatype))
    if not layers:
        sys.exit("gds_xor: no layer below M1 in either file")

    # Both files keep the cells' hierarchy, which the deep regions follow, so that cells placed alike
    # cancel without being flattened.
    store = kdb.DeepShapeStore()
    store.threads = args.threads
    total = 0
    lines = []
    for layer, datatype in sorted(layers):
        regions = []
        for layout, top in ((first, first_top), (second, second_top)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(kdb.Region())
            else:
                regions.append(kdb.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        count = difference.count()
        area = difference.area() * first.dbu * first.dbu
        total += count
        lines.append(f"{layer}/{datatype}: {count} differences, {area:.6f} um2")
        if count:
            for box in list(difference.each())[:5]:
                lines.append(f"  at {box.bbox().to_dtype(first.dbu)}")

    with open(args.report, "w") as report:
        report.write(f"XOR below M1 of {args.a} and {args.b}, top cell {first_top.name}\n")
        report.write("\n".join(lines) + "\n")
        report.write(f"layers {len(layers)}, differences {total}\n")
    print(f"gds_xor: {len(layers)} layers below M1, {total} differences, {args.report}")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
