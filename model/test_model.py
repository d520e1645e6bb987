"""Self-check of the reference model against hand-computed values."""

import itertools
import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cmp_model as model  # noqa: E402
import make_cases  # noqa: E402
from cmp_model import EMPTY, plane_address  # noqa: E402


# HELPERS
def make_config(h_active, v_active, planes, bg=0, zorder=0xE4, cap_perm=0, capture=False):
    """planes maps a plane index to a dict of plane register offsets."""
    state = model.reset_state()
    writes = {model.CTRL: 1 | (2 if capture else 0), model.H_ACTIVE: h_active, model.H_TOTAL: h_active + 32,
              model.V_ACTIVE: v_active, model.V_TOTAL: v_active + 40, model.BG_COLOR: bg,
              model.ZORDER: zorder, model.CAP_PERM: cap_perm}
    for index, fields in planes.items():
        writes[plane_address(index, model.P_CTRL)] = 1
        for offset, value in fields.items():
            writes[plane_address(index, offset)] = value
    for address, data in writes.items():
        model.write_register(state, address, data)
    return model.Config(state)


def window(x, y, width, height):
    return {model.WIN_X: x, model.WIN_Y: y, model.WIN_W: width, model.WIN_H: height}


def video_plane(x, y, width, height, source, step_x=0x10000, step_y=0x10000):
    fields = window(x, y, width, height)
    fields.update({model.SRC_W: len(source[0]), model.SRC_H: len(source),
                   model.STEP_X: step_x, model.STEP_Y: step_y})
    return fields


def graphics(tag, alpha, red, green, blue):
    return make_cases.graphics_pixel(tag, alpha, red, green, blue)


def solid(width, height, pixel):
    return [[pixel] * width for _ in range(height)]


# PIXEL FORMATS
def test_widen_and_premultiply():
    # 0xA5 = 1010_0101 widens to 10_1001_0110 = 662; (662 * 40 + 32) >> 6 = 26512 >> 6 = 414
    assert model.widen(0xA5) == 662
    assert model.widen(0xFF) == 1023 and model.widen(0x00) == 0
    assert model.graphics_entry(graphics(2, 40, 0xA5, 0, 0xFF)) == (414, 0, 639, 40, 2, True)
    # alpha 63 counts as 64, so the color passes unchanged
    assert model.graphics_entry(graphics(1, 63, 0xA5, 0x12, 0xFF)) == (662, 0x12 * 4, 1023, 64, 1, True)
    assert model.graphics_entry(graphics(3, 0, 0xFF, 0xFF, 0xFF)) == EMPTY


# VIDEO SCALING
# Source 4 x 2 with R rows [0, 64, 512, 1023] and [1023, 960, 0, 100], G 512
# everywhere, B 0. STEP_X 0x6000, STEP_Y 0x8000.
RED_ROWS = [[0, 64, 512, 1023], [1023, 960, 0, 100]]
TAG_ROWS = [[0, 1, 0, 0], [0, 0, 2, 3]]
SCALE_SOURCE = [[model.pack(TAG_ROWS[row][column], RED_ROWS[row][column], 512, 0) for column in range(4)]
                for row in range(2)]


def scaled_frame(htaps, eco=False):
    config = make_config(16, 4, {0: video_plane(0, 0, 16, 4, SCALE_SOURCE, 0x6000, 0x8000)})
    return model.compose(config, [SCALE_SOURCE, None, None, None], htaps, eco)


def test_video_two_taps_hand_computed():
    pixels = scaled_frame(2)
    # (u, v) = (3, 1): X = 0x12000, i = 1, p = 8; Y = 0x8000, a = 0, q = 32
    # V(1) = (64 * 32 + 960 * 32 + 32) >> 6 = 512, V(2) = (512 * 32 + 0 * 32 + 32) >> 6 = 256
    # O = (512 * 56 + 256 * 8 + 32) >> 6 = 30752 >> 6 = 480
    assert pixels[1][3] == model.pack(1, 480, 512, 0)
    # (0, 0) is the source pixel itself
    assert pixels[0][0] == model.pack(0, 0, 512, 0)
    # (15, 1): X = 0x5A000, i = 5, p = 40, both taps clamp to column 3
    # V(3) = (1023 * 32 + 100 * 32 + 32) >> 6 = 562
    assert pixels[1][15] == model.pack(0, 562, 512, 0)
    # (0, 3): Y = 0x18000, a = 1, q = 32, both lines clamp to line 1
    assert pixels[3][0] == model.pack(0, 1023, 512, 0)


def test_video_four_taps_hand_computed():
    pixels = scaled_frame(4)
    # (3, 1): V(0) = (0 * 32 + 1023 * 32 + 32) >> 6 = 512, V(3) = 562
    # O = (512 * 56 + 512 * 120 + 256 * 72 + 562 * 8 + 128) >> 8 = 113168 >> 8 = 442
    assert pixels[1][3] == model.pack(1, 442, 512, 0)
    # (0, 0): taps cx(-1) = 0, 0, 1, 2 with weights 64, 128, 64, 0
    # O = (0 * 64 + 0 * 128 + 64 * 64 + 512 * 0 + 128) >> 8 = 4224 >> 8 = 16
    assert pixels[0][0] == model.pack(0, 16, 512, 0)


def test_video_tags():
    # (3, 1) mixes lines 0 and 1 (q = 32) and columns 1 and 2 (p = 8), or 0 to 3 with four taps
    assert scaled_frame(2)[1][3] >> 30 == 1  # base: line 0, column 1
    assert scaled_frame(2, eco=True)[1][3] >> 30 == 2
    assert scaled_frame(4, eco=True)[1][3] >> 30 == 3
    # (0, 0): phases are 0, so the ECO takes only line 0; column 1 only with four taps
    assert scaled_frame(2, eco=True)[0][0] >> 30 == 0
    assert scaled_frame(4, eco=True)[0][0] >> 30 == 1
    # (1, 2): X = 0x6000, p = 24, columns 0 and 1; Y = 0x10000, q = 0, line 1 only
    assert scaled_frame(2, eco=True)[2][1] >> 30 == 0


# Tags of a 4 x 3 source, its pixels next to higher ones: (1, 0) is 2, (0, 1) is 3, (3, 1) is 1.
TAG_SOURCE = [[model.pack(tag, 100, 200, 300) for tag in row] for row in ([0, 2, 0, 0], [3, 0, 0, 1], [0, 0, 0, 0])]


def eco_tags(htaps, step):
    config = make_config(16, 8, {0: video_plane(0, 0, 8, 6, TAG_SOURCE, step, step)})
    pixels = model.compose(config, [TAG_SOURCE, None, None, None], htaps, eco=True)
    return [[pixel >> 30 for pixel in row[:8]] for row in pixels[:6]]


def test_eco_tags_count_only_nonzero_weights():
    # 2x: even u has p = 0 and odd u p = 32; even v has q = 0 and odd v q = 32
    two = eco_tags(2, 0x8000)
    assert two[0][0] == 0  # source (0, 0) at both phases 0, beside tag 2 and above tag 3
    assert two[0][1] == 2  # p = 32 takes column 1 too
    assert two[1][0] == 3  # q = 32 takes line 1 too
    assert two[1][1] == 3  # both: columns 0 and 1 of lines 0 and 1
    assert two[2][4] == 0  # source (2, 1) at phase 0, beside tag 1
    assert two[2][5] == 1
    # bottom edge: at v = 5, q = 32 but both lines clamp to line 2, so line 1 does not count
    assert two[5][6] == two[5][7] == 0
    # four taps take columns cx(i - 1) to cx(i + 1) at p = 0, and cx(i + 2) only where p is not 0
    four = eco_tags(4, 0x8000)
    assert four[0][0] == 2  # columns 0, 0 and 1
    assert four[0][2] == 2  # i = 1: columns 0 to 2
    assert four[0][4] == 2  # i = 2: columns 1 to 3
    assert four[0][6] == 0  # i = 3: columns 2, 3 and 3
    assert four[2][4] == 1  # i = 2 on line 1: columns 1 to 3
    assert four[2][2] == 3  # i = 1 on line 1: columns 0 to 2
    assert four[2][3] == 3
    # 1:1: every phase is 0, so two taps keep each pixel's own tag
    one = eco_tags(2, 0x10000)
    assert [row[:4] for row in one[:3]] == [[pixel >> 30 for pixel in row] for row in TAG_SOURCE]


def test_one_to_one_is_exact():
    rng = random.Random(1)
    source = make_cases.random_video(rng, 8, 3, (1, 1, 1, 1))
    config = make_config(16, 4, {1: video_plane(4, 1, 10, 3, source)})
    pixels = model.compose(config, [None, source, None, None], 2, eco=True)
    for y in range(3):
        assert pixels[1 + y][4:12] == source[y]
    # columns 8 and 9 of the window repeat source column 7
    assert pixels[2][12] == pixels[2][13] == source[1][7]


# BLENDING
def test_blend_hand_computed():
    video = [[model.pack(0, 300, 1023, 40)] * 4]
    top = [[graphics(0, 40, 0xA5, 0x00, 0x80)] * 4]
    config = make_config(16, 1, {0: video_plane(0, 0, 4, 1, video), 2: window(2, 0, 4, 1)}, bg=0x3FFFFFFF)
    row = model.compose(config, [video, None, top, None])[0]
    # R: 414 + ((300 * 24 + 32) >> 6) = 414 + 113 = 527
    # G: 0 + ((1023 * 24 + 32) >> 6) = 384
    # B: 0x80 widens to 514, (514 * 40 + 32) >> 6 = 321, plus (40 * 24 + 32) >> 6 = 15, 336
    assert row[2] == model.pack(0, 527, 384, 336)
    # over a white background alone: alpha 40, so the background adds 384 per channel
    assert row[4] == model.pack(0, 414 + 384, 384, 321 + 384)
    # nothing covers pixel 6: the background
    assert row[6] == 0x3FFFFFFF


def test_blend_alpha_hand_computed():
    lower = [[graphics(0, 30, 0, 0, 0)] * 2]
    upper = [[graphics(0, 20, 0, 0, 0)] * 2]
    config = make_config(16, 1, {2: window(0, 0, 2, 1), 3: window(0, 0, 2, 1)}, bg=0x3FFFFFFF)
    row = model.compose(config, [None, None, lower, upper])[0]
    # A = 20 + ((30 * 44 + 32) >> 6) = 20 + 21 = 41
    # C = 0 + ((1023 * 23 + 32) >> 6) = 23561 >> 6 = 368 per channel
    assert row[0] == model.pack(0, 368, 368, 368)


def test_saturation():
    white_video = [[model.pack(0, 1023, 1023, 1023)] * 2]
    half_white = [[graphics(0, 32, 255, 255, 255)] * 4]
    config = make_config(16, 1, {1: video_plane(0, 0, 2, 1, white_video), 3: window(0, 0, 4, 1)},
                         bg=0x3FFFFFFF)
    row = model.compose(config, [None, white_video, None, half_white])[0]
    # (1023 * 32 + 32) >> 6 = 512 from each side, 1024 saturates to 1023
    assert model.over(model.graphics_entry(half_white[0][0]), (1023, 1023, 1023, 64, 0, True))[:3] == (1023,) * 3
    assert row[0] == row[2] == model.pack(0, 1023, 1023, 1023)


def test_opaque_top_and_clear_identities():
    rng = random.Random(2)
    for _ in range(2000):
        top = (rng.randrange(1024), rng.randrange(1024), rng.randrange(1024), 64, rng.randrange(4), True)
        alpha = rng.randrange(65)
        bottom = (*(rng.randrange(1024) for _ in range(3)), alpha, rng.randrange(4), alpha > 0) if alpha else EMPTY
        result = model.over(top, bottom)
        assert result[:4] == top[:4]
        assert result[4] == max(top[4], bottom[4] if bottom[5] else 0)
        assert model.over(EMPTY, bottom) == bottom
        assert model.over(bottom, EMPTY) == bottom


def test_tags_through_the_blend():
    hidden = [[model.pack(3, 10, 20, 30)] * 4]
    cover = [[graphics(0, 63, 1, 2, 3)] * 4]
    clear_protected = [[graphics(3, 0, 255, 255, 255)] * 4]
    for slots in itertools.permutations(range(4)):
        zorder = sum(plane << (2 * slot) for slot, plane in enumerate(slots))
        config = make_config(16, 1, {0: video_plane(0, 0, 4, 1, hidden), 2: window(0, 0, 4, 1),
                                     3: window(4, 0, 4, 1)}, bg=0x155, zorder=zorder)
        row = model.compose(config, [hidden, None, cover, clear_protected])[0]
        # v0's tag counts under or over the opaque g0, and the clear g1 adds nothing
        assert row[0] >> 30 == 3
        if slots.index(2) > slots.index(0):
            assert row[0] == model.pack(3, model.widen(1), model.widen(2), model.widen(3))
        else:
            assert row[0] == model.pack(3, 10, 20, 30)
        assert row[4] == 0x155  # clear g1 only: background, tag 0


def test_not_a_permutation_is_refused():
    state = model.reset_state()
    for zorder in (0x00, 0xE0, 0xA4):
        try:
            model.write_register(state, model.ZORDER, zorder)
        except model.RegisterError:
            continue
        raise AssertionError(f"ZORDER 0x{zorder:02x} accepted")
    assert state[model.ZORDER] == 0xE4
    try:
        model.write_register(state, plane_address(2, model.SRC_W), 64)
    except model.RegisterError:
        pass
    else:
        raise AssertionError("SRC_W of a graphics plane accepted")
    model.write_register(state, plane_address(0, model.WIN_X), 0x13)
    assert state[plane_address(0, model.WIN_X)] == 0x12


# PORT STREAMS
def test_display_and_capture_packing():
    row = [model.pack(tag, 1, 2, 3) for tag in (0, 1, 2, 3)] * 2
    beats = model.display_beats([row, row])
    assert len(beats) == 8
    assert beats[0] == (row[0] | (row[1] << 32), 2)
    assert [flags for _, flags in beats] == [2, 0, 0, 1, 0, 0, 0, 1]
    captured = model.capture_beats([row, row], cap_perm=1)
    assert len(captured) == 4
    assert captured[0] == (row[0] | (row[1] << 32), 2)  # pixels 2 and 3 (tags 2 and 3) blacked out
    assert [flags for _, flags in captured] == [2, 1, 0, 1]
    unmasked = sum(pixel << (32 * lane) for lane, pixel in enumerate(row[4:]))
    assert model.capture_beats([row], cap_perm=3)[1][0] == unmasked


def test_fetch_addresses():
    state = model.reset_state()
    for offset, value in {model.P_CTRL: 1, model.BASE_LO: 0xFFFFFFF0, model.BASE_HI: 0x03, model.STRIDE: 0x20,
                          model.SRC_W: 8, model.SRC_H: 2}.items():
        model.write_register(state, plane_address(1, offset), value)
    model.write_register(state, model.CTRL, 1)
    config = model.Config(state)
    assert model.fetch_addresses(config, config.planes[1]) == [
        0x3FFFFFFF0, 0x3FFFFFFF8, 0x400000000, 0x400000008,
        0x400000010, 0x400000018, 0x400000020, 0x400000028]
    assert model.fetch_addresses(config, config.planes[0]) == []  # disabled
    model.write_register(state, plane_address(1, model.BASE_HI), 0xFF)
    model.write_register(state, plane_address(1, model.BASE_LO), 0xFFFFFFF8)
    config = model.Config(state)
    assert model.fetch_addresses(config, config.planes[1])[:3] == [0xFFFFFFFFF8, 0x0, 0x8]


# GENERATED CASES
CASES = os.path.join(make_cases.REPOSITORY, "tests", "cases")


def test_cases_replay_from_their_files():
    names = sorted(name for name in os.listdir(CASES) if os.path.isdir(os.path.join(CASES, name)))
    assert "workload" in names and "scale" in names
    for name in names:
        errors = model.replay_case(os.path.join(CASES, name))
        assert not errors, (name, errors)


def test_eco_copies_cover_the_tag_rule():
    # A base case whose files change under the ECO rule has an ECO copy of the same frames; no other does.
    cases = {case.name: case for case in (make() for make in make_cases.CASES)}
    for name, case in cases.items():
        if case.eco:
            continue
        changes = make_cases.rule_changes(case)
        if name not in make_cases.ECO_COPIES:
            assert not changes, (name, changes)
            continue
        assert changes, name
        copy = cases[make_cases.ECO_COPIES[name]]
        assert copy.eco and copy.htaps == case.htaps
        as_eco = make_cases.Case(name, case.summary, case.frames, case.htaps, True, case.without, case.fetch)
        expected, built = make_cases.build(as_eco), make_cases.build(copy)
        assert set(expected) == set(built), name
        for file in expected:
            if not file.startswith(("mem_", "info")):  # unfetched memory words are random per case name
                assert expected[file] == built[file], (name, file)


def test_eco_case_content():
    # Protected pixels next to unprotected ones at phase 0 in both planes, 1:1 and 2x, and the two rules
    # differ at 2x. An unprotected pixel at phase 0 keeps its own tag.
    case = make_cases.eco_case()
    memories, bases = make_cases.layout(case, case.name)
    writes = make_cases.register_writes(case, bases)
    eco = model.run_frames(writes, memories, len(case.frames), case.htaps, True)
    base = model.run_frames(writes, memories, len(case.frames), case.htaps, False)
    kept, differ = set(), set()
    for frame, eco_result, base_result in zip(case.frames, eco, base):
        for index, name in enumerate(("v0", "v1")):
            source, plane = frame.planes[name].image, eco_result.config.planes[index]
            height, width = len(source), len(source[0])
            for v, u in itertools.product(range(plane.win_h), range(plane.win_w)):
                x, y = plane.win_x + u, plane.win_y + v
                if eco_result.pixels[y][x] != base_result.pixels[y][x]:
                    differ.add(plane.step_x)
                position_x, position_y = u * plane.step_x, v * plane.step_y
                if (position_x | position_y) & 0xFC00:
                    continue
                i, a = min(position_x >> 16, width - 1), min(position_y >> 16, height - 1)
                own = source[a][i] >> 30
                if max(source[a][min(i + 1, width - 1)], source[min(a + 1, height - 1)][i]) >> 30 > own:
                    assert eco_result.pixels[y][x] >> 30 == own
                    kept.add(plane.step_x)
    assert kept == {0x10000, 0x8000}
    assert differ == {0x8000}


def test_blend_case_content():
    case = make_cases.blend_case()
    memories, bases = make_cases.layout(case, case.name)
    writes = make_cases.register_writes(case, bases)
    for result in model.run_frames(writes, memories, len(case.frames)):
        pixels, bg = result.pixels, result.config.bg_color
        for y in range(1, 9):
            assert pixels[y][8:16] == [0] * 8  # clear white tag 3 over black tag 0
        for y, x in itertools.product(range(3), range(56, 64)):
            assert pixels[y][x] == bg
        for y, x in itertools.product(range(9, 12), range(8)):
            assert pixels[y][x] == bg
        for y, x in itertools.product(range(3, 9), range(24, 40)):
            assert pixels[y][x] >> 30 == 3  # v1 counts wherever it lies
        if bg == 0x3FFFFFFF:
            assert all(pixels[y][x] & 0x3FFFFFFF == 0x3FFFFFFF for y in (1, 2) for x in range(48, 56))


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc(limit=3)
    print(f"{len(tests) - failed} of {len(tests)} tests passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
