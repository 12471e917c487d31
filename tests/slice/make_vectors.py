#!/usr/bin/env python3
import argparse
import random
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np

FP32_MANTISSA = 23
BF16_MANTISSA = 7
CANONICAL_NAN = {FP32_MANTISSA: 0x7FC00000, BF16_MANTISSA: 0x7FC0}

# Slice timing, in edges after the command register captures a command
SRAM_EDGE = 1
OUTPUT_EDGE = 2
SUM_WRITE_EDGE = 10


# FLOATING-POINT REFERENCE

def fields(bits, mantissa):
    sign = bits >> (mantissa + 8)
    exponent = (bits >> mantissa) & 0xFF
    fraction = bits & ((1 << mantissa) - 1)
    return sign, exponent, fraction


def is_nan(bits, mantissa):
    _, exponent, fraction = fields(bits, mantissa)
    return exponent == 0xFF and fraction != 0


def is_infinity(bits, mantissa):
    _, exponent, fraction = fields(bits, mantissa)
    return exponent == 0xFF and fraction == 0


def quiet(bits, mantissa):
    return bits | (1 << (mantissa - 1))


def exact_value(bits, mantissa):
    sign, exponent, fraction = fields(bits, mantissa)
    if exponent == 0:
        magnitude = Fraction(fraction) * Fraction(2) ** (-126 - mantissa)
    else:
        magnitude = Fraction(fraction + (1 << mantissa)) * Fraction(2) ** (exponent - 127 - mantissa)
    return -magnitude if sign else magnitude


def round_nearest_even(value, mantissa):
    """Encode a nonzero exact value, rounding to nearest even, overflowing to infinity."""
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    exponent = max(exponent, -126)
    scaled = magnitude / Fraction(2) ** (exponent - mantissa)
    whole = scaled.numerator // scaled.denominator
    remainder = scaled - whole
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and whole & 1):
        whole += 1
    packed = ((exponent + 126) << mantissa) + whole
    if packed >= 0xFF << mantissa:
        packed = 0xFF << mantissa
    return (sign << (mantissa + 8)) | packed


def special_sum(a, b, mantissa, a_nan_from_operand):
    """Result of a NaN or infinity operand, else None, and the operand NaN flag."""
    a_first = is_nan(a, mantissa) and a_nan_from_operand
    b_nan = is_nan(b, mantissa)
    flag = a_first or b_nan
    if a_first:
        return quiet(a, mantissa), flag
    if b_nan:
        return quiet(b, mantissa), flag
    if is_nan(a, mantissa):
        return quiet(a, mantissa), flag
    if is_infinity(a, mantissa) and is_infinity(b, mantissa) and (a ^ b) >> (mantissa + 8):
        return CANONICAL_NAN[mantissa], flag
    return None, flag


def add_exact(a, b, mantissa, a_nan_from_operand=True):
    result, flag = special_sum(a, b, mantissa, a_nan_from_operand)
    if result is not None:
        return result, flag
    if is_infinity(a, mantissa):
        return a, flag
    if is_infinity(b, mantissa):
        return b, flag
    total = exact_value(a, mantissa) + exact_value(b, mantissa)
    if total == 0:
        sign = (a >> (mantissa + 8)) & (b >> (mantissa + 8))
        return sign << (mantissa + 8), flag
    return round_nearest_even(total, mantissa), flag


def add_fp32(a, b, a_nan_from_operand=True):
    result, flag = special_sum(a, b, FP32_MANTISSA, a_nan_from_operand)
    if result is not None:
        return result, flag
    with np.errstate(all="ignore"):
        total = np.array([a], dtype=np.uint32).view(np.float32) + np.array([b], dtype=np.uint32).view(np.float32)
    return int(total.view(np.uint32)[0]), flag


def add_bf16(a, b, a_nan_from_operand=True):
    return add_exact(a, b, BF16_MANTISSA, a_nan_from_operand)


def add_dual(a, b, bf16, a_nan_from_operand=3):
    """fp_add_dual: sum and per-lane NaN flags, bit 1 of a_nan_from_operand for FP32."""
    if not bf16:
        total, flag = add_fp32(a, b, bool(a_nan_from_operand & 2))
        return total, 3 if flag else 0
    low, low_flag = add_bf16(a & 0xFFFF, b & 0xFFFF, bool(a_nan_from_operand & 1))
    high, high_flag = add_bf16(a >> 16, b >> 16, bool(a_nan_from_operand & 2))
    return (high << 16) | low, (int(high_flag) << 1) | int(low_flag)


def sum_word(child0, child1, host, bf16):
    """(child0 + child1) + host over a 64-bit word."""
    if None in (child0, child1, host):
        return None
    word = 0
    for half in range(2):
        shift = 32 * half
        partial, partial_nan = add_dual((child0 >> shift) & 0xFFFFFFFF, (child1 >> shift) & 0xFFFFFFFF, bf16)
        total, _ = add_dual(partial, (host >> shift) & 0xFFFFFFFF, bf16, partial_nan)
        word |= total << shift
    return word


# OPERAND VALUES

def random_value(rng, mantissa):
    """One value of a random class, special classes weighted up."""
    width = mantissa + 9
    sign = rng.getrandbits(1) << (width - 1)
    fraction_mask = (1 << mantissa) - 1
    kind = rng.randrange(16)
    if kind == 0:
        return sign
    if kind == 1:
        return sign | rng.choice([1, fraction_mask, rng.randrange(1, 1 << mantissa)])
    if kind == 2:
        return sign | (1 << mantissa) | rng.choice([0, rng.getrandbits(mantissa)])
    if kind == 3:
        return sign | (rng.choice([254, 253]) << mantissa) | rng.choice([fraction_mask, rng.getrandbits(mantissa)])
    if kind == 4:
        return sign | (0xFF << mantissa)
    if kind == 5:
        payload = rng.getrandbits(mantissa - 1)
        quiet_bit = rng.getrandbits(1) << (mantissa - 1)
        if not payload and not quiet_bit:
            payload = 1
        return sign | (0xFF << mantissa) | quiet_bit | payload
    if kind == 6:
        return (127 << mantissa) | sign
    if kind in (7, 8, 9, 10):
        return sign | (rng.randrange(110, 140) << mantissa) | rng.getrandbits(mantissa)
    return rng.getrandbits(width)


def operand_pair(rng, mantissa):
    """Operand pair shaped for one of the hard cases of an adder."""
    width = mantissa + 9
    sign_bit = 1 << (width - 1)
    kind = rng.randrange(8)
    a = random_value(rng, mantissa)
    if kind == 0:
        return a, random_value(rng, mantissa)
    if kind == 1:
        return a, a ^ sign_bit
    if kind == 2:
        exponent = rng.randrange(1, 254)
        a = rng.getrandbits(1) << (width - 1) | exponent << mantissa | rng.getrandbits(mantissa)
        step = rng.randrange(-3, 4)
        b = (a & ~sign_bit) + step
        if b < 0 or (b >> mantissa) >= 0xFF:
            b = a & ~sign_bit
        return a, b | ((a & sign_bit) ^ sign_bit)
    if kind == 3:
        # exact halfway between two representable sums
        exponent = rng.randrange(mantissa + 3, 250)
        a = rng.getrandbits(1) << (width - 1) | exponent << mantissa | rng.getrandbits(mantissa)
        shift = rng.randrange(1, mantissa + 2)
        significand = (1 << mantissa) | rng.getrandbits(mantissa)
        significand = (significand & ~((1 << shift) - 1)) | (1 << (shift - 1))
        b = rng.getrandbits(1) << (width - 1) | (exponent - shift) << mantissa | (significand & ((1 << mantissa) - 1))
        return a, b
    if kind == 4:
        exponent = rng.randrange(1, 254)
        a = rng.getrandbits(1) << (width - 1) | exponent << mantissa | rng.getrandbits(mantissa)
        distance = rng.randrange(0, mantissa + 8)
        b_exponent = max(exponent - distance, 0)
        b = rng.getrandbits(1) << (width - 1) | b_exponent << mantissa | rng.getrandbits(mantissa)
        return a, b
    if kind == 5:
        a = rng.getrandbits(1) << (width - 1) | rng.randrange(0, 3) << mantissa | rng.getrandbits(mantissa)
        b = rng.getrandbits(1) << (width - 1) | rng.randrange(0, 3) << mantissa | rng.getrandbits(mantissa)
        return a, b
    if kind == 6:
        sign = rng.getrandbits(1) << (width - 1)
        a = sign | 254 << mantissa | rng.getrandbits(mantissa)
        b = sign | rng.randrange(240, 255) << mantissa | rng.getrandbits(mantissa)
        return a, b
    return rng.getrandbits(width), rng.getrandbits(width)


def operand_word(rng, mantissa, previous):
    """A 32-bit adder operand: one FP32 value or two BF16 values."""
    if previous is not None and rng.random() < 0.5:
        if mantissa == FP32_MANTISSA:
            return operand_pair(rng, mantissa)
        low = operand_pair(rng, mantissa)
        high = operand_pair(rng, mantissa)
        return (high[0] << 16) | low[0], (high[1] << 16) | low[1]
    if mantissa == FP32_MANTISSA:
        return random_value(rng, mantissa), random_value(rng, mantissa)
    words = []
    for _ in range(2):
        words.append((random_value(rng, mantissa) << 16) | random_value(rng, mantissa))
    return words[0], words[1]


# ADDER VECTORS

def special_values(rng, mantissa):
    """One value of every special class, both signs."""
    fraction_mask = (1 << mantissa) - 1
    magnitudes = [
        0, 1, fraction_mask, rng.randrange(2, fraction_mask), 1 << mantissa, (1 << mantissa) | 1,
        127 << mantissa, (127 << mantissa) | (1 << (mantissa - 1)), (254 << mantissa) | fraction_mask,
        (254 << mantissa) | (fraction_mask - 1), 0xFF << mantissa, (0xFF << mantissa) | (1 << (mantissa - 1)),
        (0xFF << mantissa) | (1 << (mantissa - 1)) | rng.randrange(1, 1 << (mantissa - 1)),
        (0xFF << mantissa) | rng.randrange(1, 1 << (mantissa - 1)), (0xFF << mantissa) | 1,
    ]
    sign = 1 << (mantissa + 8)
    return magnitudes + [magnitude | sign for magnitude in magnitudes]


def special_pairs(rng):
    """Every pair of special values in both formats, each lane of a BF16 word on its own."""
    pairs = []
    for a in special_values(rng, FP32_MANTISSA):
        for b in special_values(rng, FP32_MANTISSA):
            pairs.append((0, a, b))
    values = special_values(rng, BF16_MANTISSA)
    for index, a in enumerate(values):
        for b in values:
            other_a = values[(index * 7 + 3) % len(values)]
            other_b = values[rng.randrange(len(values))]
            pairs.append((1, (a << 16) | other_a, (b << 16) | other_b))
            pairs.append((1, (other_a << 16) | a, (other_b << 16) | b))
    return pairs


def adder_vectors(rng, count):
    lines = []
    issued = []
    fp32_check = 0
    completed = 0
    directed = special_pairs(rng)
    for cycle in range(count + 2 * len(directed)):
        if cycle < 2 * len(directed):
            valid = True
            bf16, a, b = directed[cycle // 2]
            a_nan_from_operand = 3 if cycle % 2 == 0 else rng.choice([0, 1, 2])
        else:
            valid = rng.random() < 0.85
            bf16 = rng.getrandbits(1)
            a, b = operand_word(rng, BF16_MANTISSA if bf16 else FP32_MANTISSA, issued or None)
            a_nan_from_operand = rng.choice([3, 3, 0, 1, 2])
        if valid:
            total, nan = add_dual(a, b, bf16, a_nan_from_operand)
            if not bf16:
                exact, _ = add_exact(a, b, FP32_MANTISSA, bool(a_nan_from_operand & 2))
                if exact != total:
                    sys.exit(f"numpy and exact FP32 sums differ: {a:08x} + {b:08x}: {total:08x} {exact:08x}")
                fp32_check += 1
            issued.append((cycle, total, nan))
        while completed < len(issued) and issued[completed][0] <= cycle - 4:
            completed += 1
        if completed:
            check, total, nan = 1, issued[completed - 1][1], issued[completed - 1][2]
        else:
            check, total, nan = 0, 0, 0
        lines.append(f"{int(valid)} {bf16} {a:08x} {b:08x} {a_nan_from_operand} {check} {total:08x} {nan}")
    return lines, len(issued), fp32_check


# SLICE MODEL

COMMAND_FIELDS = [
    ("rx_word", 64), ("dma_word", 64), ("bank_enable", 4), ("bank_write", 4), ("bank_write_dma", 4),
    ("bank_address", 32), ("operand_load", 3), ("operand_bank", 6), ("operand_write_index", 6),
    ("sum_start", 1), ("sum_bf16", 1), ("operand_read_index", 6), ("sum_write_index", 3),
    ("tx_select", 2), ("tx_bank", 2), ("sum_read_index", 3), ("hw_select", 2), ("hw_bank", 2),
]


def idle_command():
    return {name: 0 for name, _ in COMMAND_FIELDS}


def two_bit(value, index):
    return (value >> (2 * index)) & 3


class SliceModel:
    """Cycle model of reduction_slice at its ports. None marks an unknown word."""

    def __init__(self):
        self.memory = [[None] * 256 for _ in range(4)]
        self.read_data = [None] * 4
        self.queue = [[None] * 4 for _ in range(3)]
        self.fifo = [None] * 8
        self.pending = {}
        self.tx_word = None
        self.hw_word = None
        self.coverage = {"forward": 0, "fifo_before_write": 0, "queue_same_edge": 0, "queue_next": 0}
        self.queue_written = {}

    def edge(self, edge, access, output):
        """Apply one clock edge: access is the command one edge back, output two edges back."""
        read_data = list(self.read_data)
        queue = [list(entries) for entries in self.queue]
        fifo = list(self.fifo)
        write = self.pending.pop(edge, None)

        select = output["tx_select"]
        if select == 1:
            self.tx_word = output["rx_word"]
        elif select == 2:
            self.tx_word = read_data[output["tx_bank"]]
        elif select == 3:
            entry = output["sum_read_index"]
            if write is not None and write[0] == entry:
                self.tx_word = write[1]
                self.coverage["forward"] += 1
            else:
                self.tx_word = fifo[entry]
                if any(edge < when and pending[0] == entry for when, pending in self.pending.items()):
                    self.coverage["fifo_before_write"] += 1

        select = output["hw_select"]
        if select == 1:
            self.hw_word = output["rx_word"]
        elif select >= 2:
            self.hw_word = read_data[output["hw_bank"]]

        if output["sum_start"]:
            operands = []
            for index in range(3):
                entry = two_bit(output["operand_read_index"], index)
                operands.append(queue[index][entry])
                loading = (output["operand_load"] >> index) & 1
                if loading and two_bit(output["operand_write_index"], index) == entry:
                    self.coverage["queue_same_edge"] += 1
                elif self.queue_written.get((index, entry)) == edge - 1:
                    self.coverage["queue_next"] += 1
            total = sum_word(*operands, output["sum_bf16"])
            self.pending[edge + SUM_WRITE_EDGE - OUTPUT_EDGE] = (output["sum_write_index"], total)

        for index in range(3):
            if (output["operand_load"] >> index) & 1:
                entry = two_bit(output["operand_write_index"], index)
                self.queue[index][entry] = read_data[two_bit(output["operand_bank"], index)]
                self.queue_written[(index, entry)] = edge

        if write is not None:
            self.fifo[write[0]] = write[1]

        # Read data is defined only after an access; the macro need not hold it.
        for bank in range(4):
            self.read_data[bank] = None
            if (access["bank_enable"] >> bank) & 1:
                address = (access["bank_address"] >> (8 * bank)) & 0xFF
                self.read_data[bank] = self.memory[bank][address]
                if (access["bank_write"] >> bank) & 1:
                    dma = (access["bank_write_dma"] >> bank) & 1
                    self.memory[bank][address] = access["dma_word"] if dma else access["rx_word"]


class WordSource:
    """64-bit lane words that often pair up into hard adder cases."""

    def __init__(self, rng):
        self.rng = rng
        self.spare = []

    def word(self):
        if self.spare:
            return self.spare.pop()
        halves = [[], []]
        for half in range(2):
            mantissa = BF16_MANTISSA if self.rng.getrandbits(1) else FP32_MANTISSA
            halves[half] = operand_word(self.rng, mantissa, True)
        first = halves[0][0] | (halves[1][0] << 32)
        second = halves[0][1] | (halves[1][1] << 32)
        self.spare.append(second)
        return first


ADDRESS_POOL = [0x00, 0xFF, 0x01, 0x02, 0x04, 0x08, 0x10, 0x20, 0x40, 0x80, 0xFE, 0xFD, 0xFB, 0xF7, 0xEF, 0xDF,
                0xBF, 0x7F, 0x55, 0xAA]


def random_command(rng, words):
    command = idle_command()
    command["rx_word"] = words.word()
    command["dma_word"] = words.word()
    for bank in range(4):
        if rng.random() < 0.8:
            command["bank_enable"] |= 1 << bank
            if rng.random() < 0.35:
                command["bank_write"] |= 1 << bank
        command["bank_write_dma"] |= rng.getrandbits(1) << bank
        address = rng.choice(ADDRESS_POOL) if rng.random() < 0.9 else rng.randrange(256)
        command["bank_address"] |= address << (8 * bank)
    command["operand_load"] = sum(1 << index for index in range(3) if rng.random() < 0.4)
    command["operand_bank"] = rng.getrandbits(6)
    command["operand_write_index"] = rng.getrandbits(6)
    command["sum_start"] = int(rng.random() < 0.4)
    command["sum_bf16"] = rng.getrandbits(1)
    command["operand_read_index"] = rng.getrandbits(6)
    command["sum_write_index"] = rng.getrandbits(3)
    command["tx_select"] = rng.randrange(4)
    command["tx_bank"] = rng.getrandbits(2)
    command["sum_read_index"] = rng.getrandbits(3)
    command["hw_select"] = rng.randrange(3)
    command["hw_bank"] = rng.getrandbits(2)
    return command


def sram_commands(rng, words):
    """Write every row of every bank, then read every row back on both output lanes."""
    commands = []
    for row in range(256):
        command = idle_command()
        command["rx_word"] = words.word()
        command["dma_word"] = words.word()
        command["bank_enable"] = 0xF
        command["bank_write"] = 0xF
        command["bank_write_dma"] = rng.getrandbits(4)
        for bank in range(4):
            command["bank_address"] |= ((row * 37 + 64 * bank + 11) & 0xFF) << (8 * bank)
        command["tx_select"] = 1
        command["hw_select"] = 1
        commands.append(command)
    for lanes in ((0, 1), (2, 3)):
        for row in range(256):
            command = idle_command()
            command["rx_word"] = words.word()
            command["bank_enable"] = 0xF
            command["bank_address"] = row * 0x01010101
            command["tx_select"] = 2
            command["tx_bank"] = lanes[0]
            command["hw_select"] = 2
            command["hw_bank"] = lanes[1]
            commands.append(command)
    return commands


def special_lane(rng, mantissa):
    """Child 0, child 1 and host values of one lane around NaN, infinity and zero."""
    width = mantissa + 9
    sign_bit = 1 << (width - 1)
    infinity = 0xFF << mantissa

    def nan():
        return rng.getrandbits(1) << (width - 1) | infinity | rng.randrange(1, 1 << mantissa)

    def finite():
        return rng.getrandbits(1) << (width - 1) | rng.randrange(0, 255) << mantissa | rng.getrandbits(mantissa)

    signed_infinity = infinity | rng.getrandbits(1) << (width - 1)
    largest = rng.getrandbits(1) << (width - 1) | (0xFF << mantissa) - 1
    value = finite()
    cases = [
        (signed_infinity, signed_infinity ^ sign_bit, nan()),
        (signed_infinity, signed_infinity ^ sign_bit, finite()),
        (finite(), finite(), nan()),
        (nan(), nan(), nan()),
        (finite(), nan(), nan()),
        (nan(), finite(), nan()),
        (CANONICAL_NAN[mantissa], finite(), nan()),
        (signed_infinity, signed_infinity, signed_infinity ^ sign_bit),
        (sign_bit, sign_bit, sign_bit),
        (sign_bit, sign_bit, 0),
        (value, value ^ sign_bit, sign_bit),
        (largest, largest, largest ^ sign_bit),
    ]
    return rng.choice(cases)


def special_operands(rng, bf16):
    """Three 64-bit operand words made of special lanes."""
    mantissa, lanes = (BF16_MANTISSA, 4) if bf16 else (FP32_MANTISSA, 2)
    width = 64 // lanes
    words = [0, 0, 0]
    for lane in range(lanes):
        for index, value in enumerate(special_lane(rng, mantissa)):
            words[index] |= value << (width * lane)
    return words


def latency_commands(rng, words, special=False):
    """Operand loads, sums and transmits at the edges of the timing contract."""
    commands = []
    bank_of_queue = [0, 1, 2]
    entry = rng.getrandbits(2)
    fifo_entry = rng.getrandbits(3)
    bf16 = rng.getrandbits(1)
    if special:
        child0, child1, host = special_operands(rng, bf16)
    else:
        child0, child1, host = words.word(), words.word(), words.word()

    # fresh operands into three banks, then into the queues one command later
    write = idle_command()
    write["rx_word"] = child0
    write["dma_word"] = child1
    write["bank_enable"] = 0x7
    write["bank_write"] = 0x7
    write["bank_write_dma"] = 0x2
    write["bank_address"] = 0x00303030
    commands.append(write)
    write = idle_command()
    write["rx_word"] = host
    write["bank_enable"] = 0x4
    write["bank_write"] = 0x4
    write["bank_address"] = 0x00303030
    commands.append(write)

    load = idle_command()
    load["bank_enable"] = 0x7
    load["bank_address"] = 0x00303030
    load["operand_load"] = 0x7
    load["operand_bank"] = sum(bank << (2 * index) for index, bank in enumerate(bank_of_queue))
    load["operand_write_index"] = entry * 0b010101
    commands.append(load)

    # sums of the same entries in the load's command and the next two
    for offset in range(3):
        command = idle_command()
        command["sum_start"] = 1
        command["sum_bf16"] = bf16
        command["operand_read_index"] = entry * 0b010101
        command["sum_write_index"] = (fifo_entry + offset) & 7
        if offset == 0:
            commands[-1].update({key: command[key] for key in ("sum_start", "sum_bf16", "operand_read_index",
                                                                "sum_write_index")})
        else:
            commands.append(command)

    # transmit the last sum's entry 7, 8 and 9 commands after it
    last_sum = len(commands) - 1
    while len(commands) < last_sum + 10:
        commands.append(idle_command())
    for offset in (7, 8, 9):
        commands[last_sum + offset]["tx_select"] = 3
        commands[last_sum + offset]["sum_read_index"] = (fifo_entry + 2) & 7
    return commands


def slice_vectors(rng, random_cycles, latency_blocks):
    words = WordSource(rng)
    commands = [idle_command() for _ in range(16)]
    commands += sram_commands(rng, words)
    for block in range(2 * latency_blocks):
        commands += latency_commands(rng, words, special=block % 2 == 1)
    commands += [random_command(rng, words) for _ in range(random_cycles)]
    commands += [idle_command() for _ in range(16)]

    model = SliceModel()
    idle = idle_command()
    lines = []
    checked = 0
    for edge, command in enumerate(commands):
        tx_word, hw_word = model.tx_word, model.hw_word
        check = (int(tx_word is not None) << 1) | int(hw_word is not None)
        checked += bin(check).count("1")
        fields_text = " ".join(f"{command[name]:0{(width + 3) // 4}x}" for name, width in COMMAND_FIELDS)
        lines.append(f"{fields_text} {check:x} {tx_word or 0:016x} {hw_word or 0:016x}")
        access = commands[edge - SRAM_EDGE] if edge >= SRAM_EDGE else idle
        output = commands[edge - OUTPUT_EDGE] if edge >= OUTPUT_EDGE else idle
        model.edge(edge, access, output)
    return lines, checked, model.coverage


def main():
    parser = argparse.ArgumentParser(description="Reference vectors for the fp_add_dual and reduction_slice benches")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--adder-cycles", type=int, default=200000)
    parser.add_argument("--slice-cycles", type=int, default=20000)
    parser.add_argument("--latency-blocks", type=int, default=64)
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(arguments.seed)

    lines, issued, fp32_check = adder_vectors(rng, arguments.adder_cycles)
    (arguments.out / "adder_vectors.txt").write_text("\n".join(lines) + "\n")
    print(f"adder: {len(lines)} cycles, {issued} operations, {fp32_check} FP32 sums equal in numpy and exact")

    lines, checked, coverage = slice_vectors(rng, arguments.slice_cycles, arguments.latency_blocks)
    (arguments.out / "slice_vectors.txt").write_text("\n".join(lines) + "\n")
    print(f"slice: {len(lines)} cycles, {checked} output words checked, " +
          ", ".join(f"{name} {count}" for name, count in coverage.items()))
    for name, count in coverage.items():
        if count < 20:
            sys.exit(f"slice vectors reach the {name} case only {count} times")


if __name__ == "__main__":
    main()
