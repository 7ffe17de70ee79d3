#!/usr/bin/env python3
"""Field transfers and expected pair strings for the render unit testbench."""

import argparse
import random
from pathlib import Path

NONE, U8, U16, U32, U64, I8, I16, I32, I64, CHAR, TEXT, PRICE, GROUP = range(13)

UNSIGNED_BYTES = {U8: 1, U16: 2, U32: 4, U64: 8}
SIGNED_BYTES = {I8: 1, I16: 2, I32: 4, I64: 8}
NUMERIC = set(UNSIGNED_BYTES) | set(SIGNED_BYTES) | {PRICE}
STRING = {CHAR, TEXT}
SOH = b"\x01"


class Field:
    def __init__(self, enabled, kind, tag, size, data):
        self.enabled = enabled
        self.kind = kind
        self.tag = tag
        self.size = size
        self.data = data

    def tag_word(self):
        return int.from_bytes(self.tag.encode().ljust(4, b"0"), "little")

    def data_word(self):
        return int.from_bytes(self.data, "little")


def render_value(field):
    """Value bytes, None for a null or empty slot, or 'bad' for a price outside -18..0."""
    if not field.enabled:
        return None
    kind, data = field.kind, field.data
    if kind in UNSIGNED_BYTES:
        width = UNSIGNED_BYTES[kind]
        value = int.from_bytes(data[:width], "little")
        if value == (1 << (8 * width)) - 1:
            return None
        return str(value).encode()
    if kind in SIGNED_BYTES:
        width = SIGNED_BYTES[kind]
        value = int.from_bytes(data[:width], "little", signed=True)
        if value == -(1 << (8 * width - 1)):
            return None
        return str(value).encode()
    if kind == CHAR:
        return None if data[0] == 0 else data[:1]
    if kind == TEXT:
        if data[0] == 0:
            return None
        text = data[:min(field.size, 20)]
        return text.split(b"\x00")[0]
    if kind == PRICE:
        mantissa = int.from_bytes(data[:8], "little", signed=True)
        if mantissa == -(1 << 63):
            return None
        exponent = int.from_bytes(data[8:9], "little", signed=True)
        if not -18 <= exponent <= 0:
            return "bad"
        places = -exponent
        digits = str(abs(mantissa)).rjust(places + 1, "0")
        whole = digits[:len(digits) - places]
        fraction = digits[len(digits) - places:].rstrip("0")
        text = whole + ("." + fraction if fraction else "")
        if mantissa < 0:
            text = "-" + text
        return text.encode()
    return None


def render_field(field):
    value = render_value(field)
    if value is None or value == "bad":
        return b"", value == "bad"
    return field.tag.encode() + b"=" + value + SOH, False


def random_tag(rng, digits=None):
    digits = digits or rng.randint(1, 4)
    return "".join(rng.choice("0123456789") for _ in range(digits))


def noise(rng, count):
    return bytes(rng.randrange(256) for _ in range(count))


def number_field(rng, kind, value, tag=None):
    if kind in UNSIGNED_BYTES:
        width = UNSIGNED_BYTES[kind]
        body = (value % (1 << (8 * width))).to_bytes(width, "little")
    else:
        width = SIGNED_BYTES[kind]
        body = (value % (1 << (8 * width))).to_bytes(width, "little")
    return Field(1, kind, tag or random_tag(rng), rng.randrange(32), body + noise(rng, 20 - width))


def price_field(rng, mantissa, exponent, tag=None):
    body = (mantissa % (1 << 64)).to_bytes(8, "little") + (exponent % 256).to_bytes(1, "little")
    return Field(1, PRICE, tag or random_tag(rng), rng.randrange(32), body + noise(rng, 11))


def text_field(rng, size, text, tag=None):
    body = text[:20] + noise(rng, 20 - len(text[:20]))
    return Field(1, TEXT, tag or random_tag(rng), size, body)


def char_field(rng, byte, tag=None):
    return Field(1, CHAR, tag or random_tag(rng), rng.randrange(32), bytes([byte]) + noise(rng, 19))


def unused_field(rng):
    return Field(0, rng.randrange(16), random_tag(rng), rng.randrange(32), noise(rng, 20))


def log_uniform(rng, bits):
    return rng.getrandbits(rng.randint(1, bits))


def directed_fields(rng):
    fields = []
    for kind, width in UNSIGNED_BYTES.items():
        top = (1 << (8 * width)) - 1
        for value in [0, 1, 9, 10, 99, 100, top - 1, top]:
            fields.append(number_field(rng, kind, value))
        for power in range(20):
            if 10 ** power <= top:
                fields.append(number_field(rng, kind, 10 ** power))
                fields.append(number_field(rng, kind, 10 ** power - 1))
    for kind, width in SIGNED_BYTES.items():
        low = -(1 << (8 * width - 1))
        for value in [low, low + 1, -1, 0, 1, 9, -10, 99, -low - 1]:
            fields.append(number_field(rng, kind, value))
        for power in range(19):
            if 10 ** power < -low:
                fields.append(number_field(rng, kind, -(10 ** power)))
    for exponent in range(-18, 1):
        for mantissa in [0, 1, -1, 5, 10 ** (-exponent), 10 ** (-exponent) * 7,
                         123456789, -123456700, 9223372036854775807, -9223372036854775807,
                         (1 << 63), 10 ** 18, 1000000000000000000 + 1]:
            fields.append(price_field(rng, mantissa, exponent))
        fields.append(price_field(rng, rng.getrandbits(63) * rng.choice([1, -1]), exponent))
    for exponent in [1, 2, 127, -19, -20, -128]:
        fields.append(price_field(rng, rng.getrandbits(40), exponent))
        fields.append(price_field(rng, 1 << 63, exponent))
    for size in range(1, 21):
        for nul in range(21):
            text = bytearray(rng.randrange(1, 256) for _ in range(20))
            if nul < 20:
                text[nul] = 0
            fields.append(text_field(rng, size, bytes(text)))
    for byte in [0, 1, 0x30, 0x7f, 0xff]:
        fields.append(char_field(rng, byte))
    for digits in range(1, 5):
        fields.append(number_field(rng, U32, rng.getrandbits(32), random_tag(rng, digits)))
        fields.append(text_field(rng, 20, noise(rng, 20), random_tag(rng, digits)))
    for kind in [NONE, GROUP, 13, 14, 15]:
        fields.append(Field(1, kind, random_tag(rng), rng.randrange(32), noise(rng, 20)))
    return fields


def random_field(rng):
    pick = rng.random()
    if pick < 0.08:
        return unused_field(rng)
    if pick < 0.30:
        kind = rng.choice(list(UNSIGNED_BYTES))
        width = UNSIGNED_BYTES[kind]
        value = (1 << (8 * width)) - 1 if rng.random() < 0.05 else log_uniform(rng, 8 * width)
        return number_field(rng, kind, value)
    if pick < 0.50:
        kind = rng.choice(list(SIGNED_BYTES))
        width = SIGNED_BYTES[kind]
        value = log_uniform(rng, 8 * width - 1) * rng.choice([1, -1])
        return number_field(rng, kind, value)
    if pick < 0.70:
        exponent = rng.randint(-18, 0) if rng.random() < 0.97 else rng.choice([1, -19, 100])
        mantissa = log_uniform(rng, 63) * rng.choice([1, -1])
        if rng.random() < 0.3:
            mantissa *= 10 ** rng.randint(0, 6)
            mantissa = max(min(mantissa, (1 << 63) - 1), -(1 << 63) + 1)
        return price_field(rng, mantissa, exponent)
    if pick < 0.82:
        return char_field(rng, rng.randrange(256))
    if pick < 0.97:
        size = rng.randint(1, 20)
        text = bytearray(rng.randrange(1, 256) for _ in range(20))
        if rng.random() < 0.4:
            text[rng.randrange(20)] = 0
        return text_field(rng, size, bytes(text))
    return Field(1, rng.choice([NONE, GROUP, 13, 14, 15]), random_tag(rng), rng.randrange(32), noise(rng, 20))


def text_field_or_number(rng):
    pick = rng.random()
    if pick < 0.45:
        return text_field(rng, rng.randint(1, 20), bytes(rng.randrange(1, 256) for _ in range(20)))
    if pick < 0.75:
        return char_field(rng, rng.randrange(1, 256))
    return number_field(rng, U64, log_uniform(rng, 64))


def build_messages(rng, count, text_heavy):
    pool = directed_fields(rng)
    rng.shuffle(pool)

    # texts back to back at the start, so that the text buffer of render fills
    messages = []
    for _ in range(text_heavy):
        transfers = [[text_field_or_number(rng) for _ in range(2)] for _ in range(rng.randint(3, 8))]
        messages.append((transfers, False))
    while pool or len(messages) < count:
        transfers = []
        for _ in range(rng.randint(1, 8)):
            slots = []
            for _ in range(2):
                if pool and rng.random() < 0.5:
                    slots.append(pool.pop())
                else:
                    slots.append(random_field(rng))
            transfers.append(slots)
        messages.append((transfers, rng.random() < 0.1))
    return messages


def expected_pairs(messages):
    lines, records = [], []
    for number, (transfers, front_drop) in enumerate(messages):
        session = number % 32
        bad_seen = False
        for index, slots in enumerate(transfers):
            first = index == 0
            last = index == len(transfers) - 1
            strings = []
            for field in slots:
                text, bad = render_field(field)
                strings.append(text)
                bad_seen = bad_seen or bad
            pair = strings[0] + strings[1]
            drop = last and (front_drop or bad_seen)
            records.append((first, last, drop and front_drop, session, slots))
            if pair or first or last:
                lines.append("%d %d %d %02x %02x %0128x" % (
                    first, last, drop, session if first else 0, len(pair),
                    int.from_bytes(pair, "little")))
    return records, lines


def transfer_lines(records):
    lines = []
    for first, last, drop, session, slots in records:
        fields = [first, last, drop, session, slots[0].enabled | (slots[1].enabled << 1)]
        words = ["%d %d %d %02x %x" % tuple(fields)]
        for field in slots:
            words.append("%x %x %02x %08x %040x" % (
                field.kind, len(field.tag) - 1, field.size, field.tag_word(), field.data_word()))
        lines.append(" ".join(words))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--messages", type=int, default=500)
    parser.add_argument("--text-heavy", type=int, default=0)
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parents[2] / "cases" / "render")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    messages = build_messages(rng, args.messages, args.text_heavy)
    records, pairs = expected_pairs(messages)
    header = "# tests/unit/render/gen_vectors.py --seed %d --messages %d" % (args.seed, args.messages)
    if args.text_heavy:
        header += " --text-heavy %d" % args.text_heavy
    header += "\n"
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "transfers.txt").write_text(header + "\n".join(transfer_lines(records)) + "\n")
    (args.out / "pairs.txt").write_text(header + "\n".join(pairs) + "\n")
    print("%d transfers, %d pairs" % (len(records), len(pairs)))


if __name__ == "__main__":
    main()
