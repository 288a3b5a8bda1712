#!/usr/bin/env python3
"""Known values of the reference model."""

import random
import sys
import unittest

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import psx_model as m


class Crc(unittest.TestCase):
    def test_check_value(self):
        self.assertEqual(m.crc16(b"123456789"), 0x29B1)

    def test_empty_and_zero(self):
        self.assertEqual(m.crc16(b""), 0xFFFF)
        self.assertEqual(m.crc16(b"\x00"), 0xE1F0)

    def test_template_crc_uses_payload_bytes_only(self):
        template = m.Template(bytes(range(1, 18)), 3, 1)
        self.assertEqual(template.crc(), m.crc16(bytes(range(1, 18))))
        self.assertEqual(len(template.body()), 2)
        self.assertEqual(template.body()[1], 17)
        self.assertEqual(template.last_keep(), 0x0001)


class Ecc(unittest.TestCase):
    headers = [0, 0xFFFFFF, 0x123456, 0xA5A5A5, 0x800001] + [random.Random(7).getrandbits(24) for _ in range(20)]

    def test_positions(self):
        self.assertEqual(m.DATA_POSITIONS[:6], [3, 5, 6, 7, 9, 10])
        self.assertEqual(m.DATA_POSITIONS[-1], 29)

    def test_known_words(self):
        self.assertEqual(m.ecc_encode(0), 0)
        # d0 sits at position 3, so c0, c1 and the overall parity bit are set
        self.assertEqual(m.ecc_encode(1), 1 << 24 | 1 << 25 | 1 << 29 | 1)

    def test_clean_words_decode_good(self):
        for header in self.headers:
            word = m.ecc_encode(header)
            self.assertEqual(word >> 30, 0)
            self.assertEqual(m.ecc_decode(word), (m.GOOD, header))

    def test_every_single_error_is_corrected(self):
        for header in self.headers:
            word = m.ecc_encode(header)
            for bit in range(30):
                self.assertEqual(m.ecc_decode(word ^ 1 << bit), (m.CORRECTED, header), (hex(header), bit))

    def test_bits_31_and_30_are_ignored(self):
        for header in self.headers:
            word = m.ecc_encode(header)
            for flip in (1 << 30, 1 << 31, 3 << 30):
                self.assertEqual(m.ecc_decode(word ^ flip), (m.GOOD, header))

    def test_every_double_error_is_detected(self):
        for header in self.headers[:6]:
            word = m.ecc_encode(header)
            for first in range(30):
                for second in range(first + 1, 30):
                    status, _ = m.ecc_decode(word ^ 1 << first ^ 1 << second)
                    self.assertEqual(status, m.UNCORRECTABLE, (hex(header), first, second))


class Scrambler(unittest.TestCase):
    def test_seed(self):
        self.assertEqual(m.lane_seed(0), 0x0DA5A5A5)
        self.assertEqual(m.lane_seed(3), 0x25A5A5A5)

    def test_first_bits_from_seed(self):
        # The first bit is s[30] ^ s[27] of the seed itself
        for lane in range(4):
            seed = m.lane_seed(lane)
            self.assertEqual(m.keystream(lane, 1)[0] & 1, (seed >> 30 ^ seed >> 27) & 1)

    def test_continuity(self):
        # Two words in one run equal one 64-bit run of the register
        for lane in range(4):
            s = m.lane_seed(lane)
            bits = []
            for _ in range(64):
                b = (s >> 30 ^ s >> 27) & 1
                s = ((s << 1) | b) & m.MASK31
                bits.append(b)
            words = m.keystream(lane, 2)
            self.assertEqual(words[0], sum(b << i for i, b in enumerate(bits[:32])))
            self.assertEqual(words[1], sum(b << i for i, b in enumerate(bits[32:])))
            scrambler = m.Scrambler(lane)
            scrambler.next_word()
            self.assertEqual(scrambler.next_word(), words[1])

    def test_state_follows_from_one_word(self):
        # The register holds the last 31 bits produced, newest at bit 0
        for lane in range(4):
            scrambler = m.Scrambler(lane)
            word = scrambler.next_word()
            state = sum((word >> (31 - i) & 1) << i for i in range(31))
            self.assertEqual(state, scrambler.state)

    def test_scrambling_is_its_own_inverse(self):
        template = m.Template(bytes(range(40)), 9, 2)
        sent = m.packet_words(template, 5)
        plain = m.packet_plain(template, 5)
        for lane in range(4):
            keys = m.keystream(lane, len(plain))
            for index, words in enumerate(plain):
                self.assertEqual(sent[index + 1][lane] ^ keys[index], words[lane])


class Frames(unittest.TestCase):
    def test_marker(self):
        self.assertEqual(m.marker(m.START, 5), 0x5CB5E105)
        self.assertEqual(m.marker_code(0x5CB5E11F), m.START)
        self.assertIsNone(m.marker_code(0x5CB5E120))

    def test_packet_shape(self):
        template = m.Template(bytes(33), 1, 0)
        words = m.packet_words(template, 3)
        self.assertEqual(len(words), template.body_beats + 3)
        self.assertEqual(words[0], [m.marker(m.START, 3)] * 4)

    def test_clean_report(self):
        template = m.Template(bytes(range(100)), 21, 5)
        words = m.packet_words(template, 7)
        lanes = [[beat[lane] for beat in words[1:]] for lane in range(4)]
        self.assertEqual(m.check_frame(7, lanes),
                         m.report_record(7, 5, 21, 99, True, True, 0, 0))

    def test_header_error_is_reported(self):
        template = m.Template(bytes(range(100)), 21, 5)
        words = m.packet_words(template, 7)
        lanes = [[beat[lane] for beat in words[1:]] for lane in range(4)]
        lanes[2][0] ^= 1 << 17
        self.assertEqual(m.check_frame(7, lanes) >> 30 & 0xF, 0b0100)
        lanes[2][0] ^= 1 << 17 | 1 << 24 | 1 << 25
        record = m.check_frame(7, lanes)
        self.assertEqual(record >> 26 & 0xF, 0b0100)
        self.assertEqual(record >> 34 & 1, 0)

    def test_payload_error_fails_crc(self):
        template = m.Template(bytes(range(100)), 21, 5)
        words = m.packet_words(template, 7)
        lanes = [[beat[lane] for beat in words[1:]] for lane in range(4)]
        lanes[1][3] ^= 1 << 4
        self.assertEqual(m.check_frame(7, lanes) >> 35 & 1, 0)

    def test_idle_stream_never_shows_a_marker_but_align(self):
        for lane in range(4):
            for word in m.idle_stream(lane, 2000):
                code = m.marker_code(word)
                self.assertIn(code, (None, m.ALIGN))

    def test_adapt_limits(self):
        self.assertEqual(m.adapt(63, 1, 63), 63)
        self.assertEqual(m.adapt(0, 2, 63), 0)
        self.assertEqual(m.adapt(5, 3, 63), 5)
        self.assertEqual(m.adapt(40, 2, 20), 20)
        self.assertEqual(m.adapt(40, 1, 20), 20)


class Training(unittest.TestCase):
    def test_start_while_playing_starts_again(self):
        self.assertEqual(m.train_command(m.PLAYING, 1), (m.PLAYING, m.EVENT_STARTED))

    def test_start_ignored_without_train_mode(self):
        self.assertEqual(m.train_command(m.IDLE, 1, train_mode=False), (m.IDLE, None))

    def test_both_bits_only_stop(self):
        self.assertEqual(m.train_command(m.PLAYING, 3), (m.IDLE, m.EVENT_STOPPED))
        for state in (m.IDLE, m.DONE, m.FAILED):
            self.assertEqual(m.train_command(state, 3), (state, None))
            self.assertEqual(m.train_command(state, 2), (state, None))

    def test_frame_wraps(self):
        self.assertEqual(m.frame_addresses(254, 3), [254, 255, 0, 1])
        self.assertEqual(len(m.frame_addresses(7, 255)), 256)


class Patterns(unittest.TestCase):
    def test_whole_packets(self):
        self.assertEqual(m.pattern_writes(250, 8), [250, 251, 252, 253, 254, 255, 0, 1])
        self.assertEqual(len(set(m.pattern_writes(17, 256))), 256)

    def test_256th_beat_without_tlast(self):
        written = m.pattern_writes(17, 257, last_at_end=True)
        self.assertEqual(len(written), 255)
        self.assertEqual(written[0], 17)
        self.assertEqual(written[-1], 15)
        self.assertNotIn(16, written)

    def test_no_beats(self):
        self.assertEqual(m.pattern_writes(3, 0), [])


if __name__ == "__main__":
    unittest.main()
