#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dei_model
from video import Caption, Detailed, LaneFormat, Layer, Scene, Smooth, hash32, lane_stream, legal

LANE_PERIOD = 13468
LANE_PERIOD_SLOW = 13481
PENALTY_A_RESET = 0x0010_0000
PENALTY_B_RESET = 0x0040_0020
CHANNEL_REGION = 0x0200_0000
FIELD_OFFSET = 0x0000_0000
LUMA_OFFSET = 0x00A0_0000
FRAME_OFFSET = 0x00E0_0000
VECTOR_OFFSET = 0x0180_0000
MEMORY_BASE = 0x4000_0000
COMMAND = "python3 model/gen_cases.py --out tests/cases --n %d"


# Lane words of a line at the 1080i rate, 2200 for 1920 pixels
def rate_line_words(width_blocks):
    return -(-2200 * 16 * width_blocks // 1920)


# SCENES

def motion_scene(seed, width, lines):
    rng = random.Random(seed)
    background = Layer(0, 0, width, lines, 0, 0, Smooth(seed * 16 + 1, rng.randint(300, 600)), window=True)
    layers = []
    speeds = [-13, -7, -3, -1, 1, 2, 4, 5, 6, 9, 11, 15]
    for index in range(rng.randint(3, 5)):
        object_width = rng.randint(14, 36)
        object_height = rng.randint(10, max(11, lines // 2))
        vx = rng.choice(speeds)
        vy = rng.choice([0, 0, 0, 1, -1, 2, -2])
        x = rng.randint(-object_width // 2, width - object_width // 2)
        y = rng.randint(-object_height // 2, lines - object_height // 2)
        texture = Detailed(seed * 16 + 2 + index, rng.randint(250, 800), vivid=index % 2 == 0)
        layers.append(Layer(x, y, object_width, object_height, vx, vy, texture))
    return Scene(background, layers)


# A moving background under objects spread across the whole width
def wide_scene(seed, width, lines):
    rng = random.Random(seed)
    background = Layer(0, 0, width, lines, rng.choice([-3, -2, 2, 3]), 0, Smooth(seed * 16 + 1, 480))
    layers = []
    for index in range(width // 80):
        object_width = rng.randint(14, 36)
        x = 80 * index + rng.randint(0, 80 - object_width)
        y = rng.randint(-4, lines - 8)
        vx = rng.choice([-13, -7, -3, -1, 1, 4, 6, 9, 15])
        vy = rng.choice([0, 0, 1, -1])
        texture = Detailed(seed * 16 + 2 + index, rng.randint(250, 800), vivid=index % 2 == 0)
        layers.append(Layer(x, y, object_width, rng.randint(10, 20), vx, vy, texture))
    return Scene(background, layers)


def psf_scene(seed, width, lines):
    rng = random.Random(seed)
    background = Layer(0, 0, width, lines, -5, 0, Smooth(seed * 16 + 1, 420), window=True)
    layers = [Layer(rng.randint(0, width // 2), 4, 24, lines // 2, 7, 2, Detailed(seed * 16 + 2, 700, vivid=True)),
              Layer(width - 10, lines // 2, 30, 14, -11, -1, Detailed(seed * 16 + 3, 300))]
    return Scene(background, layers, psf=True)


def mixed_scene(seed, width, lines):
    rng = random.Random(seed)
    background = Layer(0, 0, width, lines, 3, 0, Detailed(seed * 16 + 1, 480), window=True)
    layers = [Layer(rng.randint(0, width - 20), 2, 20, 12, -6, 1, Detailed(seed * 16 + 2, 760, vivid=True)),
              Layer(0, lines - 13, width, 10, 0, 0, Caption(seed * 16 + 3), window=True)]
    return Scene(background, layers)


def residue_scene(seed, width_blocks, height_rows, first_speed):
    background = Layer(0, 0, 16 * width_blocks, 16 * height_rows, 0, 0, Smooth(seed * 16 + 1), window=True)
    layers = []
    for r in range(height_rows):
        for b in range(width_blocks):
            speed = first_speed + width_blocks * r + b
            vx = -speed if r % 2 == 0 else speed
            texture = Detailed(seed * 16 + 2 + width_blocks * r + b, 380 + 60 * b)
            layers.append(Layer(16 * b, 16 * r, 16, 16, vx, 0, texture, window=True))
    return Scene(background, layers)


def edge_scene(seed, width, lines):
    background = Layer(0, 0, width, lines, -11, 0, Smooth(seed * 16 + 1, 360), window=True)
    layers = [Layer(-20, 6, 18, 10, 6, 0, Detailed(seed * 16 + 2, 760, vivid=True)),
              Layer(width - 6, 14, 16, 9, 7, 1, Detailed(seed * 16 + 3, 250)),
              Layer(9, lines - 6, 12, 12, -2, 2, Detailed(seed * 16 + 4, 820)),
              Layer(17, -4, 12, 10, 1, -2, Detailed(seed * 16 + 5, 180, vivid=True)),
              Layer(-30, lines // 2 - 3, 14, 8, 21, 0, Detailed(seed * 16 + 6, 640))]
    return Scene(background, layers)


def tall_scene(seed, width, lines):
    background = Layer(0, 0, width, lines, 0, 1, Smooth(seed * 16 + 1, 460), window=True)
    layers = [Layer(2, 8, 10, 24, 1, -2, Detailed(seed * 16 + 2, 780, vivid=True)),
              Layer(-4, 500, 12, 40, -1, 0, Detailed(seed * 16 + 3, 240)),
              Layer(4, lines - 30, 9, 26, 0, 2, Detailed(seed * 16 + 4, 850)),
              Layer(-12, 700, 14, 30, 5, 0, Detailed(seed * 16 + 5, 610))]
    return Scene(background, layers)


# Two windows side by side, each moving at its own random speed, which in
# one window of four may reach 80 pixels a field
def region_layer(rng, seed, x, width, lines, vivid):
    reach = 80 if rng.randrange(4) == 0 else 12
    vx = rng.randint(-reach, reach)
    vy = rng.randint(-2, 2)
    return Layer(x, 0, width, lines, vx, vy, Detailed(seed, rng.randint(300, 760), vivid=vivid), window=True)


def region_scene(seed, width, lines):
    rng = random.Random(seed)
    split = rng.randint(width // 4, 3 * width // 4)
    background = Layer(0, 0, width, lines, 0, 0, Smooth(seed * 16 + 1, 500))
    layers = [region_layer(rng, seed * 16 + 2, 0, split, lines, False),
              region_layer(rng, seed * 16 + 3, split, width - split, lines, True)]
    return Scene(background, layers)


# Fresh noise in every field
class NoiseScene(Scene):
    def __init__(self, seed):
        super().__init__(None)
        self.seed = seed

    def pixel(self, x, y, t):
        value = hash32(self.seed, x, y, t)
        return legal(4 + value % 1016, value >> 10 & 1023, value >> 20 & 1023)


# CASES

class Channel:
    def __init__(self, scene, first_parity=0, prefix=0, short=None, extra=None, extra_lines=None,
                 bad_eav=(), bad_sav=(), vertical_blanking=None):
        self.scene = scene
        self.first_parity = first_parity
        self.prefix = prefix
        self.short = short or {}
        self.extra = extra or {}
        self.extra_lines = extra_lines or {}
        self.bad_eav = set(bad_eav)
        self.bad_sav = set(bad_sav)
        self.vertical_blanking = vertical_blanking


class Case:
    def __init__(self, name, width_blocks, height_rows, fields, channels, penalty_a=PENALTY_A_RESET,
                 penalty_b=PENALTY_B_RESET, period=LANE_PERIOD, vertical_blanking=(2, 2), lane_errors=False,
                 residues=False, line_words=None):
        self.name = name
        self.width_blocks = width_blocks
        self.height_rows = height_rows
        self.fields = fields
        self.channels = channels
        self.penalty_a = penalty_a
        self.penalty_b = penalty_b
        self.period = period
        self.vertical_blanking = vertical_blanking
        self.lane_errors = lane_errors
        self.residues = residues
        self.line_words = line_words


def cases():
    result = []

    result.append(Case("workload", 6, 3, 5, {
        0: Channel(motion_scene(101, 96, 48), 0, prefix=0),
        1: Channel(motion_scene(102, 96, 48), 0, prefix=5),
        2: Channel(motion_scene(103, 96, 48), 1, prefix=11),
        3: Channel(motion_scene(104, 96, 48), 0, prefix=18)}, line_words=rate_line_words(6)))

    # The 1080i line itself, over two block rows
    result.append(Case("full_line", 120, 2, 4, {
        0: Channel(wide_scene(901, 1920, 32), 0, prefix=0),
        1: Channel(wide_scene(902, 1920, 32), 0, prefix=5),
        2: Channel(wide_scene(903, 1920, 32), 1, prefix=11),
        3: Channel(wide_scene(904, 1920, 32), 0, prefix=18)}, line_words=rate_line_words(120)))

    result.append(Case("psf_mixed", 3, 2, 5, {
        0: Channel(psf_scene(201, 48, 32)),
        1: Channel(mixed_scene(202, 48, 32), 0, prefix=9, vertical_blanking=(2, 0))}, period=LANE_PERIOD_SLOW))

    result.append(Case("residues", 4, 2, 5, {
        1: Channel(residue_scene(301, 4, 2, 0)),
        2: Channel(residue_scene(302, 4, 2, 8), 1, prefix=3)}, residues=True))

    result.append(Case("edges", 2, 2, 5, {
        0: Channel(edge_scene(401, 32, 32), 0, extra={(2, 5): 5, (3, 15): 9}, extra_lines={3: 2}),
        1: Channel(edge_scene(402, 32, 32), 1, prefix=7)}))

    result.append(Case("full_height", 1, 68, 4, {
        2: Channel(tall_scene(501, 16, 1088))}, vertical_blanking=(22, 23)))

    # More than 256 blocks in one field
    result.append(Case("long_field", 33, 8, 3, {
        2: Channel(motion_scene(801, 528, 128), 1, prefix=6)}))

    result.append(Case("lane_errors", 2, 2, 5, {
        3: Channel(motion_scene(601, 32, 32), 0, short={(0, 3): 5, (2, 12): 19},
                   bad_eav={(1, 6)}, bad_sav={(3, 0)})}, period=LANE_PERIOD_SLOW, lane_errors=True))

    result.append(Case("penalties", 3, 2, 5, {
        0: Channel(motion_scene(701, 48, 32)),
        2: Channel(mixed_scene(702, 48, 32), 1, prefix=4)}, penalty_a=0x0003_0025, penalty_b=0x0FFF_0001))

    # Long lines, so that fewer than 128 write bursts a channel fall in a write response hold
    result.append(Case("slow_fabric", 2, 1, 3, {
        0: Channel(edge_scene(1001, 32, 16), 0, prefix=2),
        2: Channel(motion_scene(1002, 32, 16), 1, prefix=13)}, line_words=120))

    # Fields of one block row, one blanking line apart, shorter than a slow write response
    result.append(Case("late_responses", 2, 1, 7, {
        0: Channel(motion_scene(901, 32, 16), 1, prefix=3)}, vertical_blanking=(1, 1)))

    # Three block rows of short lines, so that row 0 is processed while the field arrives
    result.append(Case("three_rows", 2, 3, 4, {
        0: Channel(motion_scene(1101, 32, 48), 0, prefix=4)}))

    return result


# Block slot cases of one content seed: four channels at the 1080i line
# rate, with the picture on every channel (A) or on three or four and noise
# on the rest. The narrow fields' lanes start up to two lines apart, so that
# the channels' row starts meet at varied distances on the vector store. The
# full line's lanes start together, which puts the most reads on the bus at
# once. The slot runs set the read latencies. The full line comes twice
# with its own content, for reads at short latency (C) and for every read
# at the latency bound (D). The write stall cases carry the picture on
# every channel, at W = 6, 5 and 4 over two block rows and at the full
# line over one, in five fields (E, four at the full line) and in seven
# (F, where the full line comes over two block rows as well).
def slot_cases(seeds):
    result = []
    for seed in seeds:
        shapes = [("slot_a_s%d" % seed, 5, 3, 5, 4, 2), ("slot_b6_s%d" % seed, 6, 3, 5, 3, 2),
                  ("slot_b5_s%d" % seed, 5, 3, 5, 3, 2), ("slot_b4_s%d" % seed, 4, 3, 5, 3, 2),
                  ("slot_c_s%d" % seed, 120, 2, 4, 3, 0), ("slot_d_s%d" % seed, 120, 2, 4, 3, 0),
                  ("slot_e6_s%d" % seed, 6, 2, 5, 4, 2), ("slot_e5_s%d" % seed, 5, 2, 5, 4, 2),
                  ("slot_e4_s%d" % seed, 4, 2, 5, 4, 2), ("slot_e120_s%d" % seed, 120, 1, 4, 4, 0),
                  ("slot_f_s%d" % seed, 120, 2, 7, 4, 0), ("slot_f6_s%d" % seed, 6, 2, 7, 4, 2),
                  ("slot_f5_s%d" % seed, 5, 2, 7, 4, 2), ("slot_f4_s%d" % seed, 4, 2, 7, 4, 2),
                  ("slot_f120_s%d" % seed, 120, 1, 7, 4, 0)]
        for index, (name, width_blocks, height_rows, fields, least, spread) in enumerate(shapes):
            rng = random.Random(1000 * seed + index)
            line_words = rate_line_words(width_blocks)
            pixels = 16 * width_blocks + 16
            lines = 2 * 8 * height_rows + 8
            moving = rng.sample(range(4), rng.randint(least, 4))
            channels = {}
            for channel in range(4):
                content = 100 * seed + 10 * index + channel
                scene = region_scene(content, pixels, lines) if channel in moving else NoiseScene(content)
                parity = rng.randint(0, 1) if spread else 0
                channels[channel] = Channel(scene, parity, prefix=rng.randint(0, spread * line_words))
            result.append(Case(name, width_blocks, height_rows, fields, channels, line_words=line_words))
    return result


# HEX FILES

def segment(line, column):
    return "".join("%05x" % line[16 * column + i] for i in reversed(range(16)))


def luma_segment(line, column):
    return "".join("%02x" % ((line[16 * column + i] & 0x3FF) >> 2) for i in reversed(range(16)))


def column_major(lines, width_blocks, format_segment):
    return [format_segment(line, column) for column in range(width_blocks) for line in lines]


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def channel_base(channel, offset):
    return MEMORY_BASE + channel * CHANNEL_REGION + offset


# GENERATION

def generate(case, n, out):
    directory = os.path.join(out, case.name)
    os.makedirs(directory, exist_ok=True)
    for name in os.listdir(directory):
        if name.endswith(".hex"):
            os.remove(os.path.join(directory, name))

    width_blocks = case.width_blocks
    height_rows = case.height_rows
    pixels = 16 * width_blocks
    lines = min(8 * height_rows, 540)
    lane_counts = [1, 1, 1, 1]  # a disabled lane file holds one word
    mask = 0
    summary = []
    lane_error_seen = False

    for channel in range(4):
        spec = case.channels.get(channel)
        if spec is None:
            write_lines(os.path.join(directory, "lane%d.hex" % channel), ["00000"])
            continue
        mask |= 1 << channel

        # lane stream
        parities = [(spec.first_parity + k) % 2 for k in range(case.fields)]
        fields = [spec.scene.field(k, parities[k], pixels + 16, lines + spec.extra_lines.get(k, 0))
                  for k in range(case.fields)]
        lane = LaneFormat(width_blocks, case.line_words,
                          vertical_blanking=spec.vertical_blanking or case.vertical_blanking, prefix=spec.prefix)
        seed = 7919 * channel + sum(map(ord, case.name))
        words = lane_stream(fields, parities, lane, seed, spec.short, spec.extra, spec.bad_eav, spec.bad_sav)
        lane_counts[channel] = len(words)
        write_lines(os.path.join(directory, "lane%d.hex" % channel), ["%05x" % word for word in words])

        # receiver and processing
        received, receiver = dei_model.receive(words, width_blocks, height_rows)
        if len(received) != case.fields:
            raise RuntimeError("%s channel %d: %d fields received" % (case.name, channel, len(received)))
        for k, field in enumerate(received):
            if field.parity != parities[k]:
                raise RuntimeError("%s channel %d: field %d parity" % (case.name, channel, k))
        if receiver.bad_trs != len(spec.bad_eav) + len(spec.bad_sav) or receiver.short_lines != len(spec.short):
            raise RuntimeError("%s channel %d: lane errors %d/%d" % (
                case.name, channel, receiver.bad_trs, receiver.short_lines))
        lane_error_seen |= receiver.bad_trs > 0 or receiver.short_lines > 0
        results = dei_model.run_channel(received, case.fields, width_blocks, height_rows, n,
                                        case.penalty_a, case.penalty_b)

        # planes and statistics
        stats = []
        for k, result in enumerate(results):
            store = received[k].store()
            write_lines(os.path.join(directory, "field_c%d_f%d.hex" % (channel, k)),
                        column_major(store, width_blocks, segment))
            write_lines(os.path.join(directory, "luma_c%d_f%d.hex" % (channel, k)),
                        column_major(store, width_blocks, luma_segment))
            stats.extend("%08x" % (value & (0xFFFF if index == 4 else 0xFFFFFFFF))
                         for index, value in enumerate(result["stats"]))
            if result["frame"] is None:
                continue
            write_lines(os.path.join(directory, "frame_c%d_f%d.hex" % (channel, k)),
                        column_major(result["frame"], width_blocks, segment))
            write_lines(os.path.join(directory, "vec_c%d_f%d.hex" % (channel, k)),
                        ["%04x" % word for row in result["vectors"] for word in row])
        write_lines(os.path.join(directory, "stats_c%d.hex" % channel), stats)
        summary.append((channel, results))

    if lane_error_seen != case.lane_errors:
        raise RuntimeError("%s: lane error flag does not match the content" % case.name)

    params = [width_blocks, height_rows, case.penalty_a, case.penalty_b, case.fields, mask, n, case.period]
    params += lane_counts
    params += [channel_base(c, FIELD_OFFSET) for c in range(4)]
    params += [channel_base(c, LUMA_OFFSET) for c in range(4)]
    params += [channel_base(c, FRAME_OFFSET) for c in range(4)]
    params += [channel_base(c, VECTOR_OFFSET) for c in range(4)]
    params += [1 if case.lane_errors else 0, 0, 0, 0]
    write_lines(os.path.join(directory, "params.hex"), ["%08x" % value for value in params])
    return summary


def report(case, summary):
    residues = set()
    for channel, results in summary:
        weave = paired = two_back = 0
        chosen = []
        for result in results:
            if result["vectors"] is None:
                continue
            weave += result["stats"][1]
            paired += result["stats"][2]
            two_back += sum(word >> 11 & 1 for row in result["vectors"] for word in row)
            chosen += [dei_model.decode_vector(word) for row in result["vectors"] for word in row]
            residues |= {vector[0] % 8 for vector in result["tested"]}
        print("%-12s chan%d  weave %3d  paired %3d  two-back %3d  vx %+3d..%+3d  vy %s  vx mod 8 %s" % (
            case.name, channel, weave, paired, two_back, min(v[0] for v in chosen), max(v[0] for v in chosen),
            "".join(sorted({"%+d" % v[1] for v in chosen})), "".join(sorted({str(v[0] % 8) for v in chosen}))))
    if case.residues and residues != set(range(8)):
        raise RuntimeError("%s: candidate residues %s do not cover 0 to 7" % (case.name, sorted(residues)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--n", type=int, default=8)
    parser.add_argument("--case", action="append")
    parser.add_argument("--slot-seeds", type=int, nargs="+", help="make the block slot cases of these content seeds")
    args = parser.parse_args()
    if not 2 <= args.n <= 9:
        parser.error("N must be 2 to 9")

    os.makedirs(args.out, exist_ok=True)
    available = slot_cases(args.slot_seeds) if args.slot_seeds else cases()
    selected = [case for case in available if not args.case or case.name in args.case]
    if args.case and len(selected) != len(set(args.case)):
        parser.error("unknown case in %s" % " ".join(args.case))
    for case in selected:
        report(case, generate(case, args.n, args.out))

    if not args.case and not args.slot_seeds:
        names = " ".join(case.name for case in selected)
        write_lines(os.path.join(args.out, "README.txt"), [
            "Generated by `%s` from the reference model; do not edit. Cases: %s." % (COMMAND % args.n, names)])


if __name__ == "__main__":
    main()
