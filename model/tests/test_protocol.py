# ============================================================================
# test_protocol.py
# Register messages and result datagrams
# ============================================================================

import unittest

import numpy as np

from tarpon_model import constants
from tarpon_model import protocol


class Registers(unittest.TestCase):
    def test_write_request_bytes(self):
        payload = protocol.write_request(0x1234, 0x1000, [1, 0xDEADBEEF])
        self.assertEqual(payload.hex(), "544302001234000200001000" "00000001" "deadbeef")
        message = protocol.parse_register(payload)
        self.assertEqual((message.opcode, message.count, message.address, message.data),
                         (2, 2, 0x1000, [1, 0xDEADBEEF]))

    def test_read_and_reply(self):
        payload = protocol.read_request(7, 0x0011, 3)
        self.assertEqual(payload.hex(), "544301000007000300000011")
        message = protocol.parse_register(payload)
        answer = protocol.reply(message, 0, [5, 6, 7])
        parsed = protocol.parse_register(answer, is_reply=True)
        self.assertEqual((parsed.opcode, parsed.status, parsed.sequence, parsed.data),
                         (0x81, 0, 7, [5, 6, 7]))
        refused = protocol.parse_register(protocol.reply(message, 6), is_reply=True)
        self.assertEqual((refused.status, refused.data), (6, []))

    def test_malformed(self):
        with self.assertRaises(protocol.ProtocolError):
            protocol.parse_register(bytes.fromhex("544402000001000100000000"))
        with self.assertRaises(protocol.ProtocolError):
            protocol.parse_register(protocol.write_request(1, 0, [1, 2])[:-4])
        with self.assertRaises(protocol.ProtocolError):
            protocol.parse_register(protocol.read_request(1, 0, 257))


class Datagrams(unittest.TestCase):
    def setUp(self):
        generator = np.random.default_rng(6)
        self.gates = constants.variant_gates("S")
        self.lags = constants.variant_lags("S")
        self.bins = constants.BEAMS * self.gates * self.lags
        self.sums = generator.integers(-(1 << 50), 1 << 50, (self.bins, 2))
        self.header = dict(variant="S", gates=self.gates, lags=self.lags, integration=3,
                           start_time=0x1_2345_6789AB, cycles=2, cycles_planned=2, causes=0x1001,
                           weight_buffer=1, code_length=16, gate_delay=200)
        self.datagrams = protocol.integration_datagrams(self.header, self.sums)

    def test_datagram_count(self):
        self.assertEqual((self.gates, self.bins), (208, 26_624))
        self.assertEqual(len(self.datagrams), 416)
        for variant, count in (("S", 416), ("L", 384)):
            bins = constants.BEAMS * constants.variant_gates(variant) * \
                constants.variant_lags(variant)
            sums = np.zeros((bins, 2), np.int64)
            header = dict(self.header, variant=variant)
            self.assertEqual(len(protocol.integration_datagrams(header, sums)), count)

    def test_header_layout(self):
        first = self.datagrams[5]
        self.assertEqual(len(first), 48 + 64 * 16)
        self.assertEqual(first[0:4], b"TRES")
        self.assertEqual(first[4], 1)
        self.assertEqual(first[5:6], b"S")
        self.assertEqual(int.from_bytes(first[6:8], "big"), 208)
        self.assertEqual(int.from_bytes(first[8:10], "big"), 16)
        self.assertEqual(int.from_bytes(first[10:12], "big"), 5)
        self.assertEqual(int.from_bytes(first[12:14], "big"), 416)
        self.assertEqual(int.from_bytes(first[14:16], "big"), 64)
        self.assertEqual(int.from_bytes(first[16:20], "big"), 320)
        self.assertEqual(int.from_bytes(first[24:32], "big"), 0x1_2345_6789AB)
        self.assertEqual(int.from_bytes(first[36:38], "big"), 0x1001)
        self.assertEqual(int.from_bytes(first[48:56], "big", signed=True), self.sums[320, 0])
        self.assertEqual(int.from_bytes(first[56:64], "big", signed=True), self.sums[320, 1])

    def test_last_datagram(self):
        last = self.datagrams[-1]
        self.assertEqual(len(last), 48 + 64 * 16)
        self.assertEqual(int.from_bytes(last[10:12], "big"), 415)
        self.assertEqual(int.from_bytes(last[12:14], "big"), 416)
        self.assertEqual(int.from_bytes(last[14:16], "big"), 64)
        self.assertEqual(int.from_bytes(last[16:20], "big"), 26_560)
        self.assertEqual(int.from_bytes(last[-16:-8], "big", signed=True), self.sums[26_623, 0])
        self.assertEqual(int.from_bytes(last[-8:], "big", signed=True), self.sums[26_623, 1])

        header, values = protocol.parse_result(last)
        self.assertEqual((header["datagram"], header["datagrams"], header["bin_count"],
                          header["first_bin"], header["gates"]), (415, 416, 64, 26_560, 208))
        self.assertTrue(np.array_equal(values, self.sums[26_560:]))

        # every bin placed exactly once, the last datagram's included
        parsed = [protocol.parse_result(payload) for payload in self.datagrams]
        sums, filled = protocol.place_bins(parsed, self.bins)
        self.assertTrue(np.all(filled == 1))
        self.assertTrue(np.array_equal(sums, self.sums))

    def test_lost_and_reordered(self):
        received = list(self.datagrams)
        del received[17]
        received[40], received[41] = received[41], received[40]
        parsed = [protocol.parse_result(payload) for payload in received]
        sums, filled = protocol.place_bins(parsed, self.bins)
        lost = np.flatnonzero(filled == 0)
        self.assertEqual(lost.tolist(), list(range(17 * 64, 18 * 64)))
        self.assertTrue(np.all(filled[filled != 0] == 1))
        keep = filled == 1
        self.assertTrue(np.array_equal(sums[keep], self.sums[keep]))
        self.assertEqual(parsed[40][0]["datagram"], 42)
        self.assertEqual(parsed[40][0]["first_bin"], 42 * 64)

    def test_short_datagram(self):
        with self.assertRaises(protocol.ProtocolError):
            protocol.parse_result(self.datagrams[0][:-16])


if __name__ == "__main__":
    unittest.main()
