# ============================================================================
# rgbw_model.py
# Bit-accurate reference model of the demosaic block
# ============================================================================

from dataclasses import dataclass, field
import numpy as np

# ============================================================================
# Mosaic
# ============================================================================

RED, GREEN, BLUE, WHITE = 0, 1, 2, 3

LAYOUT = np.array([
    [GREEN, WHITE, RED,   WHITE],
    [WHITE, GREEN, WHITE, RED],
    [BLUE,  WHITE, GREEN, WHITE],
    [WHITE, BLUE,  WHITE, GREEN],
])

PIXEL_MAX      = 4095
RATIO_MAX      = 4095
SCALED_MAX     = 8191
FIXED_RATIO    = 683
RECIPROCAL_TOP = (1 << 23) - 1
WEIGHT_MAX     = 15


@dataclass(frozen=True)
class Config:
    line_width:       int = 1920
    frame_height:     int = 1536
    phase_row:        int = 0
    phase_col:        int = 0
    infill_threshold: int = 64
    coef_a:           int = 1024
    coef_b:           int = 1024
    coef_c:           int = 1024
    confidence_shift: int = 8
    confidence_base:  int = 1
    highlight_knee:   int = 3584
    highlight_enable: int = 0


def window_reach(window_cols):
    west = (window_cols - 1) // 2
    east = window_cols // 2
    return west, east


def mirror(index, size):
    index = np.asarray(index)
    return np.where(index < 0, -index, np.where(index > size - 1, 2 * (size - 1) - index, index))


def colour_map(height, width, phase_row, phase_col):
    rows = (np.arange(height) + phase_row) % 4
    cols = (np.arange(width) + phase_col) % 4
    return LAYOUT[rows[:, None], cols[None, :]]


def window_site(plane, dr, dc):
    """Plane value at offset (dr, dc) from every centre, by mirrored coordinates."""
    height, width = plane.shape
    rows = mirror(np.arange(height) + dr, height)
    cols = mirror(np.arange(width) + dc, width)
    return plane[np.ix_(rows, cols)]


# ============================================================================
# Arithmetic
# ============================================================================

def lead(value):
    """Index of the highest set bit of value > 0."""
    value = np.asarray(value, dtype=np.int64)
    index = np.zeros_like(value)
    for bit in range(1, 40):
        index = np.where((value >> bit) > 0, bit, index)
    return index


def scale(value, exponent):
    """floor(value * 2^(11 - exponent)), low bits dropped on a right shift."""
    value = np.asarray(value, dtype=np.int64)
    exponent = np.asarray(exponent, dtype=np.int64)
    left = np.maximum(11 - exponent, 0)
    right = np.maximum(exponent - 11, 0)
    return np.where(exponent <= 11, value << left, value >> right)


def reciprocal(mant):
    return RECIPROCAL_TOP // np.asarray(mant, dtype=np.int64)


# ============================================================================
# 3.1 White infill
# ============================================================================

def white_infill(x, colours, threshold):
    def site(dr, dc):
        return window_site(x, dr, dc)

    Wl = site(0, -1)
    Wr = site(0, +1)
    Wu = site(-1, 0)
    Wd = site(+1, 0)

    gh = (2 * np.abs(Wl - Wr)
          + np.abs(site(-1, -2) - site(-1, 0)) + np.abs(site(-1, 0) - site(-1, +2))
          + np.abs(site(+1, -2) - site(+1, 0)) + np.abs(site(+1, 0) - site(+1, +2)))
    gv = (2 * np.abs(Wu - Wd)
          + np.abs(site(-2, -1) - site(0, -1)) + np.abs(site(0, -1) - site(+2, -1))
          + np.abs(site(-2, +1) - site(0, +1)) + np.abs(site(0, +1) - site(+2, +1)))

    horizontal = (Wl + Wr + 1) >> 1
    vertical = (Wu + Wd + 1) >> 1
    mean = (Wl + Wr + Wu + Wd + 2) >> 2
    Wf = np.where(gh + threshold < gv, horizontal, np.where(gv + threshold < gh, vertical, mean))
    return np.where(colours == WHITE, x, Wf)


# ============================================================================
# 3.2 Ratio units
# ============================================================================

def channel_sums(x, Wf, colours, colour, window_cols):
    west, east = window_reach(window_cols)
    S = np.zeros_like(x)
    SW = np.zeros_like(x)
    n = np.zeros_like(x)
    for dr in range(-2, 3):
        for dc in range(-west, east + 1):
            match = window_site(colours, dr, dc) == colour
            S += np.where(match, window_site(x, dr, dc), 0)
            SW += np.where(match, window_site(Wf, dr, dc), 0)
            n += match
    return S, SW, n


def channel_ratio(S, SW):
    """S / SW in Q1.11 through the 12-bit reciprocal."""
    divisor = np.where(SW == 0, 1, SW)
    e = lead(divisor)
    mant = scale(divisor, e)
    s = np.minimum(SCALED_MAX, scale(S, e))
    recip = reciprocal(mant)
    ratio = np.minimum(RATIO_MAX, (s * recip) >> 12)
    return np.where(SW == 0, FIXED_RATIO, ratio)


def channel_weight(SW, n, Wc, shift, base):
    d = np.abs(SW - n * Wc)
    weight = np.minimum(WEIGHT_MAX, base + (d >> shift))
    return np.where(SW == 0, WEIGHT_MAX, weight)


def ratio_unit(x, Wf, colours, colour, window_cols, shift, base):
    S, SW, n = channel_sums(x, Wf, colours, colour, window_cols)
    Wc = Wf
    ratio = channel_ratio(S, SW)
    est = np.minimum(PIXEL_MAX, (Wc * ratio + 1024) >> 11)
    u = channel_weight(SW, n, Wc, shift, base)

    # Native channel keeps its raw sample
    native = colours == colour
    est = np.where(native, x, est)
    u = np.where(native, 0, u)
    return est, u


# ============================================================================
# 3.3 Solver
# ============================================================================

def solver(est, u, Wc, coefs):
    """Projects (est_R, est_G, est_B) onto Wc = a R + b G + c B along u."""
    a, b, c = coefs
    R, G, B = est
    u_R, u_G, u_B = u

    P = a * R + b * G + c * B
    e = np.clip(Wc - ((P + 512) >> 10), -4096, 4095)
    D = u_R * a + u_G * b + u_B * c

    divisor = np.where(D == 0, 1, D)
    eD = lead(divisor)
    mantD = scale(divisor, eD)
    recipD = reciprocal(mantD)

    channels = []
    for est_K, u_K in zip(est, u):
        gain_K = u_K * recipD
        delta_K = np.clip((gain_K * e + (np.int64(1) << (1 + eD))) >> (2 + eD), -8192, 8191)
        delta_K = np.where(D == 0, 0, delta_K)
        channels.append(np.clip(est_K + delta_K, 0, PIXEL_MAX))
    return channels


# ============================================================================
# 8 Highlight recovery
# ============================================================================

CLIP_LEVEL  = 4095
WEIGHT_ONE  = 256
SLOPE_TOP   = 1 << 20
BLEND_SHIFT = 8


def blend_slope(knee):
    """(e, slope) of a knee, derived once per frame."""
    delta = CLIP_LEVEL - int(knee)
    if not 1 <= delta <= CLIP_LEVEL:
        raise ValueError(f"knee {knee} is outside 0 to 4094")
    e = int(lead(delta))
    mant = delta << (11 - e)
    return e, (SLOPE_TOP + mant - 1) // mant


def blend_weight(Wc, knee):
    """Q0.8 weight, 0 at the knee and below, 256 at clip."""
    e, slope = blend_slope(knee)
    Wc = np.asarray(Wc, dtype=np.int64)
    d = np.where(Wc > knee, Wc - knee, 0)
    return np.minimum(WEIGHT_ONE, ((d << (11 - e)) * slope + 4095) >> 12)


def average_entry(n):
    """(F[n], M[n]) of the reciprocal table."""
    shift = 12 + (int(n) - 1).bit_length()
    return shift, ((1 << shift) + int(n) // 2) // int(n)


AVERAGE_TABLE = {n: average_entry(n) for n in range(1, 12)}


def channel_average(S, n):
    S = np.asarray(S, dtype=np.int64)
    n = np.asarray(n, dtype=np.int64)
    if (n < 1).any() or (n > max(AVERAGE_TABLE)).any():
        raise ModelError("same-colour average of a window with no site of the colour")
    shift = np.vectorize(lambda count: AVERAGE_TABLE[count][0])(n)
    multiplier = np.vectorize(lambda count: AVERAGE_TABLE[count][1])(n)
    return (S * multiplier + (np.int64(1) << (shift - 1))) >> shift


def border_columns(plane):
    """Columns 0 and W - 1 take the values of columns 1 and W - 2."""
    plane = np.array(plane, dtype=np.int64)
    plane[:, 0] = plane[:, 1]
    plane[:, -1] = plane[:, -2]
    return plane


def blend(est, avg, weight):
    est = np.asarray(est, dtype=np.int64)
    return est + (((np.asarray(avg) - est) * weight + (1 << (BLEND_SHIFT - 1))) >> BLEND_SHIFT)


def channel_averages(x, Wf, colours, window_cols):
    """avg_K of every channel after the border rule, and n of each pixel's
    own window before it."""
    averages = []
    counts = []
    for colour in (RED, GREEN, BLUE):
        S, _, n = channel_sums(x, Wf, colours, colour, window_cols)
        averages.append(channel_average(border_columns(S), border_columns(n)))
        counts.append(n)
    return averages, counts


def highlight_recovery(x, Wf, colours, est, solved, knee, window_cols):
    """Blends the highlight pixels toward the averages and keeps the solver
    output everywhere else."""
    weight = blend_weight(Wf, knee)
    bright = weight > 0
    averages, counts = channel_averages(x, Wf, colours, window_cols)
    channels = []
    for colour, est_K, avg_K, n, solved_K in zip((RED, GREEN, BLUE), est, averages, counts, solved):
        # A fixed-ratio estimate carries no colour, so the average replaces it
        weight_K = np.where(n == 0, WEIGHT_ONE, weight)
        blended = np.where(colours == colour, x, blend(est_K, avg_K, weight_K))
        channels.append(np.where(bright, blended, solved_K))
    return channels


# ============================================================================
# 3.4 Output word
# ============================================================================

def output_word(R, G, B, W):
    return (np.asarray(R, dtype=np.int64)
            | (np.asarray(G, dtype=np.int64) << 12)
            | (np.asarray(B, dtype=np.int64) << 24)
            | (np.asarray(W, dtype=np.int64) << 36))


def split_word(word):
    return tuple((int(word) >> (12 * k)) & PIXEL_MAX for k in range(4))


def demosaic_frame(frame, config, window_cols=5, highlight=False):
    """Output words (H x W) of one frame of raw samples (H x W). With
    `highlight` the frame runs on the highlight-recovery revision."""
    x = np.asarray(frame, dtype=np.int64) & PIXEL_MAX
    height, width = x.shape
    assert (height, width) == (config.frame_height, config.line_width)
    assert width >= 4 and height >= 4

    colours = colour_map(height, width, config.phase_row, config.phase_col)
    Wf = white_infill(x, colours, config.infill_threshold)

    est = []
    u = []
    for colour in (RED, GREEN, BLUE):
        est_K, u_K = ratio_unit(x, Wf, colours, colour, window_cols,
                                config.confidence_shift, config.confidence_base)
        est.append(est_K)
        u.append(u_K)

    coefs = (config.coef_a, config.coef_b, config.coef_c)
    R, G, B = solver(est, u, Wf, coefs)
    if highlight and config.highlight_enable:
        R, G, B = highlight_recovery(x, Wf, colours, est, (R, G, B), config.highlight_knee, window_cols)
    return output_word(R, G, B, Wf)


def clipped_pixels(frame, config):
    """Output pixels of a frame whose W_out is at clip."""
    x = np.asarray(frame, dtype=np.int64) & PIXEL_MAX
    height, width = x.shape
    colours = colour_map(height, width, config.phase_row, config.phase_col)
    return int((white_infill(x, colours, config.infill_threshold) == CLIP_LEVEL).sum())


# ============================================================================
# Registers
# ============================================================================

CTRL             = 0x00
STATUS           = 0x04
FRAME_COUNT      = 0x08
ID               = 0x0C
LINE_WIDTH       = 0x10
FRAME_HEIGHT     = 0x14
MOSAIC_PHASE     = 0x18
INFILL_THRESHOLD = 0x1C
COEF_A           = 0x20
COEF_B           = 0x24
COEF_C           = 0x28
CONFIDENCE       = 0x2C
HIGHLIGHT        = 0x30
CLIP_COUNT       = 0x34

ID_VALUE    = 0x444D5301
ID_VALUE_HR = 0x444D5302

# Reset value and writable bits of the shadowed set
SHADOWED = {
    LINE_WIDTH:       (1920, 0x7FF),
    FRAME_HEIGHT:     (1536, 0xFFF),
    MOSAIC_PHASE:     (0,    0xF),
    INFILL_THRESHOLD: (64,   0x7FFF),
    COEF_A:           (1024, 0xFFF),
    COEF_B:           (1024, 0xFFF),
    COEF_C:           (1024, 0xFFF),
    CONFIDENCE:       (0x108, 0xF0F),
}
SHADOWED_RESET = {address: value for address, (value, _) in SHADOWED.items()}

# HIGHLIGHT joins the shadowed set in the revision
KNEE_RESET     = 3584
ENABLE_BIT     = 16
SHADOWED_HR    = dict(SHADOWED)
SHADOWED_HR[HIGHLIGHT] = (KNEE_RESET, 1 << ENABLE_BIT | 0xFFF)
SHADOWED_HR_RESET = {address: value for address, (value, _) in SHADOWED_HR.items()}

LEGAL_RANGE = {
    LINE_WIDTH:   (4, 1920),
    FRAME_HEIGHT: (4, 2048),
}

# STATUS bits
DROP      = 0
EARLY_SOF = 1
LINE_ERR  = 2
OVERRUN   = 3
BUSY      = 8
STICKY_BITS = (DROP, EARLY_SOF, LINE_ERR, OVERRUN)

OKAY   = 0
SLVERR = 2
EITHER = 15


def config_from_registers(values):
    return Config(
        line_width=values[LINE_WIDTH],
        frame_height=values[FRAME_HEIGHT],
        phase_row=values[MOSAIC_PHASE] & 3,
        phase_col=(values[MOSAIC_PHASE] >> 2) & 3,
        infill_threshold=values[INFILL_THRESHOLD],
        coef_a=values[COEF_A],
        coef_b=values[COEF_B],
        coef_c=values[COEF_C],
        confidence_shift=values[CONFIDENCE] & 0xF,
        confidence_base=(values[CONFIDENCE] >> 8) & 0xF,
        highlight_knee=values.get(HIGHLIGHT, KNEE_RESET) & 0xFFF,
        highlight_enable=(values.get(HIGHLIGHT, 0) >> ENABLE_BIT) & 1,
    )


def legal_value(address, merged, highlight=False):
    """Range check of a merged 32-bit word of the shadowed set."""
    if address in LEGAL_RANGE:
        low, high = LEGAL_RANGE[address]
        return low <= merged <= high
    if highlight and address == HIGHLIGHT:
        _, writable = SHADOWED_HR[HIGHLIGHT]
        return merged & ~writable == 0 and merged & 0xFFF != CLIP_LEVEL
    return True


def merge_bytes(current, data, strobe):
    mask = 0
    for byte in range(4):
        if strobe >> byte & 1:
            mask |= 0xFF << (8 * byte)
    return (current & ~mask) | (data & mask)


# ============================================================================
# Timing
# ============================================================================

# Edges of the initial reset as the testbench drives it
INITIAL_RESET_EDGES = 16

# Pixels are taken from the fourth clk edge that samples rst_n high, and the
# AXI4-Lite slave accepts from the fourth axil_clk edge that samples
# axil_rst_n high.
CORE_RELEASE_EDGES  = 4
SLAVE_RELEASE_EDGES = 4

# The specification gives no latency for the following, so the model allows a
# window around each event and the case generator keeps its checks outside
# it. A STATUS event at clk edge k is seen by every read whose handshake edge
# is later than k + STATUS_SETTLE, and may be seen from edge k - 2 on. The
# same holds for FRAME_COUNT after the last beat of a frame, and for BUSY
# with BUSY_SETTLE.
STATUS_SETTLE = 8
BUSY_SETTLE   = 4

# APPLY reads 1 up to and including the second axil_clk edge after the load,
# and 0 from the third (interface, 3.3). The load is at the first clk edge
# after the start of frame.
APPLY_ONE_EDGES = 2

# The consumer samples a beat two edges after the model's beat edge. In the
# highlight-recovery revision FRAME_COUNT and CLIP_COUNT take the last beat of
# a frame at that edge, and a read at a later edge sees the new values
# (interface, 3.4).
CAPTURE_EDGES = 2

# A register reset whose first low edge is r returns the register file and the
# pending apply to reset at some edge from r to r + REGISTER_RESET_SLACK (r + 4
# with a two-flop synchronous copy). A start of frame in that window may load
# either side.
REGISTER_RESET_SLACK = 8

# Output beat (r, c) is presented at the edge of strobe c + D of line r + 4
# (four line periods plus D after its input pixel on an unbroken line). The
# model uses this estimate only for DROP and for the cut of a frame, with
# this margin either side.
OUTPUT_SLACK = 4


# Drain strobes D, the latency from input register to output register. The
# specification gives 29 at 5 columns and 31 at 7. At 6 both windows reach
# three columns east, as at 7, so the model takes 31.
def drain_strobes(window_cols):
    west, east = window_reach(window_cols)
    input_register = 1
    infill = 4
    ratio = 12
    solver_stages = 7
    output_register = 1
    return input_register + east + infill + east + ratio + solver_stages + output_register


def next_axil_edge(edge):
    """First axil_clk edge strictly after clk edge `edge`."""
    return edge + 2 if edge % 2 == 0 else edge + 1


def apply_last_one(start):
    """Last axil_clk edge at which APPLY reads 1 after a load at the start of
    frame `start`."""
    return next_axil_edge(start + 1) + 2 * (APPLY_ONE_EDGES - 1)


# ============================================================================
# Records
# ============================================================================

@dataclass
class Beat:
    data:  int
    tuser: int = 0
    tlast: int = 0


@dataclass
class Op:
    cycle:   int
    kind:    int
    address: int = 0
    data:    int = 0
    strobe:  int = 0xF
    length:  int = 0
    # Master timing, in axil_clk cycles: BREADY or RREADY low after the
    # response appears, and the lag of one write channel behind the other
    ready_hold:   int = 0
    write_lag:    int = 0
    address_late: bool = False
    # Expectations, filled in by simulate()
    response:     int = OKAY
    read_data:    int = 0
    read_mask:    int = 0
    address_edge: int = -1
    handshake:    int = -1
    finish:       int = -1
    dropped:      bool = False


AXI_WRITE      = 1
AXI_READ       = 2
CORE_RESET     = 3
REGISTER_RESET = 4
TREADY_LOW     = 5
END_OF_RUN     = 6


@dataclass
class Frame:
    start:        int
    config:       Config
    pixels:       np.ndarray = None
    known:        np.ndarray = None
    row_first:    list = field(default_factory=list)
    beat_edges:   list = field(default_factory=list)
    done:         int = None
    cut:          int = None
    alternatives: list = field(default_factory=list)

    def __post_init__(self):
        shape = (self.config.frame_height, self.config.line_width)
        self.pixels = np.zeros(shape, dtype=np.int64)
        self.known = np.zeros(shape, dtype=bool)

    @property
    def last_beat(self):
        return self.beat_edges[-1] if self.beat_edges else None

    @property
    def busy_until(self):
        if self.done is not None:
            return self.done
        return self.cut


# ============================================================================
# 5.1, 5.2 Input side
# ============================================================================

class InputSide:
    """Frame, line and flush state of the pixel input, one call per clk edge."""

    def __init__(self, window_cols=5):
        self.drain = drain_strobes(window_cols)
        self.state = "wait"
        self.frame = None
        self.last_frame = None
        self.frames = []
        self.events = []
        self.discard_to_tlast = False

    def starts_frame(self, beat):
        return self.state == "wait" and beat is not None and beat.tuser

    def core_reset(self, edge):
        if self.frame is not None:
            self.frame.cut = edge
        elif self.last_frame is not None and self.last_frame.last_beat is not None:
            if self.last_frame.last_beat + OUTPUT_SLACK >= edge:
                self.last_frame.cut = edge
        self.state = "wait"
        self.frame = None
        self.discard_to_tlast = False

    def step(self, edge, beat, config=None):
        if self.state == "wait":
            if self.starts_frame(beat):
                self.start_frame(edge, config)
                self.take(edge, beat)
            return

        # The specification does not say whether a tuser pixel that is
        # discarded inside a frame sets EARLY_SOF. The model sets it for every
        # tuser pixel after the start of frame, taken or not.
        if self.state == "line":
            if beat is None:
                return
            if beat.tuser:
                self.event(edge, EARLY_SOF)
            if self.discard_to_tlast:
                if beat.tlast:
                    self.discard_to_tlast = False
                return
            self.take(edge, beat)
            return

        # OVERRUN is set also for the extra pixels of a line that ended by
        # count when they fall into its drain, as the event table reads.
        if self.state in ("fill", "drain", "preload"):
            if beat is not None:
                self.event(edge, OVERRUN)
                if beat.tuser:
                    self.event(edge, EARLY_SOF)
                if self.discard_to_tlast and beat.tlast:
                    self.discard_to_tlast = False
            if self.state == "fill":
                self.fill(edge)
            elif self.state == "drain":
                self.drain_step(edge)
            else:
                self.end_line(edge)
            return

        if beat is not None and beat.tuser:
            self.event(edge, EARLY_SOF)
        self.flush_step(edge)

    # Frame and line
    def start_frame(self, edge, config):
        self.frame = Frame(start=edge, config=config)
        self.frames.append(self.frame)
        self.row = 0
        self.column = 0
        self.strobe_index = 0
        self.state = "line"

    def event(self, edge, bit):
        self.events.append((edge, bit))

    def strobe(self, edge, line):
        frame = self.frame
        width = frame.config.line_width
        column = self.strobe_index - self.drain
        if line >= 4 and 0 <= column < width:
            frame.beat_edges.append(edge)
        self.strobe_index += 1

    def take(self, edge, beat):
        frame = self.frame
        width = frame.config.line_width
        column = self.column
        frame.pixels[self.row, column] = beat.data & PIXEL_MAX
        frame.known[self.row, column] = True
        if column == 0:
            frame.row_first.append(edge)
        self.strobe(edge, self.row)
        self.column += 1

        if column == width - 1:
            if not beat.tlast:
                self.event(edge, LINE_ERR)
                self.discard_to_tlast = True
            self.state = "drain"
            self.remaining = self.drain
        elif beat.tlast:
            self.event(edge, LINE_ERR)
            self.state = "fill"

    def fill(self, edge):
        frame = self.frame
        frame.known[self.row, self.column] = True
        self.strobe(edge, self.row)
        self.column += 1
        if self.column == frame.config.line_width:
            self.state = "drain"
            self.remaining = self.drain

    def drain_step(self, edge):
        self.strobe(edge, self.row)
        self.remaining -= 1
        if self.remaining == 0:
            self.state = "preload"

    def end_line(self, edge):
        frame = self.frame
        height = frame.config.frame_height
        if self.row < height - 1:
            self.row += 1
            self.column = 0
            self.strobe_index = 0
            self.state = "line"
            return

        # Flush timing from the last two input lines
        width = frame.config.line_width
        period = frame.row_first[height - 1] - frame.row_first[height - 2]
        self.flush_period = max(period, width + self.drain + 2)
        self.flush_line = 1
        self.flush_start = max(frame.row_first[height - 1] + self.flush_period, edge + 1)
        self.strobe_index = 0
        self.state = "flush"

        # A discard that is still open ends with the frame, so that it cannot
        # swallow the start of the next frame.
        self.discard_to_tlast = False

    def flush_step(self, edge):
        frame = self.frame
        width = frame.config.line_width
        height = frame.config.frame_height
        if edge < self.flush_start:
            return
        offset = edge - self.flush_start
        if offset < width + self.drain:
            self.strobe(edge, height - 1 + self.flush_line)
            return

        # Preload that ends the flush line
        if self.flush_line == 4:
            frame.done = edge + 1
            self.last_frame = frame
            self.frame = None
            self.state = "wait"
            return
        self.flush_line += 1
        self.strobe_index = 0
        self.flush_start = max(frame.row_first[height - 1] + self.flush_line * self.flush_period, edge + 1)


# ============================================================================
# 3 Registers, 6 Configuration
# ============================================================================

class ModelError(Exception):
    pass


class RegisterSide:
    """Register file, apply request and core shadow. With `highlight` the
    file is the highlight-recovery revision's."""

    def __init__(self, highlight=False):
        self.highlight = highlight
        self.shadowed = SHADOWED_HR if highlight else SHADOWED
        self.reset_values = SHADOWED_HR_RESET if highlight else SHADOWED_RESET
        self.values = dict(self.reset_values)
        self.apply_request = None
        self.apply_load = None
        self.apply_unsure = False
        self.forced_load = True
        self.shadow = None
        self.reset_edge = None
        self.before_reset = None

    # APPLY as read at a handshake edge: 1, 0, or None when either
    def apply_reads(self, edge):
        if self.reset_edge is not None and edge <= self.reset_edge + REGISTER_RESET_SLACK:
            return None
        if self.apply_request is not None:
            return 1 if edge > self.apply_request else 0
        if self.apply_load is None or edge > apply_last_one(self.apply_load):
            return 0
        return None if self.apply_unsure else 1

    def register_reset(self, edge):
        self.before_reset = (dict(self.values), self.apply_request)
        self.reset_edge = edge
        self.values = dict(self.reset_values)
        self.apply_request = None
        self.apply_load = None

    def core_reset(self):
        self.forced_load = True

    def write(self, edge, address, data, strobe, core_in_reset):
        if address in (CTRL, STATUS):
            if core_in_reset:
                return SLVERR
            if address == CTRL and strobe & 1 and data & 1:
                apply = self.apply_reads(edge)
                if apply is None:
                    raise ModelError(f"APPLY written at edge {edge} while it may read either value")
                if apply == 0:
                    self.apply_request = edge
                    self.apply_load = None
            return OKAY

        # The interface gives no response for a write to a read-only register
        if address in (FRAME_COUNT, ID) and not self.highlight:
            return EITHER

        # The revision answers OKAY there, as interface 3.1 and 3.4 read
        if self.highlight and address in (FRAME_COUNT, ID, CLIP_COUNT):
            return OKAY

        if address not in self.shadowed:
            return SLVERR

        apply = self.apply_reads(edge)
        if apply is None:
            raise ModelError(f"shadowed register 0x{address:02X} written at edge {edge} "
                             "while APPLY may read either value")
        if apply == 1:
            return SLVERR

        _, writable = self.shadowed[address]
        merged = merge_bytes(self.values[address], data, strobe)

        # The check covers the whole merged word, reserved bits included
        if not legal_value(address, merged, self.highlight):
            return SLVERR
        self.values[address] = merged & writable
        return OKAY

    def read(self, edge, address):
        """Read of a register-file word: (response, data, mask)."""
        if address == ID:
            return OKAY, ID_VALUE_HR if self.highlight else ID_VALUE, 0xFFFFFFFF
        if address in self.shadowed:
            return OKAY, self.values[address], 0xFFFFFFFF
        return SLVERR, 0, 0xFFFFFFFF

    def start_of_frame(self, edge):
        """Configurations the frame that starts at `edge` may run on."""
        views = [(self.values, self.apply_request)]
        unsure = (self.reset_edge is not None
                  and self.reset_edge <= edge <= self.reset_edge + REGISTER_RESET_SLACK)
        if unsure:
            old_values, old_request = self.before_reset
            views = [(old_values, old_request),
                     (dict(self.reset_values), None),
                     (dict(self.reset_values), old_request)]

        candidates = []
        requested = []
        for values, request in views:
            requested.append(request is not None and request < edge)
            load = self.forced_load or requested[-1]
            config = config_from_registers(values) if load else self.shadow
            if config not in candidates:
                candidates.append(config)

        # The model follows the first view
        if self.forced_load or requested[0]:
            self.shadow = candidates[0]
            self.forced_load = False
        if any(requested):
            self.apply_request = None
            self.apply_load = edge
            self.apply_unsure = not all(requested)
        return candidates


# ============================================================================
# Status
# ============================================================================

@dataclass
class StatusEvent:
    low:      int
    high:     int
    definite: bool = True


def sticky_bit(events, zero_edge, read_edge):
    """Value of a sticky bit at a read: 1, 0 or None when either."""
    possible = False
    definite = False
    for event in events:
        if event.high + STATUS_SETTLE >= zero_edge and event.low <= read_edge + 2:
            possible = True
        if event.definite and event.low >= zero_edge and event.high + STATUS_SETTLE < read_edge:
            definite = True
    if definite:
        return 1
    if not possible:
        return 0
    return None


class StatusSide:
    """STATUS and FRAME_COUNT as a read sees them, from the event history."""

    def __init__(self, machine, ops, core_resets, clears, diverged, exact_capture=False):
        self.exact_capture = exact_capture
        self.frames = machine.frames
        self.core_resets = core_resets
        self.clears = clears
        self.diverged = diverged
        self.events = {bit: [] for bit in STICKY_BITS}
        for edge, bit in machine.events:
            self.events[bit].append(StatusEvent(edge, edge))
        self.events[DROP] = self.drop_events(ops)

    def drop_events(self, ops):
        beats = set()
        for frame in self.frames:
            beats.update(frame.beat_edges)
        events = []
        for op in ops:
            if op.kind != TREADY_LOW:
                continue
            for edge in range(op.cycle, op.cycle + op.length):
                around = [edge + offset in beats for offset in range(-OUTPUT_SLACK, OUTPUT_SLACK + 1)]
                if any(around):
                    events.append(StatusEvent(edge, edge, all(around)))
        return events

    def last_core_reset(self, edge):
        return max((start, length) for start, length in self.core_resets if start + length + 2 < edge)

    def read(self, op):
        edge = op.handshake
        op.response = OKAY
        if any(start <= edge <= stop + STATUS_SETTLE for start, stop in self.diverged):
            op.read_data, op.read_mask = 0, 0
            return

        start, length = self.last_core_reset(edge)
        core_zero = start + length + 2
        if op.address == STATUS:
            op.read_data, op.read_mask = self.status(edge, start, core_zero)
        elif op.address == CLIP_COUNT:
            op.read_data, op.read_mask = self.clip_count(edge, core_zero)
        else:
            op.read_data, op.read_mask = self.frame_count(edge, core_zero)

    def status(self, edge, reset_start, core_zero):
        data = 0
        mask = 0xFFFFFFFF
        for bit in STICKY_BITS:
            zero = max([core_zero] + [clear for clear in self.clears[bit] if clear < edge])
            events = [event for event in self.events[bit] if event.low >= reset_start]
            value = sticky_bit(events, zero, edge)
            if value is None:
                mask &= ~(1 << bit)
            else:
                data |= value << bit

        busy = 0
        for frame in self.frames:
            until = frame.busy_until
            if until is None:
                until = 1 << 40
            if frame.start < edge <= until:
                busy = 1
            if abs(edge - frame.start) <= BUSY_SETTLE or abs(edge - until) <= BUSY_SETTLE:
                mask &= ~(1 << BUSY)
        data |= busy << BUSY
        return data & mask, mask

    def captured(self, frame, edge):
        """True when a read at `edge` sees the frame counted, None when it
        may or may not."""
        if self.exact_capture:
            return frame.last_beat + CAPTURE_EDGES < edge
        if frame.last_beat + STATUS_SETTLE < edge:
            return True
        if frame.last_beat <= edge + 2:
            return None
        return False

    def frame_count(self, edge, core_zero):
        if self.exact_capture:
            count = sum(1 for frame in self.frames if frame.done is not None and frame.last_beat > core_zero
                        and self.captured(frame, edge))
            return count & 0xFFFF, 0xFFFFFFFF
        count = 0
        unsure = False
        for frame in self.frames:
            if frame.done is None or frame.last_beat <= core_zero:
                continue
            if frame.last_beat + STATUS_SETTLE < edge:
                count += 1
            elif frame.last_beat <= edge + 2:
                unsure = True
        if unsure:
            return 0, 0xFFFF0000
        return count & 0xFFFF, 0xFFFFFFFF

    def clip_count(self, edge, core_zero):
        """CLIP_COUNT, captured with FRAME_COUNT. A read near the capture may
        see the old or the new count, so only the bits that agree are
        checked."""
        value = 0
        for frame in self.frames:
            if frame.done is None or frame.last_beat <= core_zero:
                continue
            captured = self.captured(frame, edge)
            if captured is False:
                break
            count = frame_clips(frame)
            if captured:
                value = count
                continue
            if value is None or count is None:
                return 0, 0
            mask = ~(value ^ count) & 0xFFFFFFFF
            return value & mask, mask
        if value is None:
            return 0, 0
        return value, 0xFFFFFFFF


def frame_clips(frame):
    """Clipped pixels of a finished frame, or None when its alternatives
    disagree."""
    counts = {clipped_pixels(member.pixels, member.config)
              for member in [frame] + frame.alternatives if member.done is not None}
    return counts.pop() if len(counts) == 1 else None


# ============================================================================
# Cycle-level simulation
# ============================================================================

@dataclass
class Result:
    frames:   list
    ops:      list
    diverged: list


def low_edges(ops, kind):
    low = set(range(INITIAL_RESET_EDGES))
    for op in ops:
        if op.kind == kind:
            low.update(range(op.cycle, op.cycle + op.length))
    return low


def simulate(beats, ops, end, window_cols=5, highlight=False):
    """Input side, register side and shadow over one run.

    beats maps a clk edge to a Beat, and ops holds the Op records of the run,
    whose expected responses and read data are filled in. Returns the frames
    that the block accepts, each with the input as the block took it. With
    `highlight` the registers are those of the highlight-recovery revision.
    """
    ops = sorted(ops, key=lambda op: op.cycle)
    core_low = low_edges(ops, CORE_RESET)
    slave_low = low_edges(ops, REGISTER_RESET)
    core_resets = [(0, INITIAL_RESET_EDGES)]
    core_resets += [(op.cycle, op.length) for op in ops if op.kind == CORE_RESET]
    register_starts = {op.cycle for op in ops if op.kind == REGISTER_RESET}

    def core_running(edge):
        return all(edge - back >= 0 and edge - back not in core_low
                   for back in range(CORE_RELEASE_EDGES))

    def slave_ready(edge):
        return all(edge - 2 * back >= 0 and edge - 2 * back not in slave_low
                   for back in range(SLAVE_RELEASE_EDGES))

    # From the clk edge after the first low one through the third that
    # samples high (interface, 4.1)
    def core_in_reset_for_access(edge):
        return any(start + 1 <= edge <= start + length + 2 for start, length in core_resets)

    def first_ready(edge):
        while not slave_ready(edge):
            edge += 2
        return edge

    # Handshake edges. A write completes at the later of its address and data
    # handshakes, and its response is taken ready_hold axil_clk cycles after
    # it appears. The testbench drops an access that is unfinished at an edge
    # sampling axil_rst_n low.
    axi_ops = [op for op in ops if op.kind in (AXI_WRITE, AXI_READ)]
    previous = None
    for op in axi_ops:
        if op.cycle % 2:
            raise ModelError(f"AXI op at odd cycle {op.cycle}")
        if op.kind == AXI_READ and (op.write_lag or op.address_late):
            raise ModelError(f"read at cycle {op.cycle} has a write lag")
        if previous is not None and not previous.dropped and op.cycle < previous.finish + 4:
            raise ModelError(f"AXI op at cycle {op.cycle} starts before the one at {previous.cycle} has finished")
        lag = 2 * op.write_lag
        address_edge = first_ready(op.cycle + (lag if op.address_late else 0))
        data_edge = first_ready(op.cycle + (0 if op.address_late else lag))
        edge = max(address_edge, data_edge)
        op.finish = edge + 2 + 2 * op.ready_hold
        dropping = [low for low in range(op.cycle, op.finish + 1) if low in slave_low]
        if dropping:
            op.dropped = True
            if dropping[0] <= edge:
                edge = -1
        op.address_edge = address_edge if edge >= 0 else -1
        op.handshake = edge
        previous = op
    by_handshake = {op.handshake: op for op in axi_ops if op.handshake >= 0}

    registers = RegisterSide(highlight)
    core_side = (STATUS, FRAME_COUNT, CLIP_COUNT) if highlight else (STATUS, FRAME_COUNT)
    machine = InputSide(window_cols)
    forks = []
    diverged = []
    clears = {bit: [] for bit in STICKY_BITS}
    deferred = []

    def close_forks(edge):
        for fork in forks:
            fork.core_reset(edge)
            machine.frames[fork.primary].alternatives.extend(fork.frames)
        diverged[-1][1] = edge
        forks.clear()

    for edge in range(end + 1):
        if edge in register_starts:
            registers.register_reset(edge)

        # Core reset
        if not core_running(edge):
            if edge == 0 or core_running(edge - 1):
                machine.core_reset(edge)
                registers.core_reset()
                if forks:
                    close_forks(edge)

        # Pixel input
        else:
            beat = beats.get(edge)
            if machine.starts_frame(beat):
                if forks:
                    raise ModelError(f"frame at edge {edge} starts while an earlier one has alternatives")
                candidates = registers.start_of_frame(edge)
                for config in candidates[1:]:
                    fork = InputSide(window_cols)
                    fork.primary = len(machine.frames)
                    fork.step(edge, beat, config)
                    forks.append(fork)
                if len(candidates) > 1:
                    diverged.append([edge, end])
                machine.step(edge, beat, candidates[0])
            else:
                machine.step(edge, beat)
                for fork in forks:
                    if fork.starts_frame(beat):
                        raise ModelError(f"alternative path starts a second frame at edge {edge}")
                    fork.step(edge, beat)

        # Register access
        op = by_handshake.get(edge)
        if op is None:
            continue
        # A write counts as in core reset by its address handshake (interface, 4.1)
        in_reset = core_in_reset_for_access(op.address_edge)
        if op.kind == AXI_WRITE:
            op.response = registers.write(edge, op.address, op.data, op.strobe, in_reset)
            if op.address == STATUS and op.response == OKAY and op.strobe & 1:
                # The clear takes effect at the first clk edge after the
                # handshake, and an event at that edge wins
                for bit in STICKY_BITS:
                    if op.data >> bit & 1:
                        clears[bit].append(edge + 1)
        elif op.address in (CTRL,) + core_side and in_reset:
            op.response, op.read_data, op.read_mask = SLVERR, 0, 0xFFFFFFFF
        elif op.address == CTRL:
            apply = registers.apply_reads(edge)
            op.response = OKAY
            op.read_data = apply or 0
            op.read_mask = 0xFFFFFFFE if apply is None else 0xFFFFFFFF
        elif op.address in core_side:
            deferred.append(op)
        else:
            op.response, op.read_data, op.read_mask = registers.read(edge, op.address)

    if forks:
        close_forks(end)

    status = StatusSide(machine, ops, core_resets, clears, diverged, exact_capture=highlight)
    for op in deferred:
        status.read(op)

    for op in axi_ops:
        if op.dropped:
            op.response, op.read_data, op.read_mask = EITHER, 0, 0

    return Result(frames=machine.frames, ops=ops, diverged=diverged)


# ============================================================================
# Expected output
# ============================================================================

def determined_prefix(frame, window_cols=5):
    """Output pixels, in raster order, that depend only on input the block took."""
    height = frame.config.frame_height
    width = frame.config.line_width
    if frame.known.all():
        return height * width
    west, east = window_reach(window_cols)

    def cone(centre, size, low, high):
        return sorted({int(mirror(mirror(centre + offset, size) + inner, size))
                       for offset in range(low, high + 1) for inner in range(-2, 3)})

    rows = [cone(r, height, -2, 2) for r in range(height)]
    cols = [cone(c, width, -west, east) for c in range(width)]
    count = 0
    for r in range(height):
        for c in range(width):
            if not frame.known[np.ix_(rows[r], cols[c])].all():
                return count
            count += 1
    return count


def frame_beats(frame, window_cols=5, highlight=False):
    """Expected output beats of a frame: a list of (word, tuser, tlast)."""
    height = frame.config.frame_height
    width = frame.config.line_width
    count = height * width if frame.cut is None else determined_prefix(frame, window_cols)
    if count == 0:
        return []
    words = demosaic_frame(frame.pixels, frame.config, window_cols, highlight)
    beats = []
    for index in range(count):
        r, c = divmod(index, width)
        beats.append((int(words[r, c]), int(index == 0), int(c == width - 1)))
    return beats
