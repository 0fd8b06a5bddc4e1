# ============================================================================
# test_model.py : self-checks of the reference model
# ============================================================================

import time

import numpy as np
import pytest

import fescue_model as fm
import frames


def config(edge_threshold=400, offset_limit=16, band_count=4, extra=None):
    regs = {fm.REG_EDGE: (offset_limit << 16) | edge_threshold}
    regs.update(extra or {})
    return fm.decode_config(regs, band_count)


def band_words(k0, k1, k2, k3):
    return ((k0 & 0x3FF) | ((k1 & 0x3FF) << 16),
            (k2 & 0x3FF) | ((k3 & 0x3FF) << 16))


# ----------------------------------------------------------------------------
# Checks shared with the deliberate-fault tests
# ----------------------------------------------------------------------------

WORKED = {"offset": 8, "pos10": 65, "pos90": 78, "width": 13, "error": -1}


def worked_example_mismatches():
    """Differences from the clean-step example for several steps."""
    mismatches = []
    for height_of_step, x0, across_x in ((500, 20, True), (37, 21, True),
                                         (4000, 20, False), (1, 19, False)):
        luma = np.full((40, 40), 60, dtype=np.int64)
        if across_x:
            luma[:, x0 + 1:] += height_of_step
        else:
            luma[x0 + 1:, :] += height_of_step
        qualifier = np.zeros_like(luma)
        cfg = config(edge_threshold=1)
        edges = fm.frame_measures(luma, qualifier, cfg).edges
        rows, cols = np.nonzero(edges.candidate)
        along = cols if across_x else rows
        if set(along.tolist()) != {x0}:
            mismatches.append(("candidates", height_of_step, sorted(set(along.tolist()))))
            continue
        for name, expected in WORKED.items():
            values = set(getattr(edges, name)[rows, cols].tolist())
            if values != {expected}:
                mismatches.append((name, height_of_step, values))
        if not edges.hit[rows, cols].all():
            mismatches.append(("hit", height_of_step))
    return mismatches


DRIFT_CASES = (
    # drift, err, gain shift, expected
    (123, -5, 0, -5),
    (-400, 7, 0, 7),
    (0, 1, 1, 1),
    (0, -1, 1, 0),
    (0, 2, 2, 1),
    (0, -2, 2, 0),
    (0, -3, 2, -1),
    (0, 6, 2, 2),
    (0, -6, 2, -1),
    (10, -10, 3, 8),
    (-100, -32768, 7, -355),
    (32767, 32767, 5, 32767),
    (-32768, -32768, 1, -32768),
)


def drift_mismatches():
    return [(d, err, k, fm.drift_update(d, err, k), expected)
            for d, err, k, expected in DRIFT_CASES
            if fm.drift_update(d, err, k) != expected]


FRAC16_CASES = (
    (0, 0, 0),
    (5, 0, 0),
    (0, 7, 0),
    (7, 7, 65535),
    (8, 7, 65535),
    (1, 2, 32768),
    (1, 3, 21845),
    (2, 3, 43690),
    (1, 65536, 1),
    (1, 65537, 0),
    (65535, 65536, 65535),
    ((1 << 37) - 2, (1 << 37) - 1, 65535),
    ((1 << 36) - 1, (1 << 37) - 1, 32767),
)


def frac16_mismatches():
    return [(a, b, fm.frac16(a, b), expected) for a, b, expected in FRAC16_CASES
            if fm.frac16(a, b) != expected]


# ----------------------------------------------------------------------------
# Per-pixel measures
# ----------------------------------------------------------------------------

def test_worked_example():
    assert worked_example_mismatches() == []


def test_worked_example_falling_step_and_window_path():
    luma = np.full((9, 9), 3000, dtype=np.int64)
    luma[:, 5:] = 1000
    result = fm.pixel_measures(luma, np.zeros_like(luma), config(edge_threshold=1))
    assert result["candidate"] and result["hit"]
    assert result["offset"] == 8
    assert (result["pos10"], result["pos90"]) == (49, 62)
    assert (result["width"], result["error"]) == (13, -1)


def test_sobel_and_energy_truncation():
    luma = np.zeros((3, 3), dtype=np.int64)
    luma[:, 2] = 4095
    gx, gy = fm.sobel(luma)
    assert (gx[1, 1], gy[1, 1]) == (16380, 0)
    assert fm.gradient_energy(np.array([16380, -16380, -1, 7]),
                              np.array([0, -16380, -9, 8])).tolist() == \
        [2047 ** 2, 2 * 2048 ** 2, 1 + 4, 1]


def test_band_floor_and_clamp():
    cfg = config(extra=dict(zip((fm.band_register(0, 0), fm.band_register(0, 1)),
                                band_words(511, -512, 511, -512))))
    checker = np.where((np.add.outer(np.arange(14), np.arange(14)) % 2) == 0, 4095, 0)
    output = fm.band_output(checker, cfg.coefficients[0])
    assert (output[6, 6], output[6, 7]) == (2047, -2048)
    for column, expected in ((6, 2047), (7, -2048)):
        window = checker[2:11, column - 4:column + 5]
        result = fm.pixel_measures(window, np.zeros_like(window), cfg)
        assert result["band_outputs"][0] == expected

    # One lit pixel, where floor and truncation toward zero differ
    luma = np.zeros((9, 9), dtype=np.int64)
    luma[4, 4] = 600
    for k0, k1, centre, beside in ((100, -3, 22, -1), (-100, 3, 23, -1)):
        cfg = config(extra=dict(zip((fm.band_register(0, 0), fm.band_register(0, 1)),
                                    band_words(k0, k1, 0, 0))))
        output = fm.band_output(luma, cfg.coefficients[0])
        assert (output[4, 4], output[4, 5]) == (centre, beside)
        window = fm.pixel_measures(luma, np.zeros_like(luma), cfg)
        assert window["band_outputs"][0] == centre


def test_frame_and_window_paths_agree():
    rng = np.random.default_rng(5)
    scene = frames.natural_scene(96, 96, 77)
    frame = frames.capture(scene, 78, 0.9, defect_rate=4e-3)
    luma = frame.luma[:56, :56]
    qualifier = frame.qualifier[:56, :56].copy()
    qualifier[rng.random(qualifier.shape) < 0.01] |= 0x4
    regs = {}
    for band, taps in enumerate(((480, -168, -67, -5), (440, 32, -173, -79),
                                 (511, -512, 511, -512), (300, 142, -163, -179),
                                 (200, 192, -110, -263))):
        regs.update(zip((fm.band_register(band, 0), fm.band_register(band, 1)),
                        band_words(*taps)))
    cfg = config(edge_threshold=150, offset_limit=8, band_count=5, extra=regs)
    measures = fm.frame_measures(luma, qualifier, cfg)

    counts = {"candidate": 0, "hit": 0, "clamped": 0, "vertical": 0}
    for y in range(4, 52):
        for x in range(4, 52):
            window = (slice(y - 4, y + 5), slice(x - 4, x + 5))
            scalar = fm.pixel_measures(luma[window], qualifier[window], cfg)
            assert scalar["gx"] == measures.gx[y, x]
            assert scalar["gy"] == measures.gy[y, x]
            assert scalar["grad_energy"] == measures.grad_energy[y, x]
            for b in range(5):
                assert scalar["band_outputs"][b] == measures.band_outputs[b][y, x]
                assert scalar["band_energies"][b] == measures.band_energies[b][y, x]
            edges = measures.edges
            assert scalar["orientation"] == edges.orientation[y, x]
            assert scalar["candidate"] == edges.candidate[y, x]
            for name in ("offset", "pos10", "pos90", "width", "error", "hit"):
                assert scalar[name] == getattr(edges, name)[y, x], (name, y, x)
            counts["candidate"] += scalar["candidate"]
            counts["hit"] += scalar["hit"]
            counts["clamped"] += abs(scalar["band_outputs"][2]) >= 2047
            counts["vertical"] += scalar["candidate"] and scalar["orientation"] == fm.ORIENT_V
    assert counts["hit"] >= 20 and counts["candidate"] > counts["hit"]
    assert counts["clamped"] > 0 and counts["vertical"] > 0


def test_bad_pixel_disqualifies_neighbourhood():
    luma = np.full((40, 40), 500, dtype=np.int64)
    luma[:, 21:] += 800
    qualifier = np.zeros_like(luma)
    qualifier[10, 19] = 0x1
    qualifier[20, 21] = 0x2
    qualifier[30, 20] = 0xC
    edges = fm.frame_measures(luma, qualifier, config()).edges
    candidates = set(np.nonzero(edges.candidate[:, 20])[0].tolist())
    assert candidates.isdisjoint({9, 10, 11, 19, 20, 21})
    assert {8, 12, 18, 22, 30}.issubset(candidates)


def test_step_chart_widths():
    chart = frames.step_chart(384, 192, (1, 3, 5, 7), 11)
    frame = frames.sensor(chart, 12, defect_rate=0)
    cfg = config()
    sums = fm.tile_sums(fm.frame_measures(frame.luma, frame.qualifier, cfg), cfg)
    for (row, col), tile in sums.items():
        mean_pixels = tile.widths / tile.edges / 16
        assert tile.edges > 200
        if col < 3:
            assert abs(mean_pixels - 0.8 * (1, 3, 5)[col]) < 0.1
        else:
            # A 7-pixel ramp no longer fits the 9-sample profile
            assert 4.2 < mean_pixels < 5.6


# ----------------------------------------------------------------------------
# Tile sums and statistics
# ----------------------------------------------------------------------------

SUM_BITS = ((36, 0), (72, 37), (108, 73), (144, 109), (180, 145), (216, 181),
            (230, 217), (244, 231), (265, 245))


def test_tile_sum_layout():
    for position, (high, low) in enumerate(SUM_BITS):
        values = [0] * 9
        values[position] = (1 << (high - low + 1)) - 1
        sums = fm.TileSums(values[0], tuple(values[1:6]), *values[6:])
        assert sums.pack() == (1 << (high + 1)) - (1 << low)
    full = fm.TileSums((1 << 37) - 1, ((1 << 36) - 1,) * 5, 9216, 9216, 9216 * 127)
    words = full.words()
    assert len(words) == 5 and words[0] == (1 << 64) - 1
    assert words[4] >> (266 - 256) == 0
    assert fm.TileSums.unpack(full.pack()) == full
    with pytest.raises(OverflowError):
        fm.TileSums(1 << 37, (0,) * 5, 0, 0, 0).pack()


def test_tile_sums_count_measured_pixels():
    cfg = fm.decode_config({}, 4)
    flat = frames.flat_frame(384, 192)
    sums = fm.tile_sums(fm.frame_measures(flat.luma, flat.qualifier, cfg), cfg)
    assert sums[(0, 0)].pixels == 92 * 92
    assert sums[(0, 1)].pixels == 96 * 92
    assert sums[(1, 3)].pixels == 92 * 92
    assert sums[(0, 0)].sum_g == 0 and sums[(0, 0)].edges == 0


def test_frac16():
    assert frac16_mismatches() == []


def test_drift_rounding():
    assert drift_mismatches() == []


def test_tile_statistics_and_drift_word():
    cfg = fm.decode_config({fm.REG_WEIGHT_A: 0x04030201, fm.REG_WEIGHT_B: 0xFF,
                            fm.REG_DRIFT: 2,
                            fm.REG_DRIFT_LIMIT: (100 << 16) | 7000}, 4)
    sums = fm.TileSums(1000, (500, 250, 1000, 2000, 900), 9216, 10, 300)
    word = (0xFFF0 << 48) | (0x0010 << 32) | (0x1234 << 16) | 0xFFFF
    result = fm.tile_statistics(sums, cfg, word)
    assert result.ratios == (32768, 16384, 65535, 65535, 58982)
    assert result.mean_w == (65536 * 300) // 1280
    assert result.sharp == (1 * 32768 + 2 * 16384 + 3 * 65535 + 4 * 65535) // 256
    err_s = 32767
    err_w = result.mean_w - 0x1234
    assert result.drift_s == 16 + ((err_s - 16 + 2) >> 2)
    assert result.drift_w == -16 + ((err_w + 16 + 2) >> 2)
    assert result.event
    assert result.word & 0xFFFFFFFF == word & 0xFFFFFFFF
    assert result.word >> 32 == ((result.drift_w & 0xFFFF) << 16) | result.drift_s

    for empty in (fm.TileSums(1000, (5,) * 5, 9216, 0, 0),
                  fm.TileSums(0, (0,) * 5, 9216, 3, 40)):
        kept = fm.tile_statistics(empty, cfg, word)
        assert kept.no_data and not kept.event and kept.word == word
        assert (kept.drift_s, kept.drift_w) == (16, -16)


DRIFT_EVENT_CASES = (
    # limits, DRIFT_S', DRIFT_W', event
    ((100, 300), 100, 300, False),
    ((100, 300), 101, 0, True),
    ((100, 300), 0, 301, True),
    ((100, 300), -101, -301, False),
    ((100, 300), -101, 301, True),
    ((100, 300), 101, -301, True),
    ((0, 0), 0, 0, False),
    ((0, 0), -1, -1, False),
    ((0, 0), 0, 1, True),
    ((0x7FFF, 0x7FFF), 32767, -32768, False),
)


def test_drift_event_compares_signed_drift():
    sums = fm.TileSums(1000, (500, 250, 1000, 2000, 900), 9216, 10, 300)
    regs = {fm.REG_WEIGHT_A: 0x04030201, fm.REG_WEIGHT_B: 0xFF,
            fm.REG_DRIFT: 0}
    sharp = fm.tile_statistics(sums, fm.decode_config(regs, 4), 0).sharp
    mean_w = (65536 * 300) // 1280
    for limits, drift_s, drift_w, event in DRIFT_EVENT_CASES:
        regs[fm.REG_DRIFT_LIMIT] = (limits[1] << 16) | limits[0]
        cfg = fm.decode_config(regs, 4)

        # BASE_S 0xFFFF and BASE_W 0xFFFF reach the clamps
        base_s = 0xFFFF if drift_s == 32767 else sharp + drift_s
        base_w = 0xFFFF if drift_w == -32768 else mean_w - drift_w
        result = fm.tile_statistics(sums, cfg, (base_w << 16) | base_s)
        assert (result.drift_s, result.drift_w, result.event) == \
            (drift_s, drift_w, event), (limits, drift_s, drift_w)

    # No data keeps a drift past the limits without an event
    regs[fm.REG_DRIFT_LIMIT] = 0
    empty = fm.TileSums(1000, (5,) * 5, 9216, 0, 0)
    kept = fm.tile_statistics(empty, fm.decode_config(regs, 4),
                              0x7FFF_7FFF_0000_0000)
    assert kept.no_data and not kept.event
    assert (kept.drift_s, kept.drift_w) == (32767, 32767)


def test_sharp_saturates_and_uses_only_present_bands():
    sums = fm.TileSums(10, (10,) * 5, 9216, 1, 1)
    weights = {fm.REG_WEIGHT_A: 0xFFFFFFFF, fm.REG_WEIGHT_B: 0xFF}
    assert fm.tile_statistics(sums, fm.decode_config(weights, 5), 0).sharp == 65535
    one = fm.tile_statistics(sums, fm.decode_config(weights, 1), 0)
    assert one.sharp == (255 * 65535) // 256


def test_record_layout():
    result = fm.TileResult(ratios=(0x1111, 0x2222, 0x3333, 0x4444, 0x5555),
                           mean_w=0xBEEF, sharp=0xCAFE, no_data=True,
                           drift_s=-2, drift_w=-32768, event=True, word=0)
    r0, r1, r2 = fm.report_records(result, 21, 13, 19, 9216, 8464)
    assert r0 >> 62 == 0
    assert (r0 >> 61) & 1 == 1 and (r0 >> 60) & 1 == 1
    assert (r0 >> 56) & 0xF == 5
    assert (r0 >> 52) & 0xF == 13
    assert (r0 >> 47) & 0x1F == 19
    assert (r0 >> 46) & 1 == 0
    assert (r0 >> 32) & 0x3FFF == 9216
    assert r0 & 0xFFFFFFFF == 0xBEEFCAFE
    assert r1 == 0x4444333322221111
    assert r2 == ((2 << 62) | (8464 << 48) | (0x8000 << 32) | (0xFFFE << 16)
                  | 0x5555)
    assert fm.decode_record(2, r2)["drift_s"] == -2
    assert fm.decode_record(0, r0)["col"] == 19


def test_blur_rule():
    run, events = 0, []
    for frame, zero_tiles in enumerate([7, 8, 8, 2, 6, 6] + [8] * 20):
        run, event = fm.blur_update(run, zero_tiles, 6, 2)
        if event:
            events.append(frame)
    assert events == [1, 5] and run == 15
    assert fm.blur_update(3, 400, 0, 1) == (0, False)
    assert fm.blur_update(14, 9, 6, 15) == (15, True)
    assert fm.blur_update(15, 9, 6, 15) == (15, False)
    assert fm.blur_update(0, 2, 6, 0) == (0, False)
    assert fm.blur_update(1, 0, 1, 0) == (0, False)


# ----------------------------------------------------------------------------
# Registers and the input stage
# ----------------------------------------------------------------------------

def test_register_decode():
    model = fm.FescueModel(band_count=3)
    assert model.write_register(fm.REG_FRAME_SIZE, 0x0215) is True
    assert model.write_register(fm.REG_FRAME_SIZE, 0x0103) is True
    assert model.write_register(fm.REG_FRAME_SIZE, 0x1014) is False
    assert model.write_register(0x0FC, 1) is True
    low, high = band_words(-512, 511, -1, 3)
    for band in range(5):
        assert model.write_register(fm.band_register(band, 0), low) is False
        assert model.write_register(fm.band_register(band, 1), high) is False
    assert model.write_register(fm.REG_EDGE, 0xFF12FFFF) is False
    model.commit()
    cfg = fm.decode_config(model.committed, 3)
    assert (cfg.tiles_x, cfg.tiles_y) == (20, 16)
    assert (cfg.edge_threshold, cfg.offset_limit) == (0x7FFF, 0x12)
    assert cfg.coefficients[:3] == ((-512, 511, -1, 3),) * 3
    assert cfg.coefficients[3:] == ((0, 0, 0, 0),) * 2

    defaults = fm.decode_config({}, 4)
    assert (defaults.tiles_x, defaults.tiles_y, defaults.edge_threshold,
            defaults.offset_limit, defaults.gain_shift) == (4, 2, 512, 16, 3)
    assert (defaults.sharp_limit, defaults.width_limit) == (0x7FFF, 0x7FFF)
    assert (defaults.blur_tiles, defaults.blur_frames) == (0, 1)


@pytest.fixture(scope="module")
def scene_frames():
    scene = frames.natural_scene(384, 192, 31)
    return [frames.capture(scene, 32 + k, 0.9).pairs() for k in range(3)]


def model_ready(regs=None):
    model = fm.FescueModel(4)
    for address, value in (regs or {}).items():
        model.write_register(address, value)
    model.commit()
    for row in range(2):
        for col in range(5):
            model.write_baseline(fm.tile_index(row, col), 0x5000_2000)
    return model


def test_start_of_frame_inside_frame(scene_frames):
    model = model_ready()
    model.send_segment(scene_frames[0][:150 * 192 + 96])
    model.send_segment(scene_frames[1], gap=2)
    assert [name for name, _ in model.error_events] == ["ERR_SOF"]
    assert model.status == fm.STATUS_ERR_SOF | (model.status & fm.STATUS_DRIFT)
    heads = [fm.decode_record(0, word) for word in model.records[0::3]]
    assert [(h["frame"], h["row"], h["col"]) for h in heads] == \
        [(0, 0, c) for c in range(4)] + [(1, r, c) for r in range(2) for c in range(4)]


def test_wrong_line_length_and_gap(scene_frames):
    model = model_ready()
    broken = np.concatenate([scene_frames[0][:120 * 192 + 5],
                             scene_frames[0][121 * 192:]])
    model.send_segment(broken)
    assert [name for name, _ in model.error_events] == ["ERR_LINE"]
    assert model.state == "discarding" and len(model.records) == 12

    model.send_segment(scene_frames[1], gap=1)
    assert len(model.records) == 36 and model.state == "idle"
    model.send_segment(scene_frames[2][:1], gap=2)
    model.send_segment(scene_frames[2][5:6] & np.uint64(0xFFFFFFFF), gap=2)
    assert [name for name, _ in model.error_events] == ["ERR_LINE", "ERR_GAP", "ERR_GAP"]
    model.send_segment(scene_frames[2], gap=1)
    assert len(model.records) == 60
    assert fm.decode_record(0, model.records[-3])["frame"] == 2


def test_long_line_is_an_error(scene_frames):
    model = model_ready()
    words = scene_frames[0].copy()
    words[10 * 192] &= ~np.uint64(1 << 33)
    model.send_segment(words)
    assert model.error_events == [("ERR_LINE", 10 * 192)]
    assert model.records == []


def test_handover_window_is_refused(scene_frames):
    model = model_ready()
    model.send_segment(scene_frames[0][:99 * 192 + 47 + 2 + 25])
    with pytest.raises(fm.TimingDependent):
        model.send_segment(scene_frames[1], gap=2)


def test_free_handover_gives_an_optional_report(scene_frames):
    model = model_ready()
    model.free_handover = True
    model.send_segment(scene_frames[0][:99 * 192 + 47 + 2 + 25])
    model.send_segment(scene_frames[1][:2], gap=2)
    assert model.optional_reports == [0] and len(model.records) == 3
    head = fm.decode_record(0, model.records[0])
    assert (head["frame"], head["row"], head["col"]) == (0, 0, 0)
    assert model.read_baseline(fm.tile_index(0, 0)) is None
    with pytest.raises(ValueError):
        model.send_segment(scene_frames[1][2:], continued=True)


def test_abandon_reports_handed_tiles_only(scene_frames):
    model = model_ready()
    model.send_segment(scene_frames[0][:99 * 192 + 110])
    model.send_segment(scene_frames[1], gap=2)
    heads = [fm.decode_record(0, word) for word in model.records[0::3]]
    assert [(head["frame"], head["row"], head["col"]) for head in heads[:2]] \
        == [(0, 0, 0), (1, 0, 0)]
    assert len(heads) == 1 + 8


def test_gap_inside_segment_is_refused(scene_frames):
    model = model_ready()
    with pytest.raises(fm.TimingDependent):
        model.send_segment(np.concatenate([scene_frames[0], scene_frames[1]]))


def test_commit_applies_at_next_frame():
    scene = frames.natural_scene(480, 192, 41)
    first = frames.capture(scene[:, :384], 42, 0.9).pairs()
    second = frames.capture(scene, 43, 0.9).pairs()
    model = model_ready({fm.REG_WEIGHT_A: 0x40404040})
    model.send_segment(first[:1000])
    assert model.write_register(fm.REG_FRAME_SIZE, 0x0205) is False
    assert model.write_register(fm.REG_WEIGHT_A, 0x10203040) is False
    model.commit()
    model.send_segment(first[1000:], continued=True)
    model.send_segment(second, gap=1)
    heads = [fm.decode_record(0, word) for word in model.records[0::3]]
    assert len(heads) == 8 + 10
    assert max(h["col"] for h in heads[:8]) == 3 and heads[-1]["col"] == 4
    assert model.error_events == []


def test_run_stream_drift_state_and_store():
    frame = frames.capture(frames.natural_scene(384, 192, 51), 52, 0.8)
    regs = {fm.REG_DRIFT: 0, fm.REG_DRIFT_LIMIT: 0, fm.REG_WEIGHT_A: 0x80}
    regs.update(zip((fm.band_register(0, 0), fm.band_register(0, 1)),
                    band_words(440, 32, -173, -79)))
    baselines = {fm.tile_index(r, c): 0 for r in range(2) for c in range(4)}
    drift = {index: 0x7FFF_7FFF for index in baselines}
    result = fm.run_stream(regs, 4, baselines, frame.pairs(), drift_state=drift)
    assert len(result.records) == 24 and result.status & fm.STATUS_DRIFT
    for first in range(0, 24, 3):
        head = fm.decode_record(0, result.records[first])
        tail = fm.decode_record(2, result.records[first + 2])
        assert head["sharp"] > 0 and tail["drift_s"] == -head["sharp"]
        assert tail["drift_w"] == head["mean_w"]
        word = result.store[fm.tile_index(head["row"], head["col"])]
        assert fm.signed(word >> 32, 16) == tail["drift_s"]


def test_wide_frame_runs_quickly():
    frame = frames.capture(frames.natural_scene(1920, 192, 61), 62, 0.8)
    baselines = {fm.tile_index(r, c): 0 for r in range(2) for c in range(20)}
    start = time.monotonic()
    result = fm.run_stream({fm.REG_FRAME_SIZE: 0x0214}, 4, baselines, frame.pairs())
    assert time.monotonic() - start < 60
    assert len(result.records) == 120


# ----------------------------------------------------------------------------
# Deliberate faults must be caught
# ----------------------------------------------------------------------------

def test_flipped_offset_sign_is_caught(monkeypatch):
    original = fm.parabolic_offset
    monkeypatch.setattr(fm, "parabolic_offset", lambda a, b, c: -original(a, b, c))
    assert worked_example_mismatches() != []


def test_rounding_half_down_is_caught(monkeypatch):
    def half_down(drift, err, gain_shift):
        if gain_shift == 0:
            return err
        return drift + ((err - drift + (1 << (gain_shift - 1)) - 1) >> gain_shift)
    monkeypatch.setattr(fm, "drift_update", half_down)
    assert drift_mismatches() != []


def test_missing_saturation_is_caught(monkeypatch):
    def unsaturated(a, b):
        return 0 if b == 0 else (65536 * a) // b
    monkeypatch.setattr(fm, "frac16", unsaturated)
    assert frac16_mismatches() != []


def negative_digit_places(tap):
    """Places of the negative digits of a 10-bit tap in radix-4 Booth code."""
    bits = (tap & 0x3FF) << 1
    return {place for place in range(5)
            if (bits >> (2 * place)) & 0x7 in (0b100, 0b101, 0b110)}


def test_signed_sets_reach_every_negative_digit():
    import make_cases
    sets = (make_cases.SIGNED_SET_A, make_cases.SIGNED_SET_B)
    for taps in sets:
        assert abs(taps[0] + 2 * sum(taps[1:])) <= 2
        assert all(-512 <= tap <= 511 for tap in taps)
    for index in range(4):
        places = set().union(*(negative_digit_places(taps[index]) for taps in sets))
        assert places == set(range(5)), index
