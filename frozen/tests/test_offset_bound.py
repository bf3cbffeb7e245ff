"""Replay of base rows, credits and requests against the chroma offset bound."""

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from ilr_model import Config, Request, Stall, replay_credits  # noqa: E402

RATIOS = (32768, 43691)


def band_requests(config):
    # send one luma block and a Cb and a Cr block for every band
    enhanced_height = round(config.height * 65536 / config.scale_y)
    requests = []
    for band in range((enhanced_height + 15) // 16):
        requests.append(Request(0, 16 * band, 16, 16, 0))
        for plane in (1, 2):
            if 8 * band < enhanced_height // 2:
                requests.append(Request(0, 8 * band, 16, 8, plane))
    last = requests[-1]
    requests[-1] = Request(last.x, last.y, last.w, last.h, last.plane, 1)
    return requests


def replay(scale, luma_y, chroma_y):
    config = Config(width=96, height=96, scale_x=scale, scale_y=scale,
                    luma_offset_y=luma_y, chroma_offset_y=chroma_y, enable=1)
    replay_credits([config], [band_requests(config), []])


@pytest.mark.parametrize("scale", RATIOS)
@pytest.mark.parametrize("luma_y", range(-64, 65, 16))
@pytest.mark.parametrize("mismatch", (-16, -8, 0, 8, 16))
def test_offsets_within_bound_never_stall(scale, luma_y, mismatch):
    replay(scale, luma_y, luma_y // 2 + mismatch)


@pytest.mark.parametrize("mismatch", (-32, 32))
def test_offsets_beyond_bound_stall_at_1p5x(mismatch):
    with pytest.raises(Stall):
        replay(43691, 0, mismatch)
