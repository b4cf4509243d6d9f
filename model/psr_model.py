from collections import defaultdict
from dataclasses import dataclass, field

MAX_MESSAGE_BYTES = 8192
MAX_FIELDS = 256
MAX_DEPTH = 8
MAX_EDITS = 16
MAX_VALUE_BYTES = 2048
MAX_FIELD_NUMBER = 65535
HEADER_VARINT_BYTES = 5
VALUE_VARINT_BYTES = 10
VALUE_ROW_BYTES = 32

WIRE_VARINT = 0
WIRE_FIXED64 = 1
WIRE_LENGTH = 2
WIRE_START_GROUP = 3
WIRE_END_GROUP = 4
WIRE_FIXED32 = 5

KIND_SCALAR = 0
KIND_STRING = 1
KIND_MESSAGE = 2
KIND_PACKED = 3

OP_SET = 0
OP_CLEAR = 1
OP_REPLACE = 2


class Malformed(Exception):
    pass


# VARINTS

def encode_varint(value):
    out = bytearray()
    while value >= 0x80:
        out.append((value & 0x7F) | 0x80)
        value >>= 7
    out.append(value)
    return bytes(out)


def read_varint(data, position, end, max_bytes):
    value = 0
    for count in range(max_bytes):
        if position + count >= end:
            raise Malformed("truncated varint")
        byte = data[position + count]
        value |= (byte & 0x7F) << (7 * count)
        if not byte & 0x80:
            return value, position + count + 1
    raise Malformed(f"varint longer than {max_bytes} bytes")


def encode_tag(field_number, wire_type):
    return encode_varint(field_number << 3 | wire_type)


# SCHEMA TABLE

@dataclass(frozen=True)
class SchemaEntry:
    valid: bool
    field_number: int
    kind: int
    child_type: int
    link: int

    @classmethod
    def decode(cls, word):
        return cls(valid=bool(word & 1),
                   field_number=(word >> 1) & 0xFFFF,
                   kind=(word >> 17) & 0x7,
                   child_type=(word >> 20) & 0xF,
                   link=(word >> 24) & 0xFF)

    def encode(self):
        return (int(self.valid) | self.field_number << 1 | self.kind << 17
                | self.child_type << 20 | self.link << 24)


def type_register(base, size_log2):
    return base | size_log2 << 8


class Schema:
    def __init__(self, entry_words, type_registers):
        assert len(entry_words) == 256 and len(type_registers) == 16
        self.entries = [SchemaEntry.decode(word) for word in entry_words]
        self.type_registers = list(type_registers)

    def home(self, message_type, field_number):
        register = self.type_registers[message_type]
        base = register & 0xFF
        size_log2 = (register >> 8) & 0xF
        return (base + (field_number & ((1 << size_log2) - 1))) % 256

    def lookup(self, message_type, field_number):
        """Path code of a known field, or None for an unknown one."""
        if field_number > MAX_FIELD_NUMBER:
            return None
        address = self.home(message_type, field_number)
        # The parser gives up after 255 links, so a link loop reads as an unknown field.
        for _ in range(256):
            entry = self.entries[address]
            if not entry.valid:
                return None
            if entry.field_number == field_number:
                return address
            if entry.link == 0:
                return None
            address = entry.link
        return None


# PARSER

@dataclass(eq=False)
class Field:
    offset: int
    header_length: int
    tag_length: int
    body_length: int
    field_number: int
    wire_type: int
    depth: int
    chain: tuple | None      # path codes from the top level, None when unknown
    child_type: int = 0
    descended: bool = False
    children: list = field(default_factory=list)

    @property
    def body_start(self):
        return self.offset + self.header_length

    @property
    def end(self):
        return self.body_start + self.body_length


class Parser:
    def __init__(self, schema, data):
        self.schema = schema
        self.data = data
        self.field_count = 0
        self.root = None          # kept when a malformed field stops the parse
        self.overrun = False      # a field ran past its parent's end

    def parse(self, message_type):
        if len(self.data) > MAX_MESSAGE_BYTES:
            raise Malformed("message longer than 8192 bytes")
        root = Field(offset=0, header_length=0, tag_length=0, body_length=len(self.data),
                     field_number=0, wire_type=WIRE_LENGTH, depth=-1, chain=(),
                     child_type=message_type, descended=True)
        self.root = root
        self.parse_body(root)
        return root

    def parse_body(self, parent):
        position = parent.body_start
        while position < parent.end:
            child = self.parse_field(parent, position)
            parent.children.append(child)
            self.field_count += 1
            if child.descended:
                self.parse_body(child)
            position = child.end

    def parse_field(self, parent, position):
        data = self.data
        end = parent.end
        tag, header_end = read_varint(data, position, end, HEADER_VARINT_BYTES)
        tag_length = header_end - position
        field_number = tag >> 3
        wire_type = tag & 7
        if field_number == 0:
            raise Malformed("field number 0")
        if wire_type in (6, 7):
            raise Malformed(f"wire type {wire_type}")
        if wire_type == WIRE_END_GROUP:
            raise Malformed("stray end-group tag")

        if wire_type == WIRE_VARINT:
            _, body_end = read_varint(data, header_end, end, VALUE_VARINT_BYTES)
        elif wire_type == WIRE_FIXED64:
            body_end = header_end + 8
        elif wire_type == WIRE_FIXED32:
            body_end = header_end + 4
        elif wire_type == WIRE_LENGTH:
            length, header_end = read_varint(data, header_end, end, HEADER_VARINT_BYTES)
            body_end = header_end + length
        else:
            body_end = self.skip_group(header_end, end)
        depth = parent.depth + 1
        # A group is copied as one span and never looked up, so it can't be edited.
        code = None if wire_type == WIRE_START_GROUP else self.schema.lookup(parent.child_type, field_number)
        node = Field(offset=position, header_length=header_end - position, tag_length=tag_length,
                     body_length=body_end - header_end, field_number=field_number,
                     wire_type=wire_type, depth=depth, chain=None)
        if code is not None:
            entry = self.schema.entries[code]
            node.chain = parent.chain + (code,)
            node.child_type = entry.child_type
            node.descended = entry.kind == KIND_MESSAGE and wire_type == WIRE_LENGTH

        # The field that runs past its parent is indexed before the check stops the parser.
        if body_end > end:
            node.descended = False
            parent.children.append(node)
            self.overrun = True
            raise Malformed("field runs past its parent's end")
        if node.descended and depth == MAX_DEPTH:
            raise Malformed("ninth nesting level")
        return node

    def skip_group(self, position, end):
        """Offset after the end-group tag that closes a group."""
        data = self.data
        level = 1
        while position < end:
            tag, position = read_varint(data, position, end, HEADER_VARINT_BYTES)
            wire_type = tag & 7
            if tag >> 3 == 0:
                raise Malformed("field number 0")
            if wire_type in (6, 7):
                raise Malformed(f"wire type {wire_type}")
            if wire_type == WIRE_START_GROUP:
                level += 1
            elif wire_type == WIRE_END_GROUP:
                level -= 1
                if level == 0:
                    return position
            elif wire_type == WIRE_VARINT:
                _, position = read_varint(data, position, end, VALUE_VARINT_BYTES)
            elif wire_type == WIRE_FIXED64:
                position += 8
            elif wire_type == WIRE_FIXED32:
                position += 4
            else:
                length, position = read_varint(data, position, end, HEADER_VARINT_BYTES)
                position += length
            if position > end:
                raise Malformed("group field runs past its parent's end")
        raise Malformed("group not closed before its parent's end")


def walk(node):
    for child in node.children:
        yield child
        yield from walk(child)


# EDIT PACKET

@dataclass
class Edit:
    number: int
    op: int
    path: tuple
    wire_type: int
    field_number: int
    value: bytes
    parent_ordinal: int = 0
    field_ordinal: int = 0

    @property
    def address(self):
        parent_ordinal = self.parent_ordinal if len(self.path) > 1 else 0
        return self.path, parent_ordinal, self.field_ordinal

    def encoded(self):
        out = encode_tag(self.field_number, self.wire_type)
        if self.wire_type == WIRE_LENGTH:
            out += encode_varint(len(self.value))
        return out + self.value


def padded_length(value_length):
    return -(-value_length // VALUE_ROW_BYTES) * VALUE_ROW_BYTES


def decode_packet(words):
    """Edits of one packet, in edit number order. Raises Malformed for a bad packet."""
    if not words:
        raise Malformed("empty packet")
    count = words[0] & 0x1F
    if count > MAX_EDITS:
        raise Malformed(f"{count} edits")
    if len(words) < 1 + 2 * count:
        raise Malformed("packet shorter than its descriptors")

    descriptors = []
    for number in range(count):
        first = words[1 + 2 * number]
        second = words[2 + 2 * number]
        op = first & 0x3
        path_length = (first >> 2) & 0xF
        if op == 3:
            raise Malformed("reserved op")
        if not 1 <= path_length <= 9:
            raise Malformed(f"path length {path_length}")
        codes = [(second >> (8 * level)) & 0xFF for level in range(8)] + [(first >> 53) & 0xFF]
        descriptors.append(dict(number=number, op=op, path=tuple(codes[:path_length]),
                                wire_type=(first >> 6) & 0x7,
                                field_number=(first >> 9) & 0xFFFF,
                                value_length=(first >> 25) & 0xFFF,
                                parent_ordinal=(first >> 37) & 0xFF,
                                field_ordinal=(first >> 45) & 0xFF))

    value_bytes = sum(padded_length(item["value_length"]) for item in descriptors)
    if value_bytes > MAX_VALUE_BYTES:
        raise Malformed(f"{value_bytes} bytes of padded values")
    if len(words) != 1 + 2 * count + value_bytes // 8:
        raise Malformed("word count does not match the header")

    stream = b"".join(word.to_bytes(8, "little") for word in words[1 + 2 * count:])
    edits = []
    start = 0
    for item in descriptors:
        length = item.pop("value_length")
        edits.append(Edit(value=stream[start:start + length], **item))
        start += padded_length(length)
    return edits


# MATCHING

@dataclass
class Plan:
    rewrites: dict        # field -> winning edit that replaces or removes it
    appends: dict         # descended field or root -> edits appended at its end


def match_edits(root, edits):
    occurrences = defaultdict(list)
    occurrences[()].append(root)
    for node in walk(root):
        if node.chain is not None:
            occurrences[node.chain].append(node)

    # Edits arrive in edit number order, so a later edit to the same address replaces an earlier one.
    winners = {}
    for edit in edits:
        winners[edit.address] = edit

    plan = Plan(rewrites={}, appends=defaultdict(list))
    for edit in sorted(winners.values(), key=lambda item: item.number):
        path, parent_ordinal, field_ordinal = edit.address
        parents = occurrences.get(path[:-1], [])
        if parent_ordinal >= len(parents):
            continue
        parent = parents[parent_ordinal]
        if not parent.descended:
            continue
        matches = [child for child in parent.children if child.chain == path]
        if field_ordinal < len(matches):
            plan.rewrites[matches[field_ordinal]] = edit
        elif edit.op == OP_SET:
            plan.appends[parent].append(edit)
    return plan


# ENCODING

class Encoder:
    """Builds the new message. A rewritten or removed field is not entered, which cancels every edit below it."""

    def __init__(self, data, plan):
        self.data = data
        self.plan = plan
        self.applied = 0
        self.appended = 0

    def body(self, parent):
        out = bytearray()
        for child in parent.children:
            out += self.field(child)
        for edit in self.plan.appends.get(parent, []):
            out += edit.encoded()
            self.applied += 1
            self.appended += 1
        return bytes(out)

    def field(self, node):
        edit = self.plan.rewrites.get(node)
        if edit is not None:
            self.applied += 1
            return b"" if edit.op == OP_CLEAR else edit.encoded()
        if not node.descended:
            return self.data[node.offset:node.end]
        body = self.body(node)
        if len(body) == node.body_length:
            header = self.data[node.offset:node.body_start]
        else:
            header = self.data[node.offset:node.offset + node.tag_length] + encode_varint(len(body))
        return header + body


# FIELD INDEX

ACTION_REPLACE = 0
ACTION_REMOVE = 1
ACTION_APPEND = 2


def index_entry(offset, header_length, body_length, code, depth, parent, new_length):
    return (offset & 0x1FFF | header_length << 13 | body_length << 17 | code << 30 | depth << 38
            | parent << 42 | new_length << 50)


def field_index(root, plan, closed=True):
    """The slot's index entries once the message is indexed, with every write-back done.

    With closed false the messages still open keep the body length that their first write holds.
    """
    entries = []

    # Edits under a rewritten or removed message neither match nor append.
    def body(parent, parent_index, cancelled):
        size = 0
        for child in parent.children:
            index = len(entries)
            entries.append(None)
            edit = None if cancelled else plan.rewrites.get(child)
            code = child.chain[-1] if child.chain else 0
            new_length = child.body_length
            if edit is not None:
                removed = edit.op == OP_CLEAR
                code = (ACTION_REMOVE if removed else ACTION_REPLACE) << 6 | edit.number
                new_length = 0 if removed else len(edit.value)
                size += 0 if removed else len(edit.encoded())
            if child.descended:
                child_size = body(child, index, cancelled or edit is not None)
                if edit is None and closed:
                    new_length = child_size
                    if child_size == child.body_length:
                        size += child.header_length + child_size
                    else:
                        size += child.tag_length + len(encode_varint(child_size)) + child_size
            elif edit is None:
                size += child.header_length + child.body_length
            entries[index] = index_entry(child.offset, child.header_length, child.body_length, code,
                                         child.depth, parent_index, new_length)
        if not cancelled:
            for edit in plan.appends.get(parent, []):
                entries.append(index_entry(parent.end, 0, 0, ACTION_APPEND << 6 | edit.number, parent.depth + 1,
                                           parent_index, len(edit.value)))
                size += len(edit.encoded())
        return size

    body(root, 0, False)
    return entries


def flagged_index(parser, data, edits):
    """Index entries of a message flagged for a field that runs past its parent, or None.

    The parser indexes that field as it checks it and sends nothing after it. Where the field
    stops the parser hangs on timing unless the message is one input beat, whose length is known
    at every check, and the entries are plain only when the packet holds no edit.
    """
    if edits or not parser.overrun or len(data) > 32:
        return None
    return field_index(parser.root, Plan(rewrites={}, appends={}), closed=False)


# MESSAGES

@dataclass
class Result:
    output: bytes
    error: bool
    edits_applied: int
    reason: str = ""
    index: list | None = None     # index entries, None where the model can't give them


def process_message(schema, message_type, data, packet_words):
    edits = None
    parser = None
    try:
        edits = decode_packet(packet_words)
        parser = Parser(schema, data)
        root = parser.parse(message_type)
        plan = match_edits(root, edits)
        encoder = Encoder(data, plan)
        output = encoder.body(root)
        if parser.field_count + encoder.appended > MAX_FIELDS:
            raise Malformed("more than 256 fields")
    except Malformed as error:
        index = None if edits is None or parser is None else flagged_index(parser, data, edits)
        return Result(bytes(data[:MAX_MESSAGE_BYTES]), True, 0, str(error), index)
    return Result(output, False, encoder.applied, index=field_index(root, plan))


COUNTER_TOP = 2**32 - 1


@dataclass
class Counts:
    """MESSAGE_COUNT and EDIT_COUNT wrap at 2**32; ERROR_COUNT stops at COUNTER_TOP."""
    messages: int = 0
    errors: int = 0
    edits: int = 0

    def count(self, error, edits):
        self.messages = (self.messages + 1) & COUNTER_TOP
        self.errors = min(self.errors + int(error), COUNTER_TOP)
        self.edits = (self.edits + edits) & COUNTER_TOP


def process_stream(schema, messages, packets):
    """Results for (type, bytes) messages with their packets, and the counters after them."""
    assert len(messages) == len(packets)
    results = []
    counts = Counts()
    for (message_type, data), words in zip(messages, packets):
        result = process_message(schema, message_type, data, words)
        results.append(result)
        counts.count(result.error, result.edits_applied)
    return results, counts
