# Palette copy of a layout picture

import argparse
import struct
import sys
import zlib

import klayout.lay as lay
import numpy as np

# Six levels a channel, 216 colours
LEVELS = 6


def read_rgb(path):
    try:
        buffer = lay.PixelBuffer.read_png(path)
    except RuntimeError as error:
        sys.exit(f"png_palette: FAIL cannot read {path}: {error}")
    width, height = buffer.width(), buffer.height()
    # The buffer starts with its width and height, then holds one ARGB word a pixel.
    pixels = np.frombuffer(buffer.to_bytes()[8:], dtype=np.uint32).reshape(height, width)
    return np.stack([(pixels >> shift) & 0xFF for shift in (16, 8, 0)], axis=-1)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


def write_indexed(path, indices, palette, comment):
    height, width = indices.shape
    rows = np.concatenate([np.zeros((height, 1), np.uint8), indices.astype(np.uint8)], axis=1)
    data = b"\x89PNG\r\n\x1a\n"
    data += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
    data += chunk(b"PLTE", palette.astype(np.uint8).tobytes())
    if comment:
        data += chunk(b"tEXt", b"Comment\0" + comment.encode("latin-1"))
    data += chunk(b"IDAT", zlib.compress(rows.tobytes(), 9))
    data += chunk(b"IEND", b"")
    with open(path, "wb") as output:
        output.write(data)
    return len(data)


def main():
    parser = argparse.ArgumentParser(description="Write a PNG again with a fixed 216-colour palette.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--comment", default="", help="text for the PNG comment field")
    args = parser.parse_args()

    rgb = read_rgb(args.source)
    steps = np.rint(rgb * (LEVELS - 1) / 255.0).astype(np.int64)
    indices = (steps[..., 0] * LEVELS + steps[..., 1]) * LEVELS + steps[..., 2]
    values = np.arange(LEVELS) * 255 // (LEVELS - 1)
    palette = np.array([(red, green, blue) for red in values for green in values for blue in values])
    size = write_indexed(args.target, indices, palette, args.comment)
    height, width = indices.shape
    print(f"png_palette: wrote {args.target}, {width} x {height} px, {size // 1024} kB")


if __name__ == "__main__":
    main()
