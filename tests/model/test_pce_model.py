# Reference model unit tests

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import pce_model as model  # noqa: E402

# Frame used by the hand-worked filter cases: LLDP to 01:80:c2:00:00:0e from
# 00:11:22:33:44:55, zero padding, FCS appended
LLDP_HEADER = bytes.fromhex("0180c200000e" "001122334455" "88cc")
FULL_MASK = 0xFFFFFFFFFFFF


def lldp(length):
    body = LLDP_HEADER + bytes(length - 4 - len(LLDP_HEADER))
    return model.append_fcs(body)


def ready_block(ports=1, pages=1, slots=16):
    block = model.Block()
    for port in range(ports):
        base = 0x1000 + 0x400 * port
        block.write(base + 0x000, 0x100 + port)
        block.write(base + 0x004, pages)
        block.write(base + 0x00C, 0x200 + port)
        block.write(base + 0x010, slots)
    block.write(0x0004, (1 << ports) - 1)
    return block


def write_rule(block, port, number, control, value, mask):
    base = 0x1000 + 0x400 * port + 0x200 + 0x20 * number
    block.write(base + 0x04, value >> 32)
    block.write(base + 0x08, value & 0xFFFFFFFF)
    block.write(base + 0x0C, mask >> 32)
    block.write(base + 0x10, mask & 0xFFFFFFFF)
    block.write(base, control)


class CrcTest(unittest.TestCase):

    def test_check_value(self):
        self.assertEqual(model.crc32(b"123456789"), 0xCBF43926)

    def test_pangram(self):
        text = b"The quick brown fox jumps over the lazy dog"
        self.assertEqual(model.crc32(text), 0x414FA339)

    def test_residue(self):
        frame = b"123456789" + bytes.fromhex("2639f4cb")
        self.assertTrue(model.fcs_good(frame))
        self.assertEqual(model.crc_update(0xFFFFFFFF, frame), 0xDEBB20E3)

        damaged = bytearray(frame)
        damaged[-1] ^= 0x01
        self.assertFalse(model.fcs_good(bytes(damaged)))


class FramingTest(unittest.TestCase):

    def word(self, data, sof=False, eof=False, count=4, error=False):
        return model.MacWord(sof, eof, count, error, bytes.fromhex(data))

    def test_words_outside_frames(self):
        framer = model.Framer()
        self.assertEqual(framer.take(self.word("01020304")), [])
        self.assertEqual(framer.take(self.word("05060708", eof=True)), [])
        self.assertFalse(framer.open)

        framer.take(self.word("a0a1a2a3", sof=True, error=True))
        ended = framer.take(self.word("b0b1b2b3", eof=True, count=2))
        self.assertEqual(ended[0].data, bytes.fromhex("a0a1a2a3b0b1"))
        self.assertTrue(ended[0].mac_error)
        self.assertFalse(ended[0].ended_by_sof)

    def test_sof_inside_open_frame(self):
        framer = model.Framer()
        framer.take(self.word("00010203", sof=True))
        framer.take(self.word("04050607"))
        ended = framer.take(self.word("c0c1c2c3", sof=True, eof=True, count=1))
        self.assertEqual(len(ended), 2)
        self.assertEqual(ended[0].data, bytes(range(8)))
        self.assertTrue(ended[0].ended_by_sof)
        self.assertEqual(ended[1].data, b"\xc0")

    def test_truncated_record(self):
        block = ready_block()
        port = block.ports[0]
        port.send(lldp(20), eof=False)
        result = port.send(lldp(64))[0]
        self.assertEqual(result.outcome, "written")
        self.assertEqual(result.length, 20)
        # Runt, truncated, done and phase; the FCS happens to be good
        self.assertEqual(result.status, 0x001B)


class FilterTest(unittest.TestCase):

    def test_source_address_rule(self):
        rule = model.Rule(0x0301, 0x001122334455, FULL_MASK)
        self.assertTrue(rule.matches(lldp(64)))
        rule = model.Rule(0x0301, 0x001122334400, 0xFFFFFFFFFF00)
        self.assertTrue(rule.matches(lldp(64)))
        rule = model.Rule(0x0301, 0x001122334454, FULL_MASK)
        self.assertFalse(rule.matches(lldp(64)))

    def test_word_offset(self):
        # Offset 4 covers bytes 8 to 13: 22 33 44 55 88 cc
        rule = model.Rule(0x0401, 0x2233445588CC, FULL_MASK)
        self.assertTrue(rule.matches(lldp(64)))

    def test_rule_past_frame_end(self):
        rule = model.Rule(0x1D01, 0, 0)
        self.assertFalse(rule.matches(lldp(63)))
        self.assertTrue(rule.matches(lldp(64)))
        self.assertFalse(model.Rule(0x1E01, 0, 0).matches(lldp(100)))
        self.assertFalse(model.Rule(0x1D00, 0, 0).matches(lldp(100)))

    def test_priority_through_registers(self):
        block = ready_block(ports=2)
        block.write(0x1504, 0)
        write_rule(block, 1, 2, 0x0301, 0x001122334455, FULL_MASK)
        write_rule(block, 1, 5, 0x0003, 0x0180C2000000, 0xFFFFFF000000)
        port = block.ports[1]

        # Rule 2 drops the LLDP source before rule 5 sees it
        self.assertEqual(port.send(lldp(64))[0].outcome, "filtered")

        # Rule 5 accepts another source to the same group
        frame = bytearray(lldp(64))
        frame[6] = 0x02
        result = port.send(model.append_fcs(bytes(frame[:-4])))[0]
        self.assertEqual(result.outcome, "written")
        self.assertEqual(result.status, 0x0583)

        # No rule and default drop
        frame[0] = 0x03
        result = port.send(model.append_fcs(bytes(frame[:-4])))[0]
        self.assertEqual(result.outcome, "filtered")
        self.assertEqual(block.read(0x1514), 2)


class PlacementTest(unittest.TestCase):

    def test_lines_and_record(self):
        block = ready_block()
        port = block.ports[0]
        offsets = [port.send(lldp(length))[0].offset
                   for length in (64, 65, 100, 64)]
        self.assertEqual(offsets, [0, 64, 144, 256])

        record = block.memory.read(0x200 * 4096 + 2 * 16, 16)
        self.assertEqual(record.hex(), "0000000000000000" "6400" "900000"
                         "00" "0300")
        self.assertEqual(block.read(0x1108), 320)
        self.assertEqual(block.read(0x110C), 0x10004)

    def test_data_ring_wrap(self):
        block = ready_block(pages=1, slots=32)
        port = block.ports[0]
        for _ in range(15):
            port.send(lldp(256))
        port.release(data_read=240 * 16)
        frame = bytes(range(256)) * 2
        result = port.send(frame)[0]
        self.assertEqual(result.outcome, "written")
        self.assertEqual(result.offset, 3840)
        self.assertEqual(block.read(0x1108), 256)
        base = 0x100 * 4096
        self.assertEqual(block.memory.read(base + 3840, 256), frame[:256])
        self.assertEqual(block.memory.read(base, 256), frame[256:])

    def test_one_line_kept_free(self):
        block = ready_block(pages=1, slots=32)
        port = block.ports[0]
        for _ in range(15):
            port.send(lldp(256))
        port.send(lldp(240))
        with self.assertRaises(model.ModelError):
            port.send(bytes(16))

    def test_record_phase(self):
        block = ready_block(slots=2)
        port = block.ports[0]
        first = port.send(lldp(64))[0]
        self.assertEqual(port.send(lldp(64))[0].outcome, "no_slot")
        port.release(record_read=1)
        second = port.send(lldp(64))[0]
        port.release(record_read=0)
        third = port.send(lldp(64))[0]
        self.assertEqual([first.slot, second.slot, third.slot], [0, 1, 0])
        self.assertEqual([first.status, second.status, third.status],
                         [0x0003, 0x0003, 0x0001])
        self.assertEqual(block.read(0x110C), 0x00001)

    def test_release_past_write_pointer(self):
        block = ready_block(pages=1, slots=4)
        port = block.ports[0]
        port.send(lldp(64))
        with self.assertRaises(model.ModelError):
            port.release(data_read=5 * 16)
        with self.assertRaises(model.ModelError):
            port.release(record_read=2)
        port.release(data_read=4 * 16, record_read=1)
        with self.assertRaises(model.ModelError):
            port.release(data_read=0)

    def test_release_line(self):
        frame = lldp(64).hex()
        text = "\n".join([
            "C 1000 00000100", "C 1004 00000001", "C 100c 00000200",
            "C 1010 00000002", "C 0004 00000001",
            "F 0 12 0 " + frame, "H 0 40 1", "F 0 12 0 " + frame,
            "H 0 80 0", "F 0 12 0 " + frame])
        block = model.run_case(text)
        results = block.ports[0].results
        self.assertEqual([result.slot for result in results], [0, 1, 0])
        self.assertEqual([result.status for result in results],
                         [0x0003, 0x0003, 0x0001])
        self.assertEqual(block.read(0x110C), 0x00001)
        with self.assertRaises(model.ModelError):
            model.run_case(text.replace("H 0 40 1", "H 0 40"))
        with self.assertRaises(model.ModelError):
            model.run_case(text.replace("H 0 80 0", "H 0 90 0"))


class RegisterTest(unittest.TestCase):

    def test_reset_values(self):
        block = model.Block()
        self.assertEqual(block.read(0x0000), 0x50434531)
        self.assertEqual(block.read(0x1D00), 1536)
        self.assertEqual(block.read(0x1D04), 1)
        self.assertEqual(block.read(0x1D0C), 0x10000)

    def test_reserved_bits(self):
        block = model.Block()
        block.write(0x1100, 0xFFFF0083)
        self.assertEqual(block.read(0x1100), 0x80)
        block.write(0x1200, 0xFFFFFFFF)
        self.assertEqual(block.read(0x1200), 0x1F03)
        block.write(0x1203, 0)
        self.assertEqual(block.read(0x1200), 0)


if __name__ == "__main__":
    unittest.main(verbosity=2)
