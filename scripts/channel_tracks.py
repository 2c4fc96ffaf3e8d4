"""Track use of the top's horizontal bands (spine, channels, north strip) in a global route."""
import argparse
import collections

PITCH_UM = {"M2": 0.039, "M4": 0.048, "M6": 0.064}


def read_guides(path):
    net = None
    for line in open(path):
        fields = line.split()
        if len(fields) == 1 and fields[0] not in "()":
            net = fields[0]
        elif len(fields) == 5:
            yield net, fields[4], *(int(value) / 1000.0 for value in fields[:4])


def free_bands(blocks, die_height):
    edges = sorted({y for box in blocks for y in (box[1], box[3])} | {0.0, die_height})
    bands = []
    for low, high in zip(edges, edges[1:]):
        middle = (low + high) / 2
        if high - low > 1.0 and not any(box[1] < middle < box[3] for box in blocks):
            bands.append((low, high))
    return bands


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guides", help="route.guide of the global route")
    parser.add_argument("--outlines", required=True, help="lines of 'x0 y0 x1 y1' um, the lanes and macros")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--cuts", nargs="+", type=float, required=True, help="x of the vertical cut lines, um")
    parser.add_argument("--notch", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), default=(0.0, 0.0))
    args = parser.parse_args()

    blocks = [tuple(map(float, line.split())) for line in open(args.outlines) if line.strip()]
    bands = free_bands(blocks, args.die[1])
    crossing = collections.defaultdict(set)
    for net, layer, x0, y0, x1, y1 in read_guides(args.guides):
        if layer not in PITCH_UM:
            continue
        middle = (y0 + y1) / 2
        for band in bands:
            if band[0] <= middle < band[1]:
                for cut in args.cuts:
                    if x0 < cut < x1:
                        crossing[(band, cut, layer)].add(net)

    print(f"{'band (um)':>16} {'cut x':>7} " + " ".join(f"{layer:>15}" for layer in PITCH_UM) + f" {'all':>15}")
    for band in bands:
        for cut in args.cuts:
            if cut < args.notch[0] and band[0] < args.notch[1]:
                continue
            cells = []
            used = tracks = 0
            for layer, pitch in PITCH_UM.items():
                count = int((band[1] - band[0]) / pitch)
                nets = len(crossing[(band, cut, layer)])
                cells.append(f"{nets:>5}/{count:<5}{100.0 * nets / count:>4.0f}%")
                used += nets
                tracks += count
            print(f"{band[0]:7.2f}-{band[1]:<7.2f} {cut:7.1f} " + " ".join(cells)
                  + f" {used:>5}/{tracks:<5}{100.0 * used / tracks:>4.0f}%")


if __name__ == "__main__":
    main()
