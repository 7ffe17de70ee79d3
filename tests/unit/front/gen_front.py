#!/usr/bin/env python3
"""Vectors for the lane front testbench: descriptor image, bus messages and the expected field stream."""

import argparse
import random
from pathlib import Path

NONE, U8, U16, U32, U64, I8, I16, I32, I64, CHAR, TEXT, PRICE, GROUP = range(13)
WIDTH = {U8: 1, U16: 2, U32: 4, U64: 8, I8: 1, I16: 2, I32: 4, I64: 8, CHAR: 1, PRICE: 9}
DATA_TYPES = [U8, U16, U32, U64, I8, I16, I32, I64, CHAR, TEXT, PRICE]
DESC_FIRST = 16
DESC_END = 192
SESSION_FIRST = 192
TEMPLATES = 32
MAX_LENGTH = 128

ROOT = Path(__file__).resolve().parents[3]
CASES = ROOT / "tests" / "cases" / "front"


def width(code, size):
    if code == TEXT:
        return min(size, 20)
    return WIDTH.get(code, 0)


def descriptor(offset, code, size=0, tag=0, group_end=False, last=False):
    digits = str(tag).encode() if tag else b"9"
    value = offset & 0x7F
    value |= code << 8
    value |= (size & 0x1F) << 12
    value |= int(group_end) << 17
    value |= int(last) << 18
    value |= (len(digits) - 1) << 19
    for i, digit in enumerate(digits):
        value |= digit << (24 + 8 * i)
    return value


def decode(value):
    taglen = (value >> 19) & 3
    return {
        "offset": value & 0x7F,
        "type": (value >> 8) & 0xF,
        "size": (value >> 12) & 0x1F,
        "group_end": bool((value >> 17) & 1),
        "last": bool((value >> 18) & 1),
        "taglen": taglen,
        "tag": (value >> 24) & 0xFFFFFFFF,
    }


# golden flattener

class Dropped(Exception):
    pass


def field(tag, taglen, code, size, raw):
    return {"tag": tag, "taglen": taglen, "type": code, "size": size, "data": bytes(raw)}


def ascii_tag(text):
    return int.from_bytes(text.encode(), "little"), len(text) - 1


def flatten(words, message, session, seq):
    """Fields the front sends for one message, or None when it is discarded."""
    length = len(message)
    try:
        if length < 8:
            raise Dropped
        block_length = int.from_bytes(message[0:2], "little")
        template_id = int.from_bytes(message[2:4], "little")
        if template_id >= TEMPLATES:
            raise Dropped
        entry = (words[template_id // 2] >> (64 * (template_id % 2))) & ((1 << 64) - 1)
        if not (entry >> 8) & 1:
            raise Dropped
        start = entry & 0xFF
        first_char = (entry >> 16) & 0xFF
        second_char = (entry >> 24) & 0xFF

        out = []
        sender = words[SESSION_FIRST + 2 * session].to_bytes(16, "little")
        target = words[SESSION_FIRST + 2 * session + 1].to_bytes(16, "little")
        out.append(field(*ascii_tag("35"), TEXT, 1 if second_char == 0 else 2,
                         bytes([first_char, second_char])[:1 if second_char == 0 else 2]))
        out.append(field(*ascii_tag("49"), TEXT, 16, sender))
        out.append(field(*ascii_tag("56"), TEXT, 16, target))
        out.append(field(*ascii_tag("34"), U32, 0, seq.to_bytes(4, "little")))

        def take(d, base):
            n = width(d["type"], d["size"])
            if n == 0:
                return
            begin = base + d["offset"]
            if begin + n > length:
                raise Dropped
            out.append(field(d["tag"], d["taglen"], d["type"], d["size"], message[begin:begin + n]))

        word = start
        while True:
            slots = [decode((words[word] >> (64 * i)) & ((1 << 64) - 1)) for i in (0, 1)]
            if slots[0]["type"] == GROUP:
                header = 8 + block_length
                if header + 3 > length:
                    raise Dropped
                entry_length = int.from_bytes(message[header:header + 2], "little")
                count = message[header + 2]
                if count == 0:
                    return out
                if entry_length == 0:
                    raise Dropped
                out.append(field(slots[0]["tag"], slots[0]["taglen"], U16, slots[0]["size"],
                                 bytes([count, 0])))
                for index in range(count):
                    base = header + 3 + index * entry_length
                    entry_word = word + 1
                    done = False
                    while not done:
                        for i in (0, 1):
                            d = decode((words[entry_word] >> (64 * i)) & ((1 << 64) - 1))
                            take(d, base)
                            if d["group_end"] or d["last"]:
                                done = True
                                break
                        entry_word += 1
                return out
            for i in (0, 1):
                take(slots[i], 8)
                if slots[i]["last"]:
                    return out
            word += 1
    except Dropped:
        return None


# templates

class Store:
    def __init__(self, rng):
        self.rng = rng
        self.words = [0] * 256
        self.next_word = DESC_FIRST
        self.templates = {}
        self.overlap = set()
        for s in range(32):
            for half in (0, 1):
                text = bytes(rng.randrange(0x21, 0x7F) for _ in range(16))
                cut = rng.choice([16, 16, 16, rng.randrange(0, 16)])
                text = text[:cut] + bytes(16 - cut)
                self.words[SESSION_FIRST + 2 * s + half] = int.from_bytes(text, "little")

    def put_directory(self, template_id, start, valid, msg_type):
        entry = start | (int(valid) << 8) | (msg_type[0] << 16) | (msg_type[1] << 24)
        shift = 64 * (template_id % 2)
        self.words[template_id // 2] &= ~(((1 << 64) - 1) << shift)
        self.words[template_id // 2] |= entry << shift

    def pack(self, descriptors):
        """Two descriptors a word, at most one TEXT a word, random NONE padding."""
        words = []
        pending = list(descriptors)
        while pending:
            first = pending.pop(0)
            if self.rng.random() < 0.1 and first["type"] != TEXT:
                words.append([first, None])
                continue
            if pending and not (first["type"] == TEXT and pending[0]["type"] == TEXT):
                words.append([first, pending.pop(0)])
            else:
                words.append([first, None])
        return words

    def add(self, template_id, root, group=None, msg_type=b"D\x00"):
        """root: list of (offset, type, size, tag); group: (tag, fields, entry extent) or None."""
        rng = self.rng
        made = [dict(offset=o, type=t, size=s, tag=g, group_end=False, last=False) for o, t, s, g in root]
        words = self.pack(made)
        if group is None:
            if not words:
                words = [[dict(offset=0, type=NONE, size=0, tag=1, group_end=False, last=False), None]]
            closing = words[-1][1] if words[-1][1] is not None else words[-1][0]
            closing["last"] = True
        else:
            gtag, gfields, _ = group
            words.append([dict(offset=0, type=GROUP, size=0, tag=gtag, group_end=False, last=False), None])
            entry = self.pack([dict(offset=o, type=t, size=s, tag=g, group_end=False, last=False)
                               for o, t, s, g in gfields])
            if not entry:
                entry = [[dict(offset=0, type=NONE, size=0, tag=1, group_end=False, last=False), None]]
            closing = entry[-1][1] if entry[-1][1] is not None else entry[-1][0]
            closing["group_end"] = True
            closing["last"] = True
            words.extend(entry)
        if self.next_word + len(words) > DESC_END:
            return False
        start = self.next_word
        for pair in words:
            value = 0
            for i, d in enumerate(pair):
                if d is None:
                    if pair[0]["last"] and rng.random() < 0.5:
                        # ignored slot after a last descriptor
                        value |= descriptor(rng.randrange(128), rng.choice(DATA_TYPES), 20,
                                            rng.randrange(1, 9999)) << 64
                    elif pair[0]["type"] != GROUP and rng.random() < 0.2:
                        value |= descriptor(rng.randrange(128), rng.choice([13, 14, 15]), 0, 77) << 64
                    continue
                value |= descriptor(d["offset"], d["type"], d["size"], d["tag"],
                                    d["group_end"], d["last"]) << (64 * i)
            self.words[self.next_word] = value
            self.next_word += 1
        self.put_directory(template_id, start, True, msg_type)
        self.templates[template_id] = (root, group)
        return True


def random_fields(rng, count, start, packed):
    fields = []
    offset = start
    for _ in range(count):
        code = rng.choice(DATA_TYPES + [NONE])
        size = rng.randrange(1, 21) if code == TEXT else 0
        if code == TEXT and rng.random() < 0.3:
            size = 20
        fields.append((offset, code, size, rng.randrange(1, 10000)))
        offset += max(width(code, size), 1) + (0 if packed else rng.randrange(0, 6))
    return fields, offset


def extent(fields):
    return max([o + max(width(t, s), 1) for o, t, s, _ in fields] + [0])


def build_templates(store, rng):
    every = [(0, U8, 0, 11), (1, U16, 0, 22), (3, U32, 0, 333), (7, U64, 0, 4444), (15, I8, 0, 5),
             (16, I16, 0, 66), (18, I32, 0, 777), (22, I64, 0, 8888), (30, CHAR, 0, 9),
             (31, TEXT, 20, 1010), (51, PRICE, 0, 1111), (60, TEXT, 1, 12), (61, NONE, 0, 13)]
    store.add(0, every, msg_type=b"D\x00")
    orders = [(8 * i, U64, 0, 100 + i) for i in range(7)]
    store.add(1, orders, msg_type=b"D\x00")
    texts = [(0, U32, 0, 21), (4, TEXT, 20, 22), (24, TEXT, 11, 23), (35, U8, 0, 24),
             (36, TEXT, 15, 25), (51, NONE, 0, 26), (52, TEXT, 10, 27), (62, I16, 0, 28)]
    store.add(2, texts, msg_type=b"8\x00")
    group_root = [(0, U32, 0, 41), (4, CHAR, 0, 42)]
    store.add(3, group_root, (453, [(0, U64, 0, 44), (8, PRICE, 0, 45), (17, CHAR, 0, 46)], 18),
              msg_type=b"AB")
    store.add(4, [(0, U16, 0, 51)], (78, [(0, U8, 0, 79)], 1), msg_type=b"F\x00")
    store.add(5, [(0, TEXT, 20, 61)], (555, [(0, TEXT, 20, 62), (20, U32, 0, 63), (24, TEXT, 12, 64)], 36),
              msg_type=b"G\x00")
    store.add(6, [(0, I64, 0, 71), (8, I64, 0, 72), (16, I64, 0, 73), (24, PRICE, 0, 74),
                  (33, TEXT, 20, 75), (53, U64, 0, 76), (61, PRICE, 0, 77), (70, TEXT, 20, 78),
                  (90, U64, 0, 79), (98, TEXT, 18, 80), (116, I32, 0, 81)], msg_type=b"W\x00")
    store.add(7, [], (600, [(0, U16, 0, 601), (2, I16, 0, 602)], 4), msg_type=b"\x00\x00")
    # wide entries that the messages overlap, so the window has to go back
    store.add(8, [(0, U8, 0, 81)], (800, [(0, U64, 0, 801), (30, TEXT, 20, 802), (62, U32, 0, 803)], 66),
              msg_type=b"OV")
    store.overlap.add(8)
    tid = 9
    while tid < 30:
        count = rng.randrange(0, 12)
        root, end = random_fields(rng, count, 0, rng.random() < 0.5)
        if 8 + end > MAX_LENGTH:
            continue
        group = None
        if rng.random() < 0.4:
            gfields, gend = random_fields(rng, rng.randrange(1, 5), 0, rng.random() < 0.5)
            group = (rng.randrange(100, 999), gfields, gend)
        msg_type = bytes([rng.randrange(0x41, 0x5B), rng.choice([0, rng.randrange(0x41, 0x5B)])])
        if not store.add(tid, root, group, msg_type):
            break
        tid += 1
    # invalid entries stay at 0 except one with a start word and a cleared valid bit
    store.put_directory(31, DESC_FIRST, False, b"Z\x00")


def message_for(rng, store, template_id, mode="good"):
    root, group = store.templates[template_id]
    root_extent = extent(root)
    block_length = root_extent
    if mode != "exact" and rng.random() < 0.3:
        block_length += rng.randrange(0, 4)
    body = bytearray(rng.randrange(256) for _ in range(block_length))
    if group is not None:
        _, gfields, gext = group
        gext = max(gext, extent(gfields), 1)
        room = MAX_LENGTH - 8 - block_length - 3
        choice = rng.random()
        if choice < 0.15:
            count = 0
        elif choice < 0.35:
            count = 1
        else:
            count = rng.randrange(1, max(2, room // gext + 1))
        entry_length = gext
        if template_id in store.overlap:
            entry_length = rng.randrange(1, 9)
            count = rng.randrange(1, 8)
        elif rng.random() < 0.2:
            # entries that overlap or leave gaps
            entry_length = max(1, gext + rng.randrange(-gext + 1, 4))
        if mode == "group_length":
            entry_length = 0
            count = max(count, 1)
        total = 8 + block_length + 3 + (count - 1) * entry_length + gext if count else 8 + block_length + 3
        while count and total > MAX_LENGTH:
            count -= 1
            total = 8 + block_length + 3 + (count - 1) * entry_length + gext if count else 8 + block_length + 3
        if mode == "group_length":
            count = max(count, 1)
            total = 8 + block_length + 3 + 8
        body += entry_length.to_bytes(2, "little") + bytes([count])
        body += bytearray(rng.randrange(256) for _ in range(total - 8 - block_length - 3))
    header = block_length.to_bytes(2, "little") + template_id.to_bytes(2, "little") + b"\x01\x00\x05\x00"
    message = bytes(header + body)
    if len(message) < 8:
        message += bytes(8 - len(message))
    if len(message) > MAX_LENGTH:
        message = message[:MAX_LENGTH]
    if mode == "bounds" and len(message) > 9:
        message = message[:rng.randrange(8, len(message))]
    elif mode == "pad":
        message += bytes(rng.randrange(256) for _ in range(rng.randrange(0, MAX_LENGTH - len(message) + 1)))
    return message


def build_case(name, seed, count, gap_mode, templates_only=None):
    rng = random.Random(seed)
    store = Store(rng)
    build_templates(store, rng)
    valid = sorted(store.templates)
    records = []
    for _ in range(count):
        session = rng.randrange(32)
        seq = rng.randrange(1 << 32)
        if templates_only is not None:
            message = message_for(rng, store, rng.choice(templates_only), "exact")
        else:
            pick = rng.random()
            if pick < 0.04:
                message = bytes(rng.randrange(256) for _ in range(rng.randrange(1, 8)))
            elif pick < 0.07:
                bad_id = rng.choice([31, 30, rng.randrange(32, 65536)])
                message = bytes([rng.randrange(64), 0]) + bad_id.to_bytes(2, "little")
                message += bytes(rng.randrange(256) for _ in range(rng.randrange(4, 60)))
            elif pick < 0.17:
                message = message_for(rng, store, rng.choice(valid), "bounds")
            elif pick < 0.20:
                gid = rng.choice([t for t in valid if store.templates[t][1] is not None])
                message = message_for(rng, store, gid, "group_length")
            elif pick < 0.35:
                message = message_for(rng, store, rng.choice(valid), "pad")
            else:
                message = message_for(rng, store, rng.choice(valid), "good")
        fields = flatten(store.words, message, session, seq)
        if gap_mode == "tight":
            gap = 0
        elif gap_mode == "spaced":
            gap = 60
        else:
            gap = rng.choice([0, 0, 0, 1, 2, 5, rng.randrange(0, 40)])
        records.append((message, session, seq, gap, fields))

    folder = CASES / name
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "desc.hex", "w") as f:
        for w in store.words:
            f.write(f"{w:032x}\n")
    with open(folder / "msgs.hex", "w") as f:
        for message, session, seq, gap, _ in records:
            head = len(message) | (session << 8) | (seq << 16) | (gap << 48)
            f.write(f"{head:064x}\n")
            padded = message + bytes(128 - len(message))
            for beat in range(4):
                f.write(f"{int.from_bytes(padded[32 * beat:32 * beat + 32], 'little'):064x}\n")
        f.write(f"{0:064x}\n")
    dropped = 0
    with open(folder / "expect.hex", "w") as f:
        for _, session, _, _, fields in records:
            if fields is None:
                dropped += 1
                f.write(f"{1 | (session << 8):064x}\n")
                continue
            f.write(f"{(session << 8) | (len(fields) << 16):064x}\n")
            for item in fields:
                value = int.from_bytes(item["data"], "little")
                value |= item["tag"] << 160
                value |= item["type"] << 192
                value |= (item["size"] & 0x1F) << 196
                value |= item["taglen"] << 201
                f.write(f"{value:064x}\n")
        f.write("f" * 64 + "\n")
    fields_total = sum(len(r[4]) for r in records if r[4] is not None)
    print(f"{name}: {count} messages, {dropped} discarded, {fields_total} fields")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.parse_args()
    build_case("mixed", 1, 1000, "random")
    build_case("tight", 2, 600, "tight")
    build_case("orders", 3, 40, "spaced", templates_only=[1])


if __name__ == "__main__":
    main()
