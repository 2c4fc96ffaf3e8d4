# klayout -zz -r scripts/metal_check.py -rd gds=FILE.gds -rd out=FILE.txt [-rd threads=N]
import sys

import pya

# RULES
# The kit's W.1 and S.1 minima. M1 to M3 are measured at any edge length,
# because the kit's deck drops every M1 to M3 gap that touches a wire's end.
# M4 to M7 are measured across the wires' direction, by projection between
# edges of the given angle (0 horizontal, 90 vertical).
RULES = [
    ("M1", 19, 18, "euclidean"),
    ("M2", 20, 18, "euclidean"),
    ("M3", 30, 18, "euclidean"),
    ("M4", 40, 24, 0),
    ("M5", 50, 24, 90),
    ("M6", 60, 32, 0),
    ("M7", 70, 32, 90),
]
PLACES = 20


def stop(error):
    print(f"[ERROR] metal_check: {error}")
    sys.exit(1)


def main():
    try:
        path, report = gds, out  # noqa: F821 (set by klayout -rd)
    except NameError:
        stop("needs -rd gds=FILE -rd out=FILE")
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:  # noqa: BLE001 (klayout raises RuntimeError subclasses)
        stop(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{path} has {len(tops)} top cells")
    top = tops[0]
    store = pya.DeepShapeStore()
    store.threads = int(globals().get("threads", "8"))
    dbu = layout.dbu

    lines = [f"metal_check of {path} (top cell {top.name}, whole die)"]
    total = 0
    drawn = 0
    markers = []
    for name, number, minimum, metric in RULES:
        index = layout.find_layer(number, 0)
        if index is None:
            lines.append(f"{name}  no shapes")
            continue
        # Shapes merge per layer, so a short between two nets is no marker
        # here; the routing and lvs checks count shorts.
        region = pya.Region(top.begin_shapes_rec(index), store)
        drawn += region.count()
        distance = round(minimum / 1000 / dbu)
        if metric == "euclidean":
            width = region.width_check(distance)
            space = region.space_check(distance)
        else:
            projection = pya.Region.Projection
            width = region.width_check(distance, False, projection).with_angle(metric, False)
            space = region.space_check(distance, False, projection).with_angle(metric, False)
        for rule, pairs in (("W.1", width), ("S.1", space)):
            flat = pairs.dup()
            flat.flatten()
            count = flat.count()
            total += count
            boxes = sorted(pair.bbox().to_dtype(dbu) for pair in flat.each())
            places = sorted((round(box.center().x, 3), round(box.center().y, 3)) for box in boxes)
            markers += [f"{name}.{rule} {box.center().x:.3f} {box.center().y:.3f} "
                        f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}" for box in boxes]
            shown = "; ".join(f"{x:.3f}, {y:.3f}" for x, y in places[:PLACES])
            more = f" and {count - PLACES} more" if count > PLACES else ""
            lines.append(f"{name}.{rule}  {count} under {minimum} nm" + (f": {shown}{more}" if count else ""))
    if drawn == 0:
        stop(f"{path} has no shapes on M1 to M7")
    lines.append(f"metal_check: {total} markers")
    lines.append("FAIL" if total else "PASS")
    with open(report, "w") as handle:
        handle.write("\n".join(lines + ["markers: rule, centre x y, box x1 y1 x2 y2 (um)"] + markers) + "\n")
    print("\n".join(lines))
    sys.exit(1 if total else 0)


main()
