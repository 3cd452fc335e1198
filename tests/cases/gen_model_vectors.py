#!/usr/bin/env python3
"""Banjo-OAC model vectors."""

import os
import random
import sys
from fractions import Fraction

LINE_PIXELS = 960
ZONE_COLUMNS = 15


def reciprocal(value):
    assert 1 <= value <= 0xFFFF
    shift = 16 - value.bit_length()
    mantissa = (value << shift) & 0xFFFF
    index = (mantissa >> 9) & 63
    divisor = 129 + 2 * index
    seed = int(Fraction(2 ** 23, divisor) + Fraction(1, 2))
    t17 = (mantissa * seed) >> 15
    return (seed * (2 ** 17 - t17)) >> 16, shift


def solve(target, a14, b14, iterations):
    saturated = 2 * target >= a14
    current = 0
    if not saturated:
        estimate, shift = reciprocal(a14)
        current = ((target * estimate) << shift) >> 14
        saturated = current >= 2 ** 16
    for _ in range(iterations):
        if saturated:
            break
        drive_b = (b14 * current) >> 14
        drive_b2 = (drive_b * current) >> 16
        drive_a = (a14 * current) >> 13
        slope = (a14 << 3) - 2 * drive_b
        residual = (target << 4) + drive_b2 - drive_a
        if slope <= 1:
            saturated = True
            break
        estimate, shift = reciprocal(slope >> 1)
        delta = (residual * estimate * 2 ** shift) // 2 ** 16
        current += delta
        if current >= 2 ** 16:
            saturated = True
        elif current < 0:
            current = 0
    if saturated:
        return 1023
    return min(1023, (current + 32) >> 6)


def zone_efficiency(state, weight, eta_a, eta_b, k_a, k_b):
    f_a, s_a = state & 0xFFFF, (state >> 16) & 0xFFFF
    f_b, s_b = (state >> 32) & 0xFFFF, (state >> 48) & 0xFFFF
    e_a = (weight * f_a + (256 - weight) * s_a) >> 8
    e_b = (weight * f_b + (256 - weight) * s_b) >> 8
    a10 = min(1023, (eta_a * e_a + eta_b * e_b + 2 ** 15) >> 16)
    b10 = min(1023, (eta_a * k_a * e_a + eta_b * k_b * e_b + 2 ** 22) >> 23)
    return (b10 << 10) | a10


def lfsr_next(value):
    return (value >> 1) ^ (0x80200003 if value & 1 else 0)


def decay(state, rate, random_value, exponent):
    decrement = (state * rate + (random_value % 2 ** exponent)) >> exponent
    return max(0, state - decrement)


def current_bin(total, last_row):
    if not last_row:
        return total >> 17
    return min(15, (8 * total) // (7 * 2 ** 17))


class XorShift:
    """32-bit xorshift generator shared with the SystemVerilog check."""

    def __init__(self, seed):
        self.value = seed

    def next(self):
        value = self.value
        value ^= (value << 13) & 0xFFFFFFFF
        value ^= value >> 17
        value ^= (value << 5) & 0xFFFFFFFF
        self.value = value
        return value


def frame_checksum(iterations):
    """One frame of four lanes at ZONE_ROWS = 3 with update passes; returns checksums."""
    rows = 3
    height = 64 * (rows - 1) + 56
    generator = XorShift(0x2545F491)

    # Parameters, states, rates and temperatures in the order the check draws them
    params = []
    for lane in range(4):
        lane_params = []
        for color in range(3):
            word = generator.next()
            weight = word & 0xFF
            eta_a = 200 + ((word >> 8) & 0x7F)
            eta_b = 200 + ((word >> 15) & 0x7F)
            k_a = (word >> 22) & 0x3F
            k_b = ((word >> 26) & 0x3F)
            exponent = 16 + (generator.next() & 7)
            lane_params.append((weight, eta_a, eta_b, k_a, k_b, exponent))
        params.append(lane_params)
    states = [[[0] * 3 for _ in range(256)] for _ in range(4)]
    for lane in range(4):
        for zone in range(ZONE_COLUMNS * rows):
            for color in range(3):
                low = generator.next() | 0x80008000
                high = generator.next() | 0x80008000
                states[lane][zone][color] = (high << 32) | low
    rates = [[0] * 256 for _ in range(3)]
    for color in range(3):
        for entry in range(256):
            low = generator.next()
            high = generator.next() & 0xFFFF
            rates[color][entry] = (high << 32) | low
    temperatures = [generator.next() & 0xFF for _ in range(60)]
    lfsr = [0x1D872B41 ^ lane for lane in range(4)]

    # Rows from states
    words = [[[0] * ZONE_COLUMNS for _ in range(rows)] for _ in range(4)]
    for lane in range(4):
        for row in range(rows):
            for column in range(ZONE_COLUMNS):
                word = 0
                for color in range(3):
                    word |= zone_efficiency(states[lane][ZONE_COLUMNS * row + column][color],
                                            *params[lane][color][:5]) << (20 * color)
                words[lane][row][column] = word

    def column_word(lane, row, column):
        if column < 0:
            return words[lane - 1][row][14] if lane > 0 else words[lane][row][0]
        if column > 14:
            return words[lane + 1][row][0] if lane < 3 else words[lane][row][14]
        return words[lane][row][column]

    def axis(position):
        zone, offset = position >> 6, position & 63
        if offset < 32:
            return zone - 1, zone, offset + 32
        return zone, zone + 1, offset - 32

    code_sum = [0] * 4
    code_xor = [0] * 4
    for lane in range(4):
        target_generator = XorShift(0x9E3779B9 ^ (lane * 0x01000193))
        for row in range(rows):
            sums = [[0] * 3 for _ in range(ZONE_COLUMNS)]
            first = 64 * row
            last = min(first + 64, height)
            for line in range(first, last):
                top, bottom, fraction_y = axis(line)
                top = max(top, 0)
                bottom = min(bottom, rows - 1)
                for column in range(LINE_PIXELS):
                    pixel = target_generator.next()
                    left, right, fraction_x = axis(column)
                    quad = (column_word(lane, top, left), column_word(lane, top, right),
                            column_word(lane, bottom, left), column_word(lane, bottom, right))
                    codes = 0
                    for color in range(3):
                        fields = []
                        for shift in (20 * color, 20 * color + 10):
                            tl, tr, bl, br = [(word >> shift) & 1023 for word in quad]
                            upper = (64 - fraction_x) * tl + fraction_x * tr
                            lower = (64 - fraction_x) * bl + fraction_x * br
                            fields.append(((64 - fraction_y) * upper + fraction_y * lower + 128) >> 8)
                        code = solve((pixel >> (10 * color)) & 0xFFF, fields[0], fields[1], iterations)
                        codes |= code << (10 * color)
                        sums[column >> 6][color] += code >> 1
                    code_sum[lane] = (code_sum[lane] + codes) & 0xFFFFFFFF
                    code_xor[lane] ^= ((codes << (line & 1)) ^ (column * 0x10001)) & 0xFFFFFFFF

            # Update pass of the row
            for column in range(ZONE_COLUMNS):
                zone = ZONE_COLUMNS * row + column
                cell = 12 * (row // 4) + (15 * lane + column) // 5
                for color in range(3):
                    bin_value = current_bin(sums[column][color], row == rows - 1)
                    entry = 16 * (temperatures[cell] >> 4) + bin_value
                    word = states[lane][zone][color]
                    for index in range(4):
                        lfsr[lane] = lfsr_next(lfsr[lane])
                        quantity = (word >> (16 * index)) & 0xFFFF
                        rate = (rates[color][entry] >> (12 * index)) & 0xFFF
                        quantity = decay(quantity, rate, lfsr[lane], params[lane][color][5])
                        word = (word & ~(0xFFFF << (16 * index))) | (quantity << (16 * index))
                    states[lane][zone][color] = word

    state_sum = [0] * 4
    for lane in range(4):
        for zone in range(ZONE_COLUMNS * rows):
            for color in range(3):
                word = states[lane][zone][color]
                state_sum[lane] = (state_sum[lane] * 31 + (word & 0xFFFFFFFF) + (word >> 32)) & 0xFFFFFFFF
    return code_sum, code_xor, state_sum, lfsr


def main():
    generator = random.Random(20261222)
    lines = []

    # Seed table ends and reciprocals
    for value in [1, 2, 3, 255, 256, 32767, 32768, 32769, 0xFFFF, 0x8200, 0xC000] + \
            [generator.randrange(1, 0x10000) for _ in range(300)]:
        estimate, shift = reciprocal(value)
        lines.append(f"recip {value} {estimate} {shift}")

    # Solver at one and two Newton steps
    for _ in range(3000):
        target = generator.randrange(0, 4096)
        a14 = generator.choice([generator.randrange(0, 16384), generator.randrange(3000, 12000)])
        b14 = generator.choice([generator.randrange(0, 16384), generator.randrange(0, a14 // 2 + 1)])
        for iterations in (1, 2):
            lines.append(f"solve {target} {a14} {b14} {iterations} {solve(target, a14, b14, iterations)}")
    for target in (0, 1, 2000, 2047, 2048, 4095):
        for iterations in (1, 2):
            lines.append(f"solve {target} 4096 2458 {iterations} {solve(target, 4096, 2458, iterations)}")

    # Zone efficiency
    for _ in range(500):
        state = generator.getrandbits(64)
        weight, eta_a, eta_b = generator.getrandbits(8), generator.getrandbits(10), generator.getrandbits(10)
        k_a, k_b = generator.getrandbits(8), generator.getrandbits(8)
        word = zone_efficiency(state, weight, eta_a, eta_b, k_a, k_b)
        lines.append(f"zone {state} {weight} {eta_a} {eta_b} {k_a} {k_b} {word}")

    # Decay
    for _ in range(500):
        state, rate = generator.getrandbits(16), generator.getrandbits(12)
        random_value, exponent = generator.getrandbits(32), generator.randrange(0, 32)
        lines.append(f"decay {state} {rate} {random_value} {exponent} {decay(state, rate, random_value, exponent)}")

    # LFSR
    value = 0x1D872B41
    for _ in range(200):
        following = lfsr_next(value)
        lines.append(f"lfsr {value} {following}")
        value = following

    # Bins
    for total in [0, 131071, 131072, 2 ** 21 - 1, 4096 * 511, 3584 * 511, 917503, 917504] + \
            [generator.randrange(0, 2 ** 21) for _ in range(200)]:
        for last_row in (0, 1):
            lines.append(f"bin {total} {last_row} {current_bin(total, last_row)}")

    # Frame checksum
    iterations = 1
    code_sum, code_xor, state_sum, lfsr = frame_checksum(iterations)
    for lane in range(4):
        lines.append(f"frame {iterations} {lane} {code_sum[lane]} {code_xor[lane]} {state_sum[lane]} {lfsr[lane]}")

    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "model_vectors.txt")
    with open(path, "w") as handle:
        handle.write("# Generated by gen_model_vectors.py; do not edit.\n")
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {len(lines)} vectors to {path}", file=sys.stderr)


if __name__ == "__main__":
    main()
