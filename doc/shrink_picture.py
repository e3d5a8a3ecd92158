#!/usr/bin/env python3
# Small copy of a layout picture

import argparse
import struct
import sys
import zlib

import numpy as np

SIGNATURE = b"\x89PNG\r\n\x1a\n"


def read_png(path):
    data = open(path, "rb").read()
    if not data.startswith(SIGNATURE):
        sys.exit(f"shrink_picture: {path} is not a PNG file")
    position = len(SIGNATURE)
    # Split the chunks and unpack the image data
    chunks = []
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        chunks.append((kind, data[position + 8:position + 8 + length]))
        position += 12 + length
    header = dict(chunks)[b"IHDR"]
    width, height, depth, colour, _, _, interlace = struct.unpack(">IIBBBBB", header)
    channels = {2: 3, 6: 4}.get(colour)
    if depth != 8 or channels is None or interlace:
        sys.exit(f"shrink_picture: {path} must be 8-bit RGB or RGBA without interlacing")
    raw = zlib.decompress(b"".join(body for kind, body in chunks if kind == b"IDAT"))
    return unfilter(raw, width, height, channels)[:, :, :3]


def unfilter(raw, width, height, channels):
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = bytearray(raw[start + 1:start + 1 + stride])
        if kind == 1:
            for i in range(channels, stride):
                line[i] = (line[i] + line[i - channels]) & 0xFF
        elif kind == 2:
            line = bytearray((a + b) & 0xFF for a, b in zip(line, previous))
        elif kind == 3:
            for i in range(stride):
                left = line[i - channels] if i >= channels else 0
                line[i] = (line[i] + ((left + previous[i]) >> 1)) & 0xFF
        elif kind == 4:
            for i in range(stride):
                left = line[i - channels] if i >= channels else 0
                corner = previous[i - channels] if i >= channels else 0
                estimate = left + previous[i] - corner
                to_left, to_up, to_corner = abs(estimate - left), abs(estimate - previous[i]), abs(estimate - corner)
                if to_left <= to_up and to_left <= to_corner:
                    predictor = left
                elif to_up <= to_corner:
                    predictor = previous[i]
                else:
                    predictor = corner
                line[i] = (line[i] + predictor) & 0xFF
        rows.append(line)
        previous = line
    return np.frombuffer(b"".join(rows), dtype=np.uint8).reshape(height, width, channels)


def area_weights(source, target):
    """Matrix that averages source pixels into target pixels by overlap."""
    weights = np.zeros((target, source))
    scale = source / target
    for out in range(target):
        low, high = out * scale, (out + 1) * scale
        for pixel in range(int(low), min(int(np.ceil(high)), source)):
            weights[out, pixel] = min(high, pixel + 1) - max(low, pixel)
    return weights / weights.sum(axis=1, keepdims=True)


def quantize(image, colours, spread):
    pixels = image.reshape(-1, 3).astype(np.int32)
    bins = (pixels >> 3) @ np.array([1024, 32, 1])
    counts = np.bincount(bins, minlength=32768)
    order = [index for index in np.argsort(counts)[::-1] if counts[index]]
    candidates = np.stack([(np.array(order) >> 10) & 31, (np.array(order) >> 5) & 31, np.array(order) & 31],
                          axis=1) * 8 + 4

    # Take the commonest colours, skipping near copies of one already taken, so that small areas keep their hue
    chosen = [candidates[0]]
    for candidate in candidates[1:]:
        if len(chosen) == colours:
            break
        if min(((candidate - taken) ** 2).sum() for taken in chosen) > spread ** 2:
            chosen.append(candidate)
    palette = np.array(chosen)
    indices = np.empty(len(pixels), dtype=np.uint8)
    for start in range(0, len(pixels), 65536):
        block = pixels[start:start + 65536]
        distance = ((block[:, None, :] - palette[None, :, :]) ** 2).sum(axis=2)
        indices[start:start + 65536] = distance.argmin(axis=1)
    return palette.astype(np.uint8), indices.reshape(image.shape[:2])


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


def write_png(path, palette, indices, comment):
    height, width = indices.shape
    rows = b"".join(b"\x00" + indices[row].tobytes() for row in range(height))
    with open(path, "wb") as handle:
        handle.write(SIGNATURE)
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", palette.tobytes()))
        handle.write(chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1")))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Write a smaller, indexed copy of a PNG picture.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--colours", type=int, default=128)
    parser.add_argument("--spread", type=int, default=24, help="least distance between two palette colours")
    args = parser.parse_args()

    # Scale by area, then map to a small palette
    image = read_png(args.source).astype(np.float64)
    height, width = image.shape[:2]
    new_width = min(args.width, width)
    new_height = round(height * new_width / width)
    print(f"Scaling {args.source} from {width} x {height} to {new_width} x {new_height}")

    columns = area_weights(width, new_width)
    rows = area_weights(height, new_height)
    small = np.stack([rows @ image[:, :, channel] @ columns.T for channel in range(3)], axis=2)
    palette, indices = quantize(np.clip(np.rint(small), 0, 255).astype(np.uint8), args.colours, args.spread)

    write_png(args.target, palette, indices, f"Reduced by doc/shrink_picture.py from {args.source}")
    print(f"Wrote {args.target} with {len(palette)} colours")
    return 0


if __name__ == "__main__":
    sys.exit(main())
