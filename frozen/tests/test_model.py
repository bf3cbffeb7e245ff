"""Resampler model tests"""

import random
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import ilr_model as model  # noqa: E402
from ilr_model import CB, CR, LUMA, Config, Request  # noqa: E402

CASES = ROOT / "tests" / "cases"
GENERATOR = ROOT / "model" / "gen_cases.py"

SCALE_2X = 32768
SCALE_1P5X = 43691


def flat_picture(config, value=0):
    return tuple([[value] * config.plane_width(plane) for _ in range(config.plane_height(plane))]
                 for plane in (LUMA, CB, CR))


def impulse_picture(config, plane, row, column, value=1001):
    picture = flat_picture(config)
    picture[plane][row][column] = value
    return picture


def random_picture(config, seed):
    rng = random.Random(seed)
    return tuple([[rng.randrange(1024) for _ in range(config.plane_width(plane))]
                  for _ in range(config.plane_height(plane))]
                 for plane in (LUMA, CB, CR))


# Filter tables

@pytest.mark.parametrize("table", [model.LUMA_FILTER, model.CHROMA_FILTER])
def test_coefficients_sum_to_64(table):
    assert len(table) == 16
    for phase, taps in enumerate(table):
        assert sum(taps) == 64, f"phase {phase}"


@pytest.mark.parametrize("table", [model.LUMA_FILTER, model.CHROMA_FILTER])
def test_coefficients_mirror(table):
    for phase in range(1, 16):
        assert table[phase] == tuple(reversed(table[16 - phase])), f"phase {phase}"


def test_phase_zero_is_identity():
    assert model.LUMA_FILTER[0] == (0, 0, 0, 64, 0, 0, 0, 0)
    assert model.CHROMA_FILTER[0] == (0, 64, 0, 0)

    # even output positions at 2x without offset land on base samples
    config = Config(64, 32, SCALE_2X, SCALE_2X)
    picture = random_picture(config, 5)
    for plane in (LUMA, CB, CR):
        for row in range(0, config.plane_height(plane), 3):
            for column in range(0, config.plane_width(plane), 5):
                out = model.output_sample(picture, config, plane, 2 * column, 2 * row)
                assert out == picture[plane][row][column]


# Positions

def test_positions_by_hand():
    assert model.reference(41, SCALE_2X, 0) == (20, 8)
    assert model.reference(31, SCALE_1P5X, 0) == (20, 11)
    assert model.reference(31, SCALE_1P5X, -5) == (20, 6)
    assert model.reference(0, SCALE_2X, -4) == (-1, 12)
    assert model.pos16(16, SCALE_1P5X, 0) == 171


# Hand-computed samples

def test_luma_2x_samples_by_hand():
    config = Config(64, 32, SCALE_2X, SCALE_2X)
    picture = impulse_picture(config, LUMA, 10, 20)
    assert model.output_sample(picture, config, LUMA, 41, 21) == 391
    assert model.output_sample(picture, config, LUMA, 40, 21) == 626
    assert model.output_sample(picture, config, LUMA, 43, 20) == 0

    out, intermediates, total = model.sample_detail(picture[LUMA], config, LUMA, 43, 23)
    assert intermediates[2] == -2753
    assert total == 30283
    assert out == 30


def test_luma_1p5x_samples_by_hand():
    config = Config(64, 32, SCALE_1P5X, SCALE_1P5X)
    picture = impulse_picture(config, LUMA, 10, 20)
    assert model.output_sample(picture, config, LUMA, 31, 15) == 407

    shifted = Config(64, 32, SCALE_1P5X, SCALE_1P5X, luma_offset_x=-5)
    out, intermediates, _ = model.sample_detail(picture[LUMA], shifted, LUMA, 31, 16)
    assert intermediates[3] == 11761
    assert out == 299


def test_chroma_samples_by_hand():
    config = Config(64, 32, SCALE_2X, SCALE_2X, chroma_offset_x=-2, chroma_offset_y=-4)
    picture = impulse_picture(config, CB, 5, 10)
    out, intermediates, _ = model.sample_detail(picture[CB], config, CB, 21, 11)
    assert intermediates[1] == 11511
    assert out == 607

    config = Config(64, 32, SCALE_1P5X, SCALE_1P5X)
    picture = impulse_picture(config, CR, 5, 10)
    assert model.output_sample(picture, config, CR, 15, 8) == 813


def test_clipping_by_hand():
    config = Config(64, 32, SCALE_2X, SCALE_2X)
    picture = flat_picture(config)
    for row in picture[LUMA]:
        for column in range(20, 64):
            row[column] = 1023
    assert model.output_sample(picture, config, LUMA, 41, 0) == 1023
    assert model.sample_detail(picture[LUMA], config, LUMA, 41, 0)[2] == 1178496
    assert model.output_sample(picture, config, LUMA, 39, 0) == 512
    assert model.output_sample(picture, config, LUMA, 37, 0) == 0


# Edge clamping

def test_left_edge_repeats_first_column():
    config = Config(64, 32, SCALE_2X, SCALE_2X)
    picture = flat_picture(config)
    for row in picture[LUMA]:
        row[:] = [100 + 10 * column for column in range(64)]
    out, intermediates, _ = model.sample_detail(picture[LUMA], config, LUMA, 1, 0)
    assert intermediates == [1665] * 8
    assert out == 104


def test_bottom_edge_repeats_last_row():
    config = Config(64, 32, SCALE_2X, SCALE_2X)
    picture = flat_picture(config)
    for index, row in enumerate(picture[LUMA]):
        row[:] = [100 + 10 * index] * 64
    out, intermediates, total = model.sample_detail(picture[LUMA], config, LUMA, 0, 63)
    assert intermediates == [6080, 6240, 6400, 6560, 6560, 6560, 6560, 6560]
    assert total == 420800
    assert out == 411


def test_clamping_matches_padded_picture():
    config = Config(48, 32, SCALE_1P5X, SCALE_1P5X, luma_offset_x=-7, luma_offset_y=-7,
                    chroma_offset_x=-7, chroma_offset_y=-7)
    picture = random_picture(config, 11)
    pad = 8
    for plane in (LUMA, CB, CR):
        samples = picture[plane]
        height = len(samples)
        width = len(samples[0])
        padded = [[samples[min(max(r - pad, 0), height - 1)][min(max(c - pad, 0), width - 1)]
                   for c in range(width + 2 * pad)] for r in range(height + 2 * pad)]
        taps = model.filter_taps(plane)
        half = len(taps[0]) // 2 - 1
        enhanced_width = width * 3 // 2
        enhanced_height = height * 3 // 2
        for y in (0, 1, 2, enhanced_height - 2, enhanced_height - 1):
            for x in (0, 1, 2, enhanced_width // 2, enhanced_width - 2, enhanced_width - 1):
                column_ref, column_phase = model.column_reference(config, plane, x)
                row_ref, row_phase = model.row_reference(config, plane, y)
                total = 0
                for k in range(len(taps[0])):
                    line = padded[row_ref - half + k + pad]
                    h = sum(taps[column_phase][m] * line[column_ref - half + m + pad]
                            for m in range(len(taps[0]))) >> 2
                    total += taps[row_phase][k] * h
                expected = min(max((total + 512) >> 10, 0), 1023)
                assert model.output_sample(picture, config, plane, x, y) == expected


# Intermediate range

def test_intermediates_fit_16_bits_at_extremes():
    for table in (model.LUMA_FILTER, model.CHROMA_FILTER):
        for taps in table:
            high = [1023 if c > 0 else 0 for c in taps]
            low = [1023 if c < 0 else 0 for c in taps]
            top = sum(c * s for c, s in zip(taps, high)) >> 2
            bottom = sum(c * s for c, s in zip(taps, low)) >> 2
            assert -32768 <= bottom <= top <= 32767


def test_intermediates_fit_16_bits_random():
    rng = random.Random(3)
    for scale in (SCALE_2X, SCALE_1P5X, 40000):
        config = Config(48, 32, scale, scale, rng.randint(-128, 127), rng.randint(-128, 127),
                        rng.randint(-128, 127), rng.randint(-128, 127))
        picture = random_picture(config, scale)
        picture[LUMA][4] = [1023 * (c % 2) for c in range(48)]
        for _ in range(400):
            plane = rng.choice((LUMA, CB, CR))
            x = rng.randrange(2 * config.plane_width(plane))
            y = rng.randrange(2 * config.plane_height(plane))
            out, intermediates, _ = model.sample_detail(picture[plane], config, plane, x, y)
            assert all(-32768 <= h <= 32767 for h in intermediates)
            assert 0 <= out <= 1023


# Served sizes and errors

@pytest.mark.parametrize("request_fields, served_fields, errors", [
    ((0, 0, 16, 16, LUMA), (16, 16, LUMA), 0),
    ((0, 0, 0, 16, LUMA), (1, 16, LUMA), model.ERR_REQUEST),
    ((0, 0, 17, 4, LUMA), (16, 4, LUMA), model.ERR_REQUEST),
    ((0, 0, 31, 4, CB), (16, 4, CB), model.ERR_REQUEST),
    ((0, 0, 4, 0, LUMA), (4, 1, LUMA), model.ERR_REQUEST),
    ((0, 0, 4, 20, LUMA), (4, 16, LUMA), model.ERR_REQUEST),
    ((0, 0, 4, 8, CR), (4, 8, CR), 0),
    ((0, 0, 4, 9, CR), (4, 8, CR), model.ERR_CHROMA_HEIGHT),
    ((0, 0, 4, 16, CB), (4, 8, CB), model.ERR_CHROMA_HEIGHT),
    ((0, 0, 4, 20, CB), (4, 8, CB), model.ERR_CHROMA_HEIGHT | model.ERR_REQUEST),
    ((0, 0, 4, 12, 3), (4, 12, LUMA), model.ERR_REQUEST),
])
def test_served_sizes(request_fields, served_fields, errors):
    served, flags = model.serve(Request(*request_fields))
    assert (served.w, served.h, served.plane) == served_fields
    assert flags == errors


def test_band_errors():
    config = Config(96, 32, SCALE_2X, SCALE_2X)
    in_order = [Request(0, 0, 4, 16, LUMA), Request(0, 0, 4, 8, CB),
                Request(0, 16, 4, 16, LUMA), Request(0, 8, 4, 8, CR, 1)]
    assert model.request_errors([config], 0, in_order) == 0

    crossing = [Request(0, 8, 4, 16, LUMA, 1)]
    assert model.request_errors([config], 0, crossing) == model.ERR_BAND

    backwards = [Request(0, 16, 4, 16, LUMA), Request(0, 0, 4, 8, CB, 1)]
    assert model.request_errors([config], 0, backwards) == model.ERR_BAND

    # a new picture starts again from band 0
    two_pictures = [Request(0, 48, 4, 16, LUMA, 1), Request(0, 0, 4, 16, LUMA, 1)]
    assert model.request_errors([config, config], 0, two_pictures) == 0


# Rows held and window rows

def test_held_rows_by_hand():
    config = Config(96, 32, SCALE_2X, SCALE_2X, chroma_offset_x=-2, chroma_offset_y=-4)
    assert model.held_rows(config, 0) == (0, 0)
    assert model.held_rows(config, 1) == (5, 2)
    assert model.held_rows(config, 3) == (21, 10)

    config = Config(96, 48, SCALE_1P5X, SCALE_1P5X, luma_offset_y=4)
    assert model.held_rows(config, 2) == (18, 9)


def test_window_last_row_by_hand():
    config = Config(96, 32, SCALE_2X, SCALE_2X, chroma_offset_x=-2, chroma_offset_y=-4)
    assert model.window_last_row(config, Request(0, 0, 4, 16, LUMA)) == 11
    assert model.window_last_row(config, Request(0, 48, 4, 16, LUMA)) == 31
    assert model.window_last_row(config, Request(0, 8, 4, 8, CB)) == 9


def test_replay_finishes_and_stalls():
    config = Config(96, 32, SCALE_2X, SCALE_2X, chroma_offset_x=-2, chroma_offset_y=-4)
    requests = [Request(0, 16 * band, 16, 16, LUMA) for band in range(4)]
    requests += [Request(0, 24, 16, 8, CB, 1)]
    luma_rows, chroma_rows = model.replay_credits([config], [requests, []])
    assert luma_rows <= model.LUMA_CREDITS and chroma_rows <= model.CHROMA_CREDITS

    # a chroma request across a band edge whose window needs ten rows
    crossing = [Request(0, 16, 4, 16, LUMA), Request(10, 12, 8, 8, CB, 1)]
    with pytest.raises(model.Stall):
        model.replay_credits([config], [crossing, []])


# Beats

def test_request_beats_packing():
    config = Config(64, 32, SCALE_1P5X, SCALE_1P5X)
    picture = random_picture(config, 9)
    request = Request(7, 3, 5, 2, LUMA)
    beats = model.request_beats(picture, config, request)
    assert len(beats) == 4
    assert [tlast for _, tlast in beats] == [0, 0, 0, 1]
    for walk in range(2):
        for row in range(2):
            tdata, _ = beats[walk * 2 + row]
            for lane in range(4):
                field = tdata >> (16 * lane) & 0xFFFF
                column = 4 * walk + lane
                if column < 5:
                    assert field == model.output_sample(picture, config, LUMA, 7 + column, 3 + row)
                else:
                    assert field == 0

    three_lanes = model.request_beats(picture, config, request, lanes=3)
    assert len(three_lanes) == 4
    assert all(tdata >> 48 == 0 for tdata, _ in three_lanes)


def test_block_matches_single_samples():
    config = Config(64, 32, SCALE_1P5X, SCALE_1P5X, luma_offset_x=-3, chroma_offset_y=5)
    picture = random_picture(config, 21)
    for request in (Request(0, 0, 16, 16, LUMA), Request(40, 12, 9, 8, CR)):
        block = model.block_samples(picture, config, request)
        for j in range(request.h):
            for i in range(request.w):
                expected = model.output_sample(picture, config, request.plane,
                                               request.x + i, request.y + j)
                assert block[j][i] == expected


def test_base_beats_by_hand():
    config = Config(6, 4, SCALE_2X, SCALE_2X)
    picture = random_picture(config, 1)
    beats = model.base_beats(picture, config)
    rows = [(beat[0] >> 1 & 3, beat[0] & 1) for beat in beats]
    assert len(beats) == 4 * 2 + 2 * 2 * 1
    assert beats[0][0] == 0x9
    assert beats[1][0] == 0x0 and beats[1][1] == 1
    assert rows[4] == (CB, 1) and rows[5] == (CR, 1)
    assert [beat[1] for beat in beats[:6]] == [0, 1, 0, 1, 1, 1]
    assert beats[1][2] >> 32 == 0
    assert beats[0][2] & 0x3FF == picture[LUMA][0][0]
    assert beats[1][2] >> 16 & 0x3FF == picture[LUMA][0][5]


def test_base_stream_round_trip_with_noise():
    config = Config(50, 8, SCALE_2X, SCALE_2X)
    picture = random_picture(config, 2)
    rng = random.Random(4)
    beats = model.base_beats(picture, config, lambda: rng.getrandbits(16))
    assert any(tdata >> 10 & 0x3F for _, _, tdata in beats)
    assert model.pictures_from_base(beats, [config]) == [tuple(map(list, picture))]


def test_word_layouts():
    request = Request(0xABC, 0x123, 0x15, 0x0A, 2, 1)
    word = model.pack_request_word(request)
    assert word == 0x1578247555
    assert word >> 37 == 0
    assert (word >> 25 & 0xFFF, word >> 13 & 0xFFF) == (0xABC, 0x123)
    assert model.unpack_request_word(word) == request

    assert model.pack_base_word(0x9, 1, 0x1234) == 0x130000000000001234
    assert model.pack_output_word(0x3FF, 1) == 0x100000000000003FF
    assert model.pack_config_word(0x10, 1) == 0x0000001000000001

    config = Config(1920, 1080, SCALE_1P5X, SCALE_2X, -1, 2, -128, 127, 0x2)
    writes = config.register_writes()
    assert writes == [(0x00, 0x2), (0x04, 0x04380780), (0x08, 0x8000AAAB),
                      (0x0C, 0x7F8002FF), (0x10, 0x1)]
    assert model.configs_from_writes(writes) == [config]


# Case files

def read_hex(path, digits):
    lines = path.read_text().split()
    assert lines, f"{path} is empty"
    assert lines[-1] == "f" * digits, f"{path} lacks its end marker"
    assert all(len(line) == digits for line in lines), f"{path} has a line of another width"
    return [int(line, 16) for line in lines[:-1]]


def case_folders():
    return sorted(path for path in CASES.iterdir() if path.is_dir()) if CASES.exists() else []


def test_cases_exist():
    names = [path.name for path in case_folders()]
    for name in ("luma_2x", "luma_1p5x", "chroma_2x", "chroma_1p5x", "straddle",
                 "tall_chroma", "two_pictures", "one_core", "workload", "band_1p5x"):
        assert name in names


@pytest.mark.parametrize("folder", case_folders(), ids=lambda path: path.name)
def test_case_round_trip(folder):
    writes = [model.unpack_config_word(word) for word in read_hex(folder / "config.hex", 16)]
    configs = model.configs_from_writes(writes)
    base = [model.unpack_base_word(word) for word in read_hex(folder / "base.hex", 18)]
    pictures = model.pictures_from_base(base, configs)
    assert len(pictures) == len(configs)
    for picture, config in zip(pictures, configs):
        for plane in (LUMA, CB, CR):
            assert len(picture[plane]) == config.plane_height(plane)
            assert all(len(row) == config.plane_width(plane) for row in picture[plane])

    info = {}
    for line in (folder / "case.txt").read_text().splitlines():
        key, _, value = line.partition(" ")
        info[key] = value
    assert int(info["pictures"]) == len(configs)
    assert int(info["lanes"]) == 4
    assert info["generator"] == "model/gen_cases.py"

    errors = 0
    requests_by_core = []
    for core in range(2):
        requests = [model.unpack_request_word(word)
                    for word in read_hex(folder / f"req{core}.hex", 10)]
        requests_by_core.append(requests)
        expected = [model.unpack_output_word(word)
                    for word in read_hex(folder / f"exp{core}.hex", 17)]
        beats = []
        for request, index in zip(requests, model.request_pictures(configs, core, requests)):
            beats.extend(model.request_beats(pictures[index], configs[index], request))
        assert beats == expected, f"core {core}"
        errors |= model.request_errors(configs, core, requests)
    assert int(info["errors"], 16) == errors
    model.replay_credits(configs, requests_by_core)


def test_generator_check_passes():
    result = subprocess.run([sys.executable, str(GENERATOR), "--check"],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stdout + result.stderr


def test_generator_check_fails_on_stale_file(tmp_path):
    stale = tmp_path / "cases"
    shutil.copytree(CASES, stale)
    exp = stale / "luma_2x" / "exp0.hex"
    lines = exp.read_text().splitlines()
    lines[0] = f"{int(lines[0], 16) ^ 1:017x}"
    exp.write_text("\n".join(lines) + "\n")
    result = subprocess.run([sys.executable, str(GENERATOR), "--check", "--out", str(stale)],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "luma_2x/exp0.hex" in result.stdout
