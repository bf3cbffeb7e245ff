#!/usr/bin/env python3
"""Resampler test case generator"""

import argparse
import random
import shutil
import sys
import tempfile
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ilr_model as model  # noqa: E402
from ilr_model import CB, CR, LUMA, Config, Request  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
GENERATOR = "model/gen_cases.py"

SCALE_2X = 32768
SCALE_1P5X = 43691

CONFIG_DIGITS = 16
BASE_DIGITS = 18
REQUEST_DIGITS = 10
OUTPUT_DIGITS = 17


@dataclass
class Case:
    name: str
    description: str
    configs: list
    requests: list = field(default_factory=lambda: [[], []])
    noisy: bool = False
    straddle: bool = False
    zero_answers: int = 0


def enhanced_size(config, plane):
    width = (config.plane_width(plane) * 65536 + config.scale_x // 2) // config.scale_x
    height = (config.plane_height(plane) * 65536 + config.scale_y // 2) // config.scale_y
    return width, height


def make_picture(config, rng):
    """Sawtooth ramps with noise and scattered extremes, which drive the
    filters into clipping at both ends."""
    planes = []
    for plane in (LUMA, CB, CR):
        width = config.plane_width(plane)
        height = config.plane_height(plane)
        step_x = rng.randint(3, 40)
        step_y = rng.randint(3, 40)
        start = rng.randrange(1024)
        rows = []
        for r in range(height):
            row = []
            for c in range(width):
                if rng.random() < 0.04:
                    value = rng.choice((0, 1023, rng.randrange(1024)))
                else:
                    value = (start + step_x * c + step_y * r + rng.randint(-6, 6)) % 1024
                row.append(value)
            rows.append(row)
        planes.append(rows)
    return tuple(planes)


def random_request(rng, band, plane, x_low, x_high, width=None, height=None, top=None):
    lines = model.band_lines(plane)
    if width is None:
        width = rng.randint(1, 16)
    if height is None:
        height = rng.randint(1, lines)
    if top is None:
        top = band * lines + rng.randint(0, lines - height)
    x = rng.randint(x_low, max(x_low, x_high - width))
    return Request(x, top, width, height, plane)


def mark_last(requests):
    if requests:
        final = requests[-1]
        requests[-1] = Request(final.x, final.y, final.w, final.h, final.plane, 1)
    return requests


# Cases

def case_luma_2x():
    config = Config(100, 32, SCALE_2X, SCALE_2X, luma_offset_x=3, luma_offset_y=-5, enable=0x1)
    width, _ = enhanced_size(config, LUMA)
    core0 = [
        Request(0, 0, 1, 16, LUMA),
        Request(width - 3, 0, 3, 5, LUMA),
        Request(37, 5, 7, 11, LUMA),
        Request(90, 2, 16, 9, LUMA),
        Request(0, 16, 5, 16, LUMA),
        Request(width - 6, 20, 6, 12, LUMA),
        Request(101, 16, 9, 1, LUMA),
        Request(150, 31, 10, 1, LUMA),
        Request(0, 40, 11, 8, LUMA),
        Request(width - 13, 32, 13, 16, LUMA),
        Request(64, 45, 14, 3, LUMA),
        Request(120, 33, 15, 2, LUMA),
        Request(0, 48, 2, 16, LUMA),
        Request(width - 16, 48, 16, 16, LUMA),
        Request(3, 56, 4, 8, LUMA),
        Request(77, 49, 8, 7, LUMA),
        Request(width - 12, 60, 12, 4, LUMA),
        Request(130, 63, 3, 1, LUMA),
    ]
    return Case("luma_2x",
                "Luma at 2x on core 0 alone, every width 1 to 16, both picture edges, "
                "top and bottom rows",
                [config], [mark_last(core0), []])


def case_luma_1p5x():
    rng = random.Random(1501)
    config = Config(134, 32, SCALE_1P5X, SCALE_1P5X, luma_offset_x=-6, luma_offset_y=7)
    width, height = enhanced_size(config, LUMA)
    half = width // 2
    widths = list(range(1, 17))
    rng.shuffle(widths)
    core0, core1 = [], []
    for band in range(-(-height // 16)):
        core0.append(random_request(rng, band, LUMA, 0, 0, width=widths.pop()))
        right = widths.pop()
        core1.append(random_request(rng, band, LUMA, width - right, width, width=right))
        for _ in range(2):
            core0.append(random_request(rng, band, LUMA, 0, half))
            core1.append(random_request(rng, band, LUMA, half, width))
    core0.append(random_request(rng, 2, LUMA, 0, half, width=widths.pop(), height=1, top=height - 1))
    core1.append(random_request(rng, 2, LUMA, half, width, width=widths.pop(), height=3,
                                top=height - 3))
    return Case("luma_1p5x",
                "Luma at 1.5x, both cores on their own column halves, edges and random "
                "blocks, random unused base bits",
                [config], [mark_last(core0), mark_last(core1)], noisy=True)


def chroma_band_requests(rng, band, config, x_low, x_high, planes=(CB, CR)):
    luma_width, _ = enhanced_size(config, LUMA)
    chroma_width, _ = enhanced_size(config, CB)
    requests = [random_request(rng, band, LUMA, x_low * luma_width // chroma_width,
                               x_high * luma_width // chroma_width)]
    for plane in planes:
        requests.append(random_request(rng, band, plane, x_low, x_high))
    return requests


def case_chroma_2x():
    rng = random.Random(2002)
    config = Config(112, 32, SCALE_2X, SCALE_2X, chroma_offset_x=-2, chroma_offset_y=-4,
                    enable=0x1)
    width, height = enhanced_size(config, CB)
    core0 = []
    for band in range(height // 8):
        core0.extend(chroma_band_requests(rng, band, config, 0, width))
        core0.append(Request(0, band * 8, rng.randint(1, 16), 8, CB))
        right = rng.randint(1, 16)
        core0.append(Request(width - right, band * 8, right, 8, CR))
        core0.append(random_request(rng, band, CR, 0, width, height=1))
    core0.append(Request(5, height - 1, 13, 1, CB))
    return Case("chroma_2x",
                "Cb and Cr at 2x with chroma offsets -2 and -4 on core 0 alone, luma of "
                "each band first, full-height and single-row blocks at both edges",
                [config], [mark_last(core0), []])


def case_chroma_1p5x():
    rng = random.Random(1503)
    config = Config(140, 32, SCALE_1P5X, SCALE_1P5X, luma_offset_x=2, luma_offset_y=-2,
                    chroma_offset_x=3, chroma_offset_y=-6)
    width, height = enhanced_size(config, CB)
    half = width // 2
    core0, core1 = [], []
    for band in range(height // 8):
        core0.extend(chroma_band_requests(rng, band, config, 0, half))
        core0.append(Request(0, band * 8, rng.randint(1, 16), 8, CR))
        core1.extend(chroma_band_requests(rng, band, config, half, width))
        right = rng.randint(1, 16)
        core1.append(Request(width - right, band * 8, right, 8, CB))
    core1.append(Request(width - 7, height - 2, 7, 2, CR))
    return Case("chroma_1p5x",
                "Cb and Cr at 1.5x with chroma offsets 3 and -6, both cores, luma of each "
                "band first, random unused base bits",
                [config], [mark_last(core0), mark_last(core1)], noisy=True)


def case_straddle():
    config = Config(192, 32, SCALE_2X, SCALE_2X)
    luma_width, luma_height = enhanced_size(config, LUMA)
    chroma_width, _ = enhanced_size(config, CB)
    core0, core1 = [], []
    for band in range(luma_height // 16):
        core0.append(Request(0, band * 16, 4, 16, LUMA))
        for word in range(1, 8):
            core0.append(Request(48 * word - 8 + 2 * ((word + band) % 4), band * 16, 8, 16, LUMA))
        core0.append(Request(luma_width - 4, band * 16, 4, 16, LUMA))
        for plane in (CB, CR):
            for word in range(1, 4):
                core1.append(Request(48 * word - 4 + (word + band) % 4, band * 8, 4, 8, plane))
        core1.append(Request(chroma_width - 4, band * 8, 4, 8, CR))
    return Case("straddle",
                "Filter windows that straddle a 24-sample word boundary on every pair of "
                "adjacent luma banks (core 0) and chroma banks (core 1)",
                [config], [mark_last(core0), mark_last(core1)], straddle=True)


def case_tall_chroma():
    config = Config(96, 32, SCALE_2X, SCALE_2X, luma_offset_x=1, luma_offset_y=-1,
                    chroma_offset_x=-2, chroma_offset_y=-4, enable=0x1)
    core0 = [
        Request(0, 0, 16, 16, LUMA),
        Request(8, 0, 8, 16, CB),
        Request(20, 0, 5, 8, CR),
        Request(90, 3, 6, 5, CB),
        Request(40, 16, 0, 16, LUMA),
        Request(100, 20, 7, 0, LUMA),
        Request(0, 8, 16, 16, CR),
        Request(33, 8, 9, 8, CB),
        Request(50, 32, 9, 12, model.INVALID_PLANE),
        Request(150, 32, 20, 16, LUMA),
        Request(5, 32, 3, 20, LUMA),
        Request(70, 16, 0, 8, CB),
        Request(60, 16, 4, 0, CR),
        Request(10, 24, 12, 20, CB),
        Request(80, 24, 31, 8, CR),
        Request(176, 48, 16, 16, LUMA),
        Request(0, 31, 3, 1, CB),
    ]
    return Case("tall_chroma",
                "Chroma requests 16 and 20 rows tall served as 8 rows, widths and heights "
                "of 0 and above 16, plane code 3, each followed by normal traffic",
                [config], [mark_last(core0), []], noisy=True)


def case_band_edge():
    rng = random.Random(7007)
    config = Config(96, 32, SCALE_2X, SCALE_2X, chroma_offset_x=-2, chroma_offset_y=-4)
    core0 = [
        Request(0, 0, 8, 8, LUMA),
        Request(20, 8, 12, 16, LUMA),
        Request(60, 16, 4, 16, LUMA),
        Request(10, 14, 8, 3, CB),
        Request(100, 32, 16, 16, LUMA),
        Request(30, 16, 8, 8, CR),
        Request(176, 48, 16, 16, LUMA),
    ]
    core1 = []
    for band in range(4):
        core1.append(random_request(rng, band, LUMA, 96, 192))
        core1.append(random_request(rng, band, CR, 48, 96))
    return Case("band_edge",
                "A luma and a chroma request that cross a band edge on core 0, served in "
                "full, with normal traffic on core 1",
                [config], [mark_last(core0), mark_last(core1)])


def two_core_picture(rng, config, cores):
    """Luma and chroma requests of each band, split by columns between cores."""
    luma_width, luma_height = enhanced_size(config, LUMA)
    chroma_width, chroma_height = enhanced_size(config, CB)
    bands = max(-(-luma_height // 16), -(-chroma_height // 8))
    requests = [[] for _ in cores]
    for band in range(bands):
        for index, _ in enumerate(cores):
            low = index * chroma_width // len(cores)
            high = (index + 1) * chroma_width // len(cores)
            planes = (CB, CR) if (band + index) % 2 == 0 else (CR,)
            for request in chroma_band_requests(rng, band, config, low, high, planes):
                lines = luma_height if request.plane == LUMA else chroma_height
                if request.y + request.h <= lines:
                    requests[index].append(request)
    return [mark_last(core_requests) for core_requests in requests]


def case_two_pictures():
    rng = random.Random(2626)
    first = Config(96, 32, SCALE_2X, SCALE_2X, luma_offset_x=2, luma_offset_y=-3,
                   chroma_offset_x=-2, chroma_offset_y=-4)
    second = Config(120, 40, SCALE_1P5X, SCALE_1P5X, luma_offset_x=-4, luma_offset_y=5,
                    chroma_offset_x=3, chroma_offset_y=-6)
    core0, core1 = [], []
    for config in (first, second):
        picture_core0, picture_core1 = two_core_picture(rng, config, (0, 1))
        core0.extend(picture_core0)
        core1.extend(picture_core1)
    return Case("two_pictures",
                "Picture 1 at 2x and picture 2 at 1.5x with other offsets and WIDTH 120, "
                "both cores in both pictures, two configurations",
                [first, second], [core0, core1], noisy=True)


def single_core_picture(rng, config):
    luma_width, luma_height = enhanced_size(config, LUMA)
    chroma_width, _ = enhanced_size(config, CB)
    requests = []
    for band in range(luma_height // 16):
        requests.append(random_request(rng, band, LUMA, 0, luma_width, width=16, height=16))
        requests.append(random_request(rng, band, CB, 0, chroma_width, width=8, height=8))
        requests.append(random_request(rng, band, CR, 0, chroma_width, width=8, height=8))
    return mark_last(requests)


def case_one_core():
    rng = random.Random(1111)
    first = Config(96, 48, SCALE_2X, SCALE_2X, luma_offset_x=-1, luma_offset_y=2,
                   chroma_offset_x=-2, chroma_offset_y=-4, enable=0x1)
    second = Config(96, 32, SCALE_2X, SCALE_2X, luma_offset_x=4, luma_offset_y=-4,
                    chroma_offset_x=1, chroma_offset_y=3, enable=0x2)
    return Case("one_core",
                "Picture 1 with core 0 alone over six bands, picture 2 with core 1 alone, "
                "each past the 21 luma and 9 chroma rows of the line buffer",
                [first, second],
                [single_core_picture(rng, first), single_core_picture(rng, second)])


def case_workload():
    config = Config(256, 32, SCALE_2X, SCALE_2X)
    luma_width, luma_height = enhanced_size(config, LUMA)
    chroma_width, _ = enhanced_size(config, CB)
    core0, core1 = [], []
    for band in range(luma_height // 16):
        for core, requests in enumerate((core0, core1)):
            luma_start = core * luma_width // 2
            chroma_start = core * chroma_width // 2
            for x in range(luma_start, luma_start + luma_width // 2, 16):
                requests.append(Request(x, band * 16, 16, 16, LUMA))
            for plane in (CB, CR):
                for x in range(chroma_start, chroma_start + chroma_width // 2, 16):
                    requests.append(Request(x, band * 8, 16, 8, plane))
    return Case("workload",
                "Sustained 2x traffic, 16x16 luma and 16x8 chroma blocks back to back, each "
                "core on its own half of the columns",
                [config], [mark_last(core0), mark_last(core1)])


def case_band_1p5x():
    rng = random.Random(4404)
    first = Config(96, 48, SCALE_1P5X, SCALE_1P5X, luma_offset_x=-3, luma_offset_y=4,
                   chroma_offset_x=-2, chroma_offset_y=-4)
    second = Config(96, 48, SCALE_1P5X, SCALE_1P5X, luma_offset_x=5, luma_offset_y=-6,
                    chroma_offset_x=2, chroma_offset_y=3, enable=0x1)
    requests = [[], []]
    for config in (first, second):
        luma_width, luma_height = enhanced_size(config, LUMA)
        chroma_width, chroma_height = enhanced_size(config, CB)
        cores = (0, 1) if config.enable == 0x3 else (0,)
        for band in range(-(-luma_height // 16)):
            for core in cores:
                parts = len(cores)
                luma_low = core * luma_width // parts
                luma_high = (core + 1) * luma_width // parts
                chroma_low = core * chroma_width // parts
                chroma_high = (core + 1) * chroma_width // parts
                for top in (band * 16, band * 16 + 8):
                    if top < luma_height:
                        requests[core].append(random_request(
                            rng, band, LUMA, luma_low, luma_high, width=16, height=8, top=top))
                height = min(8, chroma_height - band * 8)
                for plane in (CB, CR):
                    requests[core].append(random_request(
                        rng, band, plane, chroma_low, chroma_high, width=16, height=height,
                        top=band * 8))
        for core in cores:
            mark_last(requests[core])
    return Case("band_1p5x",
                "1.5x over five bands with two 16x8 luma blocks and 16x8 chroma blocks per "
                "band, both cores in picture 1 and core 0 alone in picture 2",
                [first, second], requests, noisy=True)


def half_picture_requests(rng, config, band, half):
    """Luma, Cb and Cr requests of one band on the left (0) or right (1) half of the columns."""
    _, luma_height = enhanced_size(config, LUMA)
    chroma_width, chroma_height = enhanced_size(config, CB)
    low = half * chroma_width // 2
    high = (half + 1) * chroma_width // 2
    requests = chroma_band_requests(rng, band, config, low, high)
    requests.insert(1, random_request(rng, band, LUMA, 2 * low, 2 * high))
    heights = {LUMA: luma_height, CB: chroma_height, CR: chroma_height}
    return [request for request in requests if request.y + request.h <= heights[request.plane]]


def case_zero_luma_2x():
    rng = random.Random(3002)
    config = Config(96, 64, SCALE_2X, SCALE_2X, luma_offset_x=2, chroma_offset_x=-2,
                    chroma_offset_y=-16)
    core0, core1 = [], []
    for band in range(8):
        core1.extend(half_picture_requests(rng, config, band, 1))
        if band == 3:
            # Chroma row 10 is held for band 3, so chroma row 19 and with it luma row 40 can
            # never be sent, and the window reaches row 40. The luma buffer alone would take
            # rows up to 41.
            core0.append(Request(20, 60, 10, 13, LUMA))
        core0.extend(half_picture_requests(rng, config, band, 0))
    return Case("zero_luma_2x",
                "Luma at 2x with CHROMA_Y -16, core 0 opens band 3 with a request into band 4 "
                "whose last window row follows a chroma row that cannot be sent, and gets a zero "
                "block, then goes on to band 7 while core 1 works through the picture",
                [config], [mark_last(core0), mark_last(core1)], zero_answers=1)


def case_zero_chroma_1p5x():
    rng = random.Random(3003)
    config = Config(120, 64, SCALE_1P5X, SCALE_1P5X, luma_offset_x=-3, luma_offset_y=-118,
                    chroma_offset_x=2, chroma_offset_y=-43)
    core0, core1 = [], []
    for band in range(6):
        core0.extend(half_picture_requests(rng, config, band, 0))
        if band == 2:
            # Luma row 10 is held for band 2, so luma row 31 and with it chroma row 15 can never
            # be sent, and the window reaches row 15. The chroma buffer alone would take rows up
            # to 15.
            core1.append(Request(50, 17, 13, 8, CB))
        core1.extend(half_picture_requests(rng, config, band, 1))
    return Case("zero_chroma_1p5x",
                "Chroma at 1.5x with LUMA_Y -118 and CHROMA_Y -43, core 1 opens band 2 with a Cb "
                "request into band 3 whose last window row follows a luma row that cannot be "
                "sent, and gets a zero block, then goes on to band 5 while core 0 works through "
                "the picture, random unused base bits",
                [config], [mark_last(core0), mark_last(core1)], noisy=True, zero_answers=1)


def case_zero_edges():
    rng = random.Random(3004)
    configs = (
        Config(96, 64, SCALE_2X, SCALE_2X, luma_offset_x=1, chroma_offset_x=-1, chroma_offset_y=16),
        Config(96, 64, SCALE_2X, SCALE_2X, luma_offset_x=-3, chroma_offset_x=2,
               chroma_offset_y=-16),
        Config(96, 64, SCALE_1P5X, SCALE_1P5X, luma_offset_x=-2, luma_offset_y=-2,
               chroma_offset_x=3),
    )

    # Pairs of crossing requests that open a band of core 0, one a row short of the end row
    # (served) and one on it (zeros), by picture and band. The end rows are luma 26 from the
    # luma buffer in picture 0, luma 24 after chroma row 11 and chroma 15 from the chroma
    # buffer in picture 1, and chroma 13, luma 38 after chroma row 18 and luma 49 from the
    # luma buffer in picture 2.
    edges = (
        {1: [Request(10, 29, 10, 15, LUMA), Request(20, 29, 10, 16, LUMA)]},
        {1: [Request(20, 25, 10, 16, LUMA), Request(10, 25, 10, 15, LUMA)],
         2: [Request(5, 21, 10, 7, CB), Request(12, 21, 10, 8, CR)]},
        {1: [Request(12, 10, 10, 8, CR), Request(5, 10, 10, 7, CB)],
         2: [Request(10, 37, 10, 15, LUMA), Request(20, 37, 10, 16, LUMA)],
         3: [Request(20, 53, 10, 16, LUMA), Request(10, 53, 10, 15, LUMA)]},
    )

    core0, core1 = [], []
    for config, picture_edges in zip(configs, edges):
        picture0, picture1 = [], []
        _, luma_height = enhanced_size(config, LUMA)
        for band in range(-(-luma_height // 16)):
            picture0.extend(picture_edges.get(band, []))
            picture0.extend(half_picture_requests(rng, config, band, 0))
            picture1.extend(half_picture_requests(rng, config, band, 1))
        core0.extend(mark_last(picture0))
        core1.extend(mark_last(picture1))
    return Case("zero_edges",
                "Crossing requests of core 0 one row short of the end row and on it, luma with "
                "the end from its own buffer and from the chroma rows, chroma with its own, at 2x "
                "in two pictures and at 1.5x, while core 1 works through all three pictures",
                list(configs), [core0, core1], zero_answers=6)


CASE_BUILDERS = (
    case_luma_2x,
    case_luma_1p5x,
    case_chroma_2x,
    case_chroma_1p5x,
    case_straddle,
    case_tall_chroma,
    case_band_edge,
    case_two_pictures,
    case_one_core,
    case_workload,
    case_band_1p5x,
    case_zero_luma_2x,
    case_zero_chroma_1p5x,
    case_zero_edges,
)


# Checks

def walk_straddles(config, served, walk):
    plane = served.plane
    reach = 3 if plane == LUMA else 1
    columns = range(served.x + walk * model.LANES,
                    min(served.x + served.w, served.x + (walk + 1) * model.LANES))
    for x in columns:
        column_ref, _ = model.column_reference(config, plane, x)
        first = max(column_ref - reach, 0)
        last = min(column_ref + reach + 1, config.plane_width(plane) - 1)
        if first // 24 != last // 24:
            return True
    return False


def check_case(case):
    for core, requests in enumerate(case.requests):
        for config in case.configs:
            if config.core_enabled(core) and not any(request.last for request in requests):
                raise ValueError(f"{case.name}: core {core} never ends its picture")
    zeros = sum(sum(model.zero_answers(case.configs, core, requests))
                for core, requests in enumerate(case.requests))
    if zeros != case.zero_answers:
        raise ValueError(f"{case.name}: {zeros} zero-answered requests, "
                         f"expected {case.zero_answers}")
    if not case.straddle:
        return
    for core, requests in enumerate(case.requests):
        for request, picture in zip(requests, model.request_pictures(case.configs, core, requests)):
            config = case.configs[picture]
            served, _ = model.serve(request)
            edge = served.x == 0 or served.x + served.w >= 2 * config.plane_width(served.plane)
            if edge:
                continue
            for walk in range(model.walk_count(served)):
                if not walk_straddles(config, served, walk):
                    raise ValueError(f"{case.name}: {request} walk {walk} stays in one word")


# Output files

def write_hex(path, words, digits):
    lines = [f"{word:0{digits}x}" for word in words]
    lines.append("f" * digits)
    path.write_text("\n".join(lines) + "\n")


def write_case(case, folder):
    check_case(case)
    rng = random.Random(case.name)
    pictures = [make_picture(config, rng) for config in case.configs]

    config_words = []
    for config in case.configs:
        config_words.extend(model.pack_config_word(address, data)
                            for address, data in config.register_writes())

    filler = (lambda: rng.getrandbits(16)) if case.noisy else None
    base_words = []
    for picture, config in zip(pictures, case.configs):
        base_words.extend(model.pack_base_word(*beat)
                          for beat in model.base_beats(picture, config, filler))

    errors = 0
    request_counts = []
    output_counts = []
    walks = 0
    folder.mkdir(parents=True, exist_ok=True)
    for core, requests in enumerate(case.requests):
        errors |= model.request_errors(case.configs, core, requests)
        beats = model.core_beats(pictures, case.configs, core, requests)
        output_words = [model.pack_output_word(tdata, tlast) for tdata, tlast in beats]
        walks += sum(model.walk_count(request) for request in requests)
        write_hex(folder / f"req{core}.hex", [model.pack_request_word(r) for r in requests],
                  REQUEST_DIGITS)
        write_hex(folder / f"exp{core}.hex", output_words, OUTPUT_DIGITS)
        request_counts.append(len(requests))
        output_counts.append(len(output_words))

    write_hex(folder / "config.hex", config_words, CONFIG_DIGITS)
    write_hex(folder / "base.hex", base_words, BASE_DIGITS)
    peak_luma, peak_chroma = model.replay_credits(case.configs, case.requests)

    (folder / "case.txt").write_text(
        f"pictures {len(case.configs)}\n"
        f"lanes {model.LANES}\n"
        f"description {case.description}\n"
        f"errors {errors:08x}\n"
        f"generator {GENERATOR}\n")

    return {
        "base": len(base_words),
        "requests": request_counts,
        "outputs": output_counts,
        "walk_cycles": 24 * walks,
        "errors": errors,
        "rows_held": (peak_luma, peak_chroma),
        "zero_answers": case.zero_answers,
    }


def write_all(root, quiet=False):
    root.mkdir(parents=True, exist_ok=True)
    for builder in CASE_BUILDERS:
        case = builder()
        stats = write_case(case, root / case.name)
        if not quiet:
            print(f"{case.name}: {len(case.configs)} picture(s), {stats['base']} base beats, "
                  f"requests {stats['requests'][0]}+{stats['requests'][1]}, "
                  f"output beats {stats['outputs'][0]}+{stats['outputs'][1]}, "
                  f"{stats['walk_cycles']} walk cycles, errors {stats['errors']:#05x}, "
                  f"rows held at most {stats['rows_held'][0]} luma and "
                  f"{stats['rows_held'][1]} chroma"
                  + (f", {stats['zero_answers']} zero-answered" if stats['zero_answers'] else ""),
                  flush=True)


def compare_trees(expected, actual):
    differences = []
    expected_files = {p.relative_to(expected) for p in expected.rglob("*") if p.is_file()}
    actual_files = {p.relative_to(actual) for p in actual.rglob("*") if p.is_file()}
    for name in sorted(expected_files - actual_files):
        differences.append(f"missing from tests/cases: {name}")
    for name in sorted(actual_files - expected_files):
        differences.append(f"not generated: {name}")
    for name in sorted(expected_files & actual_files):
        if (expected / name).read_bytes() != (actual / name).read_bytes():
            differences.append(f"differs: {name}")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Write the resampler test cases.")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with tests/cases")
    parser.add_argument("--out", type=Path, default=CASES, help="output folder")
    arguments = parser.parse_args()

    if not arguments.check:
        if arguments.out.exists():
            shutil.rmtree(arguments.out)
        write_all(arguments.out)
        print(f"cases written to {arguments.out}")
        return 0

    with tempfile.TemporaryDirectory() as temporary:
        fresh = Path(temporary) / "cases"
        write_all(fresh)
        differences = compare_trees(fresh, arguments.out)
    if differences:
        for line in differences:
            print(line)
        print(f"FAIL: {len(differences)} case file(s) out of date; run {GENERATOR}")
        return 1
    print("PASS: committed cases match the generator")
    return 0


if __name__ == "__main__":
    sys.exit(main())
