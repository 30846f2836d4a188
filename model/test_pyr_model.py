# Reference model tests

import filecmp
import os
import shutil
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

import pyr_model as pm

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
DUAL_CASES = ROOT / "tests" / "dual"
SCRATCH = Path(os.environ.get("MODEL_SCRATCH", ROOT / "build" / "model"))


def random_image(seed, height, width):
    return np.random.default_rng(seed).integers(0, pm.PIXEL_MAX + 1, (height, width))


def checkerboard(size, phase=0):
    rows, columns = np.mgrid[0:size, 0:size]
    return pm.PIXEL_MAX * ((rows + columns + phase) % 2)


def clamp(value, low, high):
    return min(max(value, low), high)


def direct_decimate(level):
    rows, columns = len(level), len(level[0])
    kernel = dict(zip(range(-2, 3), pm.KERNEL))
    out = []
    for i in range(rows // 2):
        out_row = []
        for j in range(columns // 2):
            acc = 0
            for m in range(-2, 3):
                for n in range(-2, 3):
                    y = clamp(2 * i + m, 0, rows - 1)
                    x = clamp(2 * j + n, 0, columns - 1)
                    acc += kernel[m] * kernel[n] * int(level[y][x])
            out_row.append((acc + 128) >> 8)
        out.append(out_row)
    return out


def zero_insert_expand(coarse):
    # Upsample by inserting zeros, then filter with 4 * w x w / 256. Only the
    # taps on even positions meet a sample, (1, 6, 1) or (4, 4), which sum to
    # 8 on each axis, so every output sees a gain of exactly 4 * 64 / 256 = 1.
    # A zero-inserted sample outside the level is the repeated coarse sample.
    size = len(coarse)
    kernel = dict(zip(range(-2, 3), pm.KERNEL))

    def upsampled(y, x):
        if y % 2 or x % 2:
            return 0
        return int(coarse[clamp(y // 2, 0, size - 1)][clamp(x // 2, 0, size - 1)])

    out = []
    for y in range(2 * size):
        out_row = []
        for x in range(2 * size):
            acc = sum(4 * kernel[m] * kernel[n] * upsampled(y - m, x - n)
                      for m in range(-2, 3) for n in range(-2, 3))
            out_row.append((acc + 128) >> 8)
        out.append(out_row)
    return out


# decimation

@pytest.mark.parametrize("seed", [1, 2])
def test_decimate_matches_direct_convolution(seed):
    level = random_image(seed, 64, 64)
    for _ in range(pm.DEPTH):
        coarse = pm.decimate(level)
        assert coarse.tolist() == direct_decimate(level.tolist())
        level = coarse


def test_decimate_rectangular_level():
    level = random_image(3, 32, 96)
    assert pm.decimate(level).tolist() == direct_decimate(level.tolist())


def test_decimate_rounds_half_up():
    # one sample under the centre tap, whose weight is 36
    level = np.zeros((8, 8), dtype=np.int64)
    for value, result in ((31, 4), (32, 5), (64, 9), (96, 14)):
        level[4, 4] = value
        assert pm.decimate(level)[2, 2] == result


# expansion

@pytest.mark.parametrize("size", [4, 8, 16, 32])
def test_expand_matches_zero_insertion(size):
    coarse = random_image(10 + size, size, size)
    assert pm.expand(coarse).tolist() == zero_insert_expand(coarse.tolist())


def test_expand_extremes_match_zero_insertion():
    for coarse in (checkerboard(8), checkerboard(8, 1), np.full((8, 8), pm.PIXEL_MAX)):
        assert pm.expand(coarse).tolist() == zero_insert_expand(coarse.tolist())


def test_expand_rounds_half_up():
    # one coarse sample under the (6, 6) taps, whose weight is 36
    coarse = np.zeros((4, 4), dtype=np.int64)
    for value, result in ((7, 4), (8, 5), (16, 9)):
        coarse[2, 2] = value
        assert pm.expand(coarse)[4, 4] == result


def test_core_expansion_stays_inside_level():
    # Replacing everything outside the rows read by the core expansion must
    # not change the band cores.
    tile = random_image(20, 64, 64)
    reference = pm.tile_pyramid(tile)
    reads = ((7, 25), (3, 13), (1, 7))
    for index, (first, stop) in enumerate(reads):
        levels = list(reference.levels)
        coarse = np.zeros_like(levels[index + 1])
        coarse[first:stop, first:stop] = levels[index + 1][first:stop, first:stop]
        band = levels[index] - pm.expand(coarse)
        assert np.array_equal(pm.core(band, index), reference.bands[index])


# value ranges

EXTREME_TILES = {
    "zero": np.zeros((64, 64), dtype=np.int64),
    "full": np.full((64, 64), pm.PIXEL_MAX, dtype=np.int64),
    "checker": checkerboard(64),
    "checker_inverted": checkerboard(64, 1),
    "step": np.tile(np.where(np.arange(64) < 32, 0, pm.PIXEL_MAX), (64, 1)),
    "random": random_image(30, 64, 64),
}


@pytest.mark.parametrize("name", EXTREME_TILES)
def test_value_ranges(name):
    tile = EXTREME_TILES[name]
    pyramid = pm.tile_pyramid(tile)
    for level in pyramid.levels:
        assert level.min() >= 0 and level.max() <= pm.PIXEL_MAX
    for band in pm.laplacian_bands(pyramid.levels):
        assert band.min() >= pm.BAND_MIN and band.max() <= pm.BAND_MAX
    pm.pack_record(pyramid)


def test_flat_tiles_give_flat_levels_and_zero_bands():
    for value in (0, 1, 32768, pm.PIXEL_MAX):
        pyramid = pm.tile_pyramid(np.full((64, 64), value))
        assert all((level == value).all() for level in pyramid.levels)
        assert all((band == 0).all() for band in pyramid.bands)


def test_checkerboard_decimates_to_mid_grey():
    # odd-sum taps of w x w add up to 128, so acc is 128 * 65535
    level = pm.decimate(checkerboard(64))
    assert (level[1:-1, 1:-1] == 32768).all()


def test_model_rejects_pixels_out_of_range():
    tile = np.zeros((64, 64), dtype=np.int64)
    tile[5, 5] = 65536
    with pytest.raises(ValueError):
        pm.tile_pyramid(tile)


# record packing

def test_record_round_trip():
    for tile in EXTREME_TILES.values():
        pyramid = pm.tile_pyramid(tile)
        beats = pm.pack_record(pyramid)
        assert len(beats) == pm.RECORD_BEATS
        assert all(0 <= beat < 1 << 128 for beat in beats)
        bands, residual = pm.unpack_record(beats)
        for unpacked, band in zip(bands, pyramid.bands):
            assert np.array_equal(unpacked, band)
        assert np.array_equal(residual, pyramid.residual)


def test_record_lane_layout():
    # fill the cores with values whose place and extension can be read back
    values = [-65535, -65534, -1, 0, 1, 65534, 65535]
    generator = np.random.default_rng(40)
    bands = [generator.choice(values, (size, size)) for _, size in pm.CORES[:3]]
    residual = generator.integers(0, 65536, (4, 4))
    pyramid = pm.TilePyramid([], bands, residual)
    beats = pm.pack_record(pyramid)

    # check each lane against its row, column and extension
    starts = (0, 256, 320, 336)
    for index, ((_, size), start) in enumerate(zip(pm.CORES, starts)):
        part = bands[index] if index < 3 else residual
        per_row = size // 4
        for row in range(size):
            for column in range(size):
                beat = beats[start + row * per_row + column // 4]
                lane = (beat >> (32 * (column % 4))) & 0xFFFFFFFF
                value = int(part[row, column])
                if index < 3:
                    assert lane == value % (1 << 32)
                    assert lane >> 16 in (0, 0xFFFF)
                else:
                    assert lane == value


def test_record_extension_examples():
    bands = [np.full((size, size), value) for (_, size), value in zip(pm.CORES, (-1, -65535, 65535))]
    residual = np.full((4, 4), 65535)
    beats = pm.pack_record(pm.TilePyramid([], bands, residual))
    assert beats[0] == (1 << 128) - 1
    assert beats[256] == 0xFFFF0001FFFF0001FFFF0001FFFF0001
    assert beats[320] == 0x0000FFFF0000FFFF0000FFFF0000FFFF
    assert beats[339] == 0x0000FFFF0000FFFF0000FFFF0000FFFF


def test_record_rejects_band_out_of_range():
    bands = [np.zeros((s, s), dtype=np.int64) for _, s in pm.CORES[:3]]
    bands[1][3, 3] = -65536
    with pytest.raises(ValueError):
        pm.pack_record(pm.TilePyramid([], bands, np.zeros((4, 4), dtype=np.int64)))


# load beats and tiles

def test_load_beat_layout():
    tile = random_image(50, 64, 64)
    beats = pm.load_beats(tile)
    assert len(beats) == pm.LOAD_BEATS
    for y in range(64):
        for b in range(8):
            for k in range(8):
                assert (beats[8 * y + b] >> (16 * k)) & 0xFFFF == tile[y, 8 * b + k]


def test_cut_tile_replicates_frame_edges():
    frame = random_image(51, 64, 96)
    for tx, ty in pm.tile_grid(frame):
        tile = pm.cut_tile(frame, tx, ty)
        for y in range(0, 64, 7):
            for x in range(0, 64, 5):
                frame_y = clamp(32 * ty - 16 + y, 0, 63)
                frame_x = clamp(32 * tx - 16 + x, 0, 95)
                assert tile[y, x] == frame[frame_y, frame_x]


def test_frame_records_in_tile_index_order():
    frame = random_image(52, 64, 96)
    records = pm.frame_records(frame)
    assert len(records) == 6
    for ty in range(2):
        for tx in range(3):
            assert records[ty * 3 + tx] == pm.tile_record(pm.cut_tile(frame, tx, ty))


# frame heights with a 16-row remainder

@pytest.mark.parametrize("height", [32, 48, 80, 2160, 8176, 8192])
def test_height_rule_accepts(height):
    assert pm.check_frame(np.zeros((height, 32))) == (height, 32)


@pytest.mark.parametrize("height", [0, 16, 24, 40, 8200, 8208])
def test_height_rule_rejects(height):
    with pytest.raises(ValueError):
        pm.check_frame(np.zeros((height, 32)))


@pytest.mark.parametrize("width", [16, 48, 8224])
def test_width_rule_unchanged(width):
    with pytest.raises(ValueError):
        pm.check_frame(np.zeros((48, width)))


def test_tile_rows_round_up():
    assert [pm.tile_rows(height) for height in (32, 48, 64, 80, 2160, 8192)] == [1, 2, 2, 3, 68, 256]


def test_remainder_grid_in_tile_index_order():
    frame = random_image(70, 80, 96)
    assert pm.tile_grid(frame) == [(tx, ty) for ty in range(3) for tx in range(3)]
    records = pm.frame_records(frame)
    assert len(records) == 9
    assert records[7] == pm.tile_record(pm.cut_tile(frame, 1, 2))


def test_last_tile_row_repeats_row_h_minus_1():
    frame = random_image(71, 48, 64)
    tile = pm.cut_tile(frame, 0, 1)
    # tile rows 0 to 31 are frame rows 16 to 47, every later one is row 47
    assert np.array_equal(tile[:32, 16:], frame[16:48, :48])
    for row in range(32, 64):
        assert np.array_equal(tile[row], tile[31])


@pytest.mark.parametrize("height", [48, 80, 112])
def test_remainder_frame_matches_frame_padded_by_its_last_row(height):
    # A frame of H rows gives the records of the frame that repeats row H-1 down to the next
    # multiple of 32, a height that the four-engine block took
    frame = random_image(72 + height, height, 64)
    padded = np.pad(frame, ((0, 16), (0, 0)), mode="edge")
    assert padded.shape[0] % 32 == 0
    assert pm.frame_records(frame) == pm.frame_records(padded)


def test_remainder_records_see_the_last_rows():
    # row H-1 reaches the last tile row's records alone, and row 31 both tile rows' records
    frame = random_image(73, 48, 64)
    reference = pm.frame_records(frame)
    for row, changed_rows in ((47, (1,)), (31, (0, 1))):
        touched = frame.copy()
        touched[row, :] = pm.PIXEL_MAX - touched[row, :]
        records = pm.frame_records(touched)
        for index, (tx, ty) in enumerate(pm.tile_grid(frame)):
            assert (records[index] != reference[index]) == (ty in changed_rows), (row, tx, ty)


# border dependence

# Core rows that differ from a pyramid of the whole frame, for a tile that is
# first, last, the only one or in the middle of its column of tiles. Columns
# follow the same table with the tile's place in its row of tiles, and a
# sample differs exactly when its row or its column is listed.
DIFFERING = {
    "middle": ((), (), (0,), ()),
    "first": ((0,), (0, 1, 2), (0, 1, 2, 3, 4), (0, 1)),
    "last": ((30, 31), (12, 13, 14, 15), (0, 4, 5, 6, 7), (3,)),
    "only": ((0, 30, 31), (0, 1, 2, 12, 13, 14, 15), (0, 1, 2, 3, 4, 5, 6, 7), (0, 1, 3)),
}

# every combination of places along both axes
BORDER_FRAMES = ((128, 96), (32, 96), (96, 32), (32, 32))
BORDER_TRIALS = 24


def place(index, count):
    if count == 1:
        return "only"
    if index == 0:
        return "first"
    return "last" if index == count - 1 else "middle"


def expected_difference(part, tx, ty, width, height):
    size = pm.CORES[part][1]
    mask = np.zeros((size, size), dtype=bool)
    mask[list(DIFFERING[place(ty, height // 32)][part]), :] = True
    mask[:, list(DIFFERING[place(tx, width // 32)][part])] = True
    return mask


def frame_parts(frame):
    levels = pm.gaussian_levels(frame)
    return pm.laplacian_bands(levels) + [levels[pm.DEPTH]]


def tile_differences(frame):
    whole = frame_parts(frame)
    for tx, ty in pm.tile_grid(frame):
        pyramid = pm.tile_pyramid(pm.cut_tile(frame, tx, ty))
        for part, values in enumerate(pyramid.bands + [pyramid.residual]):
            size = pm.CORES[part][1]
            window = whole[part][size * ty:size * ty + size, size * tx:size * tx + size]
            yield tx, ty, part, values != window


def test_tile_against_frame():
    seen = {}
    generator = np.random.default_rng(60)
    for width, height in BORDER_FRAMES:
        for _ in range(BORDER_TRIALS):
            frame = generator.integers(0, pm.PIXEL_MAX + 1, (height, width))
            for tx, ty, part, differs in tile_differences(frame):
                expected = expected_difference(part, tx, ty, width, height)
                unexpected = np.argwhere(differs & ~expected)
                assert unexpected.size == 0, \
                    f"{width}x{height} tile ({tx},{ty}) part {part} differs at {unexpected.tolist()}"
                key = (width, height, tx, ty, part)
                seen[key] = seen.get(key, np.zeros_like(differs)) | differs

    # every listed sample must differ in some trial
    for (width, height, tx, ty, part), differs in seen.items():
        expected = expected_difference(part, tx, ty, width, height)
        missing = np.argwhere(expected & ~differs)
        assert missing.size == 0, \
            f"{width}x{height} tile ({tx},{ty}) part {part} never differs at {missing.tolist()}"


def test_interior_tile_differs_only_in_first_row_and_column_of_l2():
    frame = random_image(61, 96, 96)
    for tx, ty, part, differs in tile_differences(frame):
        if (tx, ty) == (1, 1):
            if part == 2:
                assert differs[1:, 1:].sum() == 0 and differs[0, :].any() and differs[:, 0].any()
            else:
                assert not differs.any()


# committed cases

def test_cases_are_current():
    output = SCRATCH / "cases"
    shutil.rmtree(output, ignore_errors=True)
    subprocess.run([sys.executable, str(CASES / "gen_cases.py"), str(output)],
                   check=True, capture_output=True, text=True)
    for folder in ("engine", "top"):
        committed = sorted(path.name for path in (CASES / folder).iterdir())
        generated = sorted(path.name for path in (output / folder).iterdir())
        assert committed == generated, f"{folder}: file lists differ"
        match, mismatch, errors = filecmp.cmpfiles(CASES / folder, output / folder, committed, shallow=False)
        assert not mismatch and not errors, f"{folder}: stale {mismatch + errors}"


def test_dual_cases_are_current():
    output = SCRATCH / "dual_cases"
    shutil.rmtree(output, ignore_errors=True)
    subprocess.run([sys.executable, str(DUAL_CASES / "gen_cases.py"), str(output)],
                   check=True, capture_output=True, text=True)
    committed = sorted(path.name for path in (DUAL_CASES / "cases").iterdir())
    generated = sorted(path.name for path in output.iterdir())
    assert committed == generated, "dual cases: file lists differ"
    match, mismatch, errors = filecmp.cmpfiles(DUAL_CASES / "cases", output, committed, shallow=False)
    assert not mismatch and not errors, f"dual cases: stale {mismatch + errors}"
