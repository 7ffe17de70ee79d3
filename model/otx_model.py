from dataclasses import dataclass, field as dataclass_field

SOH = b"\x01"
BODY_MAX = 1900
WORDS = 256
DESCRIPTOR_FIRST = 16
DESCRIPTOR_END = 192
SESSION_FIRST = 192
SESSIONS = 32
TEMPLATES = 32
MASK64 = (1 << 64) - 1

# field types
NONE = 0
U8 = 1
U16 = 2
U32 = 3
U64 = 4
I8 = 5
I16 = 6
I32 = 7
I64 = 8
CHAR = 9
TEXT = 10
PRICE = 11
GROUP = 12

FIXED_BYTES = {
    U8: 1, U16: 2, U32: 4, U64: 8,
    I8: 1, I16: 2, I32: 4, I64: 8,
    CHAR: 1, PRICE: 9, GROUP: 3,
}

UNSIGNED = (U8, U16, U32, U64)
SIGNED = (I8, I16, I32, I64)

# discard reasons, as in expect.hex
KEPT = 0
SHORT = 1
BAD_TEMPLATE = 2
BOUNDS = 3
GROUP_LENGTH = 4
EXPONENT = 5
BODY_TOO_LONG = 6

REASON_NAMES = {
    KEPT: "kept", SHORT: "short", BAD_TEMPLATE: "template", BOUNDS: "bounds",
    GROUP_LENGTH: "group length", EXPONENT: "exponent", BODY_TOO_LONG: "body too long",
}


class TemplateError(Exception):
    """The descriptor store breaks a template rule, so the hardware outcome is not defined."""


class Discard(Exception):
    def __init__(self, reason):
        super().__init__(REASON_NAMES[reason])
        self.reason = reason


def field_bytes(type_code, size):
    if type_code == TEXT:
        return size
    return FIXED_BYTES.get(type_code, 0)


# descriptor words

@dataclass
class Descriptor:
    offset: int
    type: int
    size: int
    group_end: bool
    last: bool
    tag: bytes

    @classmethod
    def decode(cls, value):
        tag_length = ((value >> 19) & 3) + 1
        tag = bytes((value >> (24 + 8 * i)) & 0xFF for i in range(tag_length))
        return cls(
            offset=value & 0x7F,
            type=(value >> 8) & 0xF,
            size=(value >> 12) & 0x1F,
            group_end=bool((value >> 17) & 1),
            last=bool((value >> 18) & 1),
            tag=tag,
        )

    def encode(self):
        if not 1 <= len(self.tag) <= 4:
            raise TemplateError(f"tag {self.tag!r} must have 1 to 4 digits")
        value = self.offset & 0x7F
        value |= (self.type & 0xF) << 8
        value |= (self.size & 0x1F) << 12
        value |= int(self.group_end) << 17
        value |= int(self.last) << 18
        value |= (len(self.tag) - 1) << 19
        for i, digit in enumerate(self.tag):
            value |= digit << (24 + 8 * i)
        return value


def directory_entry(desc_words, template_id):
    word = desc_words[template_id // 2]
    entry = (word >> (64 * (template_id % 2))) & MASK64
    valid = bool((entry >> 8) & 1)
    first_word = entry & 0xFF
    msg_type = bytes([(entry >> 16) & 0xFF, (entry >> 24) & 0xFF])
    return valid, first_word, msg_type


def session_text(desc_words, session):
    sender = desc_words[SESSION_FIRST + 2 * session].to_bytes(16, "little")
    target = desc_words[SESSION_FIRST + 2 * session + 1].to_bytes(16, "little")
    return sender, target


def slot(desc_words, word, index):
    if not DESCRIPTOR_FIRST <= word < DESCRIPTOR_END:
        raise TemplateError(f"template walk reached word {word}")
    return Descriptor.decode((desc_words[word] >> (64 * index)) & MASK64)


# rendering

def text_value(raw):
    end = raw.find(b"\x00")
    return raw if end < 0 else raw[:end]


def price_text(mantissa, exponent):
    digits = str(abs(mantissa)).rjust(1 - exponent, "0")
    if exponent < 0:
        point = len(digits) + exponent
        digits = (digits[:point] + "." + digits[point:]).rstrip("0").rstrip(".")
    return ("-" if mantissa < 0 else "") + digits


def render_value(type_code, raw, size=0):
    """Rendered value of one field, or None when it is null or renders nothing."""
    if type_code in UNSIGNED:
        value = int.from_bytes(raw, "little")
        if value == (1 << (8 * len(raw))) - 1:
            return None
        return str(value).encode()
    if type_code in SIGNED:
        value = int.from_bytes(raw, "little", signed=True)
        if value == -(1 << (8 * len(raw) - 1)):
            return None
        return str(value).encode()
    if type_code == CHAR:
        return None if raw[0] == 0 else raw[:1]
    if type_code == TEXT:
        return text_value(raw[:size]) or None
    if type_code == PRICE:
        mantissa = int.from_bytes(raw[:8], "little", signed=True)
        if mantissa == -(1 << 63):
            return None
        exponent = int.from_bytes(raw[8:9], "little", signed=True)
        if not -18 <= exponent <= 0:
            raise Discard(EXPONENT)
        return price_text(mantissa, exponent).encode()
    return None


@dataclass
class Item:
    tag: bytes
    type: int
    raw: bytes
    size: int = 0


@dataclass
class Walk:
    """Fields in the order flatten hands them to render, one list a descriptor word."""
    pairs: list = dataclass_field(default_factory=list)


def flatten(desc_words, message, session, seq):
    length = len(message)
    if length < 8:
        raise Discard(SHORT)

    block_length = int.from_bytes(message[0:2], "little")
    template_id = int.from_bytes(message[2:4], "little")
    if template_id >= TEMPLATES:
        raise Discard(BAD_TEMPLATE)
    valid, word, msg_type = directory_entry(desc_words, template_id)
    if not valid:
        raise Discard(BAD_TEMPLATE)

    # header fields
    sender, target = session_text(desc_words, session)
    walk = Walk()
    walk.pairs.append([Item(b"35", TEXT, msg_type, 2), Item(b"49", TEXT, sender, 16)])
    walk.pairs.append([Item(b"56", TEXT, target, 16),
                       Item(b"34", U32, (seq & 0xFFFFFFFF).to_bytes(4, "little"))])

    def take(descriptor, base):
        size = field_bytes(descriptor.type, descriptor.size)
        if size == 0:
            return Item(descriptor.tag, NONE, b"")
        if descriptor.type == TEXT and not 1 <= descriptor.size <= 20:
            raise TemplateError(f"TEXT size {descriptor.size}")
        start = base + descriptor.offset
        if start + size > length:
            raise Discard(BOUNDS)
        return Item(descriptor.tag, descriptor.type, message[start:start + size], descriptor.size)

    # root block
    while True:
        pair = []
        for index in (0, 1):
            descriptor = slot(desc_words, word, index)
            if descriptor.type == GROUP:
                if index != 0 or descriptor.last:
                    raise TemplateError(f"GROUP descriptor misplaced at word {word}")
                walk.pairs.append([])
                walk_group(desc_words, message, word + 1, 8 + block_length, descriptor.tag, walk)
                return walk
            pair.append(take(descriptor, 8))
            if descriptor.last:
                break
        walk.pairs.append(pair)
        if descriptor.last:
            return walk
        word += 1


def walk_group(desc_words, message, first_word, header, tag, walk):
    length = len(message)
    if header + 3 > length:
        raise Discard(BOUNDS)
    entry_length = int.from_bytes(message[header:header + 2], "little")
    count = message[header + 2]
    if count and entry_length == 0:
        raise Discard(GROUP_LENGTH)
    if count == 0:
        return
    walk.pairs[-1] = [Item(tag, U16, count.to_bytes(2, "little"))]

    for entry in range(count):
        base = header + 3 + entry * entry_length
        word = first_word
        while True:
            pair = []
            for index in (0, 1):
                descriptor = slot(desc_words, word, index)
                if descriptor.type == GROUP:
                    raise TemplateError(f"GROUP descriptor inside an entry at word {word}")
                size = field_bytes(descriptor.type, descriptor.size)
                if size:
                    start = base + descriptor.offset
                    if start + size > length:
                        raise Discard(BOUNDS)
                    pair.append(Item(descriptor.tag, descriptor.type, message[start:start + size],
                                     descriptor.size))
                if descriptor.group_end:
                    if not descriptor.last:
                        raise TemplateError(f"group end without last at word {word}")
                    break
                if descriptor.last:
                    raise TemplateError(f"last inside a group entry at word {word}")
            walk.pairs.append(pair)
            if descriptor.group_end:
                break
            word += 1


def render_field(item):
    value = render_value(item.type, item.raw, item.size)
    if value is None:
        return b""
    return item.tag + b"=" + value + SOH


def render_pairs(walk):
    """Rendered strings, one a descriptor word, after every field was checked."""
    return [b"".join(render_field(item) for item in pair) for pair in walk.pairs]


def frame(body):
    head = b"8=FIX.4.4" + SOH + b"9=" + str(len(body)).encode() + SOH + body
    return head + b"10=" + b"%03d" % (sum(head) % 256) + SOH


def translate(desc_words, message, session, seq):
    """FIX bytes and reason code for one SBE message; None and a nonzero code when discarded."""
    try:
        pairs = render_pairs(flatten(desc_words, bytes(message), session, seq))
        body = b"".join(pairs)
        if len(body) > BODY_MAX:
            raise Discard(BODY_TOO_LONG)
    except Discard as discard:
        return None, discard.reason
    return frame(body), KEPT


# templates

@dataclass
class Field:
    tag: int
    type: int
    offset: int = 0
    size: int = 0

    def __post_init__(self):
        if self.type != TEXT and not self.size:
            self.size = field_bytes(self.type, 0)

    @property
    def width(self):
        return self.size if self.type == TEXT else field_bytes(self.type, 0)


@dataclass
class Group:
    tag: int
    entry_length: int
    fields: list


@dataclass
class Template:
    name: str
    template_id: int
    msg_type: str
    block_length: int
    fields: list
    group: Group = None
    # value of slot 1 when the template ends in slot 0, which the walk must ignore
    ignored_slot: int = 0


def tag_digits(tag):
    if isinstance(tag, bytes):
        return tag
    return str(tag).encode()


def descriptor_of(field_def):
    size = field_def.size if field_def.type == TEXT else 0
    return Descriptor(field_def.offset, field_def.type, size, False, False, tag_digits(field_def.tag))


def pack_slots(descriptors):
    """Pairs of descriptors, with NONE filling in so that a word holds at most one TEXT."""
    words = []
    pending = list(descriptors)
    while pending:
        first = pending.pop(0)
        if pending and not (first.type == TEXT and pending[0].type == TEXT):
            words.append([first, pending.pop(0)])
        else:
            words.append([first, None])
    return words


def none_slot():
    return Descriptor(0, NONE, 0, False, False, b"\x00")


def template_words(template):
    root = [descriptor_of(f) for f in template.fields]
    words = pack_slots(root)
    if template.group is None:
        if not words:
            words = [[none_slot(), None]]
        last_word = words[-1]
        if last_word[1] is None:
            last_word[0].last = True
        else:
            last_word[1].last = True
    else:
        group = Descriptor(template.block_length, GROUP, 0, False, False,
                           tag_digits(template.group.tag))
        words.append([group, None])
        entry = pack_slots([descriptor_of(f) for f in template.group.fields]) or [[none_slot(), None]]
        last_word = entry[-1]
        closing = last_word[0] if last_word[1] is None else last_word[1]
        closing.group_end = True
        closing.last = True
        words.extend(entry)

    encoded = []
    for first, second in words:
        if second is None:
            if first.last and template.group is None:
                high = template.ignored_slot
            else:
                high = 0
        else:
            high = second.encode()
        encoded.append(first.encode() | (high << 64))
    return encoded


def check_template(template):
    if not 0 <= template.template_id < TEMPLATES:
        raise TemplateError(f"{template.name}: templateId {template.template_id}")
    if len(template.msg_type) > 2:
        raise TemplateError(f"{template.name}: MsgType {template.msg_type!r}")

    def check_fields(fields, extent, where):
        previous = -1
        for f in fields:
            if f.type == GROUP:
                raise TemplateError(f"{template.name}: GROUP listed as a field")
            if f.type == TEXT and not 1 <= f.size <= 20:
                raise TemplateError(f"{template.name}: tag {f.tag} TEXT size {f.size}")
            if f.offset <= previous and f.width:
                raise TemplateError(f"{template.name}: tag {f.tag} offsets not ascending")
            if f.offset + f.width > extent or f.offset > 127:
                raise TemplateError(f"{template.name}: tag {f.tag} outside the {where}")
            if f.width:
                previous = f.offset

    check_fields(template.fields, template.block_length, "root block")
    if template.group is not None:
        check_fields(template.group.fields, template.group.entry_length, "entry")
        if template.block_length > 127:
            raise TemplateError(f"{template.name}: group after a root block of {template.block_length}")


@dataclass
class Session:
    sender: str
    target: str


def text_word(text):
    raw = text.encode() if isinstance(text, str) else bytes(text)
    if len(raw) > 16:
        raise TemplateError(f"session text {raw!r} is longer than 16 bytes")
    return int.from_bytes(raw.ljust(16, b"\x00"), "little")


def descriptor_image(templates, sessions):
    """The 256 words of a descriptor store holding the given templates and session text."""
    words = [0] * WORDS
    next_word = DESCRIPTOR_FIRST
    seen = set()
    for template in templates:
        check_template(template)
        if template.template_id in seen:
            raise TemplateError(f"templateId {template.template_id} used twice")
        seen.add(template.template_id)

        encoded = template_words(template)
        if next_word + len(encoded) > DESCRIPTOR_END:
            raise TemplateError(f"{template.name}: descriptor store full")
        msg_type = template.msg_type.encode().ljust(2, b"\x00")
        entry = next_word | (1 << 8) | (msg_type[0] << 16) | (msg_type[1] << 24)
        words[template.template_id // 2] |= entry << (64 * (template.template_id % 2))
        words[next_word:next_word + len(encoded)] = encoded
        next_word += len(encoded)

    if len(sessions) > SESSIONS:
        raise TemplateError("more than 32 sessions")
    for index, session in enumerate(sessions):
        words[SESSION_FIRST + 2 * index] = text_word(session.sender)
        words[SESSION_FIRST + 2 * index + 1] = text_word(session.target)
    return words


# SBE encoding

def null_bytes(type_code, size):
    if type_code in UNSIGNED:
        return b"\xff" * size
    if type_code in SIGNED:
        return b"\x00" * (size - 1) + b"\x80"
    if type_code == PRICE:
        return b"\x00" * 7 + b"\x80" + b"\x00"
    return b"\x00" * size


def encode_value(type_code, size, value):
    """SBE bytes of one field; None gives the type's null value."""
    if value is None:
        return null_bytes(type_code, size)
    if type_code in UNSIGNED:
        return int(value).to_bytes(size, "little")
    if type_code in SIGNED:
        return int(value).to_bytes(size, "little", signed=True)
    if type_code == PRICE:
        mantissa, exponent = value
        return mantissa.to_bytes(8, "little", signed=True) + exponent.to_bytes(1, "little", signed=True)
    raw = value.encode() if isinstance(value, str) else bytes(value)
    if len(raw) > size:
        raise ValueError(f"{raw!r} does not fit {size} bytes")
    return raw.ljust(size, b"\x00")


def encode_block(fields, length, values, fill=b"\x00"):
    block = bytearray((fill * length)[:length])
    for f in fields:
        if not f.width:
            continue
        block[f.offset:f.offset + f.width] = encode_value(f.type, f.width, values.get(f.tag))
    return bytes(block)


def encode_header(block_length, template_id, schema_id=1, version=0):
    return (block_length.to_bytes(2, "little") + template_id.to_bytes(2, "little")
            + schema_id.to_bytes(2, "little") + version.to_bytes(2, "little"))


def encode_message(template, values, entries=None, block_length=None, fill=b"\x00",
                   entry_length=None, count=None):
    """SBE message of a template. values maps tags to values, missing tags are null."""
    if block_length is None:
        block_length = template.block_length
    message = encode_header(block_length, template.template_id)
    message += encode_block(template.fields, block_length, values, fill)
    if template.group is not None:
        entries = entries or []
        if entry_length is None:
            entry_length = template.group.entry_length
        if count is None:
            count = len(entries)
        message += entry_length.to_bytes(2, "little") + bytes([count])
        for entry in entries:
            message += encode_block(template.group.fields, template.group.entry_length, entry, fill)
    return message
