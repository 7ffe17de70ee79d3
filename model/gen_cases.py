#!/usr/bin/env python3
import argparse
import random
import shutil
import sys
from collections import Counter
from pathlib import Path

import otx_model as model
import templates as tpl
from otx_model import (
    U8, U16, U32, U64, I8, I16, I32, I64, CHAR, TEXT, PRICE,
    UNSIGNED, SIGNED, KEPT, SHORT, BAD_TEMPLATE, BOUNDS, GROUP_LENGTH, EXPONENT, BODY_TOO_LONG,
)

IMAGE = model.descriptor_image(tpl.ALL_TEMPLATES, tpl.SESSIONS)
BEAT = 32
PRICE_NULL = -(1 << 63)


class Case:
    def __init__(self, name, seed, image=IMAGE):
        self.name = name
        self.image = image
        self.rng = random.Random(seed)
        self.records = []
        self.sequence = {}

    def next_seq(self, session):
        if session not in self.sequence:
            self.sequence[session] = self.rng.randrange(1, 200000)
        self.sequence[session] += 1
        return self.sequence[session]

    def add(self, message, session, seq=None, reason=None):
        if seq is None:
            seq = self.next_seq(session)
        if not 1 <= len(message) <= 128:
            raise ValueError(f"{self.name}: message of {len(message)} bytes")
        fix, got = model.translate(self.image, message, session, seq)
        if reason is not None and got != reason:
            raise AssertionError(f"{self.name}: expected reason {reason}, model gives {got}")
        self.records.append((bytes(message), session, seq, fix, got))
        return fix

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "desc.hex").write_text("".join(f"{word:032x}\n" for word in self.image))

        lines = []
        for message, session, seq, _, _ in self.records:
            lines.append(f"{len(message) | session << 8 | seq << 16:064x}")
            for beat in range(4):
                lines.append(f"{int.from_bytes(message[beat * BEAT:(beat + 1) * BEAT], 'little'):064x}")
        lines += ["0" * 64] * 5
        (folder / "msgs.hex").write_text("\n".join(lines) + "\n")

        lines = []
        for _, session, _, fix, reason in self.records:
            length = len(fix) if fix else 0
            lines.append(f"{length | session << 16 | reason << 24:064x}")
            for beat in range(0, length, BEAT):
                lines.append(f"{int.from_bytes(fix[beat:beat + BEAT], 'little'):064x}")
        lines.append("f" * 64)
        (folder / "expect.hex").write_text("\n".join(lines) + "\n")

        discarded = sum(1 for record in self.records if record[3] is None)
        total = sum(len(record[3]) for record in self.records if record[3])
        (folder / "info.hex").write_text(f"{len(self.records):08x}\n{discarded:08x}\n{total:08x}\n")

    def summary(self):
        reasons = Counter(record[4] for record in self.records)
        lengths = [len(record[3]) for record in self.records if record[3]]
        return (f"{self.name:10s} {len(self.records):4d} messages, {sum(reasons.values()) - reasons[KEPT]:3d} discarded "
                f"{dict(sorted((model.REASON_NAMES[r], n) for r, n in reasons.items() if r))}, "
                f"FIX {min(lengths, default=0)} to {max(lengths, default=0)} bytes, {sum(lengths)} in all")


# realistic values

SYMBOLS = ["ESZ5", "NQZ5", "CLF6", "GCG6", "ZNH6", "6EZ5", "YMZ5", "RTYZ5", "ZBH6", "HOF6"]
TRADERS = ["TRDR01", "DESK7A", "ALGO22", "MM0042", "CLR009", "EXEC5B"]


def clordid(rng, width=16):
    return f"OTX{rng.randrange(10 ** (width - 6)):0{width - 6}d}"[:width]


def limit_price(rng):
    ticks = rng.randrange(300000, 700000)
    exponent = rng.choice([-2, -4, -9])
    return ticks * 10 ** (-exponent - 2), exponent


def transact_time(rng):
    return 1_734_000_000_000_000_000 + rng.randrange(10 ** 15)


def new_order(rng):
    return model.encode_message(tpl.NEW_ORDER_SINGLE, {
        11: clordid(rng, rng.choice([12, 14, 16])),
        55: rng.choice(SYMBOLS),
        44: limit_price(rng),
        54: rng.choice("12"),
        40: rng.choice("124"),
        59: rng.choice("0134"),
        38: rng.randrange(1, 500),
        60: transact_time(rng),
        1: f"ACC{rng.randrange(100000):05d}",
    })


def cancel(rng):
    return model.encode_message(tpl.ORDER_CANCEL_REQUEST, {
        11: clordid(rng),
        41: clordid(rng),
        37: rng.randrange(10 ** 9, 10 ** 12),
        60: transact_time(rng),
        55: rng.choice(SYMBOLS),
        54: rng.choice("12"),
    })


def replace(rng):
    return model.encode_message(tpl.ORDER_CANCEL_REPLACE, {
        11: clordid(rng),
        41: clordid(rng),
        44: limit_price(rng),
        54: rng.choice("12"),
        40: rng.choice("24"),
        38: rng.randrange(1, 500),
        60: transact_time(rng),
    })


def party(rng):
    return {448: rng.choice(TRADERS), 447: "D", 452: rng.choice([1, 3, 11, 12, 24, 36])}


def parties_order(rng, count):
    return model.encode_message(tpl.NEW_ORDER_PARTIES, {
        11: clordid(rng, 12),
        44: limit_price(rng),
        38: rng.randrange(1, 500),
        55: rng.choice(SYMBOLS),
        54: rng.choice("12"),
        40: rng.choice("12"),
        59: rng.choice("03"),
        528: rng.choice("AP"),
    }, [party(rng) for _ in range(count)])


def quote_entry(rng, index):
    bid = rng.randrange(300000, 700000)
    return {
        299: index + 1,
        132: (bid * 10 ** 7, -9),
        133: ((bid + rng.randrange(1, 8)) * 10 ** 7, -9),
        134: rng.randrange(1, 1000),
        135: rng.randrange(1, 1000),
    }


def mass_quote(rng, count):
    return model.encode_message(tpl.MASS_QUOTE, {
        117: f"Q{rng.randrange(10 ** 9):09d}",
        537: rng.choice([0, 1]),
        60: transact_time(rng),
        1: f"MM{rng.randrange(10 ** 6):06d}",
    }, [quote_entry(rng, i) for i in range(count)])


def trade_capture(rng):
    return model.encode_message(tpl.TRADE_CAPTURE, {
        571: rng.randrange(10 ** 19, (1 << 64) - 1),
        880: rng.randrange(10 ** 19, (1 << 64) - 1),
        17: rng.randrange(10 ** 19, (1 << 64) - 1),
        37: rng.randrange(10 ** 19, (1 << 64) - 1),
        32: rng.randrange(10 ** 19, (1 << 64) - 1),
        1056: -rng.randrange(10 ** 18, 1 << 63),
        60: rng.randrange(10 ** 19, (1 << 64) - 1),
    })


def short_order(rng):
    return rng.choice([new_order, cancel, replace])(rng)


# random values of every type

def random_text(rng, size, length):
    if rng.random() < 0.8:
        text = bytes(rng.randrange(0x21, 0x7F) for _ in range(length))
    else:
        text = bytes(rng.randrange(1, 256) for _ in range(length))
    if length < size:
        text += b"\x00" + bytes(rng.randrange(256) for _ in range(size - length - 1))
    return text


def random_integer(rng, type_code):
    width = model.FIXED_BYTES[type_code]
    if type_code in UNSIGNED:
        top = (1 << (8 * width)) - 2
        low = 0
    else:
        top = (1 << (8 * width - 1)) - 1
        low = -top
    pick = rng.random()
    if pick < 0.1:
        return rng.choice([low, top, 0, 1, -1 if low else 1])
    digits = rng.randint(1, len(str(top)))
    value = rng.randrange(10 ** (digits - 1), 10 ** digits) if digits > 1 else rng.randrange(10)
    value = min(value, top)
    if low and rng.random() < 0.5:
        value = -value
    return value


class Sweep:
    """Round robin over the values that mixed must contain, so that coverage does not rest on luck."""

    def __init__(self, rng):
        self.rng = rng
        self.exponents = [(e, s) for e in range(-18, 1) for s in (1, -1)]
        self.rng.shuffle(self.exponents)
        self.price_index = 0

    def price(self):
        exponent, sign = self.exponents[self.price_index % len(self.exponents)]
        self.price_index += 1
        pick = self.rng.random()
        if pick < 0.08:
            magnitude = (1 << 63) - 1
        elif pick < 0.16:
            magnitude = 0
        else:
            magnitude = self.rng.randrange(1, 10 ** self.rng.randint(1, 18))
            magnitude *= 10 ** self.rng.randint(0, 3)
            magnitude = min(magnitude, (1 << 63) - 1)
        if magnitude == 0 and sign < 0:
            magnitude = self.rng.randrange(1, 1000)
        return sign * magnitude, exponent


def random_values(rng, sweep, fields):
    values = {}
    for f in fields:
        if not f.width:
            continue
        if f.type == PRICE:
            if rng.random() < 0.1:
                values[f.tag] = (PRICE_NULL, rng.randrange(-128, 128))
            else:
                values[f.tag] = sweep.price()
            continue
        if rng.random() < 0.12:
            values[f.tag] = None
        elif f.type in UNSIGNED or f.type in SIGNED:
            values[f.tag] = random_integer(rng, f.type)
        elif f.type == CHAR:
            values[f.tag] = bytes([rng.randrange(0x21, 0x7F) if rng.random() < 0.85 else rng.randrange(1, 256)])
        elif f.type == TEXT:
            length = f.size if rng.random() < 0.3 else rng.randint(1, f.size)
            values[f.tag] = random_text(rng, f.size, length)
    return values


def garbage(rng):
    return bytes([rng.randrange(256)])


def random_message(rng, sweep, template, length=None):
    """A message of the template, padded to length when given; None when it cannot be that long."""
    values = random_values(rng, sweep, template.fields)
    fill = garbage(rng)
    if template.group is None:
        block = template.block_length
        if length is not None:
            if length - 8 < block:
                return None
            block = length - 8
        return model.encode_message(template, values, block_length=block, fill=fill)

    room = 128 - 8 - template.block_length - 3
    if length is not None:
        room = length - 8 - template.block_length - 3
        if room < 0:
            return None
    most = min(room // template.group.entry_length, 255)
    count = rng.choice([0, most, rng.randint(0, most), rng.randint(0, most)])
    entries = [random_values(rng, sweep, template.group.fields) for _ in range(count)]
    message = model.encode_message(template, values, entries, fill=fill)
    if length is not None:
        message += bytes(rng.randrange(256) for _ in range(length - len(message)))
    return message


# the wide template, for bodies near and past the limit

def header_body(session, seq, msg_type="UW"):
    sender, target = (model.text_value(t) for t in model.session_text(IMAGE, session))
    parts = [(b"35", msg_type.encode()), (b"49", sender), (b"56", target), (b"34", str(seq).encode())]
    return sum(len(tag) + len(value) + 2 for tag, value in parts if value)


def tuning_table():
    table = {}
    text = [0] + list(range(7, 27))
    wide = [0] + list(range(7, 27))
    narrow = [0] + list(range(7, 17))
    for a in text:
        for b in wide:
            for c in wide:
                for d in narrow:
                    table.setdefault(a + b + c + d, (a, b, c, d))
    return table


TUNING = tuning_table()


def digits_value(rng, digits, top):
    if digits == 1:
        return rng.randrange(10)
    return min(rng.randrange(10 ** (digits - 1), 10 ** digits), top)


def wide_message(rng, session, seq, body):
    """Wide message of exactly body bytes of FIX body, or None when out of reach."""
    rest = body - header_body(session, seq)
    for live in range(tpl.WIDE_OVERLAP, -1, -1):
        remainder = rest - 26 * live
        if remainder in TUNING:
            break
    else:
        return None
    text, first, second, third = TUNING[remainder]

    # bytes 0x8b and up make every 8-byte window of at least 10**19, so 20 digits
    root = bytearray(b"\xff" * 120)
    for k in range(live):
        root[k] = rng.randrange(0x8B, 0xFF)
    fields = {9100: None, 9101: None, 9102: None, 9103: None}
    if text:
        fields[9100] = random_text(rng, 20, text - 6)
    if first:
        fields[9101] = digits_value(rng, first - 6, (1 << 64) - 2)
    if second:
        fields[9102] = digits_value(rng, second - 6, (1 << 64) - 2)
    if third:
        fields[9103] = digits_value(rng, third - 6, (1 << 32) - 2)
    tuning = [f for f in tpl.WIDE.fields if f.tag in fields]
    block = model.encode_block(tuning, 120, fields)
    root[tpl.WIDE_TUNING:] = block[tpl.WIDE_TUNING:]
    message = model.encode_header(120, tpl.WIDE.template_id) + bytes(root)
    pairs = model.render_pairs(model.flatten(IMAGE, message, session, seq))
    if sum(len(p) for p in pairs) != body:
        raise AssertionError(f"wide body misses {body}")
    return message


# cases

def workload():
    case = Case("workload", 101)
    rng = case.rng
    makers = [new_order, new_order, cancel, replace, lambda r: parties_order(r, 2)]
    for _ in range(448):
        session = rng.randrange(8)
        message = rng.choice(makers)(rng)
        fix = case.add(message, session, reason=KEPT)
        if len(message) != 64 or len(fix) > 192:
            raise AssertionError(f"workload order of {len(message)} bytes gives {len(fix)} FIX bytes")
    for _ in range(64):
        session = rng.randrange(8)
        message = mass_quote(rng, 3) if rng.random() < 0.5 else parties_order(rng, 10)
        if len(message) != 128:
            raise AssertionError("maximum-length order is not 128 bytes")
        case.add(message, session, reason=KEPT)
    return case


def latency():
    case = Case("latency", 202)
    rng = case.rng
    for _ in range(32):
        message = trade_capture(rng)
        if len(message) != 64:
            raise AssertionError("latency order is not 64 bytes")
        case.add(message, rng.randrange(32), reason=KEPT)
    return case


def mixed_coverage(case):
    seen = Counter()
    for message, session, seq, fix, reason in case.records:
        seen["session", session] += 1
        seen["length", len(message)] += 1
        walk = model.flatten(IMAGE, message, session, seq)
        template_id = int.from_bytes(message[2:4], "little")
        seen["template", template_id] += 1
        for index, pair in enumerate(walk.pairs):
            for item in pair:
                value = model.render_value(item.type, item.raw, item.size)
                if index < 2:
                    continue
                seen["type", item.type, value is not None] += 1
                if item.type == TEXT and value is not None:
                    seen["text", len(value), len(value) < item.size] += 1
                if item.type == PRICE and value is not None:
                    mantissa = int.from_bytes(item.raw[:8], "little", signed=True)
                    exponent = int.from_bytes(item.raw[8:9], "little", signed=True)
                    seen["price", exponent, mantissa < 0] += 1
        if template_id in (tpl.NARROW_GROUP.template_id, tpl.WIDE_GROUP.template_id,
                          tpl.GROUP_ONLY.template_id, tpl.NEW_ORDER_PARTIES.template_id,
                          tpl.MASS_QUOTE.template_id):
            template = next(t for t in tpl.ALL_TEMPLATES if t.template_id == template_id)
            seen["group", template_id, message[8 + template.block_length + 2]] += 1

    wanted = [("session", s) for s in range(32)]
    wanted += [("length", n) for n in range(8, 129)]
    wanted += [("type", t, live) for t in (U8, U16, U32, U64, I8, I16, I32, I64, CHAR, TEXT, PRICE)
               for live in (True, False)]
    wanted += [("text", n, True) for n in range(1, 20)] + [("text", n, False) for n in range(1, 21)]
    wanted += [("price", e, negative) for e in range(-18, 1) for negative in (True, False)]
    wanted += [("group", tpl.NARROW_GROUP.template_id, n) for n in (0, 1, 2, 50, 56)]
    wanted += [("template", t.template_id) for t in tpl.ALL_TEMPLATES if t is not tpl.WIDE]
    missing = [key for key in wanted if not seen[key]]
    if missing:
        raise AssertionError(f"mixed misses {missing}")


def mixed():
    case = Case("mixed", 303)
    rng = case.rng
    sweep = Sweep(rng)
    templates = [t for t in tpl.ALL_TEMPLATES if t is not tpl.WIDE]
    messages = []

    # every length, every template, then the group limits
    for length in range(8, 129):
        message = None
        while message is None:
            message = random_message(rng, sweep, rng.choice(templates), length)
        messages.append(message)
    for template in templates:
        messages.append(random_message(rng, sweep, template))
    for count in (0, 1, 2, 50, 56):
        values = random_values(rng, sweep, tpl.NARROW_GROUP.fields)
        entries = [random_values(rng, sweep, tpl.NARROW_GROUP.group.fields) for _ in range(count)]
        messages.append(model.encode_message(tpl.NARROW_GROUP, values, entries))
    while len(messages) < 400:
        messages.append(random_message(rng, sweep, rng.choice(templates)))
    rng.shuffle(messages)

    sessions = list(range(32))
    rng.shuffle(sessions)
    for index, message in enumerate(messages):
        case.add(message, sessions[index % 32], rng.randrange(0, 0xFFFFFFFF), reason=KEPT)

    mixed_coverage(case)
    return case


def malformed():
    case = Case("malformed", 404)
    rng = case.rng
    sweep = Sweep(rng)
    bad = []

    # short
    for length in range(1, 8):
        bad.append((new_order(rng)[:length], SHORT))

    # template
    for template_id in (32, 33, 100, 1000, 0xFFFF, 0, 7, 9, 23, 31):
        body = bytes(rng.randrange(256) for _ in range(rng.randrange(0, 40)))
        bad.append((model.encode_header(len(body), template_id) + body, BAD_TEMPLATE))

    # bounds: root field, dimension header, entry field, a null field
    bad.append((new_order(rng)[:63], BOUNDS))
    bad.append((new_order(rng)[:8], BOUNDS))
    bad.append((model.encode_message(tpl.NEW_ORDER_SINGLE, {11: "OTX1", 44: (1, 0)})[:60], BOUNDS))
    bad.append((random_message(rng, sweep, tpl.TEXT_FULL)[:119], BOUNDS))
    bad.append((parties_order(rng, 0)[:47], BOUNDS))
    bad.append((parties_order(rng, 3)[:-8], BOUNDS))
    bad.append((mass_quote(rng, 3)[:127], BOUNDS))
    bad.append((model.encode_message(tpl.GROUP_ONLY, {}, [{5702: (5, -1)}] * 4)[:-1], BOUNDS))
    bad.append((model.encode_message(tpl.NARROW_GROUP, {5301: 1}, [{5304: 2, 5305: "A"}], count=9), BOUNDS))
    bad.append((trade_capture(rng)[:57], BOUNDS))

    # group length
    for template, count in ((tpl.NEW_ORDER_PARTIES, 1), (tpl.MASS_QUOTE, 2), (tpl.NARROW_GROUP, 255),
                            (tpl.GROUP_ONLY, 1), (tpl.WIDE_GROUP, 3), (tpl.NARROW_GROUP, 1)):
        values = random_values(rng, sweep, template.fields)
        entries = [random_values(rng, sweep, template.group.fields) for _ in range(min(count, 2))]
        message = model.encode_message(template, values, entries, entry_length=0, count=count)
        bad.append((message, GROUP_LENGTH))

    # exponent
    order = dict(zip(
        (11, 55, 44, 54, 40, 59, 38, 60, 1),
        ("OTX0000000123", "ESZ5", (450125, 1), "1", "2", "0", 10, transact_time(rng), "ACC00001")))
    bad.append((model.encode_message(tpl.NEW_ORDER_SINGLE, order), EXPONENT))
    bad.append((model.encode_message(tpl.ORDER_CANCEL_REPLACE, {11: "A", 41: "B", 44: (7, -19), 38: 5}), EXPONENT))
    quote = [quote_entry(rng, i) for i in range(3)]
    quote[2][132] = (1, 127)
    bad.append((model.encode_message(tpl.MASS_QUOTE, {117: "Q1"}, quote), EXPONENT))
    bad.append((model.encode_message(tpl.PRICES, {44: (1, 0), 99: (-3, -128), 640: (2, -18)}), EXPONENT))
    bad.append((model.encode_message(tpl.INTEGERS, {5: 1, 5014: (0, 5)}), EXPONENT))
    bad.append((model.encode_message(tpl.WIDE_GROUP, {5401: "X"}, [{5404: (-12, -20)}]), EXPONENT))
    bad.append((model.encode_message(tpl.GROUP_ONLY, {}, [{5702: (5, -2)}, {5702: (9, -1)}, {5702: (3, 1)}]),
                EXPONENT))

    # body too long, at the limit and well past it
    for body in (1901, 1902, 1933, 1990, 2000):
        session = rng.choice([0, 5, 28])
        seq = case.next_seq(session)
        bad.append(((wide_message(rng, session, seq, body), session, seq), BODY_TOO_LONG))

    # two causes at once, the first in walk order counts
    both = model.encode_message(tpl.NEW_ORDER_SINGLE, dict(order))[:60]
    bad.append((both, BOUNDS))

    # good messages close to a cause
    good = [
        model.encode_message(tpl.NEW_ORDER_SINGLE, {**order, 44: (PRICE_NULL, 100)}),
        model.encode_message(tpl.PRICES, {44: (1, 0), 99: (-3, -18), 640: (PRICE_NULL, -19)}),
        model.encode_message(tpl.NEW_ORDER_PARTIES, {11: "OTX9"}, [], entry_length=0, count=0),
        model.encode_message(tpl.GROUP_ONLY, {}, [], entry_length=0),
        model.encode_message(tpl.EMPTY, {}),
        parties_order(rng, 0),
    ]
    session = 28
    seq = case.next_seq(session)
    good.append((wide_message(rng, session, seq, 1900), session, seq))

    rng.shuffle(bad)
    for message, reason in bad:
        for _ in range(rng.randint(1, 2)):
            choice = rng.random()
            if good and choice < 0.3:
                entry = good.pop()
                if isinstance(entry, tuple):
                    case.add(*entry, reason=KEPT)
                else:
                    case.add(entry, rng.randrange(32), reason=KEPT)
            else:
                case.add(short_order(rng), rng.randrange(32), reason=KEPT)
        if isinstance(message, tuple):
            case.add(*message, reason=reason)
        else:
            case.add(message, rng.randrange(32), reason=reason)
    for entry in good:
        if isinstance(entry, tuple):
            case.add(*entry, reason=KEPT)
        else:
            case.add(entry, rng.randrange(32), reason=KEPT)

    reasons = Counter(record[4] for record in case.records)
    for reason in (SHORT, BAD_TEMPLATE, BOUNDS, GROUP_LENGTH, EXPONENT, BODY_TOO_LONG):
        if reasons[reason] < 5:
            raise AssertionError(f"malformed has reason {reason} only {reasons[reason]} times")
    return case


OFFSET_LONG_PAIRS = (3, 4, 5, 6)


def offsets_message(rng, session, start, full):
    """PairOffsets message whose first long pair starts at body byte offset start modulo 32."""
    long_values = {
        5803: random_text(rng, 20, 20),
        5804: rng.randrange(10 ** 19, (1 << 64) - 1),
        5805: rng.randrange(10 ** 19, (1 << 64) - 1),
        5806: random_text(rng, 20, 20),
        5807: (-((1 << 63) - 1), -18),
        5808: -((1 << 63) - 1),
        5809: rng.randrange(10 ** 19, (1 << 64) - 1),
        5810: -rng.randrange(10 ** 18, 1 << 63),
    }
    if not full:
        for tag in long_values:
            if rng.random() < 0.4:
                long_values[tag] = random_values(rng, Sweep(rng), [f for f in tpl.OFFSETS.fields if f.tag == tag])[tag]
    options = [(lead, small, digits) for lead in range(0, 21) for small in (None, 1, 2, 3) for digits in range(1, 10)]
    rng.shuffle(options)
    for lead, small, digits in options:
        seq = digits_value(rng, digits, 0xFFFFFFFE)
        values = dict(long_values)
        values[5801] = random_text(rng, 20, lead) if lead else None
        values[5802] = digits_value(rng, small, 254) if small else None
        message = model.encode_message(tpl.OFFSETS, values)
        pairs = model.render_pairs(model.flatten(IMAGE, message, session, seq))
        if sum(len(p) for p in pairs[:3]) % 32 == start:
            return message, seq
    raise AssertionError(f"no offsets message for start {start}")


def offsets():
    case = Case("offsets", 505)
    rng = case.rng
    for start in range(32):
        for full in (True, True, False):
            session = rng.randrange(32)
            message, seq = offsets_message(rng, session, start, full)
            case.add(message, session, seq, reason=KEPT)

    # every long pair kind at every byte offset of a word
    starts = {index: set() for index in OFFSET_LONG_PAIRS}
    for message, session, seq, _, _ in case.records:
        pairs = model.render_pairs(model.flatten(IMAGE, message, session, seq))
        position = 0
        for index, rendered in enumerate(pairs):
            if index in starts and len(rendered) >= 48:
                starts[index].add(position % 32)
            position += len(rendered)
    for index, seen in starts.items():
        if len(seen) != 32:
            raise AssertionError(f"offsets pair {index} starts at {len(seen)} offsets only")
    return case


def largest():
    case = Case("largest", 606)
    rng = case.rng
    targets = [1900] * 24 + [rng.randrange(1401, 1900) for _ in range(16)] + [1899, 1898, 1876, 1869]
    rng.shuffle(targets)
    for body in targets:
        session = rng.randrange(32)
        seq = case.next_seq(session)
        message = wide_message(rng, session, seq, body)
        if message is None:
            raise AssertionError(f"largest body {body} out of reach for session {session}")
        case.add(message, session, seq, reason=KEPT)
        for _ in range(rng.randint(0, 2)):
            case.add(short_order(rng), rng.randrange(32), reason=KEPT)
    longest = max(len(record[3]) for record in case.records)
    if longest != 1924:
        raise AssertionError(f"largest FIX form is {longest} bytes")
    return case


def overflow():
    case = Case("overflow", 707)
    rng = case.rng
    plan = [1901] * 6 + [1902, 1905, 1920, 1937, 1950, 1975, 2000, 2010] + [1900] * 4 + [1700]
    plan += [rng.randrange(1903, 1990) for _ in range(10)]
    rng.shuffle(plan)
    for body in plan:
        session = rng.choice([0, 1, 5, 28])
        seq = case.next_seq(session)
        message = wide_message(rng, session, seq, body)
        if message is None:
            raise AssertionError(f"overflow body {body} out of reach")
        case.add(message, session, seq, reason=BODY_TOO_LONG if body > model.BODY_MAX else KEPT)
        for _ in range(rng.randint(1, 2)):
            case.add(short_order(rng), rng.randrange(32), reason=KEPT)
    return case


# cases of the egress, rate and latency runs: the standard templates and seven 64-bit integers at 0 to 48

ORDER_IMAGE = model.descriptor_image(tpl.ALL_TEMPLATES + [tpl.SEVEN_INTEGERS], tpl.SESSIONS)
U64_LARGEST = (1 << 64) - 2
I64_LARGEST = -((1 << 63) - 1)


def seven_integers(rng, digits, template=tpl.SEVEN_INTEGERS):
    values = {}
    for f in template.fields:
        value = rng.randrange(10 ** (digits - 1), 10 ** digits)
        values[f.tag] = -value if f.type == I64 and rng.random() < 0.5 else value
    return model.encode_message(template, values)


def short_fix_order(case, digits):
    """An order of 64 bytes whose FIX form takes six beats and fits 192 bytes."""
    while True:
        session = case.rng.randrange(32)
        seq = case.rng.randrange(1, 10 ** 6)
        message = seven_integers(case.rng, digits)
        fix, _ = model.translate(case.image, message, session, seq)
        if 160 < len(fix) <= 192:
            case.add(message, session, seq, reason=KEPT)
            return


def egress_gap():
    case = Case("egress_gap", 808, ORDER_IMAGE)
    for _ in range(6 + 8):
        short_fix_order(case, 15)
    case.add(seven_integers(case.rng, 15)[:6], 3, reason=SHORT)
    return case


def lane_rate():
    case = Case("lane_rate", 909, ORDER_IMAGE)
    for _ in range(60):
        short_fix_order(case, 15)
    return case


def latency_worst():
    case = Case("latency_worst", 1010, ORDER_IMAGE)
    values = {f.tag: I64_LARGEST if f.type == I64 else U64_LARGEST for f in tpl.SEVEN_INTEGERS.fields}
    sender, target = model.session_text(ORDER_IMAGE, 29)
    if len(model.text_value(sender)) != 16 or len(model.text_value(target)) != 16:
        raise AssertionError("session 29 does not have CompIDs of 16 characters")
    case.add(model.encode_message(tpl.SEVEN_INTEGERS, values), 29, 0xFFFFFFFE, reason=KEPT)
    return case


# runs of discarded messages in one lane, between 64-byte orders of six egress beats and one-byte messages of two

DROP_IMAGE = model.descriptor_image([tpl.ORDER_FIRST, tpl.ONE_BYTE], tpl.GATEWAY_SESSIONS)
DROP_SEGMENTS = 36


def drop_kept(case, session, seq=None, short=False, digit=False):
    if short:
        message = model.encode_message(tpl.ONE_BYTE, {1: case.rng.randrange(10 if digit else 255)})
        bounds = (33, 64)
    else:
        message = seven_integers(case.rng, 15, tpl.ORDER_FIRST)
        bounds = (161, 192)
    fix = case.add(message, session, seq, reason=KEPT)
    if not bounds[0] <= len(fix) <= bounds[1]:
        raise AssertionError(f"drop_order: message of {len(message)} bytes gives {len(fix)} FIX bytes")


def drop_discarded(case):
    rng = case.rng
    session = rng.randrange(32)
    if rng.random() < 0.6:
        case.add(seven_integers(rng, 15, tpl.ORDER_FIRST)[:rng.randint(1, 7)], session, reason=SHORT)
    else:
        body = bytes(rng.randrange(256) for _ in range(rng.randrange(0, 25)))
        case.add(model.encode_header(len(body), rng.randrange(3, 40)) + body, session, reason=BAD_TEMPLATE)


def drop_order():
    case = Case("drop_order", 1212, DROP_IMAGE)
    rng = case.rng

    # session 3: orders 100 to 102 and 104, one-byte messages 103 and 105, two discarded messages after 103
    for seq in (100, 101, 102):
        drop_kept(case, 3, seq)
    drop_kept(case, 3, 103, short=True, digit=True)
    for _ in range(2):
        case.add(seven_integers(rng, 15, tpl.ORDER_FIRST)[:6], rng.choice([0, 1, 2, 4]), reason=SHORT)
    drop_kept(case, 3, 104)
    drop_kept(case, 3, 105, short=True, digit=True)
    case.sequence[3] = 105

    # segments of one to four kept messages, the last mostly of two beats, then two to four discarded messages
    for _ in range(DROP_SEGMENTS):
        kept = rng.choice([1, 2, 2, 3, 3, 4])
        for index in range(kept):
            short = rng.random() < (0.75 if index == kept - 1 else 0.4)
            drop_kept(case, rng.randrange(32), short=short)
        for _ in range(rng.choice([2, 2, 3, 4])):
            drop_discarded(case)
    return case


# group cases: entries of one, two and three descriptor words, each layout once after the standard
# templates and once ending at the last descriptor word

def group_image(words):
    image = model.descriptor_image(tpl.ALL_TEMPLATES + tpl.GROUP_MIDDLE, tpl.SESSIONS)
    template = tpl.GROUP_END[words - 1]
    model.check_template(template)
    encoded = model.template_words(template)
    first = model.DESCRIPTOR_END - len(encoded)
    if any(image[first:model.DESCRIPTOR_END]):
        raise AssertionError("group template at the end overlaps the others")
    image[first:model.DESCRIPTOR_END] = encoded
    msg_type = template.msg_type.encode().ljust(2, b"\x00")
    entry = first | (1 << 8) | (msg_type[0] << 16) | (msg_type[1] << 24)
    image[template.template_id // 2] |= entry << (64 * (template.template_id % 2))
    return image


def group_message(rng, sweep, template, count, prices=None):
    values = random_values(rng, sweep, template.fields)
    entries = [random_values(rng, sweep, template.group.fields) for _ in range(count)]
    for index, price in (prices or {}).items():
        entries[index][270] = price
    return model.encode_message(template, values, entries)


def group_case(name, seed, words):
    case = Case(name, seed, group_image(words))
    rng = case.rng
    sweep = Sweep(rng)
    middle = tpl.GROUP_MIDDLE[words - 1]
    end = tpl.GROUP_END[words - 1]
    most = (128 - 8 - end.block_length - 3) // end.group.entry_length
    kept = []
    for template in (end, middle):
        for count in sorted({0, 1, 2, 3, most}) + [rng.randint(1, most) for _ in range(4)]:
            kept.append(group_message(rng, sweep, template, min(count, most)))
        # a null price's exponent is not checked
        kept.append(group_message(rng, sweep, template, most, {1: (PRICE_NULL, -103)}))
    discarded = []
    for template in (end, middle):
        discarded.append((group_message(rng, sweep, template, most, {1: (1250, -103)}), EXPONENT))
        discarded.append((group_message(rng, sweep, template, most, {most - 1: (-7, 1)}), EXPONENT))
        discarded.append((group_message(rng, sweep, template, most)[:-1], BOUNDS))
    messages = [(message, KEPT) for message in kept] + discarded
    messages += [(short_order(rng), KEPT) for _ in range(6)] + [(mass_quote(rng, 3), KEPT), (parties_order(rng, 4), KEPT)]
    rng.shuffle(messages)
    # three entries of the template at the end open the case, so a short walk shows in the first message out
    messages.insert(0, (group_message(rng, sweep, end, 3), KEPT))
    for message, reason in messages:
        case.add(message, rng.randrange(32), reason=reason)
    return case


CASES = {
    "workload": workload,
    "latency": latency,
    "mixed": mixed,
    "malformed": malformed,
    "offsets": offsets,
    "largest": largest,
    "overflow": overflow,
    "group_one_word": lambda: group_case("group_one_word", 1101, 1),
    "group_two_words": lambda: group_case("group_two_words", 1102, 2),
    "group_three_words": lambda: group_case("group_three_words", 1103, 3),
    "egress_gap": egress_gap,
    "lane_rate": lane_rate,
    "latency_worst": latency_worst,
    "drop_order": drop_order,
}


def main():
    parser = argparse.ArgumentParser(description="Write the test cases into tests/cases.")
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent.parent / "tests" / "cases")
    parser.add_argument("names", nargs="*", help=f"cases to write, all when none: {' '.join(CASES)}")
    arguments = parser.parse_args()
    unknown = [name for name in arguments.names if name not in CASES]
    if unknown:
        parser.error(f"unknown case {' '.join(unknown)}")

    for name in arguments.names or CASES:
        case = CASES[name]()
        folder = arguments.out / name
        if folder.exists():
            shutil.rmtree(folder)
        case.write(folder)
        print(case.summary())
    return 0


if __name__ == "__main__":
    sys.exit(main())
