#!/usr/bin/env python3

import random
import sys
import unittest

import turbanshell_ll_reference as ref


def crc16_by_division(payload):
    # Long division over GF(2): the register preset is the same as 0xFFFF XORed into the first 16 message bits,
    # and the serial shift feeds bit 0 first, so the message polynomial has bit 0 at the top.
    message = 0
    for i in range(ref.PAYLOAD_BITS):
        message = (message << 1) | ((payload >> i) & 1)
    message ^= ref.CRC_INIT << (ref.PAYLOAD_BITS - 16)
    remainder = message << 16
    for bit in range(ref.PAYLOAD_BITS + 15, 15, -1):
        if (remainder >> bit) & 1:
            remainder ^= ref.CRC_POLY << (bit - 16)
    return remainder & 0xFFFF


class CrcTest(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(11)
        self.payloads = ref.crc_payloads(random.Random(3)) + [self.rng.getrandbits(512) for _ in range(200)]

    def test_matrix_matches_serial(self):
        for payload in self.payloads:
            self.assertEqual(ref.crc16(payload), ref.crc16_serial(payload))

    def test_serial_matches_division(self):
        for payload in self.payloads[:60]:
            self.assertEqual(ref.crc16_serial(payload), crc16_by_division(payload))

    def test_lane_partials_fold(self):
        payload = self.rng.getrandbits(512)
        folded = ref.CRC_CONSTANT
        for lane in range(ref.LANES):
            lane_only = payload & (((1 << 64) - 1) << (64 * lane))
            folded ^= ref.crc16(lane_only) ^ ref.CRC_CONSTANT
        self.assertEqual(folded, ref.crc16(payload))

    def test_every_single_bit_error_detected(self):
        flit = ref.seal(self.rng.getrandbits(512))
        for i in range(ref.FLIT_BITS):
            self.assertFalse(ref.crc_good(flit ^ (1 << i)))

    def test_inverted_crc_fails(self):
        self.assertFalse(ref.crc_good(ref.control_flit(ref.CTL_RETRY_FRAME, invert=True)))


class FormatTest(unittest.TestCase):
    def test_header_round_trip(self):
        rng = random.Random(5)
        for _ in range(100):
            fields = dict(flit_type=rng.getrandbits(1), ctl=rng.getrandbits(3), ack=rng.getrandbits(8),
                          crd0=rng.getrandbits(4), crd1=rng.getrandbits(4), fmts=tuple(rng.getrandbits(3) for _ in range(4)))
            parsed = ref.parse_header(ref.header(**fields))
            self.assertEqual(parsed["type"], fields["flit_type"])
            self.assertEqual(parsed["ack"], fields["ack"])
            self.assertEqual(parsed["fmts"], fields["fmts"])

    def test_retry_req_fields(self):
        flit = ref.control_flit(ref.CTL_RETRY_REQ, field_a=0x3C, field_b=7)
        self.assertEqual((flit >> 32) & 0xFF, 0x3C)
        self.assertEqual((flit >> 40) & 0xFF, 7)
        self.assertEqual(flit & 0xF, 0x3)

    def test_message_tags(self):
        self.assertEqual((ref.m2s_req(0, 0, 0, 0, 0xBEEF, 0, 0, 0) >> 11) & 0xFFFF, 0xBEEF)
        self.assertEqual((ref.s2m_ndr(0, 0, 0, 0xBEEF, 0, 0) >> 7) & 0xFFFF, 0xBEEF)
        self.assertEqual(ref.m2s_rwd(0, 0, 0, 0, 0, 0, 0, 0, 1) >> 79, 1)
        self.assertEqual(ref.s2m_drs(0, 0, 0, 0, 1, 0, 0) >> 23, 1)


class WindowTest(unittest.TestCase):
    def test_against_enumeration(self):
        for oldest in (0, 77, 255):
            for outstanding in range(0, 256):
                wr_ptr = (oldest + outstanding) % 256
                window = {(oldest + k) % 256 for k in range(outstanding + 1)}
                for eseq in range(256):
                    in_window, empty, count = ref.retry_window(wr_ptr, oldest, eseq)
                    self.assertEqual(in_window, eseq in window)
                    if in_window:
                        self.assertEqual(empty, eseq == wr_ptr)
                        self.assertEqual(count, (wr_ptr - eseq) % 256)

    def test_full_window_is_unambiguous(self):
        in_window, empty, count = ref.retry_window(10, 11, 10)
        self.assertTrue(in_window and empty and count == 0)
        in_window, empty, count = ref.retry_window(10, 11, 11)
        self.assertTrue(in_window and not empty and count == 255)

    def test_ack_sequence_shape(self):
        buffer = [ref.seal(k) for k in range(256)]
        flits = ref.ack_sequence(buffer, 20, 10, 15)
        self.assertEqual(len(flits), ref.RETRY_FRAMES + 1 + 5)
        self.assertEqual((flits[ref.RETRY_FRAMES] >> 1) & 7, ref.CTL_RETRY_ACK)
        self.assertEqual(flits[ref.RETRY_FRAMES + 1], buffer[15])
        self.assertEqual(ref.ack_sequence(buffer, 20, 10, 21), [])

    def test_latency_table_meets_limit(self):
        replay_cycle = dict((name, cycle) for cycle, name in ref.LATENCY_TABLE)["first replayed flit written"]
        self.assertEqual(replay_cycle, ref.FIRST_REPLAY_CYCLE)
        self.assertLess(replay_cycle, ref.RETRY_LATENCY_LIMIT)
        first_frame = dict((name, cycle) for cycle, name in ref.LATENCY_TABLE)["request taken, window checked, first RETRY.Frame written"]
        self.assertEqual(first_frame + ref.RETRY_FRAMES + 1, replay_cycle)


if __name__ == "__main__":
    result = unittest.main(exit=False, verbosity=1).result
    sys.exit(0 if result.wasSuccessful() else 1)
