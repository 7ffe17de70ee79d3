#!/usr/bin/env python3
"""Pair streams and expected FIX messages for the lane back-end testbench."""

import argparse
import pathlib
import random

BODY_MAX = 1900
SOH = 0x01
PAIR_MAX = 64
BEAT_BYTES = 32


def fix_message(body):
    """FIX form of a body as assemble builds it, or None when it is discarded."""
    if len(body) > BODY_MAX:
        return None
    header = b"8=FIX.4.4\x019=%d\x01" % len(body)
    check = sum(header) + sum(body)
    return header + bytes(body) + b"10=%03d\x01" % (check % 256)


class Message:
    def __init__(self, session, pairs, drop=False):
        self.session = session
        self.pairs = pairs
        self.drop = drop

    def body(self):
        return b"".join(self.pairs)

    def fix(self):
        if self.drop:
            return None
        return fix_message(self.body())


def random_pairs(rng, body_length, empty_share=0.05):
    pairs = []
    left = body_length
    while left > 0:
        if rng.random() < empty_share:
            pairs.append(b"")
            continue
        size = min(left, rng.randint(1, PAIR_MAX))
        pairs.append(bytes(rng.getrandbits(8) for _ in range(size)))
        left -= size
    if not pairs or rng.random() < 0.2:
        pairs.append(b"")
    return pairs


def exact_pairs(rng, sizes):
    return [bytes(rng.getrandbits(8) for _ in range(size)) for size in sizes]


def mixed_case(rng, count):
    messages = []
    for _ in range(count):
        roll = rng.random()
        if roll < 0.55:
            length = rng.randint(0, 240)
        elif roll < 0.85:
            length = rng.randint(240, 700)
        else:
            length = rng.randint(700, BODY_MAX)
        session = rng.randrange(32)
        pairs = random_pairs(rng, length)
        drop = rng.random() < 0.1
        messages.append(Message(session, pairs, drop))
    return messages


def offsets_case(rng):
    """Every pair length 0..64 at every byte position 0..31 of a word."""
    messages = []
    pairs = []
    for size in range(PAIR_MAX + 1):
        for position in range(BEAT_BYTES):
            if sum(len(p) for p in pairs) > BODY_MAX - 2 * PAIR_MAX:
                messages.append(Message(rng.randrange(32), pairs))
                pairs = []
            lead = (position - sum(len(p) for p in pairs)) % BEAT_BYTES
            if lead:
                pairs.extend(exact_pairs(rng, [lead]))
            pairs.extend(exact_pairs(rng, [size]))
    messages.append(Message(rng.randrange(32), pairs))
    return messages


def drops_case(rng):
    """Discards by pair_drop at the first, a middle and the last pair, and BODY_MAX."""
    messages = []
    for round_index in range(12):
        pairs = random_pairs(rng, rng.randint(20, 400))
        where = round_index % 3
        if where == 0:
            drop_pairs = [pairs[0]]
        elif where == 1:
            drop_pairs = pairs[: max(1, len(pairs) // 2)]
        else:
            drop_pairs = pairs
        messages.append(Message(rng.randrange(32), drop_pairs, drop=True))
        messages.append(Message(rng.randrange(32), random_pairs(rng, rng.randint(0, 300))))
    for length in (BODY_MAX + 1, BODY_MAX + 2, BODY_MAX + 64, 2100, 4000):
        messages.append(Message(rng.randrange(32), random_pairs(rng, length)))
        messages.append(Message(rng.randrange(32), random_pairs(rng, rng.randint(0, 100))))
    messages.append(Message(1, exact_pairs(rng, [64] * 29 + [44, 0])))
    messages.append(Message(2, exact_pairs(rng, [64] * 29 + [45])))
    return messages


def largest_case(rng):
    """Bodies of 1,850 to 1,900 bytes between short ones, so the ring wraps."""
    messages = []
    for length in (BODY_MAX, BODY_MAX - 1, 1899, 1870, BODY_MAX, 1850, 1900, 1881):
        messages.append(Message(rng.randrange(32), random_pairs(rng, length)))
        messages.append(Message(rng.randrange(32), random_pairs(rng, rng.randint(0, 60))))
        messages.append(Message(rng.randrange(32), exact_pairs(rng, [64] * 29 + [44])))
    for digits in (0, 9, 10, 99, 100, 999, 1000):
        messages.append(Message(rng.randrange(32), random_pairs(rng, digits)))
    return messages


def pair_line(pair, first, last, drop, session, rng):
    data = bytearray(rng.getrandbits(8) for _ in range(PAIR_MAX))
    data[: len(pair)] = pair
    value = int.from_bytes(bytes(data), "little")
    value |= len(pair) << 512
    value |= session << 519
    value |= int(drop) << 524
    value |= int(last) << 525
    value |= int(first) << 526
    value |= 1 << 527
    return "%0132x" % value


def write_case(folder, messages, rng):
    folder.mkdir(parents=True, exist_ok=True)
    pair_lines = []
    expect_lines = []
    dropped = 0
    for message in messages:
        count = len(message.pairs)
        for index, pair in enumerate(message.pairs):
            last = index == count - 1
            pair_lines.append(pair_line(pair, index == 0, last, message.drop and last,
                                        message.session, rng))
        fix = message.fix()
        if fix is None:
            dropped += 1
            expect_lines.append("%064x" % (message.session << 16))
            continue
        expect_lines.append("%064x" % ((message.session << 16) | len(fix)))
        for start in range(0, len(fix), BEAT_BYTES):
            beat = fix[start:start + BEAT_BYTES]
            expect_lines.append("%064x" % int.from_bytes(beat, "little"))
    pair_lines.append("0" * 132)
    expect_lines.append("f" * 64)
    (folder / "pairs.hex").write_text("\n".join(pair_lines) + "\n")
    (folder / "expect.hex").write_text("\n".join(expect_lines) + "\n")
    (folder / "info.hex").write_text("%x\n%x\n%x\n" % (len(messages), dropped, len(pair_lines) - 1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases/lane", help="case folder")
    parser.add_argument("--seed", type=int, default=2024)
    args = parser.parse_args()

    root = pathlib.Path(args.out)
    rng = random.Random(args.seed)
    write_case(root / "mixed", mixed_case(rng, 400), rng)
    write_case(root / "offsets", offsets_case(rng), rng)
    write_case(root / "drops", drops_case(rng), rng)
    write_case(root / "largest", largest_case(rng), rng)


if __name__ == "__main__":
    main()
