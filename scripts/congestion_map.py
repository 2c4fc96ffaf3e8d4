"""Congestion map of a global route: overflow summed per 2 um bin, as a PNG."""
import argparse
import re
import struct
import zlib

import numpy as np


def read_boxes(path):
    entry = re.compile(
        r"violation type: (\w+) congestion\n\s+srcs: .*\n\s+comment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n"
        r"\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    text = open(path).read()
    boxes = [(int(m[3]), *map(float, m[4:8])) for m in entry.findall(text)]
    if not boxes:
        raise SystemExit(f"congestion_map: no overflow entries read from {path}")
    return boxes


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))
    chunk = lambda kind, data: (struct.pack(">I", len(data)) + kind + data
                                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="global_route -congestion_report_file output")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--outlines", help="file of 'x0 y0 x1 y1' lines, um, drawn in grey")
    parser.add_argument("--bin", type=float, default=2.0)
    parser.add_argument("--scale", type=int, default=3)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    columns = int(np.ceil(args.die[0] / args.bin))
    rows = int(np.ceil(args.die[1] / args.bin))
    overflow = np.zeros((rows, columns))
    for count, x0, y0, x1, y1 in read_boxes(args.report):
        x = min(int((x0 + x1) / 2 / args.bin), columns - 1)
        y = min(int((y0 + y1) / 2 / args.bin), rows - 1)
        overflow[y, x] += count

    # White where nothing overflows, then yellow to red by the log of the sum.
    level = np.log1p(overflow) / max(np.log1p(overflow.max()), 1e-9)
    image = np.full((rows, columns, 3), 255, dtype=np.uint8)
    hot = overflow > 0
    image[hot, 0] = 255
    image[hot, 1] = (230 * (1 - level[hot])).astype(np.uint8)
    image[hot, 2] = 0

    if args.outlines:
        for line in open(args.outlines):
            if not line.strip():
                continue
            x0, y0, x1, y1 = (float(v) / args.bin for v in line.split())
            xa, xb = int(x0), min(int(x1), columns - 1)
            ya, yb = int(y0), min(int(y1), rows - 1)
            for y in (ya, yb):
                image[y, xa:xb + 1] = np.where(hot[y, xa:xb + 1, None], image[y, xa:xb + 1], 120)
            for x in (xa, xb):
                image[ya:yb + 1, x] = np.where(hot[ya:yb + 1, x, None], image[ya:yb + 1, x], 120)

    image = np.flipud(image).repeat(args.scale, axis=0).repeat(args.scale, axis=1)
    write_png(args.out, image)
    print(f"congestion_map: {args.out}, {int(overflow.sum())} overflow in {int(hot.sum())} bins "
          f"of {args.bin} um, worst bin {int(overflow.max())}")


if __name__ == "__main__":
    main()
