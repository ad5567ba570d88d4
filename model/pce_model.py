#!/usr/bin/env python3
# Matamata-PCE reference model

import argparse
import difflib
import sys
from dataclasses import dataclass
from pathlib import Path

NUM_PORTS = 4
NUM_RULES = 8
LINE_BYTES = 16
PAGE_BYTES = 4096
RUNT_LENGTH = 64
LAST_RULE_OFFSET = 29
BLOCK_ID = 0x50434531

# CRC-32 of IEEE 802.3, LSB first. A frame whose FCS is good leaves the
# register at CRC_RESIDUE before the final inversion.
CRC_POLY = 0xEDB88320
CRC_RESIDUE = 0xDEBB20E3

COUNTERS = (
    "FRAMES_SEEN",
    "FRAMES_FILTERED",
    "FRAMES_NO_SLOT",
    "FRAMES_OVERFLOW",
    "FRAMES_TRUNCATED",
    "FRAMES_DONE",
)

# Status bits, counted from record bit 112
DONE = 1 << 0
PHASE = 1 << 1
FCS_ERROR = 1 << 2
RUNT = 1 << 3
TRUNCATED = 1 << 4
MAC_ERROR = 1 << 5
HOST_ERROR = 1 << 6
RULE_HIT = 1 << 7
RULE_SHIFT = 8


class ModelError(Exception):
    pass


def make_crc_table():
    table = []
    for index in range(256):
        value = index
        for _ in range(8):
            value = (value >> 1) ^ (CRC_POLY if value & 1 else 0)
        table.append(value)
    return table


CRC_TABLE = make_crc_table()


def crc_update(register, data):
    for byte in data:
        register = (register >> 8) ^ CRC_TABLE[(register ^ byte) & 0xFF]
    return register


def crc32(data):
    return crc_update(0xFFFFFFFF, data) ^ 0xFFFFFFFF


def fcs_good(data):
    return crc_update(0xFFFFFFFF, data) == CRC_RESIDUE


def append_fcs(data):
    return bytes(data) + crc32(data).to_bytes(4, "little")


@dataclass
class MacWord:
    sof: bool
    eof: bool
    count: int
    error: bool
    data: bytes


@dataclass
class ReceivedFrame:
    data: bytes
    mac_error: bool
    ended_by_sof: bool
    ended_by_disable: bool = False


def frame_words(data, mac_error=False, eof=True):
    if not data:
        raise ModelError("a frame holds at least one byte")
    if not eof and len(data) % 4:
        raise ModelError("a frame without EOF must hold whole words")

    words = []
    for start in range(0, len(data), 4):
        chunk = bytes(data[start:start + 4])
        last = start + 4 >= len(data)
        words.append(MacWord(
            sof=start == 0,
            eof=last and eof,
            count=len(chunk),
            error=mac_error and start == 0,
            data=chunk.ljust(4, b"\0"),
        ))
    return words


class Framer:
    def __init__(self):
        self.data = None
        self.mac_error = False

    def take(self, word):
        ended = []

        # End an open frame on SOF
        if word.sof and self.data is not None:
            ended.append(ReceivedFrame(bytes(self.data), self.mac_error, True))
        if word.sof:
            self.data = bytearray()
            self.mac_error = False

        # Ignore words outside a frame
        if self.data is None:
            return ended

        count = word.count if word.eof else 4
        self.data += word.data[:count]
        self.mac_error |= word.error
        if word.eof:
            ended.append(ReceivedFrame(bytes(self.data), self.mac_error, False))
            self.data = None
        return ended

    def cut(self):
        frame = ReceivedFrame(bytes(self.data), self.mac_error, False, True)
        self.data = None
        return frame

    @property
    def open(self):
        return self.data is not None


@dataclass
class Rule:
    control: int = 0
    value: int = 0
    mask: int = 0

    @property
    def enabled(self):
        return bool(self.control & 1)

    @property
    def accept(self):
        return bool(self.control & 2)

    @property
    def offset(self):
        return (self.control >> 8) & 0x1F

    def matches(self, data):
        if not self.enabled or self.offset > LAST_RULE_OFFSET:
            return False
        start = 2 * self.offset
        if len(data) < start + 6:
            return False
        field = int.from_bytes(data[start:start + 6], "big")
        return (field ^ self.value) & self.mask == 0


@dataclass
class FrameResult:
    port: int
    index: int
    outcome: str
    length: int = 0
    offset: int = 0
    status: int = 0
    slot: int = None
    post: bytes = None
    record: bytes = None

    def expect_line(self):
        return "R %d %d %s %d %d %04x" % (
            self.port, self.index, self.outcome, self.length, self.offset,
            self.status)


def pack_record(stamp, length, offset, status):
    value = stamp | length << 64 | offset << 80 | status << 112
    return value.to_bytes(16, "little")


class HostMemory:
    def __init__(self):
        self.bytes = {}

    def write(self, address, data):
        for position, byte in enumerate(data):
            self.bytes[address + position] = byte

    def read(self, address, length):
        return bytes(self.bytes.get(address + position, 0)
                     for position in range(length))

    def image_lines(self):
        lines = sorted({address & ~(LINE_BYTES - 1) for address in self.bytes})
        for line in lines:
            text = "".join(
                "%02x" % self.bytes[line + position]
                if line + position in self.bytes else "--"
                for position in range(LINE_BYTES))
            yield "%010x %s" % (line, text)


class Port:
    def __init__(self, number, memory):
        self.number = number
        self.memory = memory
        self.enabled = False

        # Ring set-up and host pointers
        self.data_base = 0
        self.data_pages = 0
        self.data_read = 0
        self.record_base = 0
        self.record_slots = 0
        self.record_read = 0

        # Port state
        self.max_length = 1536
        self.frame_limit = self.max_length
        self.filter_default = 1
        self.data_write = 0
        self.record_write = 0
        self.record_phase = 1
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.rules = [Rule() for _ in range(NUM_RULES)]
        self.framer = Framer()
        self.results = []

    # Registers
    def write(self, offset, value):
        setup = {0x000: "data_base", 0x004: "data_pages",
                 0x00C: "record_base", 0x010: "record_slots"}
        if offset in setup and self.enabled:
            raise ModelError("port %d: ring set-up written while enabled"
                             % self.number)

        if offset == 0x000:
            self.data_base = value & 0x0FFFFFFF
        elif offset == 0x004:
            self.data_pages = value & 0xFFF
        elif offset == 0x008:
            self.data_read = value & 0x00FFFFF0
        elif offset == 0x00C:
            self.record_base = value & 0x0FFFFFFF
        elif offset == 0x010:
            self.record_slots = value & 0xFFFF
        elif offset == 0x014:
            self.record_read = value & 0xFFFF
        elif offset == 0x100:
            self.max_length = value & 0x3FFC
        elif offset == 0x104:
            self.filter_default = value & 1
        elif 0x200 <= offset < 0x200 + NUM_RULES * 0x20:
            rule = self.rules[(offset - 0x200) // 0x20]
            field = (offset - 0x200) % 0x20
            if field == 0x00:
                rule.control = value & 0x1F03
            elif field == 0x04:
                rule.value = (value & 0xFFFF) << 32 | rule.value & 0xFFFFFFFF
            elif field == 0x08:
                rule.value = rule.value & ~0xFFFFFFFF | value & 0xFFFFFFFF
            elif field == 0x0C:
                rule.mask = (value & 0xFFFF) << 32 | rule.mask & 0xFFFFFFFF
            elif field == 0x10:
                rule.mask = rule.mask & ~0xFFFFFFFF | value & 0xFFFFFFFF

    def read(self, offset):
        simple = {
            0x000: self.data_base,
            0x004: self.data_pages,
            0x008: self.data_read,
            0x00C: self.record_base,
            0x010: self.record_slots,
            0x014: self.record_read,
            0x100: self.max_length,
            0x104: self.filter_default,
            0x108: self.data_write,
            0x10C: self.record_write | self.record_phase << 16,
        }
        for position, name in enumerate(COUNTERS):
            simple[0x110 + 4 * position] = self.counters[name]
        if offset in simple:
            return simple[offset]
        if 0x200 <= offset < 0x200 + NUM_RULES * 0x20:
            rule = self.rules[(offset - 0x200) // 0x20]
            field = (offset - 0x200) % 0x20
            fields = {0x00: rule.control, 0x04: rule.value >> 32,
                      0x08: rule.value & 0xFFFFFFFF, 0x0C: rule.mask >> 32,
                      0x10: rule.mask & 0xFFFFFFFF}
            return fields.get(field, 0)
        return 0

    # Host rings
    @property
    def data_lines(self):
        return self.data_pages * PAGE_BYTES // LINE_BYTES

    def data_free_lines(self):
        write = self.data_write // LINE_BYTES
        read = self.data_read // LINE_BYTES
        return (read - write - 1) % self.data_lines

    def record_free_slots(self):
        return (self.record_read - self.record_write - 1) % self.record_slots

    def check_setup(self):
        if not 1 <= self.data_pages <= 4095:
            raise ModelError("port %d: DATA_PAGES %d is out of range"
                             % (self.number, self.data_pages))
        if self.record_slots < 2:
            raise ModelError("port %d: RECORD_SLOTS %d is out of range"
                             % (self.number, self.record_slots))
        if self.data_read >= self.data_pages * PAGE_BYTES:
            raise ModelError("port %d: DATA_READ lies outside the ring"
                             % self.number)
        if self.record_read >= self.record_slots:
            raise ModelError("port %d: RECORD_READ lies outside the ring"
                             % self.number)
        if self.max_length == 0:
            raise ModelError("port %d: MAX_LENGTH of 0 stores no byte"
                             % self.number)

    def release(self, data_read=None, record_read=None):
        # Refuse a pointer that moves backwards or past the write pointer
        self.check_setup()
        if data_read is not None:
            lines = self.data_lines
            old = self.data_read // LINE_BYTES
            new = (data_read & 0x00FFFFF0) // LINE_BYTES
            if new >= lines or (new - old) % lines > \
                    (self.data_write // LINE_BYTES - old) % lines:
                raise ModelError("port %d: DATA_READ 0x%x passes the write "
                                 "offset 0x%x" % (self.number, data_read,
                                                  self.data_write))
        if record_read is not None:
            slots = self.record_slots
            new = record_read & 0xFFFF
            if new >= slots or (new - self.record_read) % slots > \
                    (self.record_write - self.record_read) % slots:
                raise ModelError("port %d: RECORD_READ %d passes the write "
                                 "slot %d" % (self.number, record_read,
                                              self.record_write))
        if self.framer.open:
            raise ModelError("port %d: pointers released inside a frame"
                             % self.number)

        if data_read is not None:
            self.write(0x008, data_read)
        if record_read is not None:
            self.write(0x014, record_read)

    def ring_spans(self):
        data = self.data_base * PAGE_BYTES
        record = self.record_base * PAGE_BYTES
        return [("data", data, data + self.data_pages * PAGE_BYTES),
                ("record", record, record + self.record_slots * LINE_BYTES)]

    # Traffic
    def take_word(self, word):
        if not self.enabled:
            raise ModelError("port %d: traffic on a disabled port"
                             % self.number)

        # A frame keeps the MAX_LENGTH of its SOF word
        limit = self.frame_limit
        if word.sof:
            self.frame_limit = self.max_length
        return [self.end_frame(frame, limit if frame.ended_by_sof
                               else self.frame_limit)
                for frame in self.framer.take(word)]

    def disable(self):
        # End an open frame at once, truncated
        if self.framer.open:
            self.end_frame(self.framer.cut(), self.frame_limit)
        self.enabled = False

    def send(self, data, mac_error=False, eof=True):
        results = []
        for word in frame_words(data, mac_error, eof):
            results += self.take_word(word)
        return results

    def end_frame(self, frame, limit):
        self.check_setup()
        index = len(self.results)
        self.counters["FRAMES_SEEN"] += 1

        # Check the frame
        length = len(frame.data)
        stored = min(length, limit)
        status = 0
        if not fcs_good(frame.data):
            status |= FCS_ERROR
        if length < RUNT_LENGTH:
            status |= RUNT
        if frame.ended_by_sof or frame.ended_by_disable or length > limit:
            status |= TRUNCATED
        if frame.mac_error:
            status |= MAC_ERROR

        # Apply the header filter
        hit = next((number for number, rule in enumerate(self.rules)
                    if rule.matches(frame.data)), None)
        if hit is None:
            accept = bool(self.filter_default)
        else:
            accept = self.rules[hit].accept
            status |= RULE_HIT | hit << RULE_SHIFT

        result = FrameResult(self.number, index, "written")
        if not accept:
            result.outcome = "filtered"
            self.counters["FRAMES_FILTERED"] += 1
            return self.keep(result)

        # Take a record slot
        if self.record_free_slots() == 0:
            result.outcome = "no_slot"
            self.counters["FRAMES_NO_SLOT"] += 1
            return self.keep(result)

        # Place the data
        lines = -(-stored // LINE_BYTES)
        if lines > self.data_free_lines():
            raise ModelError(
                "port %d frame %d: needs %d lines, the data ring has %d free, "
                "and the outcome then depends on timing"
                % (self.number, index, lines, self.data_free_lines()))
        ring_bytes = self.data_pages * PAGE_BYTES
        base = self.data_base * PAGE_BYTES
        offset = self.data_write
        for line in range(lines):
            line_offset = (offset + line * LINE_BYTES) % ring_bytes
            chunk = frame.data[line * LINE_BYTES:min((line + 1) * LINE_BYTES,
                                                     stored)]
            self.memory.write(base + line_offset, chunk)
        self.data_write = (offset + lines * LINE_BYTES) % ring_bytes

        # Write the post and the rewrite
        slot = self.record_write
        status |= DONE
        if self.record_phase:
            status |= PHASE
        post_status = status & (PHASE | RULE_HIT | 0xF << RULE_SHIFT)
        result.length = stored
        result.offset = offset
        result.status = status
        result.slot = slot
        result.post = pack_record(0, 0, offset, post_status)
        result.record = pack_record(0, stored, offset, status)

        # Leave the stamp out of the image, since the model keeps no time
        slot_address = self.record_base * PAGE_BYTES + slot * LINE_BYTES
        self.memory.write(slot_address + 8, result.record[8:])
        self.record_write = (slot + 1) % self.record_slots
        if self.record_write == 0:
            self.record_phase ^= 1

        self.counters["FRAMES_DONE"] += 1
        if status & TRUNCATED:
            self.counters["FRAMES_TRUNCATED"] += 1
        return self.keep(result)

    def keep(self, result):
        self.results.append(result)
        return result


class Block:
    def __init__(self):
        self.memory = HostMemory()
        self.ports = [Port(number, self.memory) for number in range(NUM_PORTS)]
        self.ctrl = 0
        self.time_inc_frac = 0x80000000
        self.time_inc_ns = 7
        self.time_load_frac = 0
        self.time_load_ns = 0
        self.bus_errors = 0

    def write(self, address, value):
        address &= 0xFFFC
        value &= 0xFFFFFFFF
        if 0x1000 <= address < 0x1000 + NUM_PORTS * 0x400:
            port = self.ports[(address - 0x1000) // 0x400]
            port.write((address - 0x1000) % 0x400, value)
        elif address == 0x0004:
            self.ctrl = value & 0xF
            for port in self.ports:
                if self.ctrl >> port.number & 1:
                    port.enabled = True
                elif port.enabled:
                    port.disable()
            self.check_rings()
        elif address == 0x0008:
            self.time_inc_frac = value
        elif address == 0x000C:
            self.time_inc_ns = value
        elif address == 0x0010:
            self.time_load_frac = value
        elif address == 0x0014:
            self.time_load_ns = value
        elif address == 0x0030:
            self.bus_errors = 0

    def read(self, address):
        address &= 0xFFFC
        if 0x1000 <= address < 0x1000 + NUM_PORTS * 0x400:
            port = self.ports[(address - 0x1000) // 0x400]
            return port.read((address - 0x1000) % 0x400)
        registers = {
            0x0000: BLOCK_ID,
            0x0004: self.ctrl,
            0x0008: self.time_inc_frac,
            0x000C: self.time_inc_ns,
            0x0010: self.time_load_frac,
            0x0014: self.time_load_ns,
            0x0030: self.bus_errors,
        }
        return registers.get(address, 0)

    def check_rings(self):
        spans = []
        for port in self.ports:
            if port.enabled:
                port.check_setup()
                spans += [(start, end, "port %d %s ring" % (port.number, kind))
                          for kind, start, end in port.ring_spans()]
        spans.sort()
        for (_, end, name), (start, _, other) in zip(spans, spans[1:]):
            if start < end:
                raise ModelError("%s overlaps %s" % (name, other))
        if spans and spans[-1][1] > 1 << 40:
            raise ModelError("%s ends beyond the 40-bit address space"
                             % spans[-1][2])

    def run(self, frames):
        for frame in frames:
            if isinstance(frame, ReleaseSpec):
                self.ports[frame.port].release(frame.data_read,
                                               frame.record_read)
                continue
            self.ports[frame.port].send(frame.data, frame.mac_error, frame.eof)
        for port in self.ports:
            if port.framer.open:
                raise ModelError("port %d: the last frame has no end"
                                 % port.number)

    def expect_lines(self):
        lines = []
        for port in self.ports:
            lines += [result.expect_line() for result in port.results]
        for port in self.ports:
            if port.results:
                counters = " ".join("%s=%d" % (name, port.counters[name])
                                    for name in COUNTERS)
                lines.append("# port %d %s DATA_WRITE=0x%x RECORD_WRITE=0x%x"
                             % (port.number, counters, port.read(0x108),
                                port.read(0x10C)))
        return lines


@dataclass
class FrameSpec:
    port: int
    gap: int
    flags: int
    data: bytes

    @property
    def mac_error(self):
        return bool(self.flags & 1)

    @property
    def eof(self):
        return not self.flags & 2


@dataclass
class ReleaseSpec:
    port: int
    data_read: int
    record_read: int


def parse_frames(text, name="frames"):
    registers = []
    frames = []
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        try:
            if fields[0] == "C" and len(fields) == 3:
                if frames:
                    raise ModelError("register write after traffic")
                registers.append((int(fields[1], 16), int(fields[2], 16)))
            elif fields[0] == "F" and len(fields) == 5:
                spec = FrameSpec(int(fields[1]), int(fields[2]),
                                 int(fields[3]), bytes.fromhex(fields[4]))
                if not 0 <= spec.port < NUM_PORTS:
                    raise ModelError("no port %d" % spec.port)
                if spec.gap < 0 or not 0 <= spec.flags <= 3:
                    raise ModelError("bad gap or flags")
                frame_words(spec.data, spec.mac_error, spec.eof)
                frames.append(spec)
            elif fields[0] == "H" and len(fields) == 4:
                spec = ReleaseSpec(int(fields[1]), int(fields[2], 16),
                                   int(fields[3], 16))
                if not 0 <= spec.port < NUM_PORTS:
                    raise ModelError("no port %d" % spec.port)
                frames.append(spec)
            else:
                raise ModelError("cannot read '%s'" % line.strip())
        except (ValueError, ModelError) as error:
            raise ModelError("%s line %d: %s" % (name, number, error)) from None
    return registers, frames


def run_case(text, name="frames"):
    registers, frames = parse_frames(text, name)
    block = Block()
    for address, value in registers:
        block.write(address, value)
    block.run(frames)
    return block


def expect_body(text):
    lines = text.splitlines()
    if lines and lines[0].startswith("#"):
        lines = lines[1:]
    return lines


def check_case(path):
    expect_path = path.with_suffix(".expect")
    try:
        block = run_case(path.read_text(), path.name)
    except (ModelError, OSError) as error:
        print("FAIL %s: %s" % (path.stem, error))
        return False
    produced = block.expect_lines()
    if not expect_path.exists():
        print("FAIL %s: %s is missing" % (path.stem, expect_path.name))
        return False
    committed = expect_body(expect_path.read_text())
    if committed == produced:
        frames = sum(len(port.results) for port in block.ports)
        print("ok   %s: %d frames" % (path.stem, frames))
        return True
    print("FAIL %s: differs from %s" % (path.stem, expect_path.name))
    for line in difflib.unified_diff(committed, produced, "committed", "model",
                                     lineterm="", n=1):
        print("     " + line)
    return False


def main():
    parser = argparse.ArgumentParser(
        description="Expected outcomes of Matamata-PCE for a .frames case")
    parser.add_argument("frames", type=Path, nargs="+")
    parser.add_argument("--check", action="store_true",
                        help="compare with the .expect file beside each case")
    parser.add_argument("--memory", type=Path,
                        help="write the host memory image of one case")
    options = parser.parse_args()

    try:
        if options.check:
            passed = [check_case(path) for path in options.frames]
            print("%d of %d cases match" % (sum(passed), len(passed)))
            return 0 if all(passed) else 1

        if len(options.frames) != 1:
            parser.error("give one case, or use --check")
        path = options.frames[0]
        block = run_case(path.read_text(), path.name)
        print("\n".join(block.expect_lines()))
        if options.memory:
            options.memory.write_text(
                "\n".join(block.memory.image_lines()) + "\n")
        return 0
    except (ModelError, OSError) as error:
        print("error: %s" % error, file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
