#!/usr/bin/env python3
"""Lane cases for templates that end at descriptor word 191, with the reference model's output."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import otx_model as model  # noqa: E402
from otx_model import (  # noqa: E402
    Field, Group, Template,
    U8, U16, U32, I8, I16, I64, CHAR, TEXT, PRICE, NONE, GROUP, BOUNDS, GROUP_LENGTH, EXPONENT,
)
from templates import SESSIONS  # noqa: E402

BEAT = 32

# entries of one, two and three words
ENTRY_ONE = Template("EntryOne", 2, "G", 0, [], Group(268, 10, [
    Field(44, PRICE, 0),
]))

ENTRY_TWO = Template("EntryTwo", 2, "G", 0, [], Group(268, 4, [
    Field(1, U8, 0),
    Field(2, U8, 1),
    Field(3, U8, 2),
    Field(4, U8, 3),
]))

ENTRY_THREE = Template("EntryThree", 2, "G", 6, [
    Field(11, U32, 0),
    Field(12, I16, 4),
], Group(453, 22, [
    Field(448, TEXT, 0, 5),
    Field(447, CHAR, 5),
    Field(44, PRICE, 6),
    Field(38, U16, 15),
    Field(452, I8, 17),
    Field(37, U32, 18),
]))

# a root block of two words, ended by word 191 without a last bit
ROOT_ONLY = Template("RootOnly", 2, "R", 24, [
    Field(11, U32, 0),
    Field(12, I64, 4),
    Field(44, PRICE, 12),
    Field(38, U16, 21),
])

# a group whose descriptor is word 191, so its entries have no descriptor words
GROUP_LAST = Template("GroupLast", 2, "G", 6, [
    Field(11, U32, 0),
    Field(12, I16, 4),
], Group(268, 4, []))


def words_of(template, end_bits=True):
    """Encoded words of a template, optionally with group end and last cleared in its last word."""
    words = model.template_words(template)
    if not end_bits:
        words[-1] &= ~((1 << 17 | 1 << 18) << 64 | (1 << 17 | 1 << 18))
    return words


def image(placed):
    """Descriptor store holding (template, words, first word) triples and the sessions."""
    words = [0] * model.WORDS
    for template, encoded, first in placed:
        msg_type = template.msg_type.encode().ljust(2, b"\x00")
        entry = first | (1 << 8) | (msg_type[0] << 16) | (msg_type[1] << 24)
        words[template.template_id // 2] |= entry << (64 * (template.template_id % 2))
        words[first:first + len(encoded)] = encoded
    for index, session in enumerate(SESSIONS):
        words[model.SESSION_FIRST + 2 * index] = model.text_word(session.sender)
        words[model.SESSION_FIRST + 2 * index + 1] = model.text_word(session.target)
    return words


def at_end(template, encoded):
    return (template, encoded, model.DESCRIPTOR_END - len(encoded))


def entry_values(rng, template, bad_exponent=False):
    values = {}
    for f in template.group.fields:
        if f.type == PRICE:
            exponent = -103 if bad_exponent else rng.randrange(-18, 1)
            values[f.tag] = (rng.randrange(-10 ** 12, 10 ** 12), exponent)
        elif f.type == TEXT:
            values[f.tag] = "".join(rng.choice("ABCXYZ09") for _ in range(rng.randrange(f.size + 1)))
        elif f.type == CHAR:
            values[f.tag] = rng.choice("12AZ")
        else:
            values[f.tag] = rng.randrange(1 << (8 * f.width - 1))
    return values


def root_values(rng, template):
    values = {}
    for f in template.fields:
        if f.type == PRICE:
            values[f.tag] = (rng.randrange(-10 ** 9, 10 ** 9), rng.randrange(-9, 1))
        else:
            values[f.tag] = rng.randrange(1 << (8 * f.width - 1))
    return values


def group_messages(rng, template):
    """Messages of a group template: counts 0 to the most that fit, and a discard in a later entry."""
    entry_length = template.group.entry_length
    most = (128 - 11 - template.block_length) // entry_length
    messages = []
    for count in [0, 1, 2, 3, most, most - 1] + [rng.randrange(1, most + 1) for _ in range(6)]:
        entries = [entry_values(rng, template) for _ in range(count)]
        messages.append(model.encode_message(template, root_values(rng, template), entries))
    if any(f.type == PRICE for f in template.group.fields):
        for bad_entry in (1, 2):
            entries = [entry_values(rng, template, k == bad_entry) for k in range(3)]
            messages.append(model.encode_message(template, root_values(rng, template), entries))
    whole = model.encode_message(template, root_values(rng, template),
                                 [entry_values(rng, template) for _ in range(3)])
    messages.append(whole[:-2])
    messages.append(model.encode_message(template, root_values(rng, template),
                                         [entry_values(rng, template) for _ in range(2)], entry_length=0))
    return messages


def root_messages(rng, template):
    messages = [model.encode_message(template, root_values(rng, template)) for _ in range(8)]
    messages.append(model.encode_message(template, root_values(rng, template))[:-2])
    return messages


def write_case(folder, desc_words, reference_words, messages, rng):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "desc.hex").write_text("".join(f"{word:032x}\n" for word in desc_words))
    records = []
    for message in messages:
        if isinstance(message, tuple):
            message, session, seq = message
        else:
            session = rng.randrange(len(SESSIONS))
            seq = rng.randrange(1, 1 << 31)
        fix, reason = model.translate(reference_words, message, session, seq)
        records.append((message, session, seq, fix, reason))

    lines = []
    for message, session, seq, _, _ in records:
        lines.append(f"{len(message) | session << 8 | seq << 16:064x}")
        for beat in range(4):
            lines.append(f"{int.from_bytes(message[beat * BEAT:(beat + 1) * BEAT], 'little'):064x}")
    lines += ["0" * 64] * 5
    (folder / "msgs.hex").write_text("\n".join(lines) + "\n")

    lines = []
    for _, session, _, fix, reason in records:
        length = len(fix) if fix else 0
        lines.append(f"{length | session << 16 | reason << 24:064x}")
        for beat in range(0, length, BEAT):
            lines.append(f"{int.from_bytes(fix[beat:beat + BEAT], 'little'):064x}")
    lines.append("f" * 64)
    (folder / "expect.hex").write_text("\n".join(lines) + "\n")

    discarded = sum(1 for record in records if record[3] is None)
    total = sum(len(record[3]) for record in records if record[3])
    (folder / "info.hex").write_text(f"{len(records):08x}\n{discarded:08x}\n{total:08x}\n")
    return [record[4] for record in records]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()
    rng = random.Random(191)

    cases = {}

    # a group whose entries end at word 191, and the same template placed at word 100 as the reference
    for name, template in (("end191_entry1", ENTRY_ONE), ("end191_entry2", ENTRY_TWO),
                           ("end191_entry3", ENTRY_THREE)):
        encoded = words_of(template)
        cases[name] = (image([at_end(template, encoded)]), image([(template, encoded, 100)]),
                       group_messages(rng, template))

    # three entries of four U8 fields, session 1, MsgSeqNum 7
    cases["end191_entry2"][2].insert(0, (bytes([0, 0, 2, 0, 0, 0, 0, 0, 4, 0, 3, 0, 1, 2, 3,
                                                10, 11, 12, 13, 20, 21, 22, 23]), 1, 7))

    # an entry that reaches word 191 without group end is ended there, entry by entry
    encoded = words_of(ENTRY_TWO)
    cases["end191_open_entry"] = (image([at_end(ENTRY_TWO, words_of(ENTRY_TWO, end_bits=False))]),
                                  image([(ENTRY_TWO, encoded, 100)]), group_messages(rng, ENTRY_TWO))

    # a root block without a last bit ends at word 191
    encoded = words_of(ROOT_ONLY)
    cases["end191_root"] = (image([at_end(ROOT_ONLY, words_of(ROOT_ONLY, end_bits=False))]),
                            image([(ROOT_ONLY, encoded, 100)]), root_messages(rng, ROOT_ONLY))

    # a GROUP at word 191 renders its count and no entry fields, as an entry of NONE slots does
    encoded = words_of(GROUP_LAST)
    group_word = encoded[-2]
    assert (group_word >> 8) & 0xF == GROUP and (encoded[-1] & 0xF00) == NONE << 8
    cases["end191_group"] = (image([at_end(GROUP_LAST, encoded[:-1])]), image([(GROUP_LAST, encoded, 100)]),
                             group_messages(rng, Template("GroupLastValues", 2, "G", 6, GROUP_LAST.fields,
                                                          Group(268, 4, [Field(1, U8, 0)]))))

    # each case must hold the discards it stands for
    wanted = {name: {BOUNDS, GROUP_LENGTH} for name in cases}
    wanted["end191_root"] = {BOUNDS}
    wanted["end191_group"] = {GROUP_LENGTH}
    for name in ("end191_entry1", "end191_entry3"):
        wanted[name].add(EXPONENT)

    for name, (desc_words, reference_words, messages) in cases.items():
        reasons = write_case(args.out / name, desc_words, reference_words, messages, rng)
        if not wanted[name] <= set(reasons):
            sys.exit(f"{name}: the model gives no {sorted(model.REASON_NAMES[r] for r in wanted[name] - set(reasons))}")
        print(f"{name}: {len(reasons)} messages, "
              + ", ".join(f"{model.REASON_NAMES[r]} {reasons.count(r)}" for r in sorted(set(reasons))))


if __name__ == "__main__":
    main()
