#!/usr/bin/env python3
# Engine and top-level test cases

import random
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import pyr_model  # noqa: E402

FULL = pyr_model.PIXEL_MAX


def uniform(seed, height, width):
    # use Python's generator, whose getrandbits stream is fixed across versions
    generator = random.Random(seed)
    return np.array([[generator.getrandbits(16) for _ in range(width)]
                     for _ in range(height)], dtype=np.int64)


def small_noise(seed, height, width, amplitude):
    generator = random.Random(seed)
    return np.array([[generator.randint(-amplitude, amplitude) for _ in range(width)]
                     for _ in range(height)], dtype=np.int64)


def gradient(height, width, top_left, step_down, step_right, bend=0):
    rows, columns = np.mgrid[0:height, 0:width]
    return top_left + step_down * rows + step_right * columns + bend * (rows * rows + columns * columns)


def checker(height, width):
    rows, columns = np.mgrid[0:height, 0:width]
    return FULL * ((rows + columns) % 2)


def extreme_blocks(seed, height, width, block):
    # choose each block as 0, 65535 or a one-pixel checkerboard
    generator = random.Random(seed)
    image = np.zeros((height, width), dtype=np.int64)
    pattern = checker(block, block)
    for top in range(0, height, block):
        for left in range(0, width, block):
            kind = generator.randrange(3)
            if kind == 1:
                image[top:top + block, left:left + block] = FULL
            elif kind == 2:
                image[top:top + block, left:left + block] = pattern
    return image


def engine_tiles():
    size = pyr_model.TILE
    return {
        "random": uniform(101, size, size),
        "ramp": gradient(size, size, 1000, 200, 150, 5),
        "zero": np.zeros((size, size), dtype=np.int64),
        "full": np.full((size, size), FULL, dtype=np.int64),
        "checker": checker(size, size),
        "noise": 32768 + small_noise(102, size, size, 400),
        "corner": pyr_model.cut_tile(uniform(103, 96, 128), 0, 0),
    }


def top_frames():
    return {
        "f32x32": uniform(201, 32, 32),
        "f64x64": uniform(202, 64, 64),
        "f96x64": gradient(64, 96, 2000, 300, 400) + small_noise(203, 64, 96, 1500),
        "f256x96": uniform(204, 96, 256),
        "f128x64full": extreme_blocks(205, 64, 128, 8),
    }


def write_beats(path, beats):
    path.write_text("".join(f"{beat:032x}\n" for beat in beats))


def write_levels(path, levels):
    lines = []
    for index, level in enumerate(levels[1:], start=1):
        lines.append(f"G{index} {level.shape[0]}x{level.shape[1]}")
        lines += [" ".join(str(value) for value in row) for row in level]
        lines.append("")
    path.write_text("\n".join(lines))


def main():
    output = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).resolve().parent
    engine = output / "engine"
    top = output / "top"
    engine.mkdir(parents=True, exist_ok=True)
    top.mkdir(parents=True, exist_ok=True)

    # write the single-tile cases
    for name, tile in engine_tiles().items():
        pyramid = pyr_model.tile_pyramid(tile)
        write_beats(engine / f"{name}.tile.hex", pyr_model.load_beats(tile))
        write_beats(engine / f"{name}.record.hex", pyr_model.pack_record(pyramid))
        write_levels(engine / f"{name}.levels.txt", pyramid.levels)
        print(f"engine {name}: 512 load beats, 340 record beats")

    # write the frame cases and their list
    listing = []
    for name, frame in top_frames().items():
        height, width = frame.shape
        records = pyr_model.frame_records(frame)
        write_beats(top / f"{name}.frame.hex", pyr_model.pack_pixels(frame))
        write_beats(top / f"{name}.records.hex", [beat for record in records for beat in record])
        listing.append(f"{name} {width} {height}\n")
        print(f"top {name}: {width}x{height}, {len(records)} tiles")
    (top / "cases.txt").write_text("".join(listing))


if __name__ == "__main__":
    main()
