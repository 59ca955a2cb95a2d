#!/usr/bin/env python3
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dei_model
from video import Detailed, LaneFormat, Layer, Scene, lane_stream, legal, value_noise

N = 8
PENALTY_A = 0x0010_0000
PENALTY_B = 0x0040_0020


class Columns:
    def __init__(self, seed):
        self.seed = seed

    def sample(self, u, v):
        luma = 520 + (value_noise(self.seed, u, 0, 3, 1) - 512) * 3 // 4
        blue = 512 + (value_noise(self.seed + 1, u, 0, 4, 1) - 512) // 2
        red = 512 + (value_noise(self.seed + 2, u, 0, 4, 1) - 512) // 2
        return legal(luma, blue, red)


def receive_scene(scene, width_blocks, height_rows, count, first_parity=0, **errors):
    parities = [(first_parity + k) % 2 for k in range(count)]
    pixels = 16 * width_blocks
    fields = [scene.field(k, parities[k], pixels + 16, 8 * height_rows + 2) for k in range(count)]
    lane = LaneFormat(width_blocks, prefix=3)
    words = lane_stream(fields, parities, lane, 5, **errors)
    received, receiver = dei_model.receive(words, width_blocks, height_rows)
    return fields, received, receiver


# CHECKS

def check_protection_bits():
    known = {(0, 0, 0): 0x200, (0, 0, 1): 0x274, (0, 1, 0): 0x2AC, (0, 1, 1): 0x2D8,
             (1, 0, 0): 0x31C, (1, 0, 1): 0x368, (1, 1, 0): 0x3B0, (1, 1, 1): 0x3C4}
    for flags, xyz in known.items():
        assert dei_model.trs_xyz(*flags) == xyz, "XYZ of F V H %s" % (flags,)
        assert dei_model.decode_xyz(xyz) == flags, "decode of %03x" % xyz
        for bit in range(10):
            assert dei_model.decode_xyz(xyz ^ 1 << bit) is None, "flip of bit %d in %03x accepted" % (bit, xyz)


def check_pass_positions():
    for n in range(2, 10):
        for vx in range(-80, 81):
            positions = dei_model.pass_positions(vx, n)
            group = vx - vx % 8
            assert vx in positions, "vx %d missing at N %d" % (vx, n)
            assert positions == sorted(positions) and len(positions) <= n
            assert group <= positions[0] and positions[-1] + 15 <= group + 23, "vx %d spans four words" % vx
            assert all(-80 <= h <= 80 for h in positions)


def check_receiver():
    scene = Scene(Layer(0, 0, 32, 40, 3, 0, Detailed(11), window=True))
    fields, received, receiver = receive_scene(
        scene, 2, 2, 3, short={(1, 4): 7}, extra={(0, 2): 6}, bad_eav={(2, 9)}, bad_sav={(1, 0)})
    assert len(received) == 3, "%d fields received" % len(received)
    assert receiver.bad_trs == 2 and receiver.short_lines == 1
    for k, field in enumerate(received):
        assert field.parity == k % 2 and field.received == 18
        store = field.store()
        for line in range(16):
            expected = fields[k][line][:32]
            if (k, line) == (1, 4):
                expected = expected[:25] + [dei_model.BLACK] * 7
            assert store[line] == expected, "field %d line %d" % (k, line)


def check_psf_weave():
    width_blocks, height_rows = 3, 2
    scene = Scene(Layer(0, 0, 48, 32, -5, 0, Columns(21), window=True), psf=True)
    _, received, _ = receive_scene(scene, width_blocks, height_rows, 6)
    results = dei_model.run_channel(received, 6, width_blocks, height_rows, N, PENALTY_A, PENALTY_B)
    for k in (3, 5):
        result = results[k]
        picture = scene.picture(k // 2, 48, 32)
        assert result["stats"][1] == width_blocks * height_rows, "field %d has paired blocks" % k
        assert result["frame"] == picture, "field %d frame differs from the picture" % k
        assert all(word == 0 for row in result["vectors"] for word in row)


def check_psf_weave_blocks():
    width_blocks, height_rows = 3, 2
    layers = [Layer(4, 6, 20, 14, 6, 2, Detailed(32, 760))]
    scene = Scene(Layer(0, 0, 48, 32, 2, 0, Detailed(31), window=True), layers, psf=True)
    _, received, _ = receive_scene(scene, width_blocks, height_rows, 6)
    results = dei_model.run_channel(received, 6, width_blocks, height_rows, N, PENALTY_A, PENALTY_B)
    woven = 0
    for k in (3, 5):
        picture = scene.picture(k // 2, 48, 32)
        frame = results[k]["frame"]
        for r in range(height_rows):
            for b in range(width_blocks):
                if results[k]["vectors"][r][b] & 0x400:
                    continue
                woven += 1
                for line in range(16 * r, 16 * r + 16):
                    assert frame[line][16 * b:16 * b + 16] == picture[line][16 * b:16 * b + 16]
    assert woven > 0, "no block in weave mode"


def check_horizontal_shift():
    width_blocks, height_rows = 4, 2
    for v in range(N):
        scene = Scene(Layer(0, 0, 64, 32, -v, 0, Columns(40 + v), window=True))
        _, received, _ = receive_scene(scene, width_blocks, height_rows, 4, first_parity=v % 2)
        results = dei_model.run_channel(received, 4, width_blocks, height_rows, N, PENALTY_A, PENALTY_B)
        for k in (2, 3):
            picture = scene.picture(k, 64, 32)
            result = results[k]
            assert result["stats"][1] + result["stats"][2] == width_blocks * height_rows
            assert result["stats"][0] == 0x8004_0000 | (k + v) % 2 << 16 | k
            for r in range(height_rows):
                for b in range(width_blocks):
                    if 16 * b + 15 + v > 16 * width_blocks - 1:
                        continue
                    word = result["vectors"][r][b]
                    assert word == dei_model.encode_vector(v, 0, 1 if v else 0, 0), \
                        "shift %d field %d block %d,%d vector %04x" % (v, k, r, b, word)
                    for line in range(16 * r, 16 * r + 16):
                        got = result["frame"][line][16 * b:16 * b + 16]
                        expected = picture[line][16 * b:16 * b + 16]
                        if v % 2:
                            got = [word & 0x3FF for word in got]
                            expected = [word & 0x3FF for word in expected]
                        assert got == expected, "shift %d field %d line %d" % (v, k, line)


def stored_field(number, parity, lines):
    field = dei_model.Field(number, parity, len(lines))
    field.lines = lines
    field.received = len(lines)
    field.closed = True
    return field


def check_two_back_interpolation():
    shifts = [0, -3, -6]
    texture = Detailed(51)
    rng = random.Random(52)
    two_back = [[texture.sample(x, 2 * line)[0] | texture.sample(x, 2 * line)[1] << 10 for x in range(48)]
                for line in range(8)]
    previous = [[rng.randint(4, 1019) | rng.randint(0, 1023) << 10 for _ in range(48)] for _ in range(8)]
    current = [[two_back[line][x + shifts[x // 16]] for x in range(48)] for line in range(8)]
    fields = [stored_field(0, 0, two_back), stored_field(1, 1, previous), stored_field(2, 0, current)]
    frame, words, _, stats, _ = dei_model.process_field(2, fields, None, 3, 1, N, PENALTY_A, PENALTY_B)
    assert [row for row in words] == [[dei_model.encode_vector(h, 0, 1, 1) for h in shifts]], \
        "vectors %s" % ["%04x" % word for word in words[0]]
    assert stats[1:4] == [0, 3, 16 + 64]

    def expected(halve, chroma_mask):
        lines = []
        for line in range(8):
            below = current[min(line + 1, 7)]
            missing = []
            for x in range(48):
                used = halve(shifts[x // 16])
                source = previous[line]
                luma = dei_model.median(source[min(max(x + used, 0), 47)] & 0x3FF,
                                        current[line][x] & 0x3FF, below[x] & 0x3FF)
                chroma = dei_model.median(source[min(max(x + (used & chroma_mask), 0), 47)] >> 10,
                                          current[line][x] >> 10, below[x] >> 10)
                missing.append(luma | chroma << 10)
            lines += [current[line], missing]
        return lines

    assert frame == expected(lambda h: h >> 1, ~1), "interpolation from the two-back vector"
    assert frame != expected(lambda h: int(h / 2), ~1), "halving is not exercised"
    assert frame != expected(lambda h: h >> 1, ~0), "chroma offset is not exercised"


def check_interrupts():
    width_blocks, height_rows = 2, 2
    scene = Scene(Layer(0, 0, 32, 40, 3, 0, Detailed(61), window=True))
    parities = [0, 1, 0]
    fields = [scene.field(k, parities[k], 48, 16 if k != 1 else 11) for k in range(3)]
    words = lane_stream(fields, parities, LaneFormat(width_blocks, prefix=3), 5)
    received, _ = dei_model.receive(words, width_blocks, height_rows)
    assert [field.aborted() for field in received] == [False, True, False]

    for channel in range(4):
        done = 1 << channel
        aborted = 0x1000 << channel
        for field in received:
            stat = dei_model.stat_field(field.number, field.parity, int(field.aborted()), 0)
            bits = dei_model.report_bits(channel, stat)
            assert bits == (done | aborted if field.aborted() else done), \
                "channel %d field %d sets %04x" % (channel, field.number, bits)
        processed = dei_model.report_bits(channel, dei_model.stat_field(4, 0, 0, 1))
        lost = dei_model.report_bits(channel, dei_model.stat_field(5, 1, 1, 1))
        assert processed == done and lost == done | aborted

        # a processed field leaves the aborted bit as it was, and a report that
        # meets the W1C of its bits leaves them set
        assert dei_model.irq_next(done | aborted, processed, 0) == done | aborted
        assert dei_model.irq_next(done | aborted, processed, done) == done | aborted
        assert dei_model.irq_next(done | aborted, lost, done | aborted) == done | aborted
        assert dei_model.irq_next(done | aborted, 0, done | aborted) == 0
        assert dei_model.irq_next(0, 0x10000 | lost, 0) == done | aborted

        # the hold rule, with field done masked or the aborted bits masked
        assert dei_model.report_held(done | aborted, 0xF000, channel)
        assert not dei_model.report_held(done, 0xF000, channel)
        assert dei_model.report_held(done, 0x0FFF, channel)
        assert not dei_model.report_held(aborted, 0x0FFF, channel)
        assert not dei_model.report_held(0xFFFF & ~(done | aborted), 0xFFFF, channel)


def main():
    checks = [check_protection_bits, check_pass_positions, check_receiver, check_psf_weave,
              check_psf_weave_blocks, check_horizontal_shift, check_two_back_interpolation, check_interrupts]
    failed = 0
    for check in checks:
        try:
            check()
            print("PASS %s" % check.__name__)
        except Exception as error:
            failed += 1
            print("FAIL %s: %s: %s" % (check.__name__, type(error).__name__, error))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
