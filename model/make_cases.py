#!/usr/bin/env python3
# ============================================================================
# make_cases.py
# Writes the testbench case files from the reference model
# ============================================================================

import argparse
import dataclasses
import functools
import pathlib

import numpy as np

import rgbw_model as model
from rgbw_model import (Beat, Config, Op, AXI_WRITE, AXI_READ, CORE_RESET, REGISTER_RESET,
                        TREADY_LOW, END_OF_RUN, OKAY, SLVERR, EITHER, CTRL, STATUS, FRAME_COUNT,
                        ID, LINE_WIDTH, FRAME_HEIGHT, MOSAIC_PHASE, INFILL_THRESHOLD, COEF_A,
                        COEF_B, COEF_C, CONFIDENCE, DROP, EARLY_SOF, LINE_ERR, OVERRUN, BUSY,
                        HIGHLIGHT, CLIP_COUNT)

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

FIRST_ACCESS = 20
FIRST_PIXEL  = 18
AXI_SPACING  = 8
HBLANK       = 32
DRAIN        = model.drain_strobes(5)
END_MARGIN   = 64


# ============================================================================
# Images
# ============================================================================

def mosaic(planes, phase_row, phase_col):
    """Samples R, G, B, W planes (H x W each) at their mosaic sites."""
    height, width = planes[0].shape
    colours = model.colour_map(height, width, phase_row, phase_col)
    raw = np.zeros((height, width), dtype=np.int64)
    for colour in (model.RED, model.GREEN, model.BLUE, model.WHITE):
        raw = np.where(colours == colour, planes[colour], raw)
    return np.clip(raw, 0, model.PIXEL_MAX)


def street_scene(width, height, top, shift, phase_row=0, phase_col=0):
    """A strip of a road scene: sky and road shading, poles, a sign, a lane
    marking, lamps and headlights that clip, and a little sensor noise."""
    y, x = np.mgrid[top:top + height, 0:width].astype(float)
    x = x + shift
    u = x / 1920.0
    v = y / 1080.0

    # Shading
    light = 760 + 380 * np.cos(2.2 * (u - 0.45)) - 270 * v + 90 * np.sin(9.0 * u + 3.0 * v)
    vignette = 1.0 - 0.35 * ((u - 0.5) ** 2 + 0.6 * (v - 0.5) ** 2)
    red = light * vignette * (0.95 + 0.15 * np.sin(5.0 * u))
    green = light * vignette * 1.05
    blue = light * vignette * (0.85 + 0.2 * v + 0.1 * np.cos(7.0 * u))

    # Poles
    for centre in (260, 905, 1333, 1702):
        pole = np.abs(x - centre) < 6 + 0.01 * centre
        red = np.where(pole, 130, red)
        green = np.where(pole, 140, green)
        blue = np.where(pole, 150, blue)

    # Sign with a sharp border
    sign = (np.abs(x - 1120) < 70) & (np.abs(y - top - 3.5) < 60)
    border = sign & ~((np.abs(x - 1120) < 62) & (np.abs(y - top - 3.5) < 52))
    red = np.where(sign, 1500, red)
    green = np.where(sign, 380, green)
    blue = np.where(sign, 280, blue)
    red = np.where(border, 1250, red)
    green = np.where(border, 1200, green)
    blue = np.where(border, 1150, blue)

    # Lane marking on a diagonal
    lane = np.abs((x - 600) - 2.5 * (y - top)) < 7
    red = np.where(lane, 1100, red)
    green = np.where(lane, 1080, green)
    blue = np.where(lane, 1000, blue)

    # Lamps and headlights
    for centre_x, centre_y, radius in ((420, top + 2, 5), (1480, top + 5, 9), (1530, top + 5, 9), (1850, top + 1, 4)):
        glow = np.hypot(x - centre_x, (y - centre_y) * 1.2)
        boost = 5000 * np.exp(-(glow / (radius * 1.5)) ** 2)
        red = red + boost
        green = green + boost
        blue = blue + 0.9 * boost

    # Sensor noise, fixed by position
    noise = np.sin(12.9898 * x + 78.233 * y) * 43758.5453
    noise = (noise - np.floor(noise) - 0.5) * 16

    red = np.clip(red + noise, 0, 4095)
    green = np.clip(green + noise, 0, 4095)
    blue = np.clip(blue + noise, 0, 4095)
    white = np.clip(red + green + blue, 0, 4095)
    planes = [np.rint(plane).astype(np.int64) for plane in (red, green, blue, white)]
    return mosaic(planes, phase_row, phase_col)


def random_image(generator, width, height, phase_row=0, phase_col=0):
    """Mixed content: smooth ramps, flat patches, clipped spots and noise."""
    y, x = np.mgrid[0:height, 0:width].astype(float)
    kind = generator.integers(0, 4)
    if kind == 0:
        return generator.integers(0, 4096, size=(height, width))
    base = generator.uniform(100, 3000) + generator.uniform(-20, 20) * x + generator.uniform(-80, 80) * y
    planes = []
    for colour in range(3):
        gain = generator.uniform(0.3, 1.3)
        plane = base * gain + generator.normal(0, generator.uniform(1, 200), size=(height, width))
        planes.append(plane)
    white = planes[0] + planes[1] + planes[2]
    if kind == 2:
        white = white * generator.uniform(0.3, 0.6)
    planes.append(white)
    planes = [np.clip(np.rint(plane), 0, 4095).astype(np.int64) for plane in planes]
    raw = mosaic(planes, phase_row, phase_col)
    for _ in range(generator.integers(0, 4)):
        row = generator.integers(0, height)
        col = generator.integers(0, width)
        raw[max(row - 1, 0):row + 2, max(col - 1, 0):col + 2] = 4095
    return raw


# ============================================================================
# Flat colour above W
# ============================================================================

# CONFIDENCE 0x00F gives u = 0 at every site of a flat field, so D = 0 and
# the output is the ratio estimate itself
RATIO_CONFIG = Config(line_width=16, frame_height=8, confidence_shift=15, confidence_base=0)

# W and colour levels, colour at 1.5 and 1.9 times W. At W 2 the W sums of
# two and three sites (4 and 6) lead at bit 2 of the normalization.
RATIO_LEVELS = ((900, 1350), (2000, 3000), (2000, 3800), (100, 190), (2, 3))


def ratio_field(white, colour):
    colours = model.colour_map(RATIO_CONFIG.frame_height, RATIO_CONFIG.line_width,
                               RATIO_CONFIG.phase_row, RATIO_CONFIG.phase_col)
    return np.where(colours == model.WHITE, white, colour)


def check_ratio_frames(run):
    """Every site whose window holds each colour leaves with R, G and B at
    the colour level, exactly at 900 and 1350 and within 2 codes at the
    other levels, where the reciprocal rounds down."""
    config = RATIO_CONFIG
    frames = [frame for frame in run.frames() if frame.config == config]
    assert len(frames) == len(RATIO_LEVELS)
    colours = model.colour_map(config.frame_height, config.line_width, config.phase_row, config.phase_col)
    full = np.array([[not own_window_lacks_colour(config, row, col) for col in range(config.line_width)]
                     for row in range(config.frame_height)])
    white_sites = full & (colours == model.WHITE)

    # The W sites (0, 15) and (7, 0) have no B or no R site in their mirrored
    # windows, so they take the fixed ratio and the solver, and are left out
    lacking = np.argwhere(~full & (colours == model.WHITE)).tolist()
    assert lacking == [[0, 15], [7, 0]]

    # Counts of R and B sites in the windows checked
    blank = np.zeros(colours.shape, dtype=np.int64)
    for colour in (model.RED, model.BLUE):
        counts = model.channel_sums(blank, blank, colours, colour, 5)[2]
        assert {2, 3, 4} <= set(counts[white_sites].tolist())

    for frame, (white, colour) in zip(frames, RATIO_LEVELS):
        where = f"{run.name}: flat frame of W {white} and colour {colour}"
        assert frame.cut is None and (frame.pixels == ratio_field(white, colour)).all(), where
        beats = run.beats_of(frame)
        words = np.array([word for word, _, _ in beats]).reshape(config.frame_height, config.line_width)
        tolerance = 0 if (white, colour) == (900, 1350) else 2
        for row, col in zip(*np.nonzero(full)):
            R, G, B, W = model.split_word(int(words[row, col]))
            if max(abs(value - colour) for value in (R, G, B)) > tolerance:
                raise AssertionError(f"{where} gives R {R}, G {G}, B {B}, W {W} at row {row}, column {col}")


# ============================================================================
# Revisions
# ============================================================================

@dataclasses.dataclass(frozen=True)
class Revision:
    prefix:    str
    highlight: bool
    id_value:  int

    @property
    def shadowed_reset(self):
        return model.SHADOWED_HR_RESET if self.highlight else model.SHADOWED_RESET

    def enabled(self, config, knee):
        """The configuration with highlight recovery on at `knee`, in the
        revision only."""
        if not self.highlight:
            return config
        return dataclasses.replace(config, highlight_knee=knee, highlight_enable=1)


BASE = Revision(prefix="", highlight=False, id_value=model.ID_VALUE)
HR   = Revision(prefix="hr_", highlight=True, id_value=model.ID_VALUE_HR)


def highlight_word(knee, enable):
    return knee | enable << model.ENABLE_BIT


# ============================================================================
# Run description
# ============================================================================

def register_values(config, highlight=False):
    values = {
        LINE_WIDTH:       config.line_width,
        FRAME_HEIGHT:     config.frame_height,
        MOSAIC_PHASE:     config.phase_row | config.phase_col << 2,
        INFILL_THRESHOLD: config.infill_threshold,
        COEF_A:           config.coef_a,
        COEF_B:           config.coef_b,
        COEF_C:           config.coef_c,
        CONFIDENCE:       config.confidence_shift | config.confidence_base << 8,
    }
    if highlight:
        values[HIGHLIGHT] = highlight_word(config.highlight_knee, config.highlight_enable)
    return values


class Sent:
    """Edges of a frame as sent."""

    def __init__(self, line_first, last):
        self.line_first = line_first
        self.last = last

    @property
    def start(self):
        return self.line_first[0]

    @property
    def period(self):
        return self.line_first[-1] - self.line_first[-2]

    @property
    def next_start(self):
        """Earliest start of frame after this one (interface, 2.1)."""
        return self.last + 4 * self.period + 64


class Run:
    def __init__(self, name, seed, revision=BASE):
        self.revision = revision
        self.name = revision.prefix + name
        self.random = np.random.default_rng(seed)
        self.beats = {}
        self.ops = []
        self.intents = []
        self.next_access = FIRST_ACCESS

    # Pixel input
    def beat(self, edge, data, tuser=0, tlast=0):
        if edge in self.beats:
            raise ValueError(f"{self.name}: two beats at edge {edge}")
        self.beats[edge] = Beat(int(data), int(tuser), int(tlast))

    def send_lines(self, start, lines, blank=HBLANK, stop=None):
        """Sends lines from `start`, leaving out beats from edge `stop` on."""
        placed, planned = place_lines(start, lines, blank)
        last = None
        for edge, item in placed:
            if stop is None or edge < stop:
                self.beat(edge, item.data, item.tuser, item.tlast)
                last = edge
        return Sent(planned.line_first, last)

    def send_frame(self, start, image, blank=HBLANK):
        return self.send_lines(start, frame_lines(image), blank)

    # Register access
    def access(self, kind, address, data=0, strobe=0xF, at=None, response=None, value=None, mask=0,
               hold=0, lag=0, address_late=False):
        """Access at the first axil_clk edge at or after `at` (by default the
        next free slot). `response`, `value` and `mask` state what the access
        is meant to show, and finish() checks the model against them. `hold`
        keeps BREADY or RREADY low for that many axil_clk cycles after the
        response appears, and `lag` delays the data of a write (or its
        address, with `address_late`) by that many axil_clk cycles."""
        edge = self.next_access if at is None else at
        edge += edge % 2
        op = Op(cycle=edge, kind=kind, address=address, data=data, strobe=strobe,
                ready_hold=hold, write_lag=lag, address_late=address_late)
        self.ops.append(op)
        if response is not None or mask:
            self.intents.append((op, response, value, mask))
        self.next_access = edge + 2 * (lag + hold) + AXI_SPACING
        return op

    def write(self, address, data, strobe=0xF, at=None, response=OKAY, hold=0, lag=0, address_late=False):
        return self.access(AXI_WRITE, address, data, strobe, at, response,
                           hold=hold, lag=lag, address_late=address_late)

    def read(self, address, at=None, response=OKAY, value=None, mask=0, hold=0):
        return self.access(AXI_READ, address, at=at, response=response, value=value, mask=mask, hold=hold)

    def program(self, config, at=None, apply=True):
        if at is not None:
            self.next_access = at
        for address, value in register_values(config, self.revision.highlight).items():
            self.write(address, value)
        if apply:
            self.write(CTRL, 1)
        return self.next_access

    # Resets and ready
    def core_reset(self, edge, length=4):
        self.ops.append(Op(cycle=edge, kind=CORE_RESET, length=length))

    def register_reset(self, edge, length=8):
        assert edge % 2 == 0 and length % 2 == 0
        self.ops.append(Op(cycle=edge, kind=REGISTER_RESET, length=length))

    def tready_low(self, edge, length):
        self.ops.append(Op(cycle=edge, kind=TREADY_LOW, length=length))

    # Model and files
    def finish(self, end, window_cols=5):
        self.end = end
        self.ops.append(Op(cycle=end, kind=END_OF_RUN))
        self.window_cols = window_cols
        self.result = model.simulate(self.beats, self.ops, end, window_cols, self.revision.highlight)
        self.ops = self.result.ops
        for op, response, value, mask in self.intents:
            where = f"{self.name}: access to 0x{op.address:02X} at cycle {op.cycle}"
            if response is not None and op.response != response:
                raise AssertionError(f"{where} answers {op.response}, intended {response}")
            if mask and (op.read_mask & mask) != mask:
                raise AssertionError(f"{where} leaves bits 0x{mask & ~op.read_mask:08X} open")
            if mask and (op.read_data & mask) != (value & mask):
                raise AssertionError(f"{where} reads 0x{op.read_data:08X}, intended 0x{value:08X}")
        for frame in self.result.frames:
            if frame.done is None and frame.cut is None:
                raise AssertionError(f"{self.name}: frame from edge {frame.start} is unfinished at the end")
        return self.result

    def frames(self):
        return self.result.frames

    def beats_of(self, frame):
        return model.frame_beats(frame, self.window_cols, self.revision.highlight)


def place_lines(start, lines, blank=HBLANK):
    """Edges of lines of Beat (None for an idle cycle), each line `blank` idle
    cycles after the last pixel of the one before (one number, or one per
    line)."""
    edge = start
    placed = []
    line_first = []
    for index, line in enumerate(lines):
        line_first.append(edge)
        for item in line:
            if item is not None:
                placed.append((edge, item))
            edge += 1
        gap = blank[index] if isinstance(blank, (list, tuple)) else blank
        edge = placed[-1][0] + gap + 1
    return placed, Sent(line_first, placed[-1][0])


def frame_lines(image):
    height, width = image.shape
    lines = []
    for row in range(height):
        lines.append([Beat(int(image[row, col]), int(row == 0 and col == 0), int(col == width - 1))
                      for col in range(width)])
    return lines


def sized(config, image):
    assert image.shape == (config.frame_height, config.line_width)
    return image


# ============================================================================
# 1 workload
# ============================================================================

def run_workload(revision=BASE):
    run = Run("workload", 101, revision)
    config = revision.enabled(Config(line_width=1920, frame_height=8), knee=model.KNEE_RESET)
    run.write(LINE_WIDTH, 1920)
    run.write(FRAME_HEIGHT, 8)
    if revision.highlight:
        run.write(HIGHLIGHT, highlight_word(config.highlight_knee, 1))
    run.write(CTRL, 1)

    start = 64
    sent = None
    for index in range(3):
        image = street_scene(1920, 8, top=520 + 8 * index, shift=3 * index)
        sent = run.send_frame(start, image)
        start = sent.next_start

    done = sent.last + 4 * sent.period + DRAIN + 2
    run.read(STATUS, at=done + 16, value=0, mask=0x10F)
    run.read(FRAME_COUNT, response=OKAY, value=3, mask=0xFFFF)
    if revision.highlight:
        clips = model.clipped_pixels(image, config)
        assert clips > 0
        run.read(CLIP_COUNT, value=clips, mask=0xFFFFFFFF)
    run.finish(run.next_access + END_MARGIN)

    frames = run.frames()
    assert len(frames) == 3 and all(frame.config == config for frame in frames)
    return run


# ============================================================================
# 2 borders
# ============================================================================

def run_borders():
    run = Run("borders", 202)
    plans = []
    for index in range(16):
        config = Config(line_width=20 + index % 4, frame_height=4 + index // 4,
                        phase_row=index % 4, phase_col=index // 4 % 4,
                        infill_threshold=int(run.random.integers(0, 200)),
                        coef_a=int(run.random.integers(300, 500)),
                        coef_b=int(run.random.integers(300, 500)),
                        coef_c=int(run.random.integers(300, 500)),
                        confidence_shift=int(run.random.integers(4, 9)),
                        confidence_base=int(run.random.integers(0, 3)))
        plans.append(config)
    for width, height in ((4, 4), (4, 7), (7, 4), (5, 6)):
        plans.append(Config(line_width=width, frame_height=height,
                            phase_row=int(run.random.integers(0, 4)), phase_col=int(run.random.integers(0, 4))))

    # Same residues as 1918 x 1536, with the phase that leaves no R site in
    # the bottom right window
    plans.append(Config(line_width=1918, frame_height=4, phase_row=1, phase_col=0))
    plans.append(Config(line_width=24, frame_height=6))

    images = []
    for config in plans[:-2]:
        images.append(random_image(run.random, config.line_width, config.frame_height,
                                   config.phase_row, config.phase_col))
    images.append(street_scene(1918, 4, top=300, shift=0, phase_row=1, phase_col=0))
    images.append(np.zeros((6, 24), dtype=np.int64))

    # Flat colour above W, ratios of 1.5 and 1.9
    for white, colour in RATIO_LEVELS:
        plans.append(RATIO_CONFIG)
        images.append(ratio_field(white, colour))

    start = 160
    run.program(plans[0])
    for index, (config, image) in enumerate(zip(plans, images)):
        sent = run.send_frame(start, sized(config, image))
        start = sent.next_start + 16
        if index + 1 < len(plans):
            run.program(plans[index + 1], at=sent.start + 24)
            assert run.next_access < start
    run.finish(sent.next_start + END_MARGIN)

    frames = run.frames()
    assert [frame.config for frame in frames] == plans
    phases = {(frame.config.phase_row, frame.config.phase_col) for frame in frames}
    assert len(phases) == 16
    check_ratio_frames(run)
    return run


# ============================================================================
# 3 apply
# ============================================================================

def run_apply():
    run = Run("apply", 303)
    base = Config(line_width=32, frame_height=4, infill_threshold=50,
                  coef_a=360, coef_b=330, coef_c=334, confidence_shift=6, confidence_base=1)
    expected = []

    def image_for(config):
        return random_image(run.random, config.line_width, config.frame_height,
                            config.phase_row, config.phase_col)

    def settle(sent):
        """First access slot after the load of the frame, once APPLY reads 0."""
        return model.apply_last_one(sent.start) + 2

    # One set, then LINE_WIDTH and FRAME_HEIGHT each with its own APPLY
    run.program(base)
    sent = run.send_frame(200, image_for(base))
    expected.append(base)

    run.next_access = max(run.next_access, settle(sent))
    run.write(LINE_WIDTH, 40)
    run.write(CTRL, 1)
    wider = dataclasses.replace(base, line_width=40)
    sent = run.send_frame(sent.next_start, image_for(wider))
    expected.append(wider)

    run.next_access = max(run.next_access, settle(sent))
    run.write(FRAME_HEIGHT, 6)
    run.write(CTRL, 1)
    taller = dataclasses.replace(wider, frame_height=6)
    sent = run.send_frame(sent.next_start, image_for(taller))
    expected.append(taller)
    current = taller

    # APPLY at the start-of-frame edge: old set, new set one frame later. The
    # second time the data follows the address by two axil_clk cycles, and
    # the write still completes at the start of frame.
    for lag, value in ((0, 700), (2, 720)):
        run.next_access = max(run.next_access, settle(sent))
        run.write(COEF_A, value)
        start = sent.next_start + 40
        start += start % 2
        run.write(CTRL, 1, at=start - 2 * lag, lag=lag)
        sent = run.send_frame(start, image_for(current))
        expected.append(current)
        current = dataclasses.replace(current, coef_a=value)
        sent = run.send_frame(sent.next_start, image_for(current))
        expected.append(current)

    # APPLY one axil_clk edge and one clk edge before the start of frame: new
    # set. The second write takes its address three axil_clk cycles after
    # its data.
    for offset, lag, (address, value, name) in ((2, 0, (COEF_B, 900, "coef_b")), (1, 3, (COEF_C, 200, "coef_c"))):
        run.next_access = max(run.next_access, settle(sent))
        run.write(address, value)
        start = sent.next_start + 40
        start += (start + offset) % 2
        run.write(CTRL, 1, at=start - offset - 2 * lag, lag=lag, address_late=lag > 0)
        current = dataclasses.replace(current, **{name: value})
        sent = run.send_frame(start, image_for(current))
        expected.append(current)

    # Writes to a shadowed register around each load, one per frame: SLVERR up
    # to the last edge at which APPLY reads 1, and OKAY from the next. The
    # refused writes go to each register of the set in turn. APPLY is written
    # twice, the second time OKAY with no effect.
    refused = {CONFIDENCE: 0x30F, MOSAIC_PHASE: 0xF, INFILL_THRESHOLD: 5, COEF_A: 1, COEF_B: 2, COEF_C: 3,
               LINE_WIDTH: 100, FRAME_HEIGHT: 100}
    confidence = register_values(current)[CONFIDENCE]
    for index, offset in enumerate(range(-4, 8)):
        run.next_access = max(run.next_access, settle(sent))
        threshold = 60 + offset + 4
        run.write(INFILL_THRESHOLD, threshold)
        run.write(CTRL, 1)
        run.write(CTRL, 1)
        start = sent.next_start + 60
        start += (start + offset) % 2
        late = start + offset > model.apply_last_one(start)
        if late:
            address, value = CONFIDENCE, 0x300 | offset + 4
        else:
            address = list(refused)[index % len(refused)]
            value = refused[address]
        run.write(address, value, at=start + offset, response=OKAY if late else SLVERR)
        current = dataclasses.replace(current, infill_threshold=threshold, confidence_shift=confidence & 0xF,
                                      confidence_base=confidence >> 8 & 0xF)
        sent = run.send_frame(start, image_for(current))
        expected.append(current)
        if late:
            confidence = value
        held = register_values(current)
        held[CONFIDENCE] = confidence
        run.read(address, value=held[address], mask=0xFFFFFFFF)

    # APPLY read at the last edge at which it reads 1 and at the first at which
    # it reads 0, after starts of frame on both clk phases, with RREADY held
    # low for a while. The first load is also polled until APPLY reads 0.
    for index, (phase, after, hold) in enumerate(((0, 0, 3), (1, 2, 1), (1, 0, 0), (0, 2, 2))):
        run.next_access = max(run.next_access, settle(sent))
        run.write(COEF_A, 512 + index)
        run.write(CTRL, 1)
        run.read(CTRL, value=1, mask=1)
        start = sent.next_start + 40
        start += (start + phase) % 2
        current = dataclasses.replace(current, coef_a=512 + index, confidence_shift=confidence & 0xF,
                                      confidence_base=confidence >> 8 & 0xF)
        sent = run.send_frame(start, image_for(current))
        expected.append(current)
        last = model.apply_last_one(start)
        run.read(CTRL, at=last + after, value=int(after == 0), mask=0xFFFFFFFF, hold=hold)
        if index == 0:
            run.read(CTRL, value=0, mask=0xFFFFFFFF)
    run.read(COEF_C, value=200, mask=0xFFF)
    run.finish(sent.next_start + END_MARGIN)

    frames = run.frames()
    assert [frame.config for frame in frames] == expected
    return run


# ============================================================================
# 4 flush
# ============================================================================

def run_flush():
    run = Run("flush", 404)
    wide = Config(line_width=1920, frame_height=4)
    narrow = Config(line_width=640, frame_height=4)
    start = run.program(wide) + 4

    sent = run.send_frame(start, street_scene(1920, 4, top=200, shift=0))
    run.program(narrow, at=sent.start + 24)

    # Exactly 4L + 64 after the last pixel
    sent = run.send_frame(sent.next_start, street_scene(640, 4, top=600, shift=700))
    run.read(STATUS, at=sent.next_start - 16, value=0, mask=0x10F)
    sent = run.send_frame(sent.next_start, street_scene(640, 4, top=700, shift=900))

    # Start of frame during the flush: the frame is lost
    lost = run.send_frame(sent.last + 2 * sent.period, street_scene(640, 4, top=800, shift=100))
    run.read(STATUS, at=lost.last + 16, value=1 << EARLY_SOF, mask=0x10F)
    run.write(STATUS, 1 << EARLY_SOF)
    run.read(STATUS, value=0, mask=0x10F)

    sent = run.send_frame(lost.next_start, street_scene(640, 4, top=900, shift=1200))
    run.read(FRAME_COUNT, at=sent.next_start, value=4, mask=0xFFFF)
    run.read(STATUS, value=0, mask=0x10F)
    run.finish(run.next_access + END_MARGIN)

    frames = run.frames()
    assert [frame.config.line_width for frame in frames] == [1920, 640, 640, 640]
    return run


# ============================================================================
# 5 core_reset
# ============================================================================

def run_core_reset(revision=BASE):
    run = Run("core_reset", 505, revision)
    config = Config(line_width=48, frame_height=6, coef_a=380, coef_b=320, coef_c=324,
                    confidence_shift=5, confidence_base=2)
    config = revision.enabled(config, knee=2800)
    run.program(config)

    def image():
        return random_image(run.random, 48, 6)

    first = run.send_frame(100, image())

    # Register file change without APPLY, for the load after the reset
    run.write(COEF_A, 800, at=first.start + 40)

    # Second frame: an early tlast in row 1 (LINE_ERR), then a core reset in
    # the middle of row 5
    lines = frame_lines(image())
    lines[1] = early_line(lines[1], 30)
    blanks = [HBLANK + 18 if index == 1 else HBLANK for index in range(6)]
    start = first.next_start
    _, planned = place_lines(start, lines, blanks)
    reset = planned.line_first[5] + 24
    reset += reset % 2
    sent = run.send_lines(start, lines, blanks, stop=reset)
    assert sent.last == reset - 1

    run.read(STATUS, at=reset - 100, value=1 << LINE_ERR | 1 << BUSY, mask=0x10F)
    run.read(FRAME_COUNT, value=1, mask=0xFFFF)
    run.write(COEF_B, 310, at=reset - 6)
    run.core_reset(reset, 4)
    run.read(STATUS, at=reset + 2, response=SLVERR, value=0, mask=0xFFFFFFFF)
    run.read(ID, at=reset + 8, value=revision.id_value, mask=0xFFFFFFFF)
    run.read(FRAME_COUNT, value=0, mask=0xFFFF)

    # Start of frame in the first cycle after rst_n rises and at the third
    # edge sampled high (both discarded), and at the fourth (taken)
    run.beat(reset + 4, 0x123, tuser=1)
    run.beat(reset + 5, 0x456)
    run.beat(reset + 6, 0x789, tuser=1)
    sent = run.send_frame(reset + 7, image())
    run.read(STATUS, at=reset + 40, value=1 << BUSY, mask=0x10F)
    run.write(COEF_C, 300, at=sent.start + 60)

    # Core reset between frames, with reads of CTRL and FRAME_COUNT and
    # writes of CTRL and STATUS inside. The last write of APPLY takes its
    # address in reset and its data after, so it fails as well, and APPLY
    # reads 0 afterwards.
    second = sent.next_start
    second += second % 2
    run.read(FRAME_COUNT, at=second - 24, value=1, mask=0xFFFF)
    run.write(STATUS, 0xF)
    run.core_reset(second, 40)
    run.read(CTRL, at=second + 2, response=SLVERR, value=0, mask=0xFFFFFFFF)
    run.read(FRAME_COUNT, at=second + 8, response=SLVERR, value=0, mask=0xFFFFFFFF)
    run.write(CTRL, 1, at=second + 14, response=SLVERR)
    run.write(STATUS, 0xF, at=second + 20, response=SLVERR, hold=2)
    run.write(CTRL, 1, at=second + 30, response=SLVERR, lag=6)
    run.read(CTRL, value=0, mask=0xFFFFFFFF)

    sent = run.send_frame(run.next_access + 20, image())
    run.read(FRAME_COUNT, at=sent.next_start, value=1, mask=0xFFFF)
    run.read(STATUS, value=0, mask=0x10F)

    # A write of STATUS whose data is taken in core reset and its address
    # after it: the address decides, so it answers OKAY
    third = run.next_access
    run.core_reset(third, 8)
    run.write(STATUS, 0xF, at=third + 2, response=OKAY, lag=5, address_late=True)
    run.read(STATUS, value=0, mask=0x10F)
    run.finish(run.next_access + END_MARGIN)

    frames = run.frames()
    assert len(frames) == 4
    assert frames[0].cut is None and frames[1].cut == reset
    assert frames[2].start == reset + 7
    assert frames[2].config.coef_a == 800 and frames[2].config.coef_b == 310
    assert frames[3].config.coef_c == 300
    return run


def early_line(line, length):
    """The first `length` pixels of a line, the last with tlast."""
    line = line[:length]
    line[-1] = Beat(line[-1].data, line[-1].tuser, 1)
    return line


# ============================================================================
# 6 axil_reset
# ============================================================================

def run_axil_reset(revision=BASE):
    run = Run("axil_reset", 606, revision)
    config = Config(line_width=48, frame_height=6, phase_row=2, phase_col=1, infill_threshold=30,
                    coef_a=350, coef_b=340, coef_c=334, confidence_shift=6, confidence_base=1)
    config = revision.enabled(config, knee=3000)
    run.program(config)

    def image():
        return random_image(run.random, 48, 6, 2, 1)

    # Register reset alone in mid-traffic: the core keeps its shadow
    sent = run.send_frame(100, image())
    middle = sent.start + 3 * 80 + 10
    run.register_reset(middle, 8)
    run.read(LINE_WIDTH, at=middle + 8, value=1920, mask=0xFFFFFFFF)
    run.read(STATUS, at=middle + 20, value=1 << BUSY, mask=0x10F)
    if revision.highlight:
        run.read(HIGHLIGHT, value=model.KNEE_RESET, mask=0xFFFFFFFF)
    sent = run.send_frame(sent.next_start, image())
    sent = run.send_frame(sent.next_start, image())

    # Register reset at each cycle of a write transfer; the access in the
    # first axil_clk cycle after the release completes at the fourth edge
    edge = sent.next_start
    edge += edge % 2
    for offset in (-2, 0, 2, 4):
        run.write(INFILL_THRESHOLD, 200, at=edge, response=None)
        run.register_reset(edge + offset, 8)
        run.read(INFILL_THRESHOLD, at=edge + offset + 8, value=64, mask=0xFFFFFFFF)
        edge += 40

    # Register reset between the address and data of a write, and while
    # BREADY or RREADY is held low. The write that completes before the reset,
    # with its response held, is undone by it.
    for kind, lag, late, hold, offset in ((AXI_WRITE, 3, False, 0, 2), (AXI_WRITE, 2, True, 0, 2),
                                          (AXI_WRITE, 0, False, 4, 4), (AXI_READ, 0, False, 3, 6)):
        run.access(kind, INFILL_THRESHOLD, 200, at=edge, hold=hold, lag=lag, address_late=late)
        run.register_reset(edge + offset, 8)
        run.read(INFILL_THRESHOLD, at=edge + offset + 8, value=64, mask=0xFFFFFFFF, hold=1)
        edge += 40

    # A write presented in the first axil_clk cycle after the release, whose
    # address is taken at the fourth edge sampled high and whose data comes
    # one cycle later
    run.register_reset(edge, 8)
    split = run.write(COEF_A, 600, at=edge + 8, lag=4)
    run.read(COEF_A, at=edge + 26, value=600, mask=0xFFFFFFFF)
    edge += 40

    # Register reset at the edge of a shadow load. The register file holds
    # the set the shadow already has, so the frame runs on it or on the reset
    # set. The reset set (1920 x 1536) never finishes, and a core reset ends it.
    run.program(config, at=edge)
    start = run.next_access + 40
    start += start % 2
    run.register_reset(start - 4, 8)
    sent = run.send_frame(start, image())
    run.core_reset(sent.next_start, 4)
    run.program(config, at=sent.next_start + 16, apply=False)
    sent = run.send_frame(run.next_access + 20, image())
    run.read(STATUS, at=sent.next_start, value=0, mask=0x10F)
    run.finish(run.next_access + END_MARGIN)

    frames = run.frames()
    assert split.address_edge == split.cycle + 6 and split.handshake == split.cycle + 8
    assert len(frames) == 5
    assert all(frame.config == config for frame in frames)
    assert len(frames[3].alternatives) == 1
    assert frames[3].alternatives[0].config == Config()
    return run


# ============================================================================
# 7 both_resets
# ============================================================================

def run_both_resets(revision=BASE):
    run = Run("both_resets", 707, revision)
    config = Config(line_width=40, frame_height=6, phase_row=1, phase_col=3, infill_threshold=90,
                    coef_a=330, coef_b=360, coef_c=334, confidence_shift=7, confidence_base=0)
    config = revision.enabled(config, knee=2600)
    run.program(config)

    def image():
        return random_image(run.random, 40, 6, 1, 3)

    start = 100
    for core_offset in (0, 3, -5):
        sent = run.send_frame(start, image())
        run.read(ID, at=sent.start + 30, value=revision.id_value, mask=0xFFFFFFFF)

        # Both resets at a random point of the next frame, whose input stops
        # there
        start = sent.next_start
        period = sent.period
        point = start + int(run.random.integers(4 * period + 40, 9 * period))
        point += point % 2
        lines = frame_lines(image())
        kept = []
        edge = start
        for line in lines:
            part = []
            for item in line:
                if edge < point - 10:
                    part.append(item)
                edge += 1
            if part:
                kept.append(part)
            edge += HBLANK
        run.send_lines(start, kept)
        run.read(STATUS, at=point - 6, response=None)
        run.read(COEF_A, at=point, response=EITHER)
        run.register_reset(point, 8)
        run.core_reset(point + core_offset, 4)

        # Traffic resumes: the register file is programmed again and the
        # next frame loads it without APPLY
        resume = point + 16
        run.read(STATUS, at=resume, value=0, mask=0x10F)
        run.read(FRAME_COUNT, value=0, mask=0xFFFF)
        run.program(config, apply=False)
        start = run.next_access + 20

    sent = run.send_frame(start, image())
    run.read(FRAME_COUNT, at=sent.next_start, value=1, mask=0xFFFF)
    run.finish(run.next_access + END_MARGIN)

    frames = run.frames()
    assert len(frames) == 7
    assert all(frame.config == config for frame in frames)
    assert [frame.cut is not None for frame in frames] == [False, True] * 3 + [False]
    return run


# ============================================================================
# 8 ranges
# ============================================================================

def run_ranges(revision=BASE):
    run = Run("ranges", 808, revision)
    resets = {CTRL: 0, STATUS: 0, FRAME_COUNT: 0, ID: revision.id_value}
    resets.update(revision.shadowed_reset)
    if revision.highlight:
        resets[CLIP_COUNT] = 0
    for address, value in resets.items():
        run.read(address, value=value, mask=0xFFFFFFFF)

    for address, value, response, after in ((LINE_WIDTH, 3, SLVERR, 1920), (LINE_WIDTH, 4, OKAY, 4),
                                            (LINE_WIDTH, 1920, OKAY, 1920), (LINE_WIDTH, 1921, SLVERR, 1920),
                                            (FRAME_HEIGHT, 3, SLVERR, 1536), (FRAME_HEIGHT, 4, OKAY, 4),
                                            (FRAME_HEIGHT, 2048, OKAY, 2048), (FRAME_HEIGHT, 2049, SLVERR, 2048)):
        run.write(address, value, response=response)
        run.read(address, value=after, mask=0xFFFFFFFF)

    # Partial writes, merged before the range check
    for address, data, strobe, response, after in (
            (LINE_WIDTH, 0x00000040, 0b0001, OKAY, 0x740),
            (LINE_WIDTH, 0x00000100, 0b0010, OKAY, 0x140),
            (LINE_WIDTH, 0x00000000, 0b0010, OKAY, 0x040),
            (LINE_WIDTH, 0x00000000, 0b0001, SLVERR, 0x040),
            (LINE_WIDTH, 0x00000780, 0b0000, OKAY, 0x040),
            (COEF_A, 0xFFFFFF23, 0b0001, OKAY, 0x423),
            (COEF_A, 0x00000A00, 0b0010, OKAY, 0xA23),
            (COEF_A, 0xFFFFFFFF, 0b1100, OKAY, 0xA23),
            (CONFIDENCE, 0x00000F00, 0b0010, OKAY, 0xF08),
            (MOSAIC_PHASE, 0xFFFFFFF6, 0b1111, OKAY, 0x6),
            (INFILL_THRESHOLD, 0xFFFFFFFF, 0b1111, OKAY, 0x7FFF),
            (STATUS, 0xFFFFFFFF, 0b1111, OKAY, 0x0)):
        run.write(address, data, strobe, response=response)
        run.read(address, value=after, mask=0xFFFFFFFF)

    # HIGHLIGHT: KNEE 4095 and reserved bits refused on the merged word
    if revision.highlight:
        for data, strobe, response, after in (
                (0x00000FFE, 0b1111, OKAY, 0x00FFE),
                (0x00000FFF, 0b1111, SLVERR, 0x00FFE),
                (0x00010000, 0b0100, OKAY, 0x10FFE),
                (0x000000FF, 0b0001, SLVERR, 0x10FFE),
                (0x00000000, 0b0010, OKAY, 0x100FE),
                (0x00001000, 0b0010, SLVERR, 0x100FE),
                (0x00020000, 0b0100, SLVERR, 0x100FE),
                (0x80000000, 0b1000, SLVERR, 0x100FE),
                (0xFFFFFFFF, 0b0000, OKAY, 0x100FE),
                (0x00000000, 0b1111, OKAY, 0x00000),
                (0x00010123, 0b1111, OKAY, 0x10123)):
            run.write(HIGHLIGHT, data, strobe, response=response)
            run.read(HIGHLIGHT, value=after, mask=0xFFFFFFFF)

    # Split writes and held responses. The range check and byte merge take
    # the held half of the write, and the response holds until taken.
    for address, data, strobe, lag, late, hold, response, after in (
            (LINE_WIDTH, 0x00000100, 0b1111, 3, False, 0, OKAY, 0x100),
            (LINE_WIDTH, 0x00001388, 0b1111, 2, True, 2, SLVERR, 0x100),
            (LINE_WIDTH, 0xFFFF02FF, 0b0010, 1, True, 0, OKAY, 0x200),
            (COEF_B, 0x00000123, 0b0011, 1, False, 3, OKAY, 0x123),
            (0x31, 0x00000001, 0b1111, 4, True, 1, SLVERR, 0)):
        run.write(address, data, strobe, response=response, lag=lag, address_late=late, hold=hold)
        run.read(address, response=SLVERR if address == 0x31 else OKAY, value=after, mask=0xFFFFFFFF, hold=lag)

    # Unmapped addresses and read-only registers
    if revision.highlight:
        run.read(0x30, value=0x10123, mask=0xFFFFFFFF)
        run.read(0x38, response=SLVERR, value=0, mask=0xFFFFFFFF)
        run.write(CLIP_COUNT, 0xFFFFFFFF, response=OKAY)
        run.read(CLIP_COUNT, value=0, mask=0xFFFFFFFF)
    else:
        run.read(0x30, response=SLVERR, value=0, mask=0xFFFFFFFF)
    run.read(0xFC, response=SLVERR, value=0, mask=0xFFFFFFFF)
    run.write(0x40, 0xFFFFFFFF, response=SLVERR)
    read_only = OKAY if revision.highlight else EITHER
    run.write(ID, 0, response=read_only)
    run.read(ID, value=revision.id_value, mask=0xFFFFFFFF)
    run.write(FRAME_COUNT, 0xFFFF, response=read_only)
    run.read(FRAME_COUNT, value=0, mask=0xFFFFFFFF)

    # Smallest frame, on the set above (first start of frame after reset)
    run.write(LINE_WIDTH, 4)
    run.write(FRAME_HEIGHT, 4)
    first = Config(line_width=4, frame_height=4, phase_row=2, phase_col=1, infill_threshold=0x7FFF,
                   coef_a=0xA23, coef_b=0x123, coef_c=1024, confidence_shift=8, confidence_base=15)
    first = revision.enabled(first, knee=0x123)
    start = run.next_access + 10
    sent = run.send_frame(start, random_image(run.random, 4, 4, 2, 1))

    second = Config(line_width=4, frame_height=4, phase_row=3, phase_col=3, infill_threshold=10,
                    coef_a=300, coef_b=400, coef_c=324, confidence_shift=2, confidence_base=3)
    second = revision.enabled(second, knee=1000)
    run.program(second, at=sent.start + 40)
    sent = run.send_frame(sent.next_start, random_image(run.random, 4, 4, 3, 3))
    run.read(FRAME_COUNT, at=sent.next_start, value=2, mask=0xFFFF)
    run.finish(run.next_access + END_MARGIN)

    frames = run.frames()
    assert [frame.config for frame in frames] == [first, second]
    return run


# ============================================================================
# 9 tready
# ============================================================================

def run_tready():
    run = Run("tready", 909)
    config = Config(line_width=128, frame_height=8, coef_a=340, coef_b=350, coef_c=334)
    run.program(config)

    def image():
        return street_scene(128, 8, top=int(run.random.integers(0, 1000)), shift=int(run.random.integers(0, 1700)))

    # Drop inside output line 1 (input line 5), then a clear
    sent = run.send_frame(100, image())
    line = sent.line_first[5]
    run.tready_low(line + DRAIN + 30, 40)
    run.read(STATUS, at=line + DRAIN + 90, value=1 << DROP | 1 << BUSY, mask=0x10F)
    run.write(STATUS, 1 << DROP)
    run.read(STATUS, value=1 << BUSY, mask=0x10F)

    # Ready low only in the gap between output lines 2 and 3 (the last beat
    # of line 2 at input line 6 + D + 127, the first of line 3 at input line
    # 7 + D): no drop
    line = sent.line_first[7]
    run.tready_low(line + 2, 22)
    run.read(STATUS, at=line + 100, value=1 << BUSY, mask=0x10F)

    # Drop again, with a clear that takes effect at the last drop: the bit
    # stays set
    sent = run.send_frame(sent.next_start, image())
    line = sent.line_first[5]
    low = line + DRAIN + 30
    low += low % 2
    run.tready_low(low, 42)
    run.write(STATUS, 1 << DROP, at=low + 40)
    run.read(STATUS, at=low + 56, value=1 << DROP | 1 << BUSY, mask=0x10F)
    run.read(STATUS, at=line + 200, value=1 << DROP | 1 << BUSY, mask=0x10F)
    run.write(STATUS, 1 << DROP)
    run.read(STATUS, value=1 << BUSY, mask=0x10F)

    run.read(FRAME_COUNT, at=sent.next_start, value=2, mask=0xFFFF)
    run.read(STATUS, value=0, mask=0x10F)
    run.finish(run.next_access + END_MARGIN)
    assert len(run.frames()) == 2
    return run


# ============================================================================
# 10 tlast
# ============================================================================

def run_tlast():
    run = Run("tlast", 1010)
    config = Config(line_width=48, frame_height=6, phase_row=3, phase_col=2, coef_a=350,
                    coef_b=340, coef_c=334)
    run.program(config)

    def image():
        return random_image(run.random, 48, 6, 3, 2)

    def read_and_clear(sent, bits):
        """Checks and clears STATUS after the frame, and gives the next start."""
        run.read(STATUS, at=sent.next_start, value=bits, mask=0x10F)
        run.write(STATUS, 0xF)
        run.read(STATUS, value=0, mask=0x10F)
        return run.next_access + 16

    def clear_at(edge, bit):
        """Clear of one bit that takes effect at the clk edge of its event,
        so that the event wins."""
        assert edge % 2 == 1
        run.write(STATUS, 1 << bit, at=edge - 1)

    # Early tlast in row 1, with a clear of LINE_ERR taking effect at it, and
    # a late tlast in row 3 whose extra pixels come after the drain and
    # preload
    lines = frame_lines(image())
    lines[1] = early_line(lines[1], 30)
    lines[3][-1] = Beat(lines[3][-1].data, 0, 0)
    lines[3] = lines[3] + [None] * (DRAIN + 4) + [Beat(0x777), Beat(0x888, 0, 1)]
    blanks = [HBLANK + 18 if index == 1 else HBLANK for index in range(6)]
    sent = run.send_lines(100, lines, blanks)
    clear_at(sent.line_first[1] + 29, LINE_ERR)
    start = read_and_clear(sent, 1 << LINE_ERR)

    # Late tlast on an unbroken line: its extra pixels fall into the drain
    lines = frame_lines(image())
    lines[2][-1] = Beat(lines[2][-1].data, 0, 0)
    lines[2] = lines[2] + [Beat(0x100 + k, 0, int(k == 3)) for k in range(4)]
    sent = run.send_lines(start, lines)
    start = read_and_clear(sent, 1 << LINE_ERR | 1 << OVERRUN)

    # A line that starts inside the drain of the line before
    lines = frame_lines(image())
    sent = run.send_lines(start, lines[:4])
    rest = run.send_lines(sent.last + 11, lines[4:], blank=[HBLANK + 48, HBLANK])
    sent = Sent(sent.line_first + rest.line_first, rest.last)
    start = read_and_clear(sent, 1 << LINE_ERR | 1 << OVERRUN)

    # tuser inside an active frame, with a clear of EARLY_SOF taking effect
    # at it
    lines = frame_lines(image())
    lines[2][11] = Beat(lines[2][11].data, 1, 0)
    sent = run.send_lines(start, lines)
    clear_at(sent.line_first[2] + 11, EARLY_SOF)
    start = read_and_clear(sent, 1 << EARLY_SOF)

    # A lone pixel in the drain of rows 1 and 3, one and two clk edges after
    # the handshake of a clear of OVERRUN: the bit stays set each time. It
    # is read well after each event and after a plain clear.
    lines = frame_lines(image())
    for row in (1, 3):
        lines[row] = lines[row] + [None] * (9 + row // 3) + [Beat(0x5A5)]
    sent = run.send_lines(start, lines)
    for row, lead in ((1, 1), (3, 2)):
        stray = sent.line_first[row] + 48 + 9 + row // 3
        assert (stray - lead) % 2 == 0
        run.write(STATUS, 1 << OVERRUN, at=stray - lead)
        run.read(STATUS, at=stray + 20, value=1 << OVERRUN | 1 << BUSY, mask=0x10F)
        if row == 1:
            run.write(STATUS, 1 << OVERRUN)
            run.read(STATUS, value=1 << BUSY, mask=0x10F)
    start = read_and_clear(sent, 1 << OVERRUN)

    # Clean frame
    sent = run.send_frame(start, image())
    run.read(STATUS, at=sent.next_start, value=0, mask=0x10F)
    run.read(FRAME_COUNT, value=6, mask=0xFFFF)
    run.finish(run.next_access + END_MARGIN)

    frames = run.frames()
    assert len(frames) == 6
    assert frames[2].known.all() and frames[2].row_first[4] == frames[2].row_first[3] + 48 + DRAIN + 1
    return run


# ============================================================================
# 11 idle
# ============================================================================

def run_idle():
    run = Run("idle", 1111)
    config = Config(line_width=64, frame_height=8, phase_row=0, phase_col=3, infill_threshold=20,
                    coef_a=341, coef_b=342, coef_c=341, confidence_shift=5, confidence_base=1)
    run.program(config)

    start = 100
    for index in range(3):
        image = street_scene(64, 8, top=100 * index, shift=400 + 300 * index, phase_row=0, phase_col=3)
        lines = []
        for line in frame_lines(image):
            spaced = []
            for item in line:
                spaced.append(item)
                if item is not line[-1] and run.random.random() < 0.25:
                    spaced.extend([None] * int(run.random.integers(1, 6)))
            lines.append(spaced)
        sent = run.send_lines(start, lines, blank=int(run.random.integers(HBLANK, HBLANK + 20)))
        start = sent.next_start + int(run.random.integers(0, 50))
    run.read(FRAME_COUNT, at=start, value=3, mask=0xFFFF)
    run.read(STATUS, value=0, mask=0x10F)
    run.finish(run.next_access + END_MARGIN)
    assert len(run.frames()) == 3
    return run


# ============================================================================
# 12 random
# ============================================================================

def run_random(revision=BASE):
    run = Run("random", 1212, revision)
    knees = np.random.default_rng(1212 * 1000 + 99)
    start = 200
    plans = []
    sent = None
    for index in range(10):
        generator = np.random.default_rng(1212 * 1000 + index)
        thresholds = [0, generator.integers(0, 400), generator.integers(0, 32768)]
        config = Config(line_width=int(generator.integers(4, 320)),
                        frame_height=int(generator.integers(4, 11)),
                        phase_row=int(generator.integers(0, 4)),
                        phase_col=int(generator.integers(0, 4)),
                        infill_threshold=int(generator.choice(thresholds)),
                        coef_a=int(generator.integers(0, 4096)),
                        coef_b=int(generator.integers(0, 4096)),
                        coef_c=int(generator.integers(0, 4096)),
                        confidence_shift=int(generator.integers(0, 16)),
                        confidence_base=int(generator.integers(0, 16)))
        if revision.highlight:
            knee = int(knees.choice([0, 1, 2047, 3584, 4093, 4094, knees.integers(1500, 4000)]))
            config = dataclasses.replace(config, highlight_knee=knee, highlight_enable=int(knees.random() < 0.8))
        plans.append(config)
        image = random_image(generator, config.line_width, config.frame_height, config.phase_row, config.phase_col)

        # Bits 15:12 of the sample are ignored
        image = image | (generator.integers(0, 16, size=image.shape) << 12)
        if sent is None:
            run.program(config)
        else:
            run.program(config, at=sent.start + 30)
            start = max(start, run.next_access + 4)
        blank = int(generator.integers(HBLANK, HBLANK + 10))
        sent = run.send_frame(start, image, blank=blank)
        start = sent.next_start + int(generator.integers(0, 40))
    run.read(FRAME_COUNT, at=start, value=10, mask=0xFFFF)
    run.finish(run.next_access + END_MARGIN)
    assert [frame.config for frame in run.frames()] == plans
    return run


# ============================================================================
# Highlight recovery: images
# ============================================================================

def settled(sent):
    """First access slot once APPLY reads 0 after the load of a frame."""
    return model.apply_last_one(sent.start) + 2


def knee_image(generator, config):
    """Four stripes of W at the knee, one above it, 4094 and 4095, under
    colour at a fraction of W, and a last row of W scattered about the knee."""
    height, width = config.frame_height, config.line_width
    knee = config.highlight_knee
    white = np.zeros((height, width), dtype=np.int64)
    stripe = width // 4
    for index, level in enumerate((knee, knee + 1, 4094, 4095)):
        white[:, index * stripe:(index + 1) * stripe] = level
    white[-1] = np.clip(knee + generator.integers(-3, 4, size=width), 0, 4095)
    planes = [np.clip(np.rint(white * gain + generator.normal(0, 40, size=white.shape)), 0, 4095).astype(np.int64)
              for gain in generator.uniform(0.2, 0.45, size=3)]
    return mosaic(planes + [white], config.phase_row, config.phase_col)


def disc_image(width, height, centre, radius, edge, tint, phase_row=0, phase_col=0):
    """A clipped disc of W and colour with a raised-cosine edge over a dim
    shaded background."""
    y, x = np.mgrid[0:height, 0:width].astype(float)
    distance = np.hypot(x - centre[0], y - centre[1])
    level = np.clip((radius + edge - distance) / edge, 0.0, 1.0)
    soft = 0.5 - 0.5 * np.cos(np.pi * level)
    shade = 1.0 + 0.3 * x / width - 0.2 * y / height
    planes = []
    for base, gain in zip((260, 300, 240), tint):
        planes.append(base * shade + soft * 5200 * gain)
    planes.append(planes[0] + planes[1] + planes[2])
    planes = [np.clip(np.rint(plane), 0, 4095).astype(np.int64) for plane in planes]
    return mosaic(planes, phase_row, phase_col)


def led_image(generator, config, spots, white):
    """Dark background with square spots of one colour at 4095 and the
    other two low, under W at `white`."""
    height, width = config.frame_height, config.line_width
    planes = [np.clip(np.rint(40 + generator.normal(0, 6, size=(height, width))), 0, 4095).astype(np.int64)
              for _ in range(3)]
    planes.append(planes[0] + planes[1] + planes[2])
    for row, col, colour, size in spots:
        block = (slice(row, row + size), slice(col, col + size))
        for other in (model.RED, model.GREEN, model.BLUE):
            planes[other][block] = 4095 if other == colour else 150
        planes[model.WHITE][block] = white
    return mosaic(planes, config.phase_row, config.phase_col)


def clip_corners(generator, image, config):
    """Sets every W site of the 3 x 3 block at each corner to 4095 and the
    colour sites there to bright random values."""
    height, width = image.shape
    colours = model.colour_map(height, width, config.phase_row, config.phase_col)
    image = image.copy()
    for rows in (slice(0, 3), slice(height - 3, height)):
        for cols in (slice(0, 3), slice(width - 3, width)):
            block = colours[rows, cols]
            bright = generator.integers(1800, 4096, size=block.shape)
            image[rows, cols] = np.where(block == model.WHITE, 4095, bright)
    return image


def own_window_lacks_colour(config, row, col, window_cols=5):
    """True when the window of (row, col) holds no site of some colour."""
    colours = model.colour_map(config.frame_height, config.line_width, config.phase_row, config.phase_col)
    west, east = model.window_reach(window_cols)
    sites = {int(model.window_site(colours, dr, dc)[row, col])
             for dr in range(-2, 3) for dc in range(-west, east + 1)}
    return not {model.RED, model.GREEN, model.BLUE} <= sites


def highlight_pixels(image, config):
    x = np.asarray(image, dtype=np.int64) & model.PIXEL_MAX
    colours = model.colour_map(config.frame_height, config.line_width, config.phase_row, config.phase_col)
    Wf = model.white_infill(x, colours, config.infill_threshold)
    return int((Wf > config.highlight_knee).sum())


def predicted_last_beat(sent, config):
    """Edge of the last output beat of an unbroken frame."""
    period = max(sent.period, config.line_width + DRAIN + 2)
    return sent.line_first[-1] + 4 * period + config.line_width - 1 + DRAIN


# ============================================================================
# 13 hr_sweep
# ============================================================================

KNEE_SWEEP = (0, 1, 2047, 3584, 4031, 4093, 4094)


def run_knee_sweep():
    run = Run("sweep", 1313, HR)
    plans = []
    for index, knee in enumerate(KNEE_SWEEP):
        plans.append(Config(line_width=24, frame_height=6, phase_row=index % 4, phase_col=(index + 1) % 4,
                            infill_threshold=int(run.random.integers(0, 120)),
                            coef_a=int(run.random.integers(300, 400)), coef_b=int(run.random.integers(300, 400)),
                            coef_c=int(run.random.integers(300, 400)), confidence_shift=6,
                            confidence_base=index % 2, highlight_knee=knee, highlight_enable=1))

    run.program(plans[0])
    start = 200
    unweighted = 0
    for index, config in enumerate(plans):
        image = knee_image(run.random, config)
        whites = image[model.colour_map(6, 24, config.phase_row, config.phase_col) == model.WHITE]
        assert {config.highlight_knee, config.highlight_knee + 1, 4094, 4095} <= set(whites.tolist())
        unweighted += solver_unweighted_highlights(image, config)
        sent = run.send_frame(start, sized(config, image))
        start = sent.next_start
        if index + 1 < len(plans):
            run.program(plans[index + 1], at=settled(sent))
            assert run.next_access < start
    run.read(FRAME_COUNT, at=start, value=len(plans), mask=0xFFFF)
    run.finish(run.next_access + END_MARGIN)
    assert [frame.config for frame in run.frames()] == plans
    assert unweighted > 0
    return run


def solver_unweighted_highlights(image, config):
    """Highlight pixels at which every correction weight is 0 (D = 0)."""
    x = np.asarray(image, dtype=np.int64) & model.PIXEL_MAX
    colours = model.colour_map(config.frame_height, config.line_width, config.phase_row, config.phase_col)
    Wf = model.white_infill(x, colours, config.infill_threshold)
    weights = [model.ratio_unit(x, Wf, colours, colour, 5, config.confidence_shift, config.confidence_base)[1]
               for colour in (model.RED, model.GREEN, model.BLUE)]
    D = config.coef_a * weights[0] + config.coef_b * weights[1] + config.coef_c * weights[2]
    return int(((D == 0) & (model.blend_weight(Wf, config.highlight_knee) > 0)).sum())


# ============================================================================
# 14 hr_headlight
# ============================================================================

def run_headlight():
    run = Run("headlight", 1414, HR)
    shots = (
        (Config(line_width=96, frame_height=24, highlight_knee=3584, highlight_enable=1),
         (40.3, 11.6), 7.0, 6.0, (1.0, 1.0, 0.95)),
        (Config(line_width=64, frame_height=16, phase_row=1, phase_col=2, highlight_knee=2047,
                highlight_enable=1), (2.0, 1.0), 6.0, 5.0, (1.0, 0.9, 0.7)),
        (Config(line_width=72, frame_height=20, phase_row=3, phase_col=1, infill_threshold=20,
                coef_a=360, coef_b=340, coef_c=324, highlight_knee=4031, highlight_enable=1),
         (70.0, 14.5), 8.0, 7.0, (0.7, 0.9, 1.1)),
    )
    start = 200
    plans = []
    for index, (config, centre, radius, edge, tint) in enumerate(shots):
        if index == 0:
            run.program(config)
        else:
            run.program(config, at=settled(sent))
            start = max(start, run.next_access + 4)
        image = disc_image(config.line_width, config.frame_height, centre, radius, edge, tint,
                           config.phase_row, config.phase_col)
        assert model.clipped_pixels(image, config) > 40 and highlight_pixels(image, config) > 60
        sent = run.send_frame(start, image)
        start = sent.next_start
        plans.append(config)
    run.read(FRAME_COUNT, at=start, value=len(plans), mask=0xFFFF)
    run.read(CLIP_COUNT, value=model.clipped_pixels(image, plans[-1]), mask=0xFFFFFFFF)
    run.finish(run.next_access + END_MARGIN)
    assert [frame.config for frame in run.frames()] == plans
    return run


# ============================================================================
# 15 hr_led
# ============================================================================

def run_led():
    run = Run("led", 1515, HR)
    red, green, blue = model.RED, model.GREEN, model.BLUE
    shots = (
        (Config(line_width=64, frame_height=16, highlight_knee=3584, highlight_enable=1), 4095,
         ((2, 3, red, 1), (5, 12, green, 1), (9, 20, blue, 1), (3, 30, red, 2), (11, 38, green, 2),
          (6, 46, blue, 2), (1, 54, red, 3), (12, 58, green, 3), (0, 0, blue, 2), (14, 62, red, 2),
          (8, 8, green, 4), (4, 25, blue, 3))),
        (Config(line_width=48, frame_height=12, phase_row=2, phase_col=3, infill_threshold=10,
                coef_a=400, coef_b=300, coef_c=324, highlight_knee=2047, highlight_enable=1), 3900,
         ((1, 1, red, 1), (2, 7, green, 1), (3, 13, blue, 1), (6, 19, red, 2), (8, 25, green, 2),
          (5, 31, blue, 2), (9, 37, red, 3), (0, 45, green, 3), (10, 0, blue, 2), (9, 44, red, 3))),
        (Config(line_width=40, frame_height=10, phase_row=1, phase_col=1, highlight_knee=4093,
                highlight_enable=1), 4095,
         ((0, 39, red, 1), (9, 0, green, 1), (4, 10, blue, 2), (5, 20, red, 1), (2, 28, green, 3),
          (7, 33, blue, 3))),
    )
    start = 200
    plans = []
    for index, (config, white, spots) in enumerate(shots):
        if index == 0:
            run.program(config)
        else:
            run.program(config, at=settled(sent))
            start = max(start, run.next_access + 4)
        image = led_image(run.random, config, spots, white)
        assert highlight_pixels(image, config) > 0
        sent = run.send_frame(start, sized(config, image))
        start = sent.next_start
        plans.append(config)
    run.read(FRAME_COUNT, at=start, value=len(plans), mask=0xFFFF)
    run.finish(run.next_access + END_MARGIN)
    assert [frame.config for frame in run.frames()] == plans
    return run


# ============================================================================
# 16 hr_corners
# ============================================================================

def run_corners():
    run = Run("corners", 1616, HR)
    plans = []
    for index in range(32):
        residue = index % 16
        width = 4 + residue % 4 + (8 if index >= 24 else 0)
        height = 4 + residue // 4 + (4 if index >= 28 else 0)
        phase = (index * 7 + index // 16) % 16
        plans.append(Config(line_width=width, frame_height=height, phase_row=phase // 4, phase_col=phase % 4,
                            infill_threshold=int(run.random.integers(0, 150)),
                            coef_a=int(run.random.integers(300, 420)), coef_b=int(run.random.integers(300, 420)),
                            coef_c=int(run.random.integers(300, 420)),
                            confidence_shift=int(run.random.integers(4, 9)),
                            confidence_base=int(run.random.integers(0, 3)),
                            highlight_knee=int(run.random.choice([0, 2047, 3000, 3584, 4031, 4094])),
                            highlight_enable=1))

    # Same residues as 1918 x 1536 with the phase that leaves no R site in
    # the bottom right window of the base
    plans.append(Config(line_width=18, frame_height=8, phase_row=1, phase_col=0,
                        highlight_knee=3584, highlight_enable=1))

    # Flat fields at 5 x 5 with PR = 0 and PC = 1, whose corner (0, 0) has no
    # B site in its own window, at the knee, one above it and at clip
    flats = []
    for level in (3584, 3585, 4095):
        plans.append(Config(line_width=5, frame_height=5, phase_row=0, phase_col=1, coef_a=341, coef_b=342,
                            coef_c=341, highlight_knee=3584, highlight_enable=1))
        flats.append(np.full((5, 5), level, dtype=np.int64))

    # Flat colour above W, ratios of 1.5 and 1.9, with HIGHLIGHT at reset
    for white, colour in RATIO_LEVELS:
        plans.append(RATIO_CONFIG)
        flats.append(ratio_field(white, colour))

    lacking = 0
    start = 160
    run.program(plans[0])
    for index, config in enumerate(plans):
        flat = index - (len(plans) - len(flats))
        if flat >= 0:
            image = flats[flat]
        else:
            image = random_image(run.random, config.line_width, config.frame_height, config.phase_row,
                                 config.phase_col)
            image = clip_corners(run.random, image, config)
        last_row, last_col = config.frame_height - 1, config.line_width - 1
        for row in (0, last_row):
            for col in (0, last_col):
                lacking += own_window_lacks_colour(config, row, col)
        sent = run.send_frame(start, sized(config, image))
        start = sent.next_start + 16
        if index + 1 < len(plans):
            run.program(plans[index + 1], at=sent.start + 24)
            assert run.next_access < start
    run.finish(sent.next_start + END_MARGIN)

    residues = {(frame.config.line_width % 4, frame.config.frame_height % 4) for frame in run.frames()}
    assert len(residues) == 16 and lacking > 0
    assert [frame.config for frame in run.frames()] == plans
    check_ratio_frames(run)
    return run


# ============================================================================
# 17 hr_counter
# ============================================================================

def run_counter():
    run = Run("counter", 1717, HR)
    config = Config(line_width=16, frame_height=4, coef_a=350, coef_b=340, coef_c=334,
                    highlight_knee=3584, highlight_enable=1)
    run.program(config)
    counts = []

    def image(spots):
        """Moderate picture with `spots` W sites at clip."""
        raw = random_image(run.random, 16, 4)
        raw = np.minimum(raw, 3000)
        colours = model.colour_map(4, 16, 0, 0)
        sites = np.flatnonzero(colours == model.WHITE)
        chosen = run.random.choice(sites, size=spots, replace=False)
        raw.flat[chosen] = 4095
        return raw

    def send(start, spots, counted=True):
        picture = image(spots)
        if counted:
            counts.append(model.clipped_pixels(picture, config))
        return run.send_frame(start, picture)

    # Reads about the capture edge, one per frame, the read edge stepping
    # from two before the model's last beat to nine after it. The capture
    # edge itself still reads the old values.
    start = 200
    sweep = [(CLIP_COUNT, offset) for offset in range(-2, 10)] + [(FRAME_COUNT, 2), (FRAME_COUNT, 4)]
    for address, offset in sweep:
        line_first = start + 3 * (16 + HBLANK)
        last = line_first + 4 * (16 + HBLANK) + 15 + DRAIN
        start += (last + offset) % 2
        sent = send(start, 3 + len(counts) * 5 % 29)
        last = predicted_last_beat(sent, config)
        taken = offset > model.CAPTURE_EDGES
        if address == CLIP_COUNT:
            value = counts[-1] if taken else ([0] + counts)[-2]
        else:
            value = len(counts) if taken else len(counts) - 1
        run.read(address, at=last + offset, value=value, mask=0xFFFFFFFF)
        start = sent.next_start
    assert len(set(counts)) > 8
    run.read(CLIP_COUNT, at=start, value=counts[-1], mask=0xFFFFFFFF)
    run.read(FRAME_COUNT, value=len(counts), mask=0xFFFF)

    # The count ignores ENABLE and m_axis_tready
    run.write(HIGHLIGHT, highlight_word(3584, 0))
    run.write(CTRL, 1)
    sent = send(run.next_access + 8, 20)
    run.tready_low(predicted_last_beat(sent, config) - 10, 24)
    run.read(STATUS, at=sent.next_start, value=1 << DROP, mask=0x10F)
    run.read(CLIP_COUNT, value=counts[-1], mask=0xFFFFFFFF)
    run.write(STATUS, 1 << DROP)
    run.write(HIGHLIGHT, highlight_word(3584, 1))
    run.write(CTRL, 1)
    sent = send(run.next_access + 8, 12)

    # Core reset alone while the next frame's second output line leaves. A
    # read of CLIP_COUNT in the first cycle after the reset still counts as
    # in reset, and the register file is served as usual.
    cut = send(sent.next_start, 9, counted=False)
    reset = cut.line_first[-1] + 2 * (16 + HBLANK) + 20
    reset += reset % 2
    run.read(CLIP_COUNT, at=reset - 30, value=counts[-1], mask=0xFFFFFFFF)
    run.core_reset(reset, 4)
    run.read(CLIP_COUNT, at=reset + 4, response=SLVERR, value=0, mask=0xFFFFFFFF)
    run.read(HIGHLIGHT, value=highlight_word(3584, 1), mask=0xFFFFFFFF)
    run.read(CLIP_COUNT, value=0, mask=0xFFFFFFFF)
    run.read(FRAME_COUNT, value=0, mask=0xFFFF)

    # Frame after the reset, on the forced load
    sent = send(run.next_access + 10, 25)
    run.read(CLIP_COUNT, at=sent.next_start, value=counts[-1], mask=0xFFFFFFFF)
    run.read(FRAME_COUNT, value=1, mask=0xFFFF)

    # Core reset between frames from an odd cycle. The first axil_clk edge
    # after it is the last one in reset for CLIP_COUNT, and HIGHLIGHT is
    # served there.
    reset = run.next_access + 11
    run.core_reset(reset, 4)
    run.read(HIGHLIGHT, at=reset + 5, value=highlight_word(3584, 1), mask=0xFFFFFFFF)
    run.read(CLIP_COUNT, value=0, mask=0xFFFFFFFF)

    # Writes to CLIP_COUNT and FRAME_COUNT during a core reset answer OKAY
    # and change nothing, and reads answer SLVERR up to the third edge
    # sampling rst_n high
    reset = run.next_access + 8
    run.core_reset(reset, 24)
    run.write(CLIP_COUNT, 0x3FFFFF, at=reset + 2, response=OKAY)
    run.write(FRAME_COUNT, 0xFFFF, response=OKAY)
    run.read(CLIP_COUNT, response=SLVERR, value=0, mask=0xFFFFFFFF)
    run.read(CLIP_COUNT, at=reset + 28, value=0, mask=0xFFFFFFFF)
    run.read(FRAME_COUNT, value=0, mask=0xFFFFFFFF)

    # Core reset from an even cycle: the edge after the last one in reset
    # serves the cleared count
    sent = send(run.next_access + 10, 14)
    run.read(CLIP_COUNT, at=sent.next_start, value=counts[-1], mask=0xFFFFFFFF)
    reset = run.next_access + 8
    run.core_reset(reset, 4)
    run.read(CLIP_COUNT, at=reset + 8, value=0, mask=0xFFFFFFFF)

    # Register reset alone in the middle of a frame: the count is kept and
    # served in the first axil_clk cycle after the release, and this frame
    # and the next run on the shadow
    sent = send(run.next_access + 10, 18)
    run.read(CLIP_COUNT, at=sent.next_start, value=counts[-1], mask=0xFFFFFFFF)
    previous = counts[-1]
    sent = send(run.next_access + 10, 30)
    middle = sent.line_first[2] + 4
    middle += middle % 2
    run.register_reset(middle, 8)
    run.read(CLIP_COUNT, at=middle + 8, value=previous, mask=0xFFFFFFFF)
    run.read(HIGHLIGHT, at=middle + 20, value=model.KNEE_RESET, mask=0xFFFFFFFF)
    run.read(CLIP_COUNT, at=sent.next_start, value=counts[-1], mask=0xFFFFFFFF)
    sent = send(run.next_access + 10, 6)
    run.read(CLIP_COUNT, at=sent.next_start, value=counts[-1], mask=0xFFFFFFFF)
    run.read(FRAME_COUNT, value=3, mask=0xFFFF)

    # A lone pixel in the drain of rows 1 and 3, one and two clk edges after
    # the handshake of a clear of OVERRUN: the bit stays set each time, and
    # a plain clear then takes it. The revision's bench has no tlast run,
    # which covers the clear bits in the base.
    picture = image(4)
    lines = frame_lines(picture)
    for row in (1, 3):
        lines[row] = lines[row] + [None] * (9 + row // 3) + [Beat(0x5A5)]
    start = run.next_access + 10
    start += start % 2
    sent = run.send_lines(start, lines)
    for row in (1, 3):
        stray = sent.line_first[row] + 16 + 9 + row // 3
        lead = 1 if stray % 2 else 2
        run.write(STATUS, 1 << OVERRUN, at=stray - lead)
        run.read(STATUS, at=stray + 20, value=1 << OVERRUN | 1 << BUSY, mask=0x10F)
        if row == 1:
            run.write(STATUS, 1 << OVERRUN)
            run.read(STATUS, value=1 << BUSY, mask=0x10F)
    run.read(STATUS, at=sent.next_start, value=1 << OVERRUN, mask=0x10F)
    run.write(STATUS, 1 << OVERRUN)
    run.read(STATUS, value=0, mask=0x10F)
    run.finish(run.next_access + END_MARGIN)

    frames = run.frames()
    assert [frame.start for frame in frames if frame.cut is not None] == [cut.start]
    assert [frame.config.highlight_enable for frame in frames] == [1] * 14 + [0] + [1] * 8
    for frame in frames:
        if frame.cut is None:
            assert frame.last_beat == predicted_last_beat(Sent(frame.row_first, None), frame.config)
    return run


# ============================================================================
# 18 hr_apply
# ============================================================================

def run_highlight_apply():
    run = Run("apply", 1818, HR)
    base = Config(line_width=32, frame_height=6, infill_threshold=40, coef_a=350, coef_b=340, coef_c=334,
                  confidence_shift=6, confidence_base=1, highlight_knee=3584, highlight_enable=1)
    expected = []

    def image():
        centre = (float(run.random.uniform(4, 28)), float(run.random.uniform(1, 5)))
        return disc_image(32, 6, centre, 2.5, 3.0, tuple(run.random.uniform(0.7, 1.1, size=3)))

    # APPLY inside a frame: that frame keeps the old set. A HIGHLIGHT write
    # while APPLY is pending is refused and the pending value stays.
    run.program(base)
    sent = run.send_frame(200, image())
    expected.append(base)
    run.write(HIGHLIGHT, highlight_word(2047, 1), at=sent.line_first[3])
    run.write(CTRL, 1)
    run.read(CTRL, value=1, mask=0xFFFFFFFF)
    run.write(HIGHLIGHT, highlight_word(1000, 1), response=SLVERR)
    run.read(HIGHLIGHT, value=highlight_word(2047, 1), mask=0xFFFFFFFF)
    assert run.next_access < sent.last
    current = dataclasses.replace(base, highlight_knee=2047)
    sent = run.send_frame(sent.next_start, image())
    expected.append(current)

    # Illegal knees and reserved bits, on the whole word and on merged bytes
    run.next_access = max(run.next_access, settled(sent))
    for data, strobe in ((0x00010FFF, 0b1111), (0x00000F00, 0b0010), (0x00001000, 0b0010),
                         (0x00030000, 0b0100), (0x01000000, 0b1000)):
        run.write(HIGHLIGHT, data, strobe, response=SLVERR)
        run.read(HIGHLIGHT, value=highlight_word(2047, 1), mask=0xFFFFFFFF)
    run.write(CTRL, 1)
    sent = run.send_frame(sent.next_start, image())
    expected.append(current)

    # ENABLE off through its byte alone: the output is the base's
    run.next_access = max(run.next_access, settled(sent))
    run.write(HIGHLIGHT, 0, 0b0100)
    run.read(HIGHLIGHT, value=highlight_word(2047, 0), mask=0xFFFFFFFF)
    run.write(CTRL, 1)
    current = dataclasses.replace(current, highlight_enable=0)
    plain = image()
    sent = run.send_frame(sent.next_start, plain)
    expected.append(current)
    on = dataclasses.replace(current, highlight_enable=1)
    assert (model.demosaic_frame(plain, current, highlight=True) == model.demosaic_frame(plain, current)).all()
    assert (model.demosaic_frame(plain, on, highlight=True) != model.demosaic_frame(plain, current)).any()

    # APPLY at the start-of-frame edge: old set, then the new one
    run.next_access = max(run.next_access, settled(sent))
    run.write(HIGHLIGHT, highlight_word(4031, 1))
    start = sent.next_start + 40
    start += start % 2
    run.write(CTRL, 1, at=start)
    sent = run.send_frame(start, image())
    expected.append(current)
    current = dataclasses.replace(current, highlight_knee=4031, highlight_enable=1)
    sent = run.send_frame(sent.next_start, image())
    expected.append(current)

    # HIGHLIGHT written at the last edge at which APPLY reads 1 (refused),
    # and at the first at which it reads 0 (taken)
    for after, knee, response in ((0, 100, SLVERR), (2, 100, OKAY)):
        run.next_access = max(run.next_access, settled(sent))
        run.write(COEF_A, 360 + after)
        run.write(CTRL, 1)
        start = sent.next_start + 40
        start += start % 2
        current = dataclasses.replace(current, coef_a=360 + after)
        sent = run.send_frame(start, image())
        expected.append(current)
        run.write(HIGHLIGHT, highlight_word(knee, 1), at=model.apply_last_one(start) + after, response=response)
    run.write(CTRL, 1)
    current = dataclasses.replace(current, highlight_knee=100)
    sent = run.send_frame(sent.next_start, image())
    expected.append(current)
    run.read(FRAME_COUNT, at=sent.next_start, value=len(expected), mask=0xFFFF)
    run.finish(run.next_access + END_MARGIN)

    assert [frame.config for frame in run.frames()] == expected
    return run


RUNS = {
    "workload":    run_workload,
    "borders":     run_borders,
    "apply":       run_apply,
    "flush":       run_flush,
    "core_reset":  run_core_reset,
    "axil_reset":  run_axil_reset,
    "both_resets": run_both_resets,
    "ranges":      run_ranges,
    "tready":      run_tready,
    "tlast":       run_tlast,
    "idle":        run_idle,
    "random":      run_random,

    # Highlight-recovery revision
    "hr_workload":    functools.partial(run_workload, HR),
    "hr_sweep":       run_knee_sweep,
    "hr_headlight":   run_headlight,
    "hr_led":         run_led,
    "hr_corners":     run_corners,
    "hr_counter":     run_counter,
    "hr_apply":       run_highlight_apply,
    "hr_core_reset":  functools.partial(run_core_reset, HR),
    "hr_axil_reset":  functools.partial(run_axil_reset, HR),
    "hr_both_resets": functools.partial(run_both_resets, HR),
    "hr_ranges":      functools.partial(run_ranges, HR),
    "hr_random":      functools.partial(run_random, HR),
}


# ============================================================================
# Case files
# ============================================================================

def stim_words(beats):
    words = []
    edge = 0
    for beat_edge in sorted(beats):
        if beat_edge > edge:
            words.append(1 << 31 | (beat_edge - edge))
        beat = beats[beat_edge]
        words.append((beat.data & 0xFFFF) | beat.tuser << 16 | beat.tlast << 17)
        edge = beat_edge + 1
    return words


def op_word(op):
    if op.kind == AXI_WRITE:
        upper, lower = op.data, op.strobe
    elif op.kind == AXI_READ:
        upper, lower = op.read_data & op.read_mask, op.read_mask
    else:
        upper, lower = op.length, 0
    axi = op.kind in (AXI_WRITE, AXI_READ)
    address = op.address if axi else 0
    response = op.response if axi else 0
    timing = op.ready_hold << 8 | int(op.address_late) << 7 | op.write_lag if axi else 0
    assert op.ready_hold < 16 and op.write_lag < 16
    return (op.cycle << 96 | op.kind << 88 | address << 80 | response << 76 | timing << 64
            | upper << 32 | lower)


def expect_words(run):
    words = []
    for frame in run.frames():
        group = [frame] + frame.alternatives
        blocks = [(member, run.beats_of(member)) for member in group]
        if len(group) == 1 and frame.cut is not None and not blocks[0][1]:
            continue
        for index, (member, beats) in enumerate(blocks):
            header = 1 << 63 | len(beats)
            if member.cut is not None:
                header |= 1 << 32
            if index < len(group) - 1:
                header |= 1 << 33
            words.append(header)
            for word, tuser, tlast in beats:
                words.append(word | tuser << 48 | tlast << 49)
    return words


def write_words(path, words, digits):
    lines = [f"{len(words):0{digits}x}"] + [f"{word:0{digits}x}" for word in words]
    path.write_text("\n".join(lines) + "\n")


def write_case(run, folder):
    folder.mkdir(parents=True, exist_ok=True)
    write_words(folder / "stim.mem", stim_words(run.beats), 8)
    write_words(folder / "ops.mem", [op_word(op) for op in sorted(run.ops, key=lambda op: op.cycle)], 32)
    write_words(folder / "expect.mem", expect_words(run), 16)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case files.")
    parser.add_argument("names", nargs="*", help="runs to write (all by default)")
    parser.add_argument("--out", type=pathlib.Path, default=CASES, help="folder of the case folders")
    arguments = parser.parse_args()

    names = arguments.names or list(RUNS)
    total = 0
    for name in names:
        run = RUNS[name]()
        write_case(run, arguments.out / name)
        frames = run.frames()
        beats = sum(len(run.beats_of(frame)) for frame in frames)
        print(f"{name:15s} {run.end:8d} cycles {len(frames):3d} frames {beats:7d} output beats {len(run.ops):4d} ops")
        total += run.end
    print(f"{'total':15s} {total:8d} cycles")


if __name__ == "__main__":
    main()
