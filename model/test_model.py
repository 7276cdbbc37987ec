# ============================================================================
# test_model.py
# Hand-worked checks of the reference model
# ============================================================================

import numpy as np

import rgbw_model as model
from rgbw_model import Beat, Config


def words_as_pixels(words):
    return {model.split_word(word) for word in words.ravel()}


# ============================================================================
# Data path
# ============================================================================

def test_flat_grey_gives_flat_output():
    # At this size and phase every window holds every colour, and the
    # coefficients sum to 1.0, so the estimate already lies on the plane.
    config = Config(line_width=12, frame_height=8, phase_row=0, phase_col=2,
                    coef_a=341, coef_b=342, coef_c=341)
    for grey in (1, 100, 512, 1000):
        words = model.demosaic_frame(np.full((8, 12), grey), config)
        assert words_as_pixels(words) == {(grey, grey, grey, grey)}


def test_black_frame_gives_zeros():
    config = Config(line_width=16, frame_height=6)
    words = model.demosaic_frame(np.zeros((6, 16), dtype=np.int64), config)
    assert not words.any()


def test_corner_without_red_takes_fixed_ratio():
    # Same residues as 1918 x 1536 (width 2, height 0 mod 4). With PR = 1 the
    # bottom right window holds no R site.
    config = Config(line_width=18, frame_height=8, phase_row=1, phase_col=0)
    generator = np.random.default_rng(7)
    x = generator.integers(200, 3000, size=(8, 18)).astype(np.int64)
    r, c = 7, 17

    colours = model.colour_map(8, 18, config.phase_row, config.phase_col)
    sites = {int(model.window_site(colours, dr, dc)[r, c]) for dr in range(-2, 3) for dc in range(-2, 3)}
    assert model.RED not in sites

    Wf = model.white_infill(x, colours, config.infill_threshold)
    est, u = model.ratio_unit(x, Wf, colours, model.RED, 5,
                              config.confidence_shift, config.confidence_base)
    Wc = int(Wf[r, c])
    assert u[r, c] == 15
    assert est[r, c] == min(4095, (Wc * 683 + 1024) >> 11)


def test_projection_meets_plane_within_rounding():
    config = Config(line_width=24, frame_height=12, coef_a=400, coef_b=300, coef_c=324,
                    confidence_shift=6, confidence_base=2)
    generator = np.random.default_rng(11)
    x = generator.integers(1000, 3000, size=(12, 24)).astype(np.int64)
    colours = model.colour_map(12, 24, 0, 0)
    Wf = model.white_infill(x, colours, config.infill_threshold)
    est = []
    u = []
    for colour in (model.RED, model.GREEN, model.BLUE):
        est_K, u_K = model.ratio_unit(x, Wf, colours, colour, 5, config.confidence_shift, config.confidence_base)
        est.append(est_K)
        u.append(u_K)
    coefs = (config.coef_a, config.coef_b, config.coef_c)
    outputs = model.solver(est, u, Wf, coefs)

    r, c = 5, 10
    assert colours[r, c] == model.WHITE
    R, G, B = (int(est_K[r, c]) for est_K in est)
    weights = [int(u_K[r, c]) for u_K in u]
    Wc = int(Wf[r, c])
    e = Wc - ((sum(k * v for k, v in zip(coefs, (R, G, B))) + 512) >> 10)
    D = sum(k * w for k, w in zip(coefs, weights))
    assert D > 0 and abs(e) > 20

    # Each correction is 1024 u e / D to within the reciprocal and rounding,
    # and the plane holds to the 1/1024 rounding of P plus those errors.
    residual = 1024 * Wc
    tolerance = 512
    for k, estimate, weight, output in zip(coefs, (R, G, B), weights, outputs):
        delta = int(output[r, c]) - estimate
        exact = 1024 * weight * e / D
        assert 0 < estimate + delta < 4095
        assert abs(delta - exact) <= 1 + abs(exact) / 2048
        residual -= k * (estimate + delta)
        tolerance += k * (1 + abs(exact) / 2048)
    assert abs(residual) <= tolerance


def test_ratio_reaches_the_q1_11_limit():
    # Two R sites at 1350 over W sums of 1800: e = 10, mant = 3600, and s =
    # 5400 needs the thirteenth bit
    assert model.channel_ratio(2700, 1800) == 3071
    for SW in (900, 1800, 2048, 3600, 4095, 20000):
        assert model.channel_ratio(SW, SW) == 2047
        assert model.channel_ratio(2 * SW - 1, SW) >= 4090
        assert model.channel_ratio(2 * SW, SW) == 4095
        assert model.channel_ratio(45045, SW) == 4095

    sums = np.arange(0, 65536, 7)
    for SW in (3, 1800, 4095):
        ratio = model.channel_ratio(sums, np.full_like(sums, SW))
        assert ratio.max() == 4095 and (np.diff(ratio) >= 0).all()


def test_flat_colour_above_white_keeps_its_level():
    # W sites at 900, colour sites at 1350: every ratio is 1.5, and with
    # SHIFT 15 and BASE 0 every weight is 0
    colours = model.colour_map(8, 16, 0, 0)
    x = np.where(colours == model.WHITE, 900, 1350)
    Wf = model.white_infill(x, colours, 64)
    assert (Wf == 900).all()
    for colour in (model.RED, model.GREEN, model.BLUE):
        _, _, n = model.channel_sums(x, Wf, colours, colour, 5)
        est, u = model.ratio_unit(x, Wf, colours, colour, 5, 15, 0)
        if colour != model.GREEN:
            assert {2, 3, 4} <= set(n[colours == model.WHITE].tolist())
        assert (est[n > 0] == 1350).all() and (u[n > 0] == 0).all()


def test_reciprocal_ends():
    assert model.reciprocal(2048) == ((1 << 23) - 1) // 2048 == 4095
    assert model.reciprocal(4095) == ((1 << 23) - 1) // 4095 == 2048
    table = model.reciprocal(np.arange(2048, 4096))
    assert table.min() == 2048 and table.max() == 4095


def test_mirror_at_width_four():
    assert list(model.mirror(np.arange(-3, 7), 4)) == [3, 2, 1, 0, 1, 2, 3, 2, 1, 0]

    plane = np.arange(16).reshape(4, 4)
    assert list(model.window_site(plane, 0, -3)[0]) == [3, 2, 1, 0]
    assert list(model.window_site(plane, 0, 3)[0]) == [3, 2, 1, 0]
    assert list(model.window_site(plane, 2, 0)[:, 0]) == [8, 12, 8, 4]


# ============================================================================
# Input side
# ============================================================================

def test_flush_timing_of_a_small_frame():
    # 4 x 4, lines every 36 cycles (32 of blanking), frame from edge 100.
    # Row 3 spans 208..211, drains 212..240 and preloads at 241. Lf is 36,
    # so the flush lines start at 244, 280, 316 and 352, each with 33 strobes
    # and a preload. The last beat is strobe 3 + 29 of flush line 4 (384),
    # and the block waits from 386 on: 4L + D + 2 after the last pixel.
    config = Config(line_width=4, frame_height=4)
    machine = model.InputSide()
    for edge in range(100, 400):
        offset = edge - 100
        row, column = divmod(offset, 36)
        beat = None
        if row < 4 and column < 4:
            beat = Beat(data=edge, tuser=int(offset == 0), tlast=int(column == 3))
        if edge == 230:
            beat = Beat(data=0)
        if edge == 385:
            beat = Beat(data=0, tuser=1)
        machine.step(edge, beat, config if machine.starts_frame(beat) else None)

    frame = machine.frames[0]
    assert frame.row_first == [100, 136, 172, 208]
    assert frame.last_beat == 384
    assert frame.done == 386 == 211 + 4 * 36 + 29 + 2
    assert len(frame.beat_edges) == 16
    assert frame.beat_edges[:4] == [352 - 3 * 36 + 29 + k for k in range(4)]
    assert machine.events == [(230, model.OVERRUN), (385, model.EARLY_SOF)]
    assert len(machine.frames) == 1


# ============================================================================
# Register side
# ============================================================================

def test_apply_reads_one_through_second_edge_after_load():
    # A start of frame at an even edge s loads at s + 1, so APPLY reads 1 at
    # s + 2 and s + 4 and 0 from s + 6. At an odd s the load is at the axil_clk
    # edge s + 1 itself, and the edges after it are s + 3 and s + 5.
    for start, ones, zero in ((100, (100, 102, 104), 106), (101, (100, 102, 104, 106), 108)):
        registers = model.RegisterSide()
        registers.forced_load = False
        registers.shadow = Config()
        assert registers.write(90, model.CTRL, 1, 0xF, False) == model.OKAY
        assert registers.apply_reads(90) == 0
        registers.start_of_frame(start)
        assert [registers.apply_reads(edge) for edge in ones] == [1] * len(ones)
        assert registers.apply_reads(zero) == 0
        assert model.apply_last_one(start) == ones[-1]
        assert registers.write(ones[-1], model.COEF_A, 5, 0xF, False) == model.SLVERR
        assert registers.write(zero, model.COEF_A, 5, 0xF, False) == model.OKAY


def test_split_write_completes_at_later_handshake():
    ops = [
        model.Op(cycle=40, kind=model.AXI_WRITE, address=model.COEF_A, data=7, write_lag=3),
        model.Op(cycle=60, kind=model.AXI_WRITE, address=model.COEF_B, data=8, write_lag=2,
                 address_late=True, ready_hold=2),
        model.Op(cycle=80, kind=model.AXI_READ, address=model.COEF_A, ready_hold=1),
        model.Op(cycle=100, kind=model.AXI_WRITE, address=model.COEF_C, data=9, write_lag=4),
        model.Op(cycle=102, kind=model.REGISTER_RESET, length=8),
        model.Op(cycle=140, kind=model.AXI_READ, address=model.COEF_C),
    ]
    model.simulate({}, ops, 200)
    assert [(op.address_edge, op.handshake, op.finish) for op in ops if op.kind != model.REGISTER_RESET] == [
        (40, 46, 48), (64, 64, 70), (80, 80, 84), (-1, -1, 118), (140, 140, 142)]
    assert ops[2].read_data == 7
    assert ops[3].dropped and ops[3].response == model.EITHER
    assert ops[5].read_data == 1024


def test_core_reset_of_a_write_follows_its_address():
    # A core reset at 60 for 8 cycles covers handshakes from 62 through 69
    ops = [
        model.Op(cycle=60, kind=model.CORE_RESET, length=8),
        model.Op(cycle=64, kind=model.AXI_WRITE, address=model.CTRL, data=1, write_lag=3),
        model.Op(cycle=80, kind=model.AXI_WRITE, address=model.STATUS, data=0xF, write_lag=4,
                 address_late=True),
    ]
    model.simulate({}, ops, 120)
    assert (ops[1].address_edge, ops[1].handshake, ops[1].response) == (64, 70, model.SLVERR)
    assert ops[2].address_edge == 88 and ops[2].response == model.OKAY


# ============================================================================
# Highlight recovery
# ============================================================================

def test_weight_table():
    # KNEE, e, slope, w(KNEE + 1), (midpoint, w there), w(4094), w(4095)
    table = ((0,    11, 257, 1,   (2047, 129), 256, 256),
             (2047, 11, 512, 1,   (3071, 128), 256, 256),
             (3584, 8,  257, 1,   (3839, 128), 256, 256),
             (4031, 6,  512, 4,   (4063, 128), 252, 256),
             (4094, 0,  512, 256, None,        0,   256))
    for knee, e, slope, above, middle, near, top in table:
        assert model.blend_slope(knee) == (e, slope)
        assert model.blend_weight(knee + 1, knee) == above
        if middle is not None:
            assert model.blend_weight(middle[0], knee) == middle[1]
        assert model.blend_weight(4094, knee) == near
        assert model.blend_weight(4095, knee) == top


def test_weight_follows_the_exact_ramp():
    codes = np.arange(4096)
    for knee in range(4095):
        e, slope = model.blend_slope(knee)
        delta = 4095 - knee
        assert 2048 <= delta << (11 - e) <= 4095 and 257 <= slope <= 512
        weight = model.blend_weight(codes, knee)
        exact = np.minimum(256, 256 * np.maximum(codes - knee, 0) / delta)
        assert (weight >= exact).all() and (weight < exact + 2).all()
        assert (weight[:knee + 1] == 0).all() and (weight[knee + 1:] >= 1).all()
        assert weight[4095] == 256
        if delta > 256:
            assert weight[4094] == 256


def test_average_table_and_rounding():
    table = {1: (12, 4096), 2: (13, 4096), 3: (14, 5461), 4: (14, 4096), 5: (15, 6554), 6: (15, 5461),
             7: (15, 4681), 8: (15, 4096), 9: (16, 7282), 10: (16, 6554), 11: (16, 5958)}
    assert model.AVERAGE_TABLE == table
    assert model.channel_average(3, 6) == 0
    assert model.channel_average(8192, 5) == 1639

    for n in range(1, 12):
        sums = np.arange(n * 4095 + 1)
        average = model.channel_average(sums, np.full_like(sums, n))
        rounded = (2 * sums + n) // (2 * n)
        offset = average - rounded
        assert average.max() <= 4095
        assert (average[::n] == np.arange(4096)).all()
        if n in (1, 2, 4, 8):
            assert not offset.any()
        else:
            assert set(offset.tolist()) <= ({-1, 0} if n in (3, 6, 7) else {0, 1})
            assert not offset[sums % n == 0].any()


def test_average_of_no_site_is_an_error():
    try:
        model.channel_average(np.array([100, 0]), np.array([1, 0]))
    except model.ModelError:
        return
    raise AssertionError("a count of zero was accepted")


def test_blend_ends_and_rounding():
    assert model.blend(1000, 2000, 0) == 1000
    assert model.blend(1000, 2000, 256) == 2000
    assert model.blend(1000, 2000, 128) == 1500
    assert model.blend(2000, 1000, 1) == 1996
    assert model.blend(0, 4095, 256) == 4095 and model.blend(4095, 0, 256) == 0

    est, avg = np.meshgrid(np.arange(0, 4096, 45), np.arange(0, 4096, 39))
    for weight in (0, 1, 77, 128, 255, 256):
        value = model.blend(est, avg, weight)
        assert (value >= np.minimum(est, avg)).all() and (value <= np.maximum(est, avg)).all()


def test_first_and_last_columns_take_the_inner_windows():
    # 18 x 8 with PR = 1: the bottom right window holds no R site, and column
    # 17 takes the average of the window at column 16.
    config = Config(line_width=18, frame_height=8, phase_row=1, phase_col=0,
                    highlight_knee=3000, highlight_enable=1)
    generator = np.random.default_rng(5)
    x = generator.integers(500, 3000, size=(8, 18)).astype(np.int64)
    colours = model.colour_map(8, 18, 1, 0)
    x[5:, 15:] = np.where(colours[5:, 15:] == model.WHITE, 4095, x[5:, 15:])
    Wf = model.white_infill(x, colours, config.infill_threshold)
    r, c = 7, 17
    assert Wf[r, c] == 4095 and colours[r, c] != model.RED

    S, _, n = model.channel_sums(x, Wf, colours, model.RED, 5)
    assert n[r, c] == 0 and n[r, c - 1] > 0
    averages, counts = model.channel_averages(x, Wf, colours, 5)
    assert counts[0][r, c] == 0
    assert averages[0][r, c] == model.channel_average(S[r, c - 1], n[r, c - 1])
    assert (averages[0][:, 0] == averages[0][:, 1]).all()

    # At clip the weight is 256 and every non-native channel is its average
    word = int(model.demosaic_frame(x, config, highlight=True)[r, c])
    R, G, B, W = model.split_word(word)
    assert W == 4095
    for colour, value in zip((model.RED, model.GREEN, model.BLUE), (R, G, B)):
        expected = x[r, c] if colours[r, c] == colour else averages[colour][r, c]
        assert value == expected


def test_highlight_pixels_skip_the_solver():
    config = Config(line_width=20, frame_height=10, phase_row=2, phase_col=3,
                    coef_a=400, coef_b=300, coef_c=324, highlight_knee=2047, highlight_enable=1)
    generator = np.random.default_rng(9)
    x = generator.integers(0, 4096, size=(10, 20)).astype(np.int64)
    colours = model.colour_map(10, 20, 2, 3)
    Wf = model.white_infill(x, colours, config.infill_threshold)
    est = [model.ratio_unit(x, Wf, colours, colour, 5, config.confidence_shift, config.confidence_base)[0]
           for colour in (model.RED, model.GREEN, model.BLUE)]
    averages, counts = model.channel_averages(x, Wf, colours, 5)
    weight = model.blend_weight(Wf, 2047)
    base = model.demosaic_frame(x, config)
    words = model.demosaic_frame(x, config, highlight=True)

    assert (weight > 0).any() and (weight == 0).any()
    assert (words[weight == 0] == base[weight == 0]).all()
    for r, c in zip(*np.nonzero(weight)):
        channels = model.split_word(int(words[r, c]))
        assert channels[3] == Wf[r, c]
        for colour in (model.RED, model.GREEN, model.BLUE):
            if colours[r, c] == colour:
                assert channels[colour] == x[r, c]
            else:
                weight_K = 256 if counts[colour][r, c] == 0 else weight[r, c]
                assert channels[colour] == model.blend(est[colour][r, c], averages[colour][r, c], weight_K)


def test_channel_without_own_site_takes_the_average_outright():
    # Flat field at 5 x 5, PR = 0, PC = 1: the own window of the W site (0, 0)
    # holds no B site. At Wc = KNEE the pixel is the base's. One code above,
    # B is the average (3585) instead of the fixed-ratio estimate moved by
    # w = 1 (1205).
    config = Config(line_width=5, frame_height=5, phase_row=0, phase_col=1, coef_a=341, coef_b=342, coef_c=341,
                    highlight_knee=3584, highlight_enable=1)
    colours = model.colour_map(5, 5, 0, 1)
    assert model.BLUE not in {int(model.window_site(colours, dr, dc)[0, 0])
                              for dr in range(-2, 3) for dc in range(-2, 3)}
    for level in (3584, 3585):
        field = np.full((5, 5), level)
        words = model.demosaic_frame(field, config, highlight=True)
        R, G, B, W = model.split_word(int(words[0, 0]))
        assert W == level
        if level == 3584:
            assert words[0, 0] == model.demosaic_frame(field, config)[0, 0]
        else:
            assert B == 3585 and 3580 <= R <= 3585 and 3580 <= G <= 3585
    fixed = min(4095, (3585 * 683 + 1024) >> 11)
    assert model.blend(fixed, 3585, 1) == 1205


def test_enable_off_gives_the_base_output():
    generator = np.random.default_rng(3)
    x = generator.integers(0, 4096, size=(9, 14)).astype(np.int64)
    for knee in (0, 3584, 4094):
        config = Config(line_width=14, frame_height=9, phase_col=1, highlight_knee=knee)
        assert (model.demosaic_frame(x, config, highlight=True) == model.demosaic_frame(x, config)).all()


def test_highlight_register_checks_the_merged_word():
    registers = model.RegisterSide(highlight=True)
    assert registers.read(0, model.HIGHLIGHT) == (model.OKAY, 3584, 0xFFFFFFFF)
    assert registers.read(0, model.ID)[1] == model.ID_VALUE_HR
    for data, strobe, response, after in ((4094, 0xF, model.OKAY, 4094),
                                          (4095, 0xF, model.SLVERR, 4094),
                                          (0x10000, 0x4, model.OKAY, 0x10FFE),
                                          (0xFF, 0x1, model.SLVERR, 0x10FFE),
                                          (0x1000, 0x2, model.SLVERR, 0x10FFE),
                                          (0x20000, 0x4, model.SLVERR, 0x10FFE),
                                          (0x123, 0x3, model.OKAY, 0x10123)):
        assert registers.write(0, model.HIGHLIGHT, data, strobe, False) == response
        assert registers.values[model.HIGHLIGHT] == after
    assert model.config_from_registers(registers.values).highlight_knee == 0x123
    assert model.config_from_registers(registers.values).highlight_enable == 1
    assert registers.write(0, model.CLIP_COUNT, 5, 0xF, False) == model.OKAY

    # Neither offset is mapped in the base
    base = model.RegisterSide()
    assert base.write(0, model.HIGHLIGHT, 0x123, 0xF, False) == model.SLVERR
    assert base.read(0, model.HIGHLIGHT)[0] == model.SLVERR
    assert base.read(0, model.CLIP_COUNT)[0] == model.SLVERR


def test_clip_counter_over_frames_and_a_core_reset():
    # Two 4 x 4 frames 400 cycles apart, lines every 36 cycles. The first has
    # every sample at clip (16). The second has one W site at clip, and the
    # infill of (0, 0) takes it from both mirrored row neighbours (2). The
    # last beats leave at 384 and 784.
    beats = {}
    frames = (np.full((4, 4), 4095), np.full((4, 4), 1000))
    frames[1][0, 1] = 4095
    for index, image in enumerate(frames):
        for row in range(4):
            for col in range(4):
                edge = 100 + 400 * index + 36 * row + col
                beats[edge] = Beat(int(image[row, col]), int(row == 0 and col == 0), int(col == 3))
    config = Config(line_width=4, frame_height=4, highlight_enable=1)
    assert model.clipped_pixels(frames[0], config) == 16
    assert model.clipped_pixels(frames[1], config) == 2

    # The consumer samples the last beats at 386 and 786, where the counts
    # are captured: a read there sees the old values, a later one the new.
    ops = [model.Op(cycle=20, kind=model.AXI_WRITE, address=model.LINE_WIDTH, data=4),
           model.Op(cycle=28, kind=model.AXI_WRITE, address=model.FRAME_HEIGHT, data=4),
           model.Op(cycle=36, kind=model.AXI_WRITE, address=model.HIGHLIGHT, data=0x10E00),
           model.Op(cycle=386, kind=model.AXI_READ, address=model.CLIP_COUNT),
           model.Op(cycle=450, kind=model.AXI_READ, address=model.CLIP_COUNT),
           model.Op(cycle=786, kind=model.AXI_READ, address=model.FRAME_COUNT),
           model.Op(cycle=792, kind=model.AXI_READ, address=model.CLIP_COUNT),
           model.Op(cycle=900, kind=model.CORE_RESET, length=4),
           model.Op(cycle=904, kind=model.AXI_READ, address=model.CLIP_COUNT),
           model.Op(cycle=910, kind=model.AXI_WRITE, address=model.CLIP_COUNT, data=7),
           model.Op(cycle=920, kind=model.AXI_READ, address=model.CLIP_COUNT)]
    result = model.simulate(beats, ops, 1000, highlight=True)
    assert [frame.last_beat for frame in result.frames] == [384, 784]
    replies = [(op.response, op.read_data) for op in ops[3:] if op.kind != model.CORE_RESET]
    assert replies == [(model.OKAY, 0), (model.OKAY, 16), (model.OKAY, 1), (model.OKAY, 2),
                       (model.SLVERR, 0), (model.OKAY, 0), (model.OKAY, 0)]

    # The base answers SLVERR at CLIP_COUNT
    ops = [model.Op(cycle=20, kind=model.AXI_READ, address=model.CLIP_COUNT)]
    model.simulate({}, ops, 100)
    assert ops[0].response == model.SLVERR
