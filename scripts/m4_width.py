# Sign-off's deck runs on windows of the die, and a wire that crosses a window's edge can be left out of the
# window while its via's pad stays, which the deck then marks as a narrow M4 shape. Here M4 is merged over the
# whole layout, and two facing vertical edges of one shape may not lie closer than the kit's 44 nm.
import argparse
import sys

import klayout.db as db

M4 = (40, 0)
MIN_WIDTH_NM = 44


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", help="file for the list of narrow places")
    parser.add_argument("--lone-pad", action="store_true",
                        help="adds a lone 40 by 24 nm M4 pad in the die's middle first, to see the check fail")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL  M4 width: no cell {args.top} in {args.gds}")
        return 1
    layer = layout.find_layer(*M4)
    if layer is None:
        print(f"FAIL  M4 width: no M4 layer {M4} in {args.gds}")
        return 1

    if args.lone_pad:
        middle = top.bbox().center()
        half_x = int(round(0.020 / layout.dbu))
        half_y = int(round(0.012 / layout.dbu))
        top.shapes(layer).insert(db.Box(middle.x - half_x, middle.y - half_y, middle.x + half_x, middle.y + half_y))

    store = db.DeepShapeStore()
    region = db.Region(top.begin_shapes_rec(layer), store)
    shapes = region.count()
    region.merge()
    limit = int(round(MIN_WIDTH_NM / 1000 / layout.dbu))
    pairs = region.width_check(limit, False, db.Metrics.Projection)

    narrow = []
    for pair in pairs.each():
        first, second = pair.first, pair.second
        if first.dx() == 0 and second.dx() == 0:
            narrow.append(pair.bbox().to_dtype(layout.dbu))
    if args.report:
        with open(args.report, "w") as out:
            for box in narrow:
                out.write(f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}\n")

    verdict = "PASS" if shapes > 0 and not narrow else "FAIL"
    print(f"{verdict}  M4 width: {len(narrow)} places under {MIN_WIDTH_NM} nm between vertical edges, "
          f"{shapes} M4 shapes of {args.top} merged")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
