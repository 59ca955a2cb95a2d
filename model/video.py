import random

from dei_model import trs_words, trs_xyz

MASK = 0xFFFFFFFF


# HASHED NOISE

def hash32(*values):
    state = 0x9E3779B9
    for value in values:
        state = (state ^ (value & MASK)) * 0x85EBCA6B & MASK
        state ^= state >> 13
        state = state * 0xC2B2AE35 & MASK
        state ^= state >> 16
    return state


def value_noise(seed, u, v, cell_x, cell_y):
    gx, fx = divmod(u, cell_x)
    gy, fy = divmod(v, cell_y)
    n00 = hash32(seed, gx, gy) & 1023
    n10 = hash32(seed, gx + 1, gy) & 1023
    n01 = hash32(seed, gx, gy + 1) & 1023
    n11 = hash32(seed, gx + 1, gy + 1) & 1023
    top = n00 * (cell_x - fx) + n10 * fx
    bottom = n01 * (cell_x - fx) + n11 * fx
    return (top * (cell_y - fy) + bottom * fy) // (cell_x * cell_y)


def clamp(value, low, high):
    return low if value < low else high if value > high else value


# Luma stays inside 0x004 to 0x3FB so that no picture content can form a
# timing reference preamble. Chroma is never examined and uses all ten bits.
def legal(luma, blue, red):
    return clamp(luma, 4, 1019), clamp(blue, 0, 1023), clamp(red, 0, 1023)


# TEXTURES

class Smooth:
    def __init__(self, seed, level=500, contrast=600):
        self.seed = seed
        self.level = level
        self.contrast = contrast

    def sample(self, u, v):
        luma = self.level + (value_noise(self.seed, u, v, 12, 10) - 512) * self.contrast // 1024
        luma += (value_noise(self.seed + 1, u, v, 5, 4) - 512) // 8
        blue = 512 + (value_noise(self.seed + 2, u, v, 16, 12) - 512) * 3 // 4
        red = 512 + (value_noise(self.seed + 3, u, v, 16, 12) - 512) * 3 // 4
        return legal(luma, blue, red)


class Detailed:
    def __init__(self, seed, level=520, vivid=False):
        self.seed = seed
        self.level = level
        self.vivid = vivid

    def sample(self, u, v):
        luma = self.level + (value_noise(self.seed, u, v, 4, 3) - 512) * 3 // 4
        luma += (value_noise(self.seed + 1, u, v, 2, 2) - 512) // 6
        spread = 5 if self.vivid else 3
        blue = 512 + (value_noise(self.seed + 2, u, v, 6, 4) - 512) * spread // 4
        red = 512 + (value_noise(self.seed + 3, u, v, 6, 4) - 512) * spread // 4
        return legal(luma, blue, red)


class Caption:
    def __init__(self, seed):
        self.seed = seed

    def sample(self, u, v):
        glyph = hash32(self.seed, u // 5, v // 8)
        column = u % 5
        line = v % 8
        stroke = column < 4 and 1 <= line <= 6 and glyph >> (column * 6 + line) & 1
        if stroke:
            return 940, 512 - 40 + (glyph & 15), 512 + 40 - (glyph >> 4 & 15)
        return 70 + (glyph >> 8 & 7), 512, 512


# SCENES

class Layer:
    def __init__(self, x, y, width, height, vx, vy, texture, window=False):
        self.x = x
        self.y = y
        self.width = width
        self.height = height
        self.vx = vx
        self.vy = vy
        self.texture = texture
        self.window = window

    def sample(self, px, py, t):
        left = self.x if self.window else self.x + self.vx * t
        top = self.y if self.window else self.y + self.vy * t
        if not (left <= px < left + self.width and top <= py < top + self.height):
            return None
        return self.texture.sample(px - self.x - self.vx * t, py - self.y - self.vy * t)


class Scene:
    def __init__(self, background, layers=(), psf=False):
        self.background = background
        self.layers = list(layers)
        self.psf = psf

    def pixel(self, x, y, t):
        for layer in reversed(self.layers):
            value = layer.sample(x, y, t)
            if value is not None:
                return value
        background = self.background
        return background.texture.sample(x - background.x - background.vx * t, y - background.y - background.vy * t)

    def word(self, x, y, t):
        luma, blue, red = self.pixel(x, y, t)
        return luma | (blue if x % 2 == 0 else red) << 10

    def picture(self, t, width, lines):
        return [[self.word(x, y, t) for x in range(width)] for y in range(lines)]

    def field(self, number, parity, width, lines):
        t = number // 2 if self.psf else number
        return [[self.word(x, 2 * line + parity, t) for x in range(width)] for line in range(lines)]


# LANE WORD STREAM

class LaneFormat:
    def __init__(self, width_blocks, line_words=None, vertical_blanking=(2, 2), trailing=2, prefix=0):
        self.pixels = 16 * width_blocks
        if line_words is None:
            line_words = max(-(-2200 * width_blocks // 120), self.pixels + 24)
        self.line_words = line_words
        self.vertical_blanking = vertical_blanking
        self.trailing = trailing
        self.prefix = prefix


def lane_stream(fields, parities, lane, seed, short=None, extra=None, bad_eav=(), bad_sav=()):
    rng = random.Random(seed)
    short = short or {}
    extra = extra or {}
    words = []

    def noise(count):
        return [rng.randint(4, 1019) | rng.randint(0, 1023) << 10 for _ in range(count)]

    def line(f, v, active, corrupt_eav=False, corrupt_sav=False):
        eav = trs_xyz(f, v, 1)
        sav = trs_xyz(f, v, 0)
        words.extend(trs_words(f, v, 1, eav ^ 4 if corrupt_eav else None))
        words.extend(noise(lane.line_words - lane.pixels - 8))
        words.extend(trs_words(f, v, 0, sav ^ 4 if corrupt_sav else None))
        words.extend(active)

    words.extend(noise(lane.prefix))
    corrupt = False
    for number, lines in enumerate(fields):
        f = parities[number]
        for index in range(lane.vertical_blanking[f]):
            line(f, 1, noise(lane.pixels), corrupt, (number, index) in bad_sav)
            corrupt = False
        for index, pixels in enumerate(lines):
            count = lane.pixels + extra.get((number, index), 0) - short.get((number, index), 0)
            line(f, 0, pixels[:count], corrupt)
            corrupt = (number, index) in bad_eav

    # Close the last field with blanking lines of the next parity
    f = 1 - parities[-1]
    for index in range(lane.trailing):
        line(f, 1, noise(lane.pixels), corrupt and index == 0)
    return words
