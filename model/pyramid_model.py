#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field

import numpy as np

# SCALES AND LIMITS
STEPS = [4096, 4467, 4871, 5312, 5793, 6317, 6889, 7512]
UNITY_GAIN = 0x400
MAX_BEATS = 512
MIN_BEATS = 16
MAX_LINES = 2048

STATUS_BITS = {
    "short_line": 1,
    "long_line": 2,
    "sof_in_frame": 3,
    "missing_eof": 4,
    "beat_outside_frame": 5,
}


@dataclass
class Beat:
    data: int
    sof: int = 0
    eol: int = 0
    eof: int = 0
    stream: int = 0


@dataclass
class Frame:
    lines: list
    stream: int

    @property
    def image(self):
        return unpack_lines(self.lines)


@dataclass
class InputResult:
    frames: list
    status: set
    stall_allowed: list = field(default_factory=list)   # per beat: pix_ready may be 0 before it
    frames_before: list = field(default_factory=list)   # per beat: frames ended before it
    first_beats: list = field(default_factory=list)     # per frame: index of its first beat


def unpack_lines(lines):
    words = np.array(lines, dtype=np.uint32)
    pixels = np.stack([(words >> (8 * k)) & 0xFF for k in range(4)], axis=-1)
    return pixels.reshape(len(lines), -1).astype(np.int64)


def pack_line(pixels):
    pixels = np.asarray(pixels, dtype=np.uint32).reshape(-1, 4)
    return [int(p[0] | (p[1] << 8) | (p[2] << 16) | (p[3] << 24)) for p in pixels]


# INPUT FRAMING
def split_frames(beats):
    """Apply the line and frame rules to transferred beats."""
    frames = []
    status = set()
    stall_allowed = []
    frames_before = []
    first_beats = []
    in_frame = False
    stall_next = False
    lines = []
    line = []
    width = None
    stream = 0
    dropping = False
    line_start = True

    for index, beat in enumerate(beats):
        allowed = stall_next
        stall_next = False
        frames_before.append(len(frames))

        if not in_frame:
            if not beat.sof:
                status.add("beat_outside_frame")
                stall_allowed.append(allowed)
                continue
            in_frame = True
            first_beats.append(index)
            lines = []
            line = []
            width = None
            stream = beat.stream
            dropping = False
            line_start = True
        elif beat.sof:
            status.add("sof_in_frame")

        if line_start and not dropping and len(lines) >= 4 and len(lines) % 4 == 0:
            allowed = True
        stall_allowed.append(allowed)

        ends_line = bool(beat.eol or beat.eof)
        if dropping:
            if ends_line:
                dropping = False
                line_start = True
                if beat.eof:
                    frames.append(Frame(lines, stream))
                    in_frame = False
                    stall_next = True
            continue

        line.append(beat.data)
        line_start = False
        limit = MAX_BEATS if width is None else width
        if not ends_line and len(line) < limit:
            continue

        if not ends_line:
            status.add("long_line")
            dropping = True
        needed = MIN_BEATS if width is None else width
        if len(line) < needed:
            status.add("short_line")
            line = line + [0] * (needed - len(line))
            stall_next = True
        if width is None:
            width = len(line)
        lines.append(line)
        line = []
        line_start = not dropping

        if beat.eof:
            frames.append(Frame(lines, stream))
            in_frame = False
            stall_next = True
        elif len(lines) == MAX_LINES:
            status.add("missing_eof")
            frames.append(Frame(lines, stream))
            in_frame = False
            dropping = False
            stall_next = True

    return InputResult(frames, status, stall_allowed, frames_before, first_beats)


def status_word(status):
    return sum(1 << STATUS_BITS[name] for name in status)


# PIXEL CHANNELS
def isqrt(values):
    values = np.asarray(values, dtype=np.int64)
    roots = np.floor(np.sqrt(values.astype(np.float64))).astype(np.int64)
    roots -= (roots * roots > values).astype(np.int64)
    roots += ((roots + 1) * (roots + 1) <= values).astype(np.int64)
    return roots


def pixel_channels(image):
    """Eight channels per pixel over the padded height, shape (Hp, W, 8)."""
    height, width = image.shape
    padded_height = 4 * ((height + 3) // 4)
    rows = np.clip(np.arange(-1, padded_height + 1), 0, height - 1)
    columns = np.clip(np.arange(-1, width + 1), 0, width - 1)
    luma = image[rows][:, columns]

    def window(dy, dx):
        return luma[1 + dy:1 + dy + padded_height, 1 + dx:1 + dx + width]

    gx = (window(-1, 1) + 2 * window(0, 1) + window(1, 1)) \
        - (window(-1, -1) + 2 * window(0, -1) + window(1, -1))
    gy = (window(1, -1) + 2 * window(1, 0) + window(1, 1)) \
        - (window(-1, -1) + 2 * window(-1, 0) + window(-1, 1))
    magnitude = np.minimum(255, isqrt((gx * gx + gy * gy) >> 4))

    # Orientation bins
    flip = (gy < 0) | ((gy == 0) & (gx < 0))
    gx = np.where(flip, -gx, gx)
    gy = np.where(flip, -gy, gy)
    ax = np.abs(gx)
    k = np.where(256 * gy < 148 * ax, 0, np.where(256 * gy < 443 * ax, 1, 2))
    orientation = np.where(gx >= 0, k, 5 - k)

    channels = np.zeros((padded_height, width, 8), dtype=np.int64)
    channels[..., 0] = window(0, 0)
    channels[..., 1] = magnitude
    for index in range(6):
        channels[..., 2 + index] = np.where(orientation == index, magnitude, 0)
    return channels


def aggregate(image):
    """Aggregated octave map M, shape (Ha, Wa, 8)."""
    channels = pixel_channels(image)
    rows, width, _ = channels.shape
    column_sums = channels.reshape(rows, width // 4, 4, 8).sum(axis=2)
    block_sums = column_sums.reshape(rows // 4, 4, width // 4, 8).sum(axis=1)
    return (block_sums + 8) >> 4


# SCALES AND ORDER
def grid_size(map_width, map_height, scale):
    step = STEPS[scale]
    return ((map_width - 1) * 4096 // step + 1, (map_height - 1) * 4096 // step + 1)


def location_count(map_width, map_height):
    return sum(np.prod(grid_size(map_width, map_height, s)) for s in range(8))


def output_rows(map_width, map_height):
    """(scale, yo) output rows in issue order."""
    upper_row = []
    for scale in range(8):
        rows = grid_size(map_width, map_height, scale)[1]
        upper_row.append({(yo * STEPS[scale]) >> 12: yo for yo in range(rows)})

    order = []
    for row in range(1, map_height):
        for scale in range(8):
            if row - 1 in upper_row[scale]:
                order.append((scale, upper_row[scale][row - 1]))
    for scale in range(8):
        if map_height - 1 in upper_row[scale]:
            order.append((scale, upper_row[scale][map_height - 1]))
    return order


# RESAMPLE
def resample_row(octave_map, scale, yo, gains):
    map_height, map_width, _ = octave_map.shape
    step = STEPS[scale]
    columns = grid_size(map_width, map_height, scale)[0]
    xs = np.arange(columns, dtype=np.int64) * step
    ys = yo * step
    x0 = xs >> 12
    fx = (xs >> 6) & 63
    y0 = ys >> 12
    fy = (ys >> 6) & 63
    x1 = np.minimum(x0 + 1, map_width - 1)
    y1 = min(y0 + 1, map_height - 1)

    w00 = ((64 - fx) * (64 - fy))[:, None]
    w01 = (fx * (64 - fy))[:, None]
    w10 = ((64 - fx) * fy)[:, None]
    w11 = (fx * fy)[:, None]
    accumulator = w00 * octave_map[y0, x0] + w01 * octave_map[y0, x1] \
        + w10 * octave_map[y1, x0] + w11 * octave_map[y1, x1]
    interpolated = (accumulator + 128) >> 8
    gain = np.array(gains[8 * scale:8 * scale + 8], dtype=np.int64)
    return np.minimum(255, (interpolated * gain + 8192) >> 14)


def frame_locations(frame, gains=None):
    """Output locations of one frame in order: (data, scale, x, y, stream, eof)."""
    if gains is None:
        gains = [UNITY_GAIN] * 64
    octave_map = aggregate(frame.image)
    map_height, map_width, _ = octave_map.shape
    locations = []
    for scale, yo in output_rows(map_width, map_height):
        values = resample_row(octave_map, scale, yo, gains)
        for xo, channels in enumerate(values):
            data = sum(int(value) << (8 * c) for c, value in enumerate(channels))
            locations.append([data, scale, xo, yo, frame.stream, 0])
    locations[-1][5] = 1
    return [tuple(location) for location in locations]


# COMMAND LINE
def read_beats(path):
    """Beats from a case input file: tags in bits 35:32, data in 31:0."""
    beats = []
    with open(path) as handle:
        for text in handle:
            text = text.split("//")[0].strip()
            if not text:
                continue
            word = int(text, 16)
            if (word >> 36) & 1:
                break
            tags = (word >> 32) & 0xF
            beats.append(Beat(word & 0xFFFFFFFF, tags & 1, (tags >> 1) & 1,
                              (tags >> 2) & 1, (tags >> 3) & 1))
    return beats


def main():
    parser = argparse.ArgumentParser(description="Reference model of channel_pyramid")
    parser.add_argument("beats", nargs="?", help="case input file (tests/cases/NAME.in.hex)")
    parser.add_argument("--count", nargs=2, type=int, metavar=("WIDTH", "HEIGHT"),
                        help="print the location count of one frame of this size in pixels")
    arguments = parser.parse_args()

    if arguments.count:
        width, height = arguments.count
        map_width = width // 4
        map_height = (height + 3) // 4
        for scale in range(8):
            print("scale %d: %d x %d" % ((scale,) + grid_size(map_width, map_height, scale)))
        print("locations %d" % location_count(map_width, map_height))
        return 0
    if not arguments.beats:
        parser.print_usage()
        return 2

    result = split_frames(read_beats(arguments.beats))
    for frame in result.frames:
        for data, scale, x, y, stream, eof in frame_locations(frame):
            print("%016x scale %d x %3d y %3d stream %d eof %d" % (data, scale, x, y, stream, eof))
    print("status 0x%02x" % status_word(result.status))
    return 0


if __name__ == "__main__":
    sys.exit(main())
