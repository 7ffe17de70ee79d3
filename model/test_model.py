import random
from pathlib import Path

import pytest

import otx_model as model
import templates as tpl
from otx_model import (
    Field, Template, Group, Session, U8, U16, U32, U64, I8, I16, I32, I64, CHAR, TEXT, PRICE,
    KEPT, SHORT, BAD_TEMPLATE, BOUNDS, GROUP_LENGTH, EXPONENT, BODY_TOO_LONG,
)
from gen_cases import wide_message

IMAGE = model.descriptor_image(tpl.ALL_TEMPLATES, tpl.SESSIONS)
NULL_PRICE = -(1 << 63)


def wire(text):
    return text.replace("|", "\x01").encode("latin-1")


def framed(body_text):
    """FIX message around a body written with | for SOH, counted here and not by the model."""
    body = wire(body_text)
    head = b"8=FIX.4.4\x019=" + str(len(body)).encode() + b"\x01" + body
    checksum = 0
    for byte in head:
        checksum = (checksum + byte) % 256
    return head + b"10=" + f"{checksum:03d}".encode() + b"\x01"


def order(**changes):
    values = {
        11: "ORD0000012345", 55: "ESZ5", 44: (450125, -2), 54: "1", 40: "2", 59: "0",
        38: 10, 60: 1734567890123456789, 1: "ACCT0001",
    }
    values.update({int(tag[1:]): value for tag, value in changes.items()})
    return model.encode_message(tpl.NEW_ORDER_SINGLE, values)


# whole messages

def test_new_order_single_literal():
    fix, reason = model.translate(IMAGE, order(), 0, 1234567)
    assert reason == KEPT
    assert fix == wire(
        "8=FIX.4.4|9=123|35=D|49=GW01|56=SUBX|34=1234567|11=ORD0000012345|55=ESZ5|44=4501.25|"
        "54=1|40=2|59=0|38=10|60=1734567890123456789|1=ACCT0001|10=118|")


def test_new_order_single_counted():
    fix, _ = model.translate(IMAGE, order(), 0, 1234567)
    assert fix == framed(
        "35=D|49=GW01|56=SUBX|34=1234567|11=ORD0000012345|55=ESZ5|44=4501.25|54=1|40=2|59=0|38=10|"
        "60=1734567890123456789|1=ACCT0001|")


def test_mass_quote_with_nulls():
    message = model.encode_message(
        tpl.MASS_QUOTE, {117: "Q77", 537: 1, 60: None, 1: "MM01"},
        [{299: 1, 132: (1234500, -4), 133: None, 134: 10, 135: None}])
    fix, reason = model.translate(IMAGE, message, 28, 42)
    assert reason == KEPT
    assert fix == wire("8=FIX.4.4|9=72|35=i|49=Q|56=X|34=42|117=Q77|537=1|1=MM01|295=1|"
                       "299=1|132=123.45|134=10|10=128|")


def test_parties_two_entries():
    message = model.encode_message(
        tpl.NEW_ORDER_PARTIES,
        {11: "C1", 44: (-5, -3), 38: 0, 55: "NQZ5", 54: "2", 40: None, 59: "3", 528: "A"},
        [{448: "TRDR01", 447: "D", 452: 12}, {448: "AB", 447: None, 452: 255}])
    fix, _ = model.translate(IMAGE, message, 3, 7)
    assert fix == framed("35=D|49=BETA|56=SUBXEQ|34=7|11=C1|44=-0.005|38=0|55=NQZ5|54=2|59=3|528=A|"
                         "453=2|448=TRDR01|447=D|452=12|448=AB|")


def test_signed_and_two_character_msg_type():
    values = {571: 18446744073709551614, 880: 0, 17: None, 37: 1, 32: 10, 1056: -9223372036854775807, 60: 5}
    fix, _ = model.translate(IMAGE, model.encode_message(tpl.TRADE_CAPTURE, values), 30, 0xFFFFFFFE)
    assert fix == framed("35=AE|49=NOTARGET|34=4294967294|571=18446744073709551614|880=0|37=1|32=10|"
                         "1056=-9223372036854775807|60=5|")


def test_ignored_slot_and_reserved_codes():
    message = model.encode_message(tpl.RESERVED, {5502: 7, 5504: 0, 5507: "Z"})
    fix, _ = model.translate(IMAGE, message, 29, 0)
    assert fix == framed("35=U9|49=ABCDEFGHIJKLMNOP|56=SUBXMATCHENGINE1|34=0|5502=7|5504=0|5507=Z|")


def test_empty_template_and_empty_msg_type():
    fix, _ = model.translate(IMAGE, model.encode_header(0, tpl.EMPTY.template_id), 31, 9)
    assert fix == framed("35=0|56=SUBX|34=9|")
    fix, _ = model.translate(IMAGE, model.encode_message(tpl.NO_MSG_TYPE, {5601: 4}), 5, 1)
    assert fix == framed("49=MM7|56=SUBX|34=1|5601=4|")


def test_padded_root_block_and_trailing_bytes():
    padded = model.encode_message(tpl.EMPTY, {}, block_length=20, fill=b"\xab")
    fix, _ = model.translate(IMAGE, padded, 5, 3)
    assert fix == framed("35=0|49=MM7|56=SUBX|34=3|")
    group = model.encode_message(tpl.GROUP_ONLY, {}, [{5702: (7, 0)}]) + b"\x99" * 5
    fix, _ = model.translate(IMAGE, group, 5, 3)
    assert fix == framed("35=UA|49=MM7|56=SUBX|34=3|5701=1|5702=7|")


def test_group_of_zero_renders_nothing():
    message = model.encode_message(tpl.NARROW_GROUP, {5301: 12, 5302: "x"}, [])
    fix, _ = model.translate(IMAGE, message, 5, 2)
    assert fix == framed("35=U7|49=MM7|56=SUBX|34=2|5301=12|5302=x|")


def test_text_stops_at_nul_or_size():
    text = model.encode_message(tpl.TEXT_SHORT, {5101: "A", 5103: b"B\x00", 5105: b"\x00CD",
                                                 5107: b"EF\x00G", 5109: "HIJKL"})
    fix, _ = model.translate(IMAGE, text, 5, 2)
    assert fix == framed("35=U2|49=MM7|56=SUBX|34=2|5101=A|5103=B|5107=EF|5109=HIJKL|")


def test_sequence_number_of_all_ones_is_null():
    fix, _ = model.translate(IMAGE, model.encode_header(0, tpl.EMPTY.template_id), 5, 0xFFFFFFFF)
    assert fix == framed("35=0|49=MM7|56=SUBX|")


# values

@pytest.mark.parametrize("mantissa, exponent, text", [
    (1234500, -4, "123.45"),
    (5, -3, "0.005"),
    (-100, -2, "-1"),
    (0, -9, "0"),
    (42, 0, "42"),
    (-(1 << 63) + 1, -18, "-9.223372036854775807"),
    ((1 << 63) - 1, 0, "9223372036854775807"),
    (1, -18, "0.000000000000000001"),
    (1000000, -6, "1"),
    (-1, 0, "-1"),
    (10, -1, "1"),
    (120, -1, "12"),
])
def test_price(mantissa, exponent, text):
    raw = mantissa.to_bytes(8, "little", signed=True) + exponent.to_bytes(1, "little", signed=True)
    assert model.render_value(PRICE, raw) == text.encode()


def test_price_null_ignores_exponent():
    for exponent in (-128, -19, 1, 127):
        raw = NULL_PRICE.to_bytes(8, "little", signed=True) + exponent.to_bytes(1, "little", signed=True)
        assert model.render_value(PRICE, raw) is None


@pytest.mark.parametrize("type_code, raw, text", [
    (U8, b"\x00", "0"), (U8, b"\xfe", "254"), (U8, b"\xff", None),
    (U16, b"\xff\xff", None), (U16, b"\x39\x30", "12345"),
    (U32, b"\xff\xff\xff\xff", None), (U32, b"\xfe\xff\xff\xff", "4294967294"),
    (U64, b"\xff" * 8, None), (U64, b"\xfe" + b"\xff" * 7, "18446744073709551614"),
    (I8, b"\x80", None), (I8, b"\x81", "-127"), (I8, b"\xff", "-1"), (I8, b"\x7f", "127"),
    (I16, b"\x00\x80", None), (I16, b"\x01\x80", "-32767"),
    (I32, b"\x00\x00\x00\x80", None), (I32, b"\x00\x00\x00\x00", "0"),
    (I64, b"\x00" * 7 + b"\x80", None), (I64, b"\x01" + b"\x00" * 6 + b"\x80", "-9223372036854775807"),
    (CHAR, b"\x00", None), (CHAR, b"1", "1"), (CHAR, b"\xe9", "\xe9"),
])
def test_integer_char_and_null(type_code, raw, text):
    expected = None if text is None else text.encode("latin-1")
    assert model.render_value(type_code, raw) == expected


def test_descriptor_layout():
    descriptor = model.Descriptor(24, PRICE, 0, False, False, b"44")
    assert descriptor.encode() == 0x3434080B18
    text = model.Descriptor(48, TEXT, 8, True, True, b"1")
    assert text.encode() == 0x31068A30
    assert model.Descriptor.decode(0x3434080B18) == descriptor
    assert IMAGE[0] >> 64 & 0xFFFFFFFF == 0x00440110
    assert IMAGE[3] & model.MASK64 == 0x4541012A


# discards

def test_short():
    for length in range(1, 8):
        assert model.translate(IMAGE, order()[:length], 0, 1) == (None, SHORT)


def test_template_out_of_range_or_invalid():
    assert model.translate(IMAGE, model.encode_header(0, 32), 0, 1) == (None, BAD_TEMPLATE)
    assert model.translate(IMAGE, model.encode_header(0, 0xFFFF), 0, 1) == (None, BAD_TEMPLATE)
    assert model.translate(IMAGE, model.encode_header(0, 31), 0, 1) == (None, BAD_TEMPLATE)
    assert model.translate(IMAGE, model.encode_header(0, 0), 0, 1) == (None, BAD_TEMPLATE)


def test_bounds():
    assert model.translate(IMAGE, order()[:63], 0, 1) == (None, BOUNDS)
    assert model.translate(IMAGE, order(_1=None)[:63], 0, 1) == (None, BOUNDS)
    empty = model.encode_message(tpl.NEW_ORDER_PARTIES, {}, [])
    assert model.translate(IMAGE, empty[:47], 0, 1) == (None, BOUNDS)
    assert model.translate(IMAGE, empty, 0, 1)[1] == KEPT
    parties = model.encode_message(tpl.NEW_ORDER_PARTIES, {}, [{448: "A"}, {448: "B"}])
    assert model.translate(IMAGE, parties[:63], 0, 1) == (None, BOUNDS)
    assert model.translate(IMAGE, parties, 0, 1)[1] == KEPT


def test_group_length():
    message = model.encode_message(tpl.NARROW_GROUP, {}, [{5304: 1}], entry_length=0)
    assert model.translate(IMAGE, message, 0, 1) == (None, GROUP_LENGTH)
    message = model.encode_message(tpl.NARROW_GROUP, {}, [], entry_length=0)
    assert model.translate(IMAGE, message, 0, 1)[1] == KEPT


def test_exponent():
    assert model.translate(IMAGE, order(_44=(5, 1)), 0, 1) == (None, EXPONENT)
    assert model.translate(IMAGE, order(_44=(5, -19)), 0, 1) == (None, EXPONENT)
    assert model.translate(IMAGE, order(_44=(5, -18)), 0, 1)[1] == KEPT
    assert model.translate(IMAGE, order(_44=(NULL_PRICE, 3)), 0, 1)[1] == KEPT


def test_body_limit():
    rng = random.Random(1)
    kept = wide_message(rng, 0, 5, 1900)
    fix, reason = model.translate(IMAGE, kept, 0, 5)
    assert reason == KEPT and len(fix) == 1924 and fix.startswith(b"8=FIX.4.4\x019=1900\x01")
    over = wide_message(rng, 0, 5, 1901)
    assert model.translate(IMAGE, over, 0, 5) == (None, BODY_TOO_LONG)


def test_first_cause_in_walk_order():
    assert model.translate(IMAGE, order(_44=(5, 1))[:60], 0, 1) == (None, BOUNDS)


# the checks themselves

def test_wrong_expectation_fails():
    fix, _ = model.translate(IMAGE, order(), 0, 1234567)
    expected = framed("35=D|49=GW01|56=SUBX|34=1234567|11=ORD0000012345|55=ESZ5|44=4501.25|54=1|40=2|"
                      "59=0|38=10|60=1734567890123456789|1=ACCT0001|")
    wrong = bytearray(expected)
    wrong[-3] ^= 1
    assert fix == expected
    with pytest.raises(AssertionError):
        assert fix == bytes(wrong)
    with pytest.raises(AssertionError):
        test_price(1234500, -4, "123.450")


def test_template_rules_are_enforced():
    two_texts_ok = Template("T", 9, "X", 4, [Field(1, TEXT, 0, 2), Field(2, TEXT, 2, 2)])
    words = model.template_words(two_texts_ok)
    assert len(words) == 2
    with pytest.raises(model.TemplateError):
        model.descriptor_image([Template("T", 9, "X", 4, [Field(1, U32, 1)])], [])
    with pytest.raises(model.TemplateError):
        model.descriptor_image([Template("T", 9, "X", 8, [Field(1, U32, 4), Field(2, U32, 0)])], [])
    with pytest.raises(model.TemplateError):
        model.descriptor_image([Template("T", 40, "X", 0, [])], [])
    group = Template("G", 9, "X", 0, [], Group(5, 1, [Field(6, TEXT, 0, 21)]))
    with pytest.raises(model.TemplateError):
        model.descriptor_image([group], [Session("A", "B")])


# committed cases

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


@pytest.mark.parametrize("name", ["workload", "latency", "mixed", "malformed", "offsets", "largest", "overflow",
                                  "drop_order"])
def test_case_files_agree_with_model(name):
    folder = CASES / name
    desc = [int(line, 16) for line in (folder / "desc.hex").read_text().split()]
    assert len(desc) == 256

    inputs = [int(line, 16) for line in (folder / "msgs.hex").read_text().split()]
    messages = []
    for record in range(0, len(inputs), 5):
        head = inputs[record]
        if head == 0:
            break
        length = head & 0xFF
        data = b"".join(beat.to_bytes(32, "little") for beat in inputs[record + 1:record + 5])
        assert not any(data[length:])
        messages.append((data[:length], head >> 8 & 0xFF, head >> 16 & 0xFFFFFFFF))

    outputs = (folder / "expect.hex").read_text().split()
    position = 0
    discarded = 0
    total = 0
    for message, session, seq in messages:
        head = int(outputs[position], 16)
        length = head & 0xFFFF
        assert head >> 16 & 0xFF == session
        beats = (length + 31) // 32
        data = b"".join(int(line, 16).to_bytes(32, "little") for line in outputs[position + 1:position + 1 + beats])
        assert not any(data[length:])
        data = data[:length]
        fix, reason = model.translate(desc, message, session, seq)
        assert head >> 24 & 0xFF == reason
        if length:
            assert data.startswith(b"8=FIX.4.4\x019=")
            header_end = data.index(b"\x01", 12) + 1
            trailer = len(data) - 7
            assert int(data[12:header_end - 1]) == trailer - header_end
            assert data[trailer:] == b"10=%03d\x01" % (sum(data[:trailer]) % 256)
            assert data == fix
            total += length
        else:
            assert fix is None
            discarded += 1
        position += 1 + beats
    assert outputs[position] == "f" * 64 and position == len(outputs) - 1

    info = [int(line, 16) for line in (folder / "info.hex").read_text().split()]
    assert info == [len(messages), discarded, total]
