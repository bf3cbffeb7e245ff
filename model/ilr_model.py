"""Resampler reference model"""

from dataclasses import dataclass

LUMA = 0
CB = 1
CR = 2
INVALID_PLANE = 3

LANES = 4
SAMPLE_MAX = 1023

LUMA_CREDITS = 21
CHROMA_CREDITS = 9

# Rec. ITU-T H.265, Annex H, resampling process, luma upsampling filter
# coefficient table
LUMA_FILTER = (
    (0, 0, 0, 64, 0, 0, 0, 0),
    (0, 1, -3, 63, 4, -2, 1, 0),
    (-1, 2, -5, 62, 8, -3, 1, 0),
    (-1, 3, -8, 60, 13, -4, 1, 0),
    (-1, 4, -10, 58, 17, -5, 1, 0),
    (-1, 4, -11, 52, 26, -8, 3, -1),
    (-1, 3, -9, 47, 31, -10, 4, -1),
    (-1, 4, -11, 45, 34, -10, 4, -1),
    (-1, 4, -11, 40, 40, -11, 4, -1),
    (-1, 4, -10, 34, 45, -11, 4, -1),
    (-1, 4, -10, 31, 47, -9, 3, -1),
    (-1, 3, -8, 26, 52, -11, 4, -1),
    (0, 1, -5, 17, 58, -10, 4, -1),
    (0, 1, -4, 13, 60, -8, 3, -1),
    (0, 1, -3, 8, 62, -5, 2, -1),
    (0, 1, -2, 4, 63, -3, 1, 0),
)

# Rec. ITU-T H.265, Annex H, resampling process, chroma upsampling filter
# coefficient table
CHROMA_FILTER = (
    (0, 64, 0, 0),
    (-2, 62, 4, 0),
    (-2, 58, 10, -2),
    (-4, 56, 14, -2),
    (-4, 54, 16, -2),
    (-6, 52, 20, -2),
    (-6, 46, 28, -4),
    (-4, 42, 30, -4),
    (-4, 36, 36, -4),
    (-4, 30, 42, -4),
    (-4, 28, 46, -6),
    (-2, 20, 52, -6),
    (-2, 16, 54, -4),
    (-2, 14, 56, -4),
    (-2, 10, 58, -2),
    (0, 4, 62, -2),
)

# Register map
REG_CTRL = 0x00
REG_BASE_SIZE = 0x04
REG_SCALE = 0x08
REG_OFFSET = 0x0C
REG_COMMIT = 0x10
REG_STATUS = 0x14
REG_ID = 0x18

COMMIT = 0x1
CLEAR_ERRORS = 0x2

ERR_CHROMA_HEIGHT = 1 << 8
ERR_BAND = 1 << 9
ERR_BASE_ROW = 1 << 10
ERR_REQUEST = 1 << 11
ERR_ZERO = 1 << 12

# Base stream user bits
TUSER_ROW_START = 0x1
TUSER_PICTURE_START = 0x8


def is_chroma(plane):
    return plane in (CB, CR)


def filter_taps(plane):
    return CHROMA_FILTER if is_chroma(plane) else LUMA_FILTER


def to_signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


@dataclass(frozen=True)
class Config:
    width: int
    height: int
    scale_x: int
    scale_y: int
    luma_offset_x: int = 0
    luma_offset_y: int = 0
    chroma_offset_x: int = 0
    chroma_offset_y: int = 0
    enable: int = 0x3

    def core_enabled(self, core):
        return bool(self.enable >> core & 1)

    def plane_width(self, plane):
        return self.width // 2 if is_chroma(plane) else self.width

    def plane_height(self, plane):
        return self.height // 2 if is_chroma(plane) else self.height

    def offset_x(self, plane):
        return self.chroma_offset_x if is_chroma(plane) else self.luma_offset_x

    def offset_y(self, plane):
        return self.chroma_offset_y if is_chroma(plane) else self.luma_offset_y

    def register_writes(self):
        offsets = (self.luma_offset_x, self.luma_offset_y,
                   self.chroma_offset_x, self.chroma_offset_y)
        offset_word = 0
        for index, offset in enumerate(offsets):
            offset_word |= (offset & 0xFF) << (8 * index)
        return [
            (REG_CTRL, self.enable & 0x3),
            (REG_BASE_SIZE, (self.height & 0x7FF) << 16 | (self.width & 0x7FF)),
            (REG_SCALE, (self.scale_y & 0xFFFF) << 16 | (self.scale_x & 0xFFFF)),
            (REG_OFFSET, offset_word),
            (REG_COMMIT, COMMIT),
        ]

    @classmethod
    def from_registers(cls, registers):
        base_size = registers.get(REG_BASE_SIZE, 0)
        scale = registers.get(REG_SCALE, 0)
        offset = registers.get(REG_OFFSET, 0)
        return cls(
            width=base_size & 0x7FF,
            height=base_size >> 16 & 0x7FF,
            scale_x=scale & 0xFFFF,
            scale_y=scale >> 16 & 0xFFFF,
            luma_offset_x=to_signed8(offset),
            luma_offset_y=to_signed8(offset >> 8),
            chroma_offset_x=to_signed8(offset >> 16),
            chroma_offset_y=to_signed8(offset >> 24),
            enable=registers.get(REG_CTRL, 0) & 0x3,
        )


def configs_from_writes(writes):
    """Split AHB writes into committed configurations, one per COMMIT."""
    registers = {}
    configs = []
    for address, data in writes:
        if address == REG_COMMIT:
            if data & COMMIT:
                configs.append(Config.from_registers(registers))
        elif address in (REG_CTRL, REG_BASE_SIZE, REG_SCALE, REG_OFFSET):
            registers[address] = data
    return configs


# Reference positions

def pos16(p, scale, offset):
    return ((p * scale + 2048) >> 12) + offset


def reference(p, scale, offset):
    position = pos16(p, scale, offset)
    return position >> 4, position & 15


def column_reference(config, plane, x):
    return reference(x, config.scale_x, config.offset_x(plane))


def row_reference(config, plane, y):
    return reference(y, config.scale_y, config.offset_y(plane))


def clamp(value, low, high):
    return min(max(value, low), high)


# One output sample

def horizontal_sum(row_samples, plane, column_ref, column_phase):
    taps = filter_taps(plane)[column_phase]
    first = column_ref - (len(taps) // 2 - 1)
    last_column = len(row_samples) - 1
    total = 0
    for m, coefficient in enumerate(taps):
        total += coefficient * row_samples[clamp(first + m, 0, last_column)]
    return total >> 2


def vertical_round(total):
    return clamp((total + 512) >> 10, 0, SAMPLE_MAX)


def sample_detail(samples, config, plane, x, y):
    """Return (output, intermediates, vertical sum) of one output sample."""
    column_ref, column_phase = column_reference(config, plane, x)
    row_ref, row_phase = row_reference(config, plane, y)
    taps = filter_taps(plane)[row_phase]
    first = row_ref - (len(taps) // 2 - 1)
    last_row = len(samples) - 1

    intermediates = []
    for k in range(len(taps)):
        row = samples[clamp(first + k, 0, last_row)]
        intermediates.append(horizontal_sum(row, plane, column_ref, column_phase))

    total = sum(c * h for c, h in zip(taps, intermediates))
    return vertical_round(total), intermediates, total


def output_sample(picture, config, plane, x, y):
    return sample_detail(picture[plane], config, plane, x, y)[0]


# Requests

@dataclass(frozen=True)
class Request:
    x: int
    y: int
    w: int
    h: int
    plane: int
    last: int = 0


def serve(request):
    """Return the block as served and the error bits it sets."""
    errors = 0
    plane = request.plane
    if plane == INVALID_PLANE:
        plane = LUMA
        errors |= ERR_REQUEST

    width = request.w
    if width == 0 or width > 16:
        width = clamp(width, 1, 16)
        errors |= ERR_REQUEST

    height = request.h
    if height == 0 or height > 16:
        height = clamp(height, 1, 16)
        errors |= ERR_REQUEST
    if is_chroma(plane) and height > 8:
        height = 8
        errors |= ERR_CHROMA_HEIGHT

    served = Request(request.x, request.y, width, height, plane, request.last)
    return served, errors


def band_lines(plane):
    return 8 if is_chroma(plane) else 16


def first_band(served):
    return served.y // band_lines(served.plane)


def last_band(served):
    return (served.y + served.h - 1) // band_lines(served.plane)


def window_bottom(config, served):
    """Last window row of a served request before clamping to the picture."""
    row_ref, _ = row_reference(config, served.plane, served.y + served.h - 1)
    below = 2 if is_chroma(served.plane) else 4
    return row_ref + below


def window_last_row(config, served):
    """Last base row that must be written before the request is accepted."""
    return clamp(window_bottom(config, served), 0, config.plane_height(served.plane) - 1)


def held_rows(config, band):
    """First luma and first chroma row held by a core at this band.

    The core holds every row of its picture from these rows down.
    """
    luma_ref, _ = row_reference(config, LUMA, 16 * band)
    chroma_ref, _ = row_reference(config, CB, 8 * band)
    luma_row = clamp(luma_ref - 3, 0, config.plane_height(LUMA) - 1)
    chroma_row = clamp(chroma_ref - 1, 0, config.plane_height(CB) - 1)
    return luma_row, chroma_row


def row_ends(config, band):
    """First luma and first chroma row that the base can never write while a core holds band.

    Each is a whole buffer below the core's first held row of its plane.
    """
    luma_first, chroma_first = held_rows(config, band)
    return luma_first + LUMA_CREDITS, chroma_first + CHROMA_CREDITS


def row_end(config, plane, band):
    """First row of a plane that the base can never write while a core holds band.

    In the base order luma row 2c + 2 follows chroma row c, and chroma row c
    follows luma row 2c + 1, so the other plane's end can come first.
    """
    luma_end, chroma_end = row_ends(config, band)
    if is_chroma(plane):
        return min(chroma_end, luma_end >> 1)
    return min(luma_end, 2 * chroma_end + 2)


def zero_answer(config, served, band):
    """A served request that is answered with zeros at its core's progress band.

    The request crosses a band edge and its last window row, clamped to the
    picture, is a row that the base can never write while the request waits.
    """
    if first_band(served) == last_band(served):
        return False
    end = row_end(config, served.plane, band)
    return window_bottom(config, served) >= end and config.plane_height(served.plane) > end


def block_samples(picture, config, served):
    """Output samples of a served block, indexed [row][column]."""
    plane = served.plane
    samples = picture[plane]
    taps = filter_taps(plane)
    half = len(taps[0]) // 2 - 1
    last_row = len(samples) - 1

    columns = [column_reference(config, plane, served.x + i) for i in range(served.w)]
    cache = {}
    block = []
    for j in range(served.h):
        row_ref, row_phase = row_reference(config, plane, served.y + j)
        out_row = []
        for column_ref, column_phase in columns:
            total = 0
            for k, coefficient in enumerate(taps[row_phase]):
                row = clamp(row_ref - half + k, 0, last_row)
                key = (row, column_ref, column_phase)
                if key not in cache:
                    cache[key] = horizontal_sum(samples[row], plane, column_ref, column_phase)
                total += coefficient * cache[key]
            out_row.append(vertical_round(total))
        block.append(out_row)
    return block


def request_beats(picture, config, request, lanes=LANES, zero=False):
    """Output beats (tdata, tlast) of one request, in stream order.

    A zero-answered request keeps the beats and tlast of its served size with
    every sample 0.
    """
    served, _ = serve(request)
    if zero:
        block = [[0] * served.w for _ in range(served.h)]
    else:
        block = block_samples(picture, config, served)
    walks = -(-served.w // lanes)
    beats = []
    for walk in range(walks):
        for j in range(served.h):
            tdata = 0
            for lane in range(lanes):
                column = walk * lanes + lane
                if column < served.w:
                    tdata |= block[j][column] << (16 * lane)
            beats.append((tdata, 0))
    tdata, _ = beats[-1]
    beats[-1] = (tdata, 1)
    return beats


def walk_count(request, lanes=LANES):
    served, _ = serve(request)
    return -(-served.w // lanes)


# Base stream

def base_row_order(config):
    """(plane, row) of every base row of a picture, in stream order."""
    luma_rows = config.plane_height(LUMA)
    chroma_rows = config.plane_height(CB)
    order = []
    luma = 0
    chroma = 0
    while luma < luma_rows or chroma < chroma_rows:
        for _ in range(2):
            if luma < luma_rows:
                order.append((LUMA, luma))
                luma += 1
        if chroma < chroma_rows:
            order.append((CB, chroma))
            order.append((CR, chroma))
            chroma += 1
    return order


def base_beats(picture, config, filler=None):
    """Base beats (tuser, tlast, tdata) of one picture.

    filler, when given, is a function of no arguments returning 16 random
    bits; it fills the upper six bits of every container and the samples
    past the end of each row, which the receiver must ignore.
    """
    beats = []
    first_beat = True
    for plane, row in base_row_order(config):
        samples = picture[plane][row]
        width = config.plane_width(plane)
        count = -(-width // 4)
        for beat in range(count):
            tdata = 0
            for slot in range(4):
                column = 4 * beat + slot
                if column < width:
                    container = samples[column]
                    if filler is not None:
                        container |= filler() & 0xFC00
                elif filler is not None:
                    container = filler() & 0xFFFF
                else:
                    container = 0
                tdata |= container << (16 * slot)
            tuser = plane << 1
            if beat == 0:
                tuser |= TUSER_ROW_START
            if first_beat:
                tuser |= TUSER_PICTURE_START
                first_beat = False
            beats.append((tuser, int(beat == count - 1), tdata))
    return beats


def pictures_from_base(beats, configs):
    """Rebuild the base pictures from stream beats, ignoring unused bits."""
    pictures = []
    planes = None
    row = None
    config = None
    for tuser, tlast, tdata in beats:
        if tuser & TUSER_PICTURE_START:
            config = configs[len(pictures)]
            planes = ([], [], [])
            pictures.append(planes)
        plane = tuser >> 1 & 0x3
        if tuser & TUSER_ROW_START:
            row = []
            planes[plane].append(row)
        for slot in range(4):
            if len(row) < config.plane_width(plane):
                row.append(tdata >> (16 * slot) & SAMPLE_MAX)
    return pictures


# Case file words

def pack_config_word(address, data):
    return (address & 0xFFFFFFFF) << 32 | (data & 0xFFFFFFFF)


def unpack_config_word(word):
    return word >> 32 & 0xFFFFFFFF, word & 0xFFFFFFFF


def pack_base_word(tuser, tlast, tdata):
    return (tuser & 0xF) << 65 | (tlast & 1) << 64 | tdata


def unpack_base_word(word):
    return word >> 65 & 0xF, word >> 64 & 1, word & (1 << 64) - 1


def pack_request_word(request):
    return ((request.x & 0xFFF) << 25 | (request.y & 0xFFF) << 13
            | (request.w & 0x1F) << 8 | (request.h & 0x1F) << 3
            | (request.plane & 0x3) << 1 | (request.last & 1))


def unpack_request_word(word):
    return Request(x=word >> 25 & 0xFFF, y=word >> 13 & 0xFFF, w=word >> 8 & 0x1F,
                   h=word >> 3 & 0x1F, plane=word >> 1 & 0x3, last=word & 1)


def pack_output_word(tdata, tlast):
    return (tlast & 1) << 64 | tdata


def unpack_output_word(word):
    return word & (1 << 64) - 1, word >> 64 & 1


# Request order and errors

def request_pictures(configs, core, requests):
    """Picture index of each request of one core.

    A core skips every picture whose configuration disables it, and moves
    to its next picture after a request with last set.
    """
    enabled = [index for index, config in enumerate(configs) if config.core_enabled(core)]
    position = 0
    pictures = []
    for request in requests:
        if position >= len(enabled):
            raise ValueError(f"core {core} has requests beyond its last picture")
        pictures.append(enabled[position])
        if request.last:
            position += 1
    return pictures


def progress_bands(configs, core, requests):
    """Progress band of one core once each of its requests is presented.

    The band is the highest band that the core has presented in the
    request's picture, this request included.
    """
    bands = []
    previous_picture = None
    highest = 0
    for request, picture in zip(requests, request_pictures(configs, core, requests)):
        served, _ = serve(request)
        if picture != previous_picture:
            previous_picture = picture
            highest = 0
        highest = max(highest, first_band(served))
        bands.append(highest)
    return bands


def zero_answers(configs, core, requests):
    """Whether each request of one core is answered with zeros."""
    pictures = request_pictures(configs, core, requests)
    bands = progress_bands(configs, core, requests)
    return [zero_answer(configs[picture], serve(request)[0], band)
            for request, picture, band in zip(requests, pictures, bands)]


def core_beats(pictures, configs, core, requests, lanes=LANES):
    """Output beats of every request of one core, in stream order."""
    beats = []
    indexes = request_pictures(configs, core, requests)
    zeros = zero_answers(configs, core, requests)
    for request, index, zero in zip(requests, indexes, zeros):
        beats.extend(request_beats(pictures[index], configs[index], request, lanes, zero))
    return beats


def request_errors(configs, core, requests):
    """Sticky STATUS error bits that one core's requests set.

    A crossing request answered with zeros sets ERR_ZERO beside ERR_BAND.
    """
    errors = 0
    pictures = request_pictures(configs, core, requests)
    zeros = zero_answers(configs, core, requests)
    previous_picture = None
    previous_band = 0
    for request, picture, zero in zip(requests, pictures, zeros):
        served, flags = serve(request)
        errors |= flags
        if first_band(served) != last_band(served):
            errors |= ERR_BAND
        if zero:
            errors |= ERR_ZERO
        if picture != previous_picture:
            previous_picture = picture
            previous_band = 0
        if first_band(served) < previous_band:
            errors |= ERR_BAND
        previous_band = max(previous_band, first_band(served))
    return errors


# Credit replay

class Stall(Exception):
    pass


def replay_credits(configs, requests_by_core, answer_zeros=True):
    """Replay a case at the level of rows, credits and requests.

    Base rows are sent in stream order against credits, a request finishes
    as soon as its window rows are written, or once its picture has started
    if it is answered with zeros, and rows are released by the band rule.
    With answer_zeros false no request gets zeros, as in release 1.2.
    Raises Stall when nothing can move before the end.
    Returns the largest number of luma and chroma rows held at once.
    """
    stream = []
    for picture, config in enumerate(configs):
        for plane, row in base_row_order(config):
            stream.append((picture, plane, row))

    cores = []
    for core, requests in enumerate(requests_by_core):
        pictures = request_pictures(configs, core, requests)
        cores.append({"queue": list(zip(requests, pictures)), "picture": None, "band": 0})

    luma_rows = [(p, r) for p, plane, r in stream if plane == LUMA]
    chroma_rows = [(p, r) for p, plane, r in stream if plane == CB]
    credits = {LUMA: LUMA_CREDITS, CB: CHROMA_CREDITS}
    sent = 0
    written = {LUMA: 0, CB: 0, CR: 0}
    written_rows = {}
    released = {LUMA: 0, CB: 0}
    started = set()
    peak = [0, 0]

    def rows_written(picture, plane):
        return written_rows.get((picture, plane), 0)

    def present(state):
        if not state["queue"]:
            return
        request, picture = state["queue"][0]
        served, _ = serve(request)
        if state["picture"] != picture:
            state["picture"] = picture
            state["band"] = 0
        state["band"] = max(state["band"], first_band(served))

    def held(picture, plane, row):
        for state in cores:
            if not state["queue"] or state["picture"] != picture or picture not in started:
                continue
            luma_first, chroma_first = held_rows(configs[picture], state["band"])
            first = chroma_first if plane == CB else luma_first
            if row >= first:
                return True
        return False

    for state in cores:
        present(state)

    while True:
        moved = False

        # finish ready requests
        for state in cores:
            while state["queue"]:
                request, picture = state["queue"][0]
                if picture not in started:
                    break
                served, _ = serve(request)
                last_row = window_last_row(configs[picture], served)
                if answer_zeros and zero_answer(configs[picture], served, state["band"]):
                    ready = True
                elif is_chroma(served.plane):
                    ready = min(rows_written(picture, CB), rows_written(picture, CR)) > last_row
                else:
                    ready = rows_written(picture, LUMA) > last_row
                if not ready:
                    break
                state["queue"].pop(0)
                present(state)
                moved = True

        # release rows in order
        for plane, rows in ((LUMA, luma_rows), (CB, chroma_rows)):
            limit = written[LUMA] if plane == LUMA else min(written[CB], written[CR])
            while released[plane] < limit:
                picture, row = rows[released[plane]]
                if held(picture, plane, row):
                    break
                released[plane] += 1
                credits[plane] += 1
                moved = True
        peak[0] = max(peak[0], written[LUMA] - released[LUMA])
        peak[1] = max(peak[1], min(written[CB], written[CR]) - released[CB])

        # send next base row
        if sent < len(stream):
            picture, plane, row = stream[sent]
            credit_plane = LUMA if plane == LUMA else CB
            if plane == CR or credits[credit_plane] > 0:
                if plane != CR:
                    credits[credit_plane] -= 1
                started.add(picture)
                written[plane] += 1
                written_rows[(picture, plane)] = rows_written(picture, plane) + 1
                sent += 1
                moved = True

        if not moved:
            if sent == len(stream) and not any(state["queue"] for state in cores):
                return tuple(peak)
            waiting = [(core, state["queue"][0]) for core, state in enumerate(cores)
                       if state["queue"]]
            next_row = stream[sent] if sent < len(stream) else None
            raise Stall(f"stalled at base row {next_row}, waiting requests {waiting}")
