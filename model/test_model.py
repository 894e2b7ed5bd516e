#!/usr/bin/env python3
import argparse
import random
import sys
import unittest

import omx_frames as frames
import omx_link as link
import omx_model as model


class CrcTest(unittest.TestCase):
    def test_check_value(self):
        self.assertEqual(frames.crc16(b"123456789"), 0x29B1)

    def test_header(self):
        frame = frames.osu_frame(42, frames.TYPE_CLIENT)
        self.assertEqual(frame[0], 42)
        self.assertTrue(frames.header_good(frame))
        self.assertFalse(frames.header_good(frames.corrupt_header(frame)))

    def test_bit_7_of_client_is_zero(self):
        self.assertEqual(frames.osu_frame(0xFF, frames.TYPE_CLIENT)[0], 0x7F)

    def test_coset_on_link_headers_only(self):
        self.assertEqual(frames.osu_frame(0, frames.TYPE_CLIENT)[0:4], bytes((0x00, 0x00, 0x48, 0x5A)))
        self.assertEqual(frames.idle_block()[0:4], bytes((0xFF, 0x00, 0x1E, 0xF0)))

    def test_coset_rejects_ones_ahead_of_zero_pair(self):
        self.assertEqual(frames.crc16((0xFF, 0xFF)), 0x0000)
        self.assertFalse(frames.header_good(bytes((0xFF, 0xFF, 0x00, 0x00))))


class ScramblerTest(unittest.TestCase):
    def test_round_trip_and_self_synchronization(self):
        rng = random.Random(3)
        scrambler = link.Scrambler(rng.getrandbits(58))
        descrambler = link.Descrambler(0)
        for index in range(20):
            payload = rng.getrandbits(64)
            result = descrambler.descramble(scrambler.scramble(payload))
            if index > 0:
                self.assertEqual(result, payload)

    def test_serial_definition(self):
        rng = random.Random(4)
        history = rng.getrandbits(58)
        scrambler = link.Scrambler(history)
        sent = [(history >> (57 - k)) & 1 for k in range(58)]
        for _ in range(3):
            payload = rng.getrandbits(64)
            out = scrambler.scramble(payload)
            for i in range(64):
                bit = ((payload >> i) & 1) ^ sent[-39] ^ sent[-58]
                sent.append(bit)
                self.assertEqual((out >> i) & 1, bit)


class MarkerTest(unittest.TestCase):
    def test_marker_bytes(self):
        block = link.marker_block(1, 0x3C)
        self.assertEqual(link.block_header(block), link.SYNC_CONTROL)
        data = link.payload_to_bytes(link.block_payload(block))
        self.assertEqual(data, bytes((0x9D, 0x71, 0x8E, 0x3C, 0x62, 0x8E, 0x71, 0xC3)))
        self.assertEqual(link.marker_lane_id(block), 1)

    def test_marker_table(self):
        table = {0: "c16821", 1: "9d718e", 2: "594be8", 3: "4d957b"}
        for lane, text in table.items():
            data = link.payload_to_bytes(link.block_payload(link.marker_block(lane, 0)))
            self.assertEqual(data[0:3].hex(), text)

    def test_bip_bytes_ignored_for_recognition(self):
        for lane in range(4):
            self.assertEqual(link.marker_lane_id(link.marker_block(lane, 0x00)), lane)
            self.assertEqual(link.marker_lane_id(link.marker_block(lane, 0xA5)), lane)

    def test_data_block_is_no_marker(self):
        block = link.marker_block(2, 0)
        data_block = link.make_block(link.SYNC_DATA, link.block_payload(block))
        self.assertIsNone(link.marker_lane_id(data_block))

    def test_bip_covers_blocks_since_last_marker(self):
        transmitter = link.LaneTransmitter(0, first_marker=0)
        first = transmitter.send()
        blocks = [transmitter.send(payload) for payload in range(1, link.BLOCKS_PER_MARKER)]
        second = transmitter.send()
        expected = 0
        for block in [first] + blocks:
            for bit in range(66):
                expected ^= ((block >> bit) & 1) << (bit % 8)
        self.assertEqual(link.marker_bip(second), expected)


def random_frames(count, seed):
    rng = random.Random(seed)
    kinds = (frames.TYPE_CLIENT, frames.TYPE_CONFIG, frames.TYPE_IDLE)
    return [frames.osu_frame(rng.getrandbits(7), rng.choice(kinds),
                             bytes(rng.getrandbits(8) for _ in range(frames.FRAME_BYTES - 4)))
            for _ in range(count)]


def payload_bits(frame_list):
    return int.from_bytes(b"".join(frame[4:] for frame in frame_list), "little")


def split_frames(data):
    return [data[index:index + frames.FRAME_BYTES] for index in range(0, len(data), frames.FRAME_BYTES)]


class PayloadScramblerTest(unittest.TestCase):
    def test_round_trip(self):
        plain = random_frames(12, 7)
        history = random.Random(8).getrandbits(43)
        line = frames.scramble_stream(b"".join(plain), history)
        self.assertNotEqual(line, b"".join(plain))
        descrambler = frames.PayloadDescrambler(history)
        self.assertEqual([descrambler.descramble(frame) for frame in split_frames(line)], plain)

    def test_headers_unchanged_and_skipped(self):
        plain = random_frames(6, 9)
        line = split_frames(frames.scramble_stream(b"".join(plain), 0x123456789AB))
        self.assertEqual([frame[0:4] for frame in line], [frame[0:4] for frame in plain])
        renamed = [frames.header_bytes(index, frames.TYPE_IDLE) + frame[4:] for index, frame in enumerate(plain)]
        other = split_frames(frames.scramble_stream(b"".join(renamed), 0x123456789AB))
        self.assertEqual([frame[4:] for frame in other], [frame[4:] for frame in line])

    def test_serial_definition(self):
        plain = random_frames(3, 10)
        history = random.Random(11).getrandbits(43)
        line = split_frames(frames.scramble_stream(b"".join(plain), history))
        plain_bits = payload_bits(plain)
        sent = [(history >> k) & 1 for k in range(43)]
        for index in range(3 * frames.PAYLOAD_BITS):
            sent.append((plain_bits >> index & 1) ^ sent[-43])
        expected = sum(bit << index for index, bit in enumerate(sent[43:]))
        self.assertEqual(payload_bits(line), expected)

    def test_header_pattern_in_payload_not_on_link(self):
        offset = 4 + 100
        pattern = frames.header_bytes(0x15, frames.TYPE_CLIENT)
        plain = []
        for sequence in range(64):
            payload = bytearray(frames.client_payload(0x15, sequence))
            payload[offset - 4:offset] = pattern
            plain.append(frames.osu_frame(0x15, frames.TYPE_CLIENT, bytes(payload)))
        self.assertTrue(all(frames.header_good(frame[offset:]) for frame in plain))
        line = split_frames(frames.scramble_stream(b"".join(plain), 0x2AAAAAAAAAA))
        self.assertEqual([frame[offset:offset + 4] == pattern for frame in line], [False] * 64)
        self.assertFalse(any(frames.header_good(frame[offset:]) for frame in line))

    def test_fixed_pair_fill_not_repeated_on_link(self):
        for pair in ((0x6F, 0xEC), (0x9F, 0xF3)):
            self.assertEqual(frames.header_bytes(*pair)[2:], bytes(pair))
            plain = [frames.osu_frame(3, frames.TYPE_CLIENT, bytes(pair) * 94) for _ in range(16)]
            line = split_frames(frames.scramble_stream(b"".join(plain), 0))
            for start in range(4, frames.FRAME_BYTES - 3):
                self.assertEqual(frames.header_good(plain[0][start:]), start % 2 == 0)
                good = [frames.header_good(frame[start:]) for frame in line]
                runs = [all(good[index:index + 3]) for index in range(len(good) - 2)]
                self.assertFalse(any(runs), "pair %02x %02x at offset %d" % (pair + (start,)))

    def test_descrambler_resynchronizes_after_43_bits(self):
        plain = random_frames(4, 12)
        true_history = random.Random(13).getrandbits(43)
        line = split_frames(frames.scramble_stream(b"".join(plain), true_history))
        rng = random.Random(14)
        for _ in range(8):
            wrong_history = rng.getrandbits(43)
            descrambler = frames.PayloadDescrambler(wrong_history)
            result = [descrambler.descramble(frame) for frame in line]
            error = int.from_bytes(result[0][4:], "little") ^ int.from_bytes(plain[0][4:], "little")
            self.assertEqual(error, wrong_history ^ true_history)
            self.assertEqual(result[1:], plain[1:])


def random_stream(length, seed):
    rng = random.Random(seed)
    return bytes(rng.getrandbits(8) for _ in range(length))


class LinkTest(unittest.TestCase):
    def test_round_trip_with_skew_and_swapped_lanes(self):
        data = random_stream(32 * 3500, 5)
        transmitter = link.LinkTransmitter(lane_map=(2, 0, 3, 1), first_marker=300, skew_bits=(3, 70, 140, 205))
        words = transmitter.encode(data, 5200)
        received, receivers, deskew = link.receive(words)
        self.assertEqual([receiver.lane_id for receiver in receivers], [2, 0, 3, 1])
        self.assertEqual([receiver.bip_errors for receiver in receivers], [0, 0, 0, 0])
        self.assertEqual(deskew.errors, 0)
        self.assertGreater(len(received), 32 * 1000)
        start = data.find(received[:64])
        self.assertEqual(start % 32, 0)
        self.assertEqual(received, data[start:start + len(received)])

    def test_bip_error_is_seen(self):
        data = random_stream(32 * 3500, 6)
        words = link.LinkTransmitter(first_marker=300).encode(data, 5200)
        flipped = [list(lane) for lane in words]
        flipped[1][3000] ^= 1 << 17
        _, receivers, _ = link.receive(flipped)
        self.assertEqual([receiver.bip_errors for receiver in receivers], [0, 1, 0, 0])


TEST_SEED = 0x4C1D2E3F5A6


def stream_of(frame_list, lead=0):
    """The link stream of the frames, payloads scrambled, after lead bytes of zero."""
    return bytes(lead) + frames.scramble_stream(b"".join(frame_list), TEST_SEED)


def idle_frames(count):
    return [frames.idle_frame() for _ in range(count)]


def run_model(frame_list, lead=37, drain=True):
    instance = model.OmxModel()
    instance.idle(model.SWEEP_CYCLES)
    instance.push_stream(stream_of(idle_frames(4) + frame_list + idle_frames(4), lead))
    if drain:
        instance.drain()
    return instance


def tributaries(blocks):
    return [block[0] for block in blocks]


class DelineationTest(unittest.TestCase):
    def test_sync_after_three_headers(self):
        delineator = model.Delineator()
        data = stream_of(idle_frames(2) + [frames.osu_frame(1, frames.TYPE_CLIENT)], 5) + bytes(11)
        passed = []
        for index in range(0, len(data) - len(data) % 16, 16):
            passed += delineator.push(data[index:index + 16])[0]
        self.assertEqual(delineator.state, model.SYNC)
        self.assertEqual(len(passed), 1)

    def test_bad_crc_dropped_and_three_return_to_hunt(self):
        client = [frames.osu_frame(2, frames.TYPE_CLIENT, frames.client_payload(2, n)) for n in range(3)]
        instance = run_model([client[0], frames.corrupt_header(client[1]), client[2]])
        self.assertEqual(instance.registers.counters["drop_crc"], 1)
        self.assertEqual([block[4:] for block in instance.sent_blocks()], [client[0][4:], client[2][4:]])
        bad = [frames.corrupt_header(frame) for frame in idle_frames(3)]
        instance = run_model(bad)
        self.assertEqual(instance.registers.counters["drop_crc"], 3)

    def test_hunt_after_loss_finds_real_header(self):
        offset = 4 + 100
        plain = idle_frames(4)
        for sequence in range(12):
            payload = bytearray(frames.client_payload(0x21, sequence))
            payload[offset - 4:offset] = frames.header_bytes(0x55, frames.TYPE_CLIENT)
            plain.append(frames.osu_frame(0x21, frames.TYPE_CLIENT, bytes(payload)))

        # lose alignment inside frame 5, ahead of the header pattern
        for scrambled in (False, True):
            data = b"".join(plain)
            if scrambled:
                data = frames.scramble_stream(data, TEST_SEED)
            delineator = model.Delineator()
            passed = []
            for index in range(0, len(data), frames.WORD_BYTES):
                if index == 5 * frames.FRAME_BYTES + 64:
                    delineator.reset()
                    passed = []
                passed += delineator.push(data[index:index + frames.WORD_BYTES])[0]
            self.assertEqual(delineator.state, model.SYNC)
            if scrambled:
                self.assertEqual(passed, plain[8:])
            else:
                self.assertEqual(passed[0][0:4], frames.header_bytes(0x55, frames.TYPE_CLIENT))

    def test_hunt_with_ones_scrambler_and_zero_payloads(self):
        plain = [frames.osu_frame(0, frames.TYPE_CLIENT) for _ in range(12)]
        data = frames.scramble_stream(b"".join(plain), frames.SCRAMBLE_MASK)
        self.assertEqual(data[frames.FRAME_BYTES - 2:frames.FRAME_BYTES + 4],
                         bytes((0xFF, 0xFF, 0x00, 0x00, 0x48, 0x5A)))

        # lose alignment inside frame 3
        delineator = model.Delineator()
        passed = []
        for index in range(0, len(data), frames.WORD_BYTES):
            if index == 3 * frames.FRAME_BYTES + 64:
                delineator.reset()
                passed = []
            passed += delineator.push(data[index:index + frames.WORD_BYTES])[0]
        self.assertEqual(delineator.state, model.SYNC)
        self.assertEqual(delineator.position % frames.FRAME_BYTES, 0)
        self.assertEqual(passed, plain[6:])


class QueueTest(unittest.TestCase):
    def test_order_per_client_and_block_format(self):
        sequence = [5, 9, 5, 127, 9, 5]
        client = [frames.osu_frame(c, frames.TYPE_CLIENT, frames.client_payload(c, n)) for n, c in enumerate(sequence)]
        instance = run_model(client)
        sent = instance.sent_blocks()
        self.assertEqual(sorted(tributaries(sent)), sorted(sequence))
        for number in (5, 9, 127):
            expected = [frame[4:] for frame in client if frame[0] == number]
            self.assertEqual([block[4:] for block in sent if block[0] == number], expected)
        for block in sent:
            self.assertEqual(frames.crc16(block[0:2]), block[2] << 8 | block[3])
        self.assertEqual(instance.registers.counters["frames_in"], 6)

    def test_slot_cap_drops_at_last_word(self):
        instance = model.OmxModel()
        instance.write_register(model.REG_SLOT_CAP, 2)
        client = [frames.osu_frame(4, frames.TYPE_CLIENT, frames.client_payload(4, n)) for n in range(4)]
        instance.push_stream(stream_of(idle_frames(4) + client, 3))
        instance.drain()
        self.assertEqual(instance.registers.counters["drop_full"], 2)
        self.assertEqual(len(instance.sent_blocks()), 2)

    def test_weight_zero_drops_and_purges(self):
        instance = model.OmxModel()
        client = [frames.osu_frame(6, frames.TYPE_CLIENT, frames.client_payload(6, n)) for n in range(3)]
        instance.push_stream(stream_of(idle_frames(4) + client))
        self.assertEqual(len(instance.queues[6]), 3)
        instance.write_register(6, 0)
        self.assertEqual(len(instance.queues[6]), 0)
        self.assertEqual(len(instance.free_slots), model.SLOTS)
        instance.push_stream(stream_of(client, 0))
        self.assertEqual(instance.registers.counters["drop_off"], 3)

    def test_frame_started_before_weight_zero_is_linked_then_removed(self):
        instance = model.OmxModel()
        instance._frame_arrived(frames.osu_frame(11, frames.TYPE_CLIENT))
        instance.write_register(11, 0)
        instance.idle(4)
        self.assertEqual(instance.registers.counters["frames_in"], 1)
        self.assertEqual(len(instance.queues[11]), 0)
        self.assertEqual(len(instance.free_slots), model.SLOTS)

    def test_free_slots_run_out(self):
        instance = model.OmxModel()
        instance.free_slots.clear()
        instance.push_stream(stream_of(idle_frames(4) + [frames.osu_frame(1, frames.TYPE_CLIENT)], 3))
        self.assertEqual(instance.registers.counters["drop_full"], 1)


class ChoiceTest(unittest.TestCase):
    def queued_model(self, counts):
        instance = model.OmxModel()
        frame_list = []
        for client, count in counts.items():
            frame_list += [frames.osu_frame(client, frames.TYPE_CLIENT, frames.client_payload(client, n))
                           for n in range(count)]
        instance.push_stream(stream_of(idle_frames(4) + frame_list, 0))
        return instance

    def test_weights_share_the_output(self):
        instance = self.queued_model({1: 6, 2: 6})
        instance.write_register(1, 2)
        instance.credit = list(instance.registers.weight)
        instance.drain()
        self.assertEqual(tributaries(instance.sent_blocks())[:9], [1, 2, 1, 2, 1, 1, 2, 1, 1])

    def test_preferred_client_and_closed_positions(self):
        instance = self.queued_model({3: 4, 8: 4})
        instance.write_register(0x0100, 1 | 1 << 15 | 8 << 8)
        instance.write_register(0x0101, 0)
        instance.write_register(model.REG_CAL_LENGTH, 2)
        instance.credit = [9] * model.CLIENTS
        instance.drain()
        idle = frames.TRIBUTARY_IDLE
        self.assertEqual(tributaries(instance.blocks)[:10], [8, idle, 8, idle, 8, idle, 8, idle, 3, idle])

    def test_new_round_when_credits_run_out(self):
        instance = self.queued_model({7: 3})
        instance.drain()
        self.assertEqual(tributaries(instance.sent_blocks()), [7, 7, 7])


class ConfigTest(unittest.TestCase):
    def test_write_read_and_errors(self):
        commands = [
            frames.config_frame(frames.OPCODE_WRITE, 1, model.REG_SLOT_CAP, 0),
            frames.config_frame(frames.OPCODE_READ, 2, model.REG_SLOT_CAP),
            frames.config_frame(frames.OPCODE_WRITE, 3, model.REG_CAL_LENGTH, 0x1FF),
            frames.config_frame(frames.OPCODE_READ, 4, model.REG_CAL_LENGTH),
            frames.config_frame(0x07, 5, 0),
            frames.config_frame(frames.OPCODE_READ, 6, 0x0300),
            frames.config_frame(frames.OPCODE_READ, 7, model.REG_CMD_ERR),
            frames.config_frame(frames.OPCODE_WRITE, 8, model.REG_FRAMES_IN, 77),
            frames.config_frame(frames.OPCODE_READ, 9, model.REG_ALIGN),
        ]
        instance = run_model(commands)
        responses = instance.sent_blocks()
        self.assertEqual(tributaries(responses), [0xFE] * 5)
        read = [(block[5], int.from_bytes(block[8:12], "little"), block[12]) for block in responses]
        self.assertEqual(read, [(2, 1, 0), (4, 256, 0), (6, 0, 1), (7, 1, 0), (9, 5, 0)])
        for block in responses:
            self.assertEqual(block[1], 0)
            self.assertEqual(block[13:], bytes(179))

    def test_response_queue_of_four(self):
        instance = model.OmxModel()
        command = frames.config_frame(frames.OPCODE_READ, 1, model.REG_SLOT_CAP)
        for _ in range(6):
            instance._command(command)
        self.assertEqual(len(instance.responses), 4)
        self.assertEqual(instance.registers.counters["cmd_err"], 2)


def flip_last_bit(frame):
    return frame[:-1] + bytes((frame[-1] ^ 0x80,))


BROKEN = {
    "crc": (frames, "crc16", lambda data, crc=0x0000: ORIGINAL["crc16"](data, crc)),
    "coset": (frames, "HEADER_COSET", 0x0000),
    "scrambler": (link.Scrambler, "scramble",
                  lambda self, payload: ORIGINAL["scramble"](self, payload) ^ 1 << 63),
    "payload": (frames.PayloadScrambler, "scramble", lambda self, frame: flip_last_bit(ORIGINAL["payload"](self, frame))),
    "marker": (link, "MARKER_BYTES", {0: (0xC1, 0x68, 0x21), 1: (0x9D, 0x71, 0x8E),
                                     2: (0x4D, 0x95, 0x7B), 3: (0x59, 0x4B, 0xE8)}),
}
ORIGINAL = {"crc16": frames.crc16, "scramble": link.Scrambler.scramble, "payload": frames.PayloadScrambler.scramble}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--broken", choices=sorted(BROKEN),
                        help="replace one encoder by a faulty one; the run must then fail")
    arguments = parser.parse_args()
    if arguments.broken:
        owner, name, replacement = BROKEN[arguments.broken]
        setattr(owner, name, replacement)

    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    result = unittest.TextTestRunner(verbosity=1).run(suite)
    failed = len(result.failures) + len(result.errors)
    print("%d passed, %d failed" % (result.testsRun - failed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
