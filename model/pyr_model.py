# Pyramid reference model

from typing import NamedTuple

import numpy as np

KERNEL = (1, 4, 6, 4, 1)
TILE = 64
CORE = 32
HALO = 16
DEPTH = 3
RECORD_BEATS = 340
LOAD_BEATS = 512

# first row and size of each core in its level: L0, L1, L2, residual
CORES = ((16, 32), (8, 16), (4, 8), (2, 4))

BAND_MIN = -65535
BAND_MAX = 65535
PIXEL_MAX = 65535
FRAME_MAX = 8192
HEIGHT_STEP = 16


class TilePyramid(NamedTuple):
    levels: list
    bands: list
    residual: np.ndarray


def decimate(level):
    level = np.asarray(level, dtype=np.int64)
    rows, columns = level.shape
    if rows % 2 or columns % 2:
        raise ValueError(f"level {rows}x{columns} has an odd side")
    padded = np.pad(level, 2, mode="edge")

    # filter rows, keeping even columns
    horizontal = sum(tap * padded[:, n:n + columns:2] for n, tap in enumerate(KERNEL))

    # filter columns, keeping even rows
    acc = sum(tap * horizontal[m:m + rows:2, :] for m, tap in enumerate(KERNEL))
    return (acc + 128) >> 8


def _expand_axis0(coarse):
    # coarse index i sits at padded index i + 1
    padded = np.pad(coarse, ((1, 1), (0, 0)), mode="edge")
    size = coarse.shape[0]
    out = np.empty((2 * size,) + coarse.shape[1:], dtype=np.int64)
    out[0::2] = padded[0:size] + 6 * padded[1:size + 1] + padded[2:size + 2]
    out[1::2] = 4 * padded[1:size + 1] + 4 * padded[2:size + 2]
    return out


def expand(coarse):
    coarse = np.asarray(coarse, dtype=np.int64)
    acc = _expand_axis0(_expand_axis0(coarse).T).T
    return (acc + 32) >> 6


def gaussian_levels(image, depth=DEPTH):
    levels = [np.asarray(image, dtype=np.int64)]
    for _ in range(depth):
        levels.append(decimate(levels[-1]))
    return levels


def laplacian_bands(levels):
    return [fine - expand(coarse) for fine, coarse in zip(levels, levels[1:])]


def core(level, index):
    first, size = CORES[index]
    return level[first:first + size, first:first + size]


def tile_pyramid(tile):
    tile = np.asarray(tile, dtype=np.int64)
    if tile.shape != (TILE, TILE):
        raise ValueError(f"tile has shape {tile.shape}")
    if tile.min() < 0 or tile.max() > PIXEL_MAX:
        raise ValueError("tile pixel outside 0..65535")
    levels = gaussian_levels(tile)
    bands = [core(band, index) for index, band in enumerate(laplacian_bands(levels))]
    return TilePyramid(levels, bands, core(levels[DEPTH], DEPTH))


def _pack_lanes(values, mask):
    beats = []
    for row in values:
        for start in range(0, len(row), 4):
            beat = 0
            for lane, value in enumerate(row[start:start + 4]):
                beat |= (int(value) & mask) << (32 * lane)
            beats.append(beat)
    return beats


def pack_record(pyramid):
    beats = []
    for band in pyramid.bands:
        if band.min() < BAND_MIN or band.max() > BAND_MAX:
            raise ValueError("band value outside -65535..65535")
        beats += _pack_lanes(band, 0xFFFFFFFF)
    beats += _pack_lanes(pyramid.residual, 0xFFFF)
    assert len(beats) == RECORD_BEATS
    return beats


def unpack_record(beats):
    if len(beats) != RECORD_BEATS:
        raise ValueError(f"record has {len(beats)} beats")
    lanes = [(beat >> (32 * lane)) & 0xFFFFFFFF for beat in beats for lane in range(4)]
    parts = []
    position = 0
    for index, (_, size) in enumerate(CORES):
        words = np.array(lanes[position:position + size * size], dtype=np.int64)
        position += size * size
        if index < DEPTH:
            words = np.where(words >= 1 << 31, words - (1 << 32), words)
        parts.append(words.reshape(size, size))
    return parts[:DEPTH], parts[DEPTH]


def tile_record(tile):
    return pack_record(tile_pyramid(tile))


def pack_pixels(image):
    image = np.asarray(image, dtype=np.int64)
    if image.shape[1] % 8:
        raise ValueError("image width is not a multiple of 8")
    beats = []
    for row in image:
        for start in range(0, len(row), 8):
            beat = 0
            for lane, value in enumerate(row[start:start + 8]):
                beat |= int(value) << (16 * lane)
            beats.append(beat)
    return beats


def load_beats(tile):
    tile = np.asarray(tile)
    if tile.shape != (TILE, TILE):
        raise ValueError(f"tile has shape {tile.shape}")
    return pack_pixels(tile)


def check_frame(frame):
    height, width = np.shape(frame)
    if width % CORE or not CORE <= width <= FRAME_MAX:
        raise ValueError(f"frame width {width} is not a multiple of 32 from 32 to 8192")
    if height % HEIGHT_STEP or not CORE <= height <= FRAME_MAX:
        raise ValueError(f"frame height {height} is not a multiple of 16 from 32 to 8192")
    return height, width


def tile_rows(height):
    return -(-height // CORE)


# Rows and columns outside the frame repeat its edge. Where H is an odd multiple of 16, the
# last tile row takes row H-1 for the lower 16 rows of its core and for its bottom halo.
def cut_tile(frame, tx, ty):
    frame = np.asarray(frame, dtype=np.int64)
    height, width = check_frame(frame)
    rows = np.clip(np.arange(TILE) + CORE * ty - HALO, 0, height - 1)
    columns = np.clip(np.arange(TILE) + CORE * tx - HALO, 0, width - 1)
    return frame[np.ix_(rows, columns)]


def tile_grid(frame):
    height, width = check_frame(frame)
    return [(tx, ty) for ty in range(tile_rows(height)) for tx in range(width // CORE)]


def frame_records(frame):
    return [tile_record(cut_tile(frame, tx, ty)) for tx, ty in tile_grid(frame)]
