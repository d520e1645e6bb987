"""Bit-exact reference model of the Igloolik-CMP composition and its port streams."""

import argparse
import os
import sys

PLANES = ("v0", "v1", "g0", "g1")
VIDEO_PLANES = (0, 1)
ADDRESS_MASK = (1 << 40) - 1

# GLOBAL REGISTERS
ID = 0x000
UPDATE = 0x004
STATUS = 0x008
IRQ_EN = 0x00C
CTRL = 0x010
H_ACTIVE = 0x014
H_TOTAL = 0x018
V_ACTIVE = 0x01C
V_TOTAL = 0x020
BG_COLOR = 0x024
ZORDER = 0x028
CAP_PERM = 0x02C

# PLANE REGISTER OFFSETS
P_CTRL = 0x00
BASE_LO = 0x04
BASE_HI = 0x08
STRIDE = 0x0C
WIN_X = 0x10
WIN_Y = 0x14
WIN_W = 0x18
WIN_H = 0x1C
SRC_W = 0x20
SRC_H = 0x24
STEP_X = 0x28
STEP_Y = 0x2C

# staged fields: address -> (mask, reset value)
GLOBAL_FIELDS = {
    CTRL: (0x3, 0),
    H_ACTIVE: (0x1FFF, 3840),
    H_TOTAL: (0x1FFF, 4400),
    V_ACTIVE: (0x1FFF, 2160),
    V_TOTAL: (0x1FFF, 2250),
    BG_COLOR: (0x3FFFFFFF, 0),
    ZORDER: (0xFF, 0xE4),
    CAP_PERM: (0x3, 0),
}
PLANE_FIELDS = {
    P_CTRL: (0x1, 0),
    BASE_LO: (0xFFFFFFF8, 0),
    BASE_HI: (0xFF, 0),
    STRIDE: (0xFFFFF8, 0),
    WIN_X: (0x1FFE, 0),
    WIN_Y: (0x1FFF, 0),
    WIN_W: (0x1FFE, 0),
    WIN_H: (0x1FFF, 0),
}
VIDEO_FIELDS = {
    SRC_W: (0xFFF, 0),
    SRC_H: (0x1FFF, 0),
    STEP_X: (0x1FFFF, 0x10000),
    STEP_Y: (0x1FFFF, 0x10000),
}


def plane_address(plane, offset):
    return 0x100 + 0x40 * plane + offset


def _staged_fields():
    fields = dict(GLOBAL_FIELDS)
    for plane in range(4):
        for offset, field in PLANE_FIELDS.items():
            fields[plane_address(plane, offset)] = field
        if plane in VIDEO_PLANES:
            for offset, field in VIDEO_FIELDS.items():
                fields[plane_address(plane, offset)] = field
    return fields


STAGED_FIELDS = _staged_fields()


class RegisterError(ValueError):
    pass


def reset_state():
    return {address: reset for address, (_, reset) in STAGED_FIELDS.items()}


def is_permutation(zorder):
    return sorted((zorder >> (2 * slot)) & 3 for slot in range(4)) == [0, 1, 2, 3]


def write_register(state, address, data):
    # Writes the block answers with PSLVERR are refused here as well, so a
    # generator cannot describe a configuration the hardware would not hold.
    if address not in STAGED_FIELDS:
        raise RegisterError(f"no staged register at 0x{address:03x}")
    mask = STAGED_FIELDS[address][0]
    if address == ZORDER and not is_permutation(data & mask):
        raise RegisterError(f"ZORDER 0x{data & mask:02x} is not a permutation")
    state[address] = data & mask


# CONFIGURATION
class Plane:
    def __init__(self, state, index):
        def field(offset):
            return state[plane_address(index, offset)]

        self.index = index
        self.name = PLANES[index]
        self.video = index in VIDEO_PLANES
        self.enable = bool(field(P_CTRL) & 1)
        self.base = (field(BASE_HI) << 32) | field(BASE_LO)
        self.stride = field(STRIDE)
        self.win_x = field(WIN_X)
        self.win_y = field(WIN_Y)
        self.win_w = field(WIN_W)
        self.win_h = field(WIN_H)
        if self.video:
            self.src_w = field(SRC_W)
            self.src_h = field(SRC_H)
            self.step_x = field(STEP_X)
            self.step_y = field(STEP_Y)
        else:
            self.src_w = self.win_w
            self.src_h = self.win_h

    def inside(self, x, y):
        return self.win_x <= x < self.win_x + self.win_w and self.win_y <= y < self.win_y + self.win_h


class Config:
    def __init__(self, state):
        self.disp_en = bool(state[CTRL] & 1)
        self.cap_en = bool(state[CTRL] & 2)
        self.h_active = state[H_ACTIVE]
        self.h_total = state[H_TOTAL]
        self.v_active = state[V_ACTIVE]
        self.v_total = state[V_TOTAL]
        self.bg_color = state[BG_COLOR]
        self.zorder = state[ZORDER]
        self.slots = [(self.zorder >> (2 * slot)) & 3 for slot in range(4)]
        self.cap_perm = state[CAP_PERM]
        self.planes = [Plane(state, index) for index in range(4)]

    def frame_cycles(self):
        return self.v_total * self.h_total // 2


def limit_violations(config):
    """Software limits of the interface that a test configuration must keep."""
    problems = []
    if config.h_active % 4 or not 16 <= config.h_active <= 4096:
        problems.append("H_ACTIVE must be a multiple of 4 from 16 to 4096")
    if config.h_total - config.h_active < 32:
        problems.append("horizontal blanking below 32 pixels")
    if not 1 <= config.v_active <= 4096 or config.v_total <= config.v_active:
        problems.append("V_ACTIVE or V_TOTAL out of range")
    blanking = (config.v_total - config.v_active) * config.h_total // 2
    for plane in config.planes:
        if not plane.enable:
            continue
        if plane.win_w < 2 or plane.win_h < 1:
            problems.append(f"{plane.name} window below 2 x 1")
        if plane.win_x + plane.win_w > config.h_active or plane.win_y + plane.win_h > config.v_active:
            problems.append(f"{plane.name} window outside the active area")
        if plane.video:
            if plane.src_w % 4 or not 4 <= plane.src_w <= 2048 or plane.src_h < 1:
                problems.append(f"{plane.name} source size out of range")
            if plane.step_x > 0x10000 or plane.step_y > 0x10000:
                problems.append(f"{plane.name} step above 1.0")
            if blanking < plane.src_w + 300:
                problems.append(f"vertical blanking {blanking} below SRC_W + 300 for {plane.name}")
    return problems


# MEMORY AND FETCH
class Memory:
    def __init__(self, base_word, words):
        self.base_word = base_word
        self.words = list(words)

    def read(self, address):
        index = address // 8 - self.base_word
        if address % 8 or not 0 <= index < len(self.words):
            raise IndexError(f"fetch address 0x{address:010x} outside the memory image")
        return self.words[index]


def fetch_addresses(config, plane):
    if not (config.disp_en and plane.enable):
        return []
    return [(plane.base + line * plane.stride + 8 * beat) & ADDRESS_MASK
            for line in range(plane.src_h) for beat in range(plane.src_w // 2)]


def fetch_source(config, plane, memory):
    beats = [memory.read(address) for address in fetch_addresses(config, plane)]
    pixels = []
    for beat in beats:
        pixels += [beat & 0xFFFFFFFF, beat >> 32]
    return [pixels[line * plane.src_w:(line + 1) * plane.src_w] for line in range(plane.src_h)]


# PIXEL FORMATS
EMPTY = (0, 0, 0, 0, 0, False)  # R, G, B, alpha, tag, covered


def channels(pixel):
    return ((pixel >> 20) & 1023, (pixel >> 10) & 1023, pixel & 1023)


def pack(tag, red, green, blue):
    return (tag << 30) | (red << 20) | (green << 10) | blue


def widen(c8):
    return (c8 << 2) | (c8 >> 6)


def graphics_entry(pixel):
    alpha = (pixel >> 24) & 63
    weight = 64 if alpha == 63 else alpha
    if weight == 0:
        return EMPTY
    color = [(widen((pixel >> shift) & 255) * weight + 32) >> 6 for shift in (16, 8, 0)]
    return (*color, weight, pixel >> 30, True)


# VIDEO SCALING
class VideoSampler:
    def __init__(self, plane, source, htaps, eco):
        if htaps not in (2, 4):
            raise ValueError("HTAPS must be 2 or 4")
        self.plane = plane
        self.source = source
        self.htaps = htaps
        self.eco = eco

    def cx(self, k):
        return min(max(k, 0), self.plane.src_w - 1)

    def cy(self, k):
        return min(k, self.plane.src_h - 1)

    def sample(self, u, v):
        position_x = u * self.plane.step_x
        position_y = v * self.plane.step_y
        i, p = position_x >> 16, (position_x >> 10) & 63
        a, q = position_y >> 16, (position_y >> 10) & 63
        upper = self.source[self.cy(a)]
        lower = self.source[self.cy(a + 1)]

        def vertical(k):
            column = self.cx(k)
            top, bottom = channels(upper[column]), channels(lower[column])
            return [(t * (64 - q) + b * q + 32) >> 6 for t, b in zip(top, bottom)]

        if self.htaps == 2:
            taps = [(i, 64 - p), (i + 1, p)]
            shift = 6
        else:
            taps = [(i - 1, 64 - p), (i, 128 - p), (i + 1, 64 + p), (i + 2, p)]
            shift = 8
        color = [1 << (shift - 1)] * 3
        for k, weight in taps:
            for channel, value in enumerate(vertical(k)):
                color[channel] += value * weight
        color = [value >> shift for value in color]

        if self.eco:
            rows = [self.cy(a)] + ([self.cy(a + 1)] if q else [])
            columns = [self.cx(k) for k, weight in taps if weight]
            tag = max(self.source[row][column] >> 30 for row in rows for column in columns)
        else:
            tag = upper[self.cx(i)] >> 30
        return color, tag


# BLENDING
def over(top, bottom):
    keep = 64 - top[3]
    color = [min(1023, t + ((b * keep + 32) >> 6)) for t, b in zip(top[:3], bottom[:3])]
    alpha = min(64, top[3] + ((bottom[3] * keep + 32) >> 6))
    tag = max(top[4] if top[5] else 0, bottom[4] if bottom[5] else 0)
    return (*color, alpha, tag, top[5] or bottom[5])


def over_background(top, bg_color):
    keep = 64 - top[3]
    color = [min(1023, t + ((b * keep + 32) >> 6)) for t, b in zip(top[:3], channels(bg_color))]
    return pack(top[4], *color)


def blend(entries, slots, bg_color):
    """Output pixel from the four plane entries in plane order."""
    z = [entries[plane] for plane in slots]
    lower = over(z[1], z[0])
    upper = over(z[3], z[2])
    return over_background(over(upper, lower), bg_color)


# COMPOSITION
def plane_layer(config, plane, source, htaps, eco):
    """Function (x, y) -> blend entry of one plane."""
    if not (config.disp_en and plane.enable):
        return lambda x, y: EMPTY
    if plane.video:
        sampler = VideoSampler(plane, source, htaps, eco)

        def video(x, y):
            if not plane.inside(x, y):
                return EMPTY
            color, tag = sampler.sample(x - plane.win_x, y - plane.win_y)
            return (*color, 64, tag, True)
        return video

    def graphics(x, y):
        if not plane.inside(x, y):
            return EMPTY
        return graphics_entry(source[y - plane.win_y][x - plane.win_x])
    return graphics


def compose(config, sources, htaps=2, eco=False, remove=None):
    """Output pixels of one frame, rows of H_ACTIVE 32-bit pixels.

    sources holds each plane's source lines (None where the plane is off).
    remove names a plane whose coverage is taken away everywhere.
    """
    layers = []
    for plane in config.planes:
        if plane.name == remove:
            layers.append(lambda x, y: EMPTY)
        else:
            layers.append(plane_layer(config, plane, sources[plane.index], htaps, eco))
    return [[blend([layer(x, y) for layer in layers], config.slots, config.bg_color)
             for x in range(config.h_active)] for y in range(config.v_active)]


# PORT STREAMS
def display_beats(pixels):
    """(data, flags) per beat, flags = {sof, eol}."""
    beats = []
    for y, row in enumerate(pixels):
        last = len(row) // 2 - 1
        for j in range(last + 1):
            data = row[2 * j] | (row[2 * j + 1] << 32)
            beats.append((data, (2 if y == 0 and j == 0 else 0) | (1 if j == last else 0)))
    return beats


def capture_mask(pixel, cap_perm):
    return 0 if (pixel >> 30) > cap_perm else pixel


def capture_beats(pixels, cap_perm):
    beats = []
    for y, row in enumerate(pixels):
        last = len(row) // 4 - 1
        for j in range(last + 1):
            data = 0
            for lane in range(4):
                data |= capture_mask(row[4 * j + lane], cap_perm) << (32 * lane)
            beats.append((data, (2 if y == 0 and j == 0 else 0) | (1 if j == last else 0)))
    return beats


class FrameResult:
    def __init__(self, config, memories, htaps=2, eco=False, remove=None):
        self.config = config
        self.fetch = {plane.name: fetch_addresses(config, plane) for plane in config.planes}
        sources = [fetch_source(config, plane, memories[plane.name]) if self.fetch[plane.name] else None
                   for plane in config.planes]
        self.pixels = compose(config, sources, htaps, eco, remove) if config.disp_en else []
        self.display = display_beats(self.pixels)
        self.capture = capture_beats(self.pixels, config.cap_perm) if config.cap_en else []


def run_frames(writes, memories, frames, htaps=2, eco=False, remove=None):
    """Apply the register writes frame by frame and model each frame.

    writes is a list of (frame, address, data) sorted by frame.
    """
    state = reset_state()
    results = []
    for frame in range(frames):
        for entry_frame, address, data in writes:
            if entry_frame == frame:
                write_register(state, address, data)
        results.append(FrameResult(Config(state), memories, htaps, eco, remove))
    return results


# CASE FILES
def read_mem(path):
    """Words of a $readmemh file (comments and blank lines skipped)."""
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//", 1)[0].strip()
            for token in line.split():
                if token.startswith("@"):
                    raise ValueError(f"{path}: address records are not used in case files")
                words.append(int(token.replace("_", ""), 16))
    return words


def replay_case(directory):
    """Recompute a case from its info, register and memory files and compare."""
    info = read_mem(os.path.join(directory, "info.mem"))
    if len(info) != 14:
        return [f"info.mem holds {len(info)} words, expected 14"]
    frames, display_count, capture_count, write_count = info[0:4]
    htaps, eco = info[12], bool(info[13])
    entries = read_mem(os.path.join(directory, "regs.mem"))
    errors = []
    if len(entries) != write_count:
        errors.append(f"regs.mem holds {len(entries)} entries, info says {write_count}")
    writes = [(entry >> 48, (entry >> 32) & 0xFFFF, entry & 0xFFFFFFFF) for entry in entries]
    if [frame for frame, _, _ in writes] != sorted(frame for frame, _, _ in writes):
        errors.append("regs.mem is not sorted by frame")
    memories = {}
    for number, name in enumerate(PLANES):
        words = read_mem(os.path.join(directory, f"mem_{name}.mem"))
        if len(words) != info[8 + number]:
            errors.append(f"mem_{name}.mem holds {len(words)} beats, info says {info[8 + number]}")
        memories[name] = Memory(info[4 + number], words)

    results = run_frames(writes, memories, frames, htaps, eco)
    expected = {"disp.mem": [], "disp_flags.mem": [], "cap.mem": [], "cap_flags.mem": []}
    for result in results:
        if len(result.display) != display_count:
            errors.append(f"a frame gives {len(result.display)} display beats, info says {display_count}")
        if len(result.capture) != capture_count:
            errors.append(f"a frame gives {len(result.capture)} capture beats, info says {capture_count}")
        expected["disp.mem"] += [data for data, _ in result.display]
        expected["disp_flags.mem"] += [flags for _, flags in result.display]
        expected["cap.mem"] += [data for data, _ in result.capture]
        expected["cap_flags.mem"] += [flags for _, flags in result.capture]
    for name in PLANES:
        path = os.path.join(directory, f"disp_without_{name}.mem")
        if os.path.exists(path):
            removed = run_frames(writes, memories, frames, htaps, eco, remove=name)
            expected[f"disp_without_{name}.mem"] = [data for result in removed for data, _ in result.display]

    for filename, words in expected.items():
        path = os.path.join(directory, filename)
        if not os.path.exists(path):
            if words:
                errors.append(f"{filename} is missing")
            continue
        found = read_mem(path)
        if len(found) != len(words):
            errors.append(f"{filename}: {len(found)} words, model gives {len(words)}")
        mismatches = [index for index, (a, b) in enumerate(zip(found, words)) if a != b]
        if mismatches:
            index = mismatches[0]
            errors.append(f"{filename}: {len(mismatches)} words differ, first at word {index} "
                          f"(file {found[index]:x}, model {words[index]:x})")
    return errors


def main(argv=None):
    parser = argparse.ArgumentParser(description="Recompute test cases with the reference model.")
    parser.add_argument("cases", nargs="+", help="case directories")
    arguments = parser.parse_args(argv)
    failed = 0
    for directory in arguments.cases:
        try:
            errors = replay_case(directory)
        except (OSError, ValueError, IndexError) as error:
            errors = [str(error)]
        name = os.path.basename(os.path.normpath(directory))
        if errors:
            failed += 1
            print(f"FAIL {name}")
            for error in errors:
                print(f"  {error}")
        else:
            print(f"PASS {name}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
