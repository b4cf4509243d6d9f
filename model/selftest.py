#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WIDTHS = {"meta.hex": 8, "schema.hex": 8, "types.hex": 8, "counts.hex": 8,
          "beats.hex": 74, "edits.hex": 17, "expect.hex": 4, "index.hex": 16}
MESSAGE_KIND = 2


class Bad(Exception):
    pass


def read_hex(folder, name):
    path = folder / name
    if not path.is_file():
        raise Bad(f"{path} missing")
    values = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if len(line) != WIDTHS[name] or not all(char in "0123456789abcdef" for char in line):
            raise Bad(f"{path}:{number}: not {WIDTHS[name]} lower-case hex digits")
        values.append(int(line, 16))
    return values


# WIRE WALK

class Walker:
    """Walks the wire format with the schema alone and checks that every length prefix fits."""

    def __init__(self, schema, types):
        self.schema = schema
        self.types = types

    def known_message(self, message_type, number):
        if number > 0xFFFF:
            return None
        base = self.types[message_type] & 0xFF
        mask = (1 << ((self.types[message_type] >> 8) & 0xF)) - 1
        address = (base + (number & mask)) % 256
        for _ in range(256):
            entry = self.schema[address]
            if not entry & 1:
                return None
            if (entry >> 1) & 0xFFFF == number:
                return (entry >> 20) & 0xF if (entry >> 17) & 7 == MESSAGE_KIND else None
            address = entry >> 24
            if address == 0:
                return None
        raise Bad("schema link loop")

    @staticmethod
    def varint(data, position, end):
        value = shift = 0
        while True:
            if position >= end:
                raise Bad(f"varint cut at byte {position}")
            byte = data[position]
            value |= (byte & 0x7F) << shift
            shift += 7
            position += 1
            if byte < 0x80:
                return value, position
            if shift >= 70:
                raise Bad(f"varint over 10 bytes at byte {position}")

    def walk(self, data, start, end, message_type, depth, groups=0):
        position = start
        while position < end:
            tag, position = self.varint(data, position, end)
            number, wire = tag >> 3, tag & 7
            if number == 0 or wire > 5:
                raise Bad(f"bad tag {tag:#x} before byte {position}")
            if wire == 0:
                _, position = self.varint(data, position, end)
            elif wire == 1:
                position += 8
            elif wire == 5:
                position += 4
            elif wire == 2:
                length, position = self.varint(data, position, end)
                child = None if groups else self.known_message(message_type, number)
                if child is not None and position + length <= end:
                    if depth == 8:
                        raise Bad(f"message field at depth 8 at byte {position}")
                    self.walk(data, position, position + length, child, depth + 1)
                position += length
            elif wire == 3:
                groups += 1
            elif groups == 0:
                raise Bad(f"end-group without a group before byte {position}")
            else:
                groups -= 1
            if position > end:
                raise Bad(f"field runs {position - end} bytes past the end at depth {depth}")
        if groups:
            raise Bad("group not closed")


# CASE CHECK

def split_messages(beats):
    messages = []
    data = bytearray()
    message_type = None
    for beat in beats:
        if message_type is None:
            message_type = (beat >> 288) & 0xF
        last = (beat >> 292) & 1
        count = ((beat >> 256) & 0xFFFFFFFF).bit_length() if last else 32
        data += (beat & ((1 << 256) - 1)).to_bytes(32, "little")[:count]
        if last:
            messages.append((message_type, bytes(data)))
            data = bytearray()
            message_type = None
    if message_type is not None:
        raise Bad("beats end without tlast")
    return messages


def split_packets(words):
    packets = [[]]
    for word in words:
        packets[-1].append(word & ((1 << 64) - 1))
        if word >> 64:
            packets.append([])
    if packets.pop():
        raise Bad("edit words end without edit_last")
    return packets


def split_outputs(lines):
    outputs = []
    data = bytearray()
    flags = None
    for number, line in enumerate(lines):
        line_flags = line >> 11
        if flags is not None and line_flags != flags:
            raise Bad(f"expect line {number}: type or error flag changes inside a message")
        flags = line_flags
        if line & 0x200:
            if data or not line & 0x400 or line & 0xFF:
                raise Bad(f"expect line {number}: empty-message marker inside a message")
        else:
            data.append(line & 0xFF)
        if line & 0x400:
            outputs.append((flags >> 1, bool(flags & 1), bytes(data)))
            data = bytearray()
            flags = None
    if flags is not None:
        raise Bad("expect lines end without a last byte")
    return outputs


def split_index(lines):
    indexes = []
    position = 0
    while position < len(lines):
        head = lines[position]
        count = head & 0x1FF
        if head >> 17 or (head >> 9) & 0x7F or count > 256 or (head >> 16 and count):
            raise Bad(f"index line {position + 1}: not a message head")
        indexes.append(None if head >> 16 else lines[position + 1:position + 1 + count])
        position += 1 + count
    if position != len(lines):
        raise Bad("index lines end inside a message")
    return indexes


# Top-level entries, appended ones aside, must tile the input message.
def check_index_spans(entries, length):
    end = 0
    for entry in entries:
        offset, header, body, depth = entry & 0x1FFF, (entry >> 13) & 0xF, (entry >> 17) & 0x1FFF, (entry >> 38) & 0xF
        if depth or not header:
            continue
        if offset != end:
            raise Bad(f"top-level index entry at byte {offset}, the previous one ends at {end}")
        end = offset + header + body
    if end != length:
        raise Bad(f"top-level index entries end at byte {end} of {length}")


def check_case(folder, corrupt_line=None):
    files = {name: read_hex(folder, name) for name in WIDTHS}
    meta = files["meta.hex"]
    if len(files["schema.hex"]) != 256 or len(files["types.hex"]) != 16:
        raise Bad("schema.hex needs 256 lines and types.hex 16")
    if len(meta) != 8 or len(files["counts.hex"]) != 4:
        raise Bad("meta.hex needs 8 lines and counts.hex 4")
    sizes = [len(files["beats.hex"]), len(files["edits.hex"]), len(files["expect.hex"])]
    if meta[:3] != sizes or meta[4:] != [256, 0, 0, 0]:
        raise Bad(f"meta.hex {meta} does not match the files {sizes}")

    expect = files["expect.hex"]
    if corrupt_line is not None:
        expect[corrupt_line] ^= 0xFF

    messages = split_messages(files["beats.hex"])
    packets = split_packets(files["edits.hex"])
    outputs = split_outputs(expect)
    indexes = split_index(files["index.hex"])
    if not len(messages) == len(packets) == len(outputs) == len(indexes) == meta[3]:
        raise Bad(f"{len(messages)} messages, {len(packets)} packets, {len(outputs)} outputs, "
                  f"{len(indexes)} indexes, meta {meta[3]}")

    walker = Walker(files["schema.hex"], files["types.hex"])
    flagged = 0
    edits = 0
    for index, ((message_type, data), words, (out_type, error, output)) in enumerate(zip(messages, packets, outputs)):
        where = f"message {index}"
        if out_type != message_type:
            raise Bad(f"{where}: output type {out_type}, input type {message_type}")
        if error:
            flagged += 1
            if output != data[:8192]:
                raise Bad(f"{where}: flagged output is not the input")
            continue
        if len(data) > 8192:
            raise Bad(f"{where}: over 8192 bytes and not flagged")
        if indexes[index] is None:
            raise Bad(f"{where}: not flagged, but has no index")
        try:
            check_index_spans(indexes[index], len(data))
        except Bad as error:
            raise Bad(f"{where} index: {error}") from None
        edits += words[0] & 0x1F
        for label, content in (("input", data), ("output", output)):
            try:
                walker.walk(content, 0, len(content), message_type, 0)
            except Bad as error:
                raise Bad(f"{where} {label}: {error}") from None
        if words[0] & 0x1F == 0 and output != data:
            raise Bad(f"{where}: no edits, but the output differs from the input")

    counts = files["counts.hex"]
    if counts[0] != len(messages) or counts[1] != flagged or counts[2] > edits or counts[3]:
        raise Bad(f"counts.hex {counts} against {len(messages)} messages, {flagged} flagged, {edits} edits")
    return len(messages), flagged, len(expect)


# COUNTERS

def check_counters(wrap_errors=False):
    """From presets next to the top, ERROR_COUNT stops at all ones while MESSAGE_COUNT and EDIT_COUNT wrap."""
    sys.path.insert(0, str(ROOT / "model"))
    import psr_model

    counts = psr_model.Counts(messages=0xFFFFFFFE, errors=0xFFFFFFFD, edits=0xFFFFFFFC)
    if wrap_errors:
        # The bad input: the counter as release 1.3 had it, wrapping like the others.
        counts.count = lambda error, edits: (
            setattr(counts, "messages", (counts.messages + 1) & 0xFFFFFFFF),
            setattr(counts, "errors", (counts.errors + int(error)) & 0xFFFFFFFF),
            setattr(counts, "edits", (counts.edits + edits) & 0xFFFFFFFF))
    for _ in range(5):
        counts.count(True, 2)
    expected = (0x00000003, 0xFFFFFFFF, 0x00000006)
    found = (counts.messages, counts.errors, counts.edits)
    if found != expected:
        raise Bad("counters from presets: messages, errors, edits "
                  f"{', '.join(f'{value:08x}' for value in found)}, expected "
                  f"{', '.join(f'{value:08x}' for value in expected)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--corrupt", metavar="CASE:LINE",
                        help="invert one expected byte in memory before the checks")
    parser.add_argument("--wrap-errors", action="store_true",
                        help="check the counters with an ERROR_COUNT that wraps, which must fail")
    arguments = parser.parse_args()

    try:
        check_counters(arguments.wrap_errors)
    except Bad as error:
        print(f"FAIL counters: {error}")
        return 1
    print("ok   counters: ERROR_COUNT held at ffffffff, MESSAGE_COUNT and EDIT_COUNT wrapped")

    corrupt_case, corrupt_line = None, None
    if arguments.corrupt:
        corrupt_case, line = arguments.corrupt.split(":")
        corrupt_line = int(line)

    folders = sorted(path for path in arguments.cases.iterdir() if path.is_dir()) if arguments.cases.is_dir() else []
    if not folders:
        print(f"no case folders under {arguments.cases}")
        return 1
    passed = failed = 0
    for folder in folders:
        try:
            messages, flagged, lines = check_case(folder, corrupt_line if folder.name == corrupt_case else None)
        except Bad as error:
            print(f"FAIL {folder.name}: {error}")
            failed += 1
        else:
            print(f"ok   {folder.name}: {messages} messages, {flagged} flagged, {lines} output lines")
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
