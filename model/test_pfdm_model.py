import filecmp
import os
import subprocess
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pfdm_model as pm  # noqa: E402
from pfdm_model import http2_data, http2_frame, http2_header, quic_stream  # noqa: E402


def armed(conns=(), quic=(), stream_credit=None, conn_credit=None):
    model = pm.Model()
    if stream_credit is not None:
        model.write(pm.REG_INIT_STREAM_CREDIT, stream_credit)
    if conn_credit is not None:
        model.write(pm.REG_INIT_CONN_CREDIT, conn_credit)
    for conn in conns:
        model.write(pm.REG_ARM, conn)
    for conn in quic:
        model.write(pm.REG_ARM, conn | 0x100)
    model.write(pm.REG_CTRL, 1)
    return model


def codes(model, slot=None):
    return [(e.code, e.value) for e in model.events if slot is None or (e.cls == pm.CLASS_SLOT and e.stream == slot)]


def egress(model, slot):
    return [(bytes(s.data), s.fend, s.send) for s in model.segments if s.slot == slot]


class Http2(unittest.TestCase):
    def test_padded_refund_and_end(self):
        model = armed(conns=(1,))
        model.packet(0, 1, 1, 0, http2_data(3, b"abc", end_stream=True, pad=4))
        self.assertEqual(codes(model, 4), [(pm.STREAM_OPEN, 3), (pm.WINDOW_UPDATE, 5)])
        self.assertEqual(egress(model, 4), [(b"abc", True, True)])
        model.credit(4, 3)
        self.assertEqual(codes(model, 4)[-1], (pm.SLOT_FREE, 0))

    def test_header_split_across_packets(self):
        model = armed(conns=(1, 2, 3))
        data = http2_data(1, b"hello") + http2_frame(4, 0, 0, b"xy") + http2_data(1, b"world")
        for conn, cut in ((1, 3), (2, 12), (3, 20)):
            model.packet(0, conn, conn, 0, data[:cut])
            model.packet(0, conn, conn, cut, data[cut:])
            self.assertEqual(b"".join(d for d, _, _ in egress(model, 4 * conn)), b"helloworld")
        self.assertIn((pm.FRAME_SKIPPED, 0x04000002), codes(model))

    def test_overruns_stream_first(self):
        model = armed(conns=(1,), stream_credit=100, conn_credit=150)
        model.packet(0, 1, 1, 0, http2_data(1, bytes(101)) + http2_data(1, bytes(100)) + http2_data(3, bytes(60)))
        self.assertEqual(codes(model, 4), [(pm.STREAM_OPEN, 1), (pm.STREAM_OVERRUN, 101)])
        self.assertEqual(codes(model, 5), [(pm.STREAM_OPEN, 3), (pm.CONN_OVERRUN, 60)])

    def test_slots_by_full_id(self):
        model = armed(conns=(2,))
        model.packet(0, 2, 2, 0, http2_data(1, b"a") + http2_data(257, b"b") + http2_data(8193, b"c"))
        self.assertEqual(codes(model, 9), [(pm.STREAM_OPEN, 257)])
        self.assertEqual(codes(model, 10), [(pm.STREAM_OPEN, 8193)])
        model.packet(0, 2, 2, 30, b"".join(http2_data(s, b"d") for s in (3, 8193, 5)))
        self.assertEqual(codes(model, 11), [(pm.STREAM_OPEN, 3)])
        self.assertEqual(codes(model)[-1], (pm.NO_SLOT, 5))
        self.assertEqual(egress(model, 10), [(b"c", True, False), (b"d", True, False)])

    def test_ended_stream_remembered_after_reuse(self):
        model = armed(quic=(5,))
        frame = quic_stream(4, 0, b"abc", fin=True)
        model.packet(1, 5, 5, 0, frame)
        model.credit(20, 3)
        self.assertEqual(codes(model, 20)[-1], (pm.SLOT_FREE, 0))
        count = len(model.events)
        model.packet(1, 5, 5, 0, frame)
        self.assertEqual(len(model.events), count)
        self.assertEqual(len(egress(model, 20)), 1)
        model.packet(1, 5, 5, 0, quic_stream(8, 0, b"de"))
        model.packet(1, 5, 5, 0, frame)
        self.assertEqual(codes(model, 20)[-2:], [(pm.STREAM_OPEN, 8), (pm.STREAM_OPEN_HI, 0)])
        self.assertEqual(codes(model, 21), [])
        self.assertEqual(egress(model, 20), [(b"abc", True, True), (b"de", True, False)])

    def test_floor_and_window(self):
        model = armed(quic=(5,))
        # stream 0 stays open in slot 20 while streams 4 to 40 (index 1 to 10) end one after another
        # in slot 21: the newest is index 10 and the nine below it but index 0 are marked
        model.packet(1, 5, 5, 0, quic_stream(0, 0, b"w"))
        model.credit(20, 1)
        for sid in range(4, 44, 4):
            model.packet(1, 5, 5, 0, quic_stream(sid, 0, b"x", fin=True))
            model.credit(21, 1)
        self.assertEqual(model.floors[5][0], [10, 0x1FF])
        # stream 44 takes slot 21; no resend of streams 4 to 40 raises an event, and stream 0 still
        # finds its slot
        model.packet(1, 5, 5, 0, quic_stream(44, 0, b"y"))
        for sid in range(4, 44, 4):
            count = len(model.events)
            model.packet(1, 5, 5, 0, quic_stream(sid, 0, b"x", fin=True))
            self.assertEqual(len(model.events), count, sid)
        model.packet(1, 5, 5, 0, quic_stream(0, 1, b"z", fin=True, with_offset=True))
        self.assertEqual(egress(model, 20)[-1], (b"z", True, True))
        # stream 0 ends ten below the newest and sets its mark; a stream left unused more than
        # sixteen below the newest counts as ended, and one in the marks that has not ended does not
        model.credit(20, 1)
        self.assertEqual(model.floors[5][0], [10, 0x3FF])
        self.assertTrue(model.known_ended(5, 0))
        model.record_end(5, 80)
        self.assertEqual(model.floors[5][0], [20, 0xFE00])
        self.assertTrue(model.known_ended(5, 12))
        self.assertTrue(model.known_ended(5, 16))
        self.assertFalse(model.known_ended(5, 44))
        self.assertTrue(model.known_ended(5, 40))
        self.assertFalse(model.known_ended(5, 76))
        self.assertFalse(model.known_ended(5, 84))
        # ARM clears the floors
        model.write(pm.REG_ARM, 5 | 0x100)
        self.assertEqual(model.floors[5], [None] * 4)
        self.assertFalse(model.known_ended(5, 4))

    def test_floor_far_ids(self):
        model = armed(quic=(5,))
        # IDs of 2^18 and above, and a class that starts high in the 62-bit space
        model.packet(1, 5, 5, 0, quic_stream(1 << 18, 0, b"a", fin=True))
        model.credit(20, 1)
        model.packet(1, 5, 5, 0, quic_stream((1 << 18) + 4, 0, b"b"))
        count = len(model.events)
        model.packet(1, 5, 5, 0, quic_stream(1 << 18, 0, b"a", fin=True))
        self.assertEqual(len(model.events), count)
        high = (0x3AB << 50) | 1
        model.record_end(5, high)
        self.assertTrue(model.known_ended(5, high))
        self.assertFalse(model.known_ended(5, high + 4))
        self.assertFalse(model.known_ended(5, high - 4))
        self.assertFalse(model.known_ended(5, high - 4 * 9))
        self.assertFalse(model.known_ended(5, high - 4 * 16))
        self.assertTrue(model.known_ended(5, high - 4 * 17))
        # indices are compared over their whole width: 2^31 or more below the newest lies below it,
        # and 2^31 or more above it lies above it
        self.assertTrue(model.known_ended(5, high - 4 * ((1 << 31) - 1)))
        self.assertTrue(model.known_ended(5, high - 4 * (1 << 31)))
        self.assertFalse(model.known_ended(5, high + 4 * (1 << 31)))
        self.assertFalse(model.known_ended(5, high + 4 * ((1 << 32) + 9)))
        model.record_end(5, high + 4 * 3)
        self.assertEqual(model.floors[5][1], [(high >> 2) + 3, 0x04])

    def test_first_frame_behind_later_streams(self):
        # The packet with stream 0's frame is lost, and streams 4 to 36, then to 64, end before it
        # comes again: stream 0 has not ended and opens, with sixteen later streams ended too.
        for last in (36, 64):
            model = armed(quic=(5,))
            for sid in range(4, last + 4, 4):
                model.packet(1, 5, 5, 0, quic_stream(sid, 0, b"x" * 100, fin=True))
                model.credit(20, 100)
                self.assertEqual(codes(model, 20)[-1], (pm.SLOT_FREE, 0))
            model.packet(1, 5, 5, 0, quic_stream(0, 0, b"y" * 100, fin=True))
            self.assertEqual(codes(model, 20)[-2:], [(pm.STREAM_OPEN, 0), (pm.STREAM_OPEN_HI, 0)])
            self.assertEqual(egress(model, 20)[-1], (b"y" * 100, True, True))

    def test_new_stream_far_above(self):
        # A new stream 2^31 + 9 stream indices above its class's newest ended stream, and one
        # 2^31 - 9 above it, opens.
        for sid in (0x200000024, 0x1FFFFFFDC):
            model = armed(quic=(5,))
            model.packet(1, 5, 5, 0, quic_stream(0, 0, b"x" * 100, fin=True))
            model.credit(20, 100)
            self.assertEqual(codes(model, 20)[-1], (pm.SLOT_FREE, 0))
            model.packet(1, 5, 5, 0, quic_stream(sid, 0, b"y" * 100, fin=True))
            self.assertEqual(codes(model, 20)[-2:], [(pm.STREAM_OPEN, sid & 0xFFFFFFFF),
                                                     (pm.STREAM_OPEN_HI, sid >> 32)])
            self.assertEqual(egress(model, 20)[-1], (b"y" * 100, True, True))

    def test_out_of_sync(self):
        model = armed(conns=(1,))
        model.packet(0, 1, 1, 0, http2_data(1, b"abc"))
        model.packet(0, 1, 1, 100, http2_data(1, b"abc"))
        model.packet(0, 1, 1, 112, http2_data(1, b"abc"))
        model.packet(0, 9, 9, 0, http2_data(1, b"abc"))
        self.assertEqual([c for c in codes(model) if c[0] == pm.OUT_OF_SYNC],
                         [(pm.OUT_OF_SYNC, 100), (pm.OUT_OF_SYNC, 112), (pm.OUT_OF_SYNC, 0)])

    def test_loss_inside_frame(self):
        model = armed(conns=(1, 2))
        data = http2_data(1, bytes(1000)) + http2_data(1, bytes(100))
        model.packet(0, 1, 1, 0, data[:300])
        model.packet(0, 1, 1, 400, data[400:])
        model.packet(0, 2, 2, 0, data[:300])
        model.packet(0, 2, 2, 1009, data[1009:])
        self.assertEqual(egress(model, 4), [(bytes(291), False, False)])
        self.assertEqual(egress(model, 8), [(bytes(291), False, False)])
        self.assertEqual([c for c in codes(model) if c[0] == pm.OUT_OF_SYNC],
                         [(pm.OUT_OF_SYNC, 400), (pm.OUT_OF_SYNC, 1009)])


class Quic(unittest.TestCase):
    def test_held_merge_duplicate_drop(self):
        model = armed(quic=(3,))
        data = bytes(range(200))

        def send(start, stop, fin=False):
            model.packet(1, 3, 3, 0, quic_stream(4, start, data[start:stop], fin=fin, with_offset=True))

        send(0, 20)
        send(50, 60)
        send(80, 90)
        send(60, 70)
        send(52, 58)
        send(10, 50)
        send(70, 80)
        send(80, 100, fin=True)
        self.assertEqual(codes(model, 12), [(pm.STREAM_OPEN, 4), (pm.STREAM_OPEN_HI, 0), (pm.DROPPED, 10),
                                            (pm.DROPPED, 6)])
        self.assertEqual(b"".join(d for d, _, _ in egress(model, 12)), data[:100])
        self.assertTrue(egress(model, 12)[-1][2])

    def test_quota_and_conn_credit(self):
        model = armed(quic=(3,), conn_credit=100)
        model.write(pm.REG_HELD_QUOTA, 1)
        model.packet(1, 3, 3, 0, quic_stream(0, 50, bytes(10), with_offset=True) +
                     quic_stream(4, 50, bytes(10), with_offset=True))
        self.assertEqual(model.held_total, 1)
        self.assertEqual(codes(model, 13)[-1], (pm.DROPPED, 10))
        model.packet(1, 3, 3, 0, quic_stream(0, 60, bytes(10), with_offset=True) +
                     quic_stream(0, 40, bytes(10), with_offset=True))
        self.assertEqual(model.held_total, 1)
        self.assertEqual(codes(model, 12)[-2:], [(pm.DROPPED, 10), (pm.DROPPED, 10)])
        model.packet(1, 3, 3, 0, quic_stream(0, 0, bytes(50)) + quic_stream(0, 0, bytes(60)))
        model.packet(1, 3, 3, 0, quic_stream(0, 60, bytes(50), with_offset=True))
        self.assertEqual(model.held_total, 0)
        self.assertEqual(codes(model, 12)[-1], (pm.CONN_OVERRUN, 110))

    def test_far_offsets(self):
        model = armed(quic=(3,), stream_credit=pm.WINDOW_MAX)
        model.packet(1, 3, 3, 0, quic_stream(0, 0, bytes(100)))
        model.packet(1, 3, 3, 0, quic_stream(0, 0x400005, bytes(40)))
        model.packet(1, 3, 3, 0, quic_stream(0, 300, bytes(40), with_offset=True))
        model.packet(1, 3, 3, 0, quic_stream(0, 0x7FFFC0, bytes(30)))
        model.packet(1, 3, 3, 0, quic_stream(0, 0x80000007, bytes(20)))
        self.assertEqual(codes(model, 12)[2:], [(pm.DROPPED, 40), (pm.DROPPED, 30), (pm.STREAM_OVERRUN, 0x8000001B)])
        self.assertEqual(model.held_total, 1)
        model.write(pm.REG_INIT_STREAM_CREDIT, 65535)
        model.packet(1, 3, 3, 0, quic_stream(4, 0x400000, bytes(30)))
        self.assertEqual(codes(model, 13)[-1], (pm.STREAM_OVERRUN, 0x40001E))
        model = armed(quic=(3,), stream_credit=pm.WINDOW_MAX)
        with self.assertRaises(pm.Ambiguity):
            model.packet(1, 3, 3, 0, quic_stream(8, 65500, bytes(40)))

    def test_other_types(self):
        model = armed(quic=(3,))
        model.packet(1, 3, 3, 0, quic_stream(0, 0, b"ab") + bytes([0x1E]) + quic_stream(0, 2, b"cd"))
        model.packet(1, 3, 3, 0, quic_stream(0, 2, b"cd") + bytes(5))
        model.packet(1, 3, 4, 0, quic_stream(0, 4, b"ef"))
        self.assertEqual(egress(model, 12), [(b"ab", True, False), (b"cd", True, False)])
        self.assertEqual([c for c in codes(model) if c[0] in (pm.QUIC_OTHER, pm.PROTOCOL)],
                         [(pm.QUIC_OTHER, 0x1E), (pm.PROTOCOL, 0)])

    def test_type_encodings(self):
        model = armed(quic=(3,))
        for value, size in ((0xAF, 2), (0x4000, 4), ((1 << 40) | 0x1234, 8), (0x08, 2)):
            model.packet(1, 3, 3, 0, pm.varint(value, size) + bytes(3))
        model.packet(1, 3, 3, 0, bytes([0x80, 0x00]))
        self.assertEqual(codes(model), [(pm.QUIC_OTHER, 0xAF), (pm.QUIC_OTHER, 0x4000), (pm.QUIC_OTHER, 0x1234),
                                        (pm.QUIC_OTHER, 0x08), (pm.PROTOCOL, 0)])

    def test_end_without_len_past_2_32(self):
        model = armed(quic=(3,), stream_credit=pm.WINDOW_MAX)
        top = 1 << 32
        model.packet(1, 3, 3, 0, quic_stream(1092, top - 10, bytes(100), with_length=False))
        self.assertEqual(codes(model), [(pm.PROTOCOL, 0)])
        model.packet(1, 3, 3, 0, quic_stream(1092, top - 100, bytes(150), with_length=False))
        self.assertEqual(codes(model)[-4:], [(pm.STREAM_OPEN, 1092), (pm.STREAM_OPEN_HI, 0),
                                             (pm.STREAM_OVERRUN, top - 47), (pm.PROTOCOL, 0)])


class Close(unittest.TestCase):
    def test_refund_of_held_range_and_gap(self):
        model = armed(quic=(3,), conn_credit=2000)
        model.packet(1, 3, 3, 0, quic_stream(4, 0, bytes(100)) + quic_stream(4, 1000, bytes(100)))
        self.assertEqual(model.conns[3].credit, 900)
        model.credit(12, 100)
        model.write(pm.REG_CLOSE, 12)
        self.assertEqual(model.conns[3].credit, 2000)
        self.assertEqual(model.held_total, 0)

    def test_refund_of_unreturned_bytes(self):
        model = armed(conns=(1,), conn_credit=2000)
        model.packet(0, 1, 1, 0, http2_data(1, bytes(1500), pad=9))
        model.credit(4, 200)
        model.write(pm.REG_CLOSE, 4)
        self.assertEqual(model.conns[1].credit, 2000)
        self.assertEqual(codes(model, 4)[-1], (pm.SLOT_FREE, 0))
        self.assertFalse(model.credit(4, 1300))
        self.assertEqual(model.conns[1].credit, 2000)

    def test_over_return_and_free_slot(self):
        model = armed(conns=(1,), conn_credit=2000)
        model.packet(0, 1, 1, 0, http2_data(1, bytes(100)))
        model.credit(4, 300)
        model.write(pm.REG_CLOSE, 4)
        model.write(pm.REG_CLOSE, 5)
        self.assertEqual(model.conns[1].credit, 2200)
        self.assertEqual(codes(model, 5), [])

    def test_close_inside_a_frame(self):
        model = armed(conns=(1,), conn_credit=2000)
        data = http2_data(1, bytes(1500), pad=49)
        model.packet(0, 1, 1, 0, data[:310])
        model.credit(4, 100)
        model.write(pm.REG_CLOSE, 4)
        self.assertEqual(model.conns[1].credit, 2000)
        model.packet(0, 1, 1, 310, data[310:])
        self.assertEqual(egress(model, 4), [(bytes(300), False, False)])
        self.assertEqual(codes(model, 4)[-1], (pm.SLOT_FREE, 0))
        model.packet(0, 1, 1, len(data), http2_data(3, bytes(2000)))
        self.assertEqual(codes(model, 4)[-1], (pm.STREAM_OPEN, 3))
        self.assertEqual(model.conns[1].credit, 0)

    def test_close_before_the_stream_end(self):
        model = armed(conns=(1,), conn_credit=2000)
        data = http2_data(1, bytes(1000), end_stream=True)
        model.packet(0, 1, 1, 0, data[:300])
        model.write(pm.REG_CLOSE, 4)
        self.assertEqual(model.conns[1].credit, 2000)
        model.packet(0, 1, 1, 300, data[300:] + http2_data(1, bytes(20), end_stream=True))
        self.assertEqual(egress(model, 4), [(bytes(291), False, False), (bytes(20), True, True)])
        self.assertEqual(codes(model, 4), [(pm.STREAM_OPEN, 1), (pm.SLOT_FREE, 0), (pm.STREAM_OPEN, 1)])
        self.assertEqual(model.conns[1].credit, 1980)

    def test_close_after_a_cut_quic_frame(self):
        model = armed(quic=(3,), conn_credit=2000)
        model.packet(1, 3, 3, 0, quic_stream(4, 0, bytes(1000))[:300])
        self.assertEqual(model.conns[3].credit, 2000 - 256 + 4)
        model.write(pm.REG_CLOSE, 12)
        self.assertEqual(model.conns[3].credit, 2000)


class Counters(unittest.TestCase):
    def counts(self, model):
        return model.read(pm.REG_FRAMES), model.read(pm.REG_DROPS), model.read(pm.REG_PACKETS)

    def test_http2_parts_and_packets(self):
        model = armed(conns=(1, 3), stream_credit=100)
        data = http2_data(1, bytes(30)) + http2_data(1, bytes(150)) + http2_frame(1, 0, 1, bytes(5))
        data += http2_data(0, bytes(3)) + http2_frame(0, 0x8, 1, bytes([6]) + bytes(5))
        model.packet(0, 1, 1, 0, data)
        self.assertEqual(self.counts(model), (1, 4, 1))
        model.packet(0, 1, 1, 500, http2_data(1, bytes(10)))
        model.packet(0, 2, 2, 0, http2_data(1, bytes(10)))
        self.assertEqual(self.counts(model), (1, 4, 3))

        # the fifth stream of a connection finds no slot, over three beats
        data = b"".join(http2_data(sid, b"x") for sid in (1, 3, 5, 7)) + http2_data(9, bytes(100))
        model.packet(0, 3, 3, 0, data)
        self.assertEqual(self.counts(model), (5, 7, 4))

    def test_http2_rest_after_close(self):
        model = armed(conns=(4,))
        frame = http2_data(1, bytes(300), pad=100)
        model.packet(0, 4, 4, 0, frame[:100])
        model.write(pm.REG_CLOSE, 16)
        model.packet(0, 4, 4, 100, frame[100:] + http2_data(3, bytes(10)))
        self.assertEqual(self.counts(model), (2, 4, 2))

    def test_http2_refused_header_ends_packet(self):
        model = armed(conns=(5,), stream_credit=10)
        model.packet(0, 5, 5, 0, http2_header(50, 0, 0, 1))
        self.assertEqual(self.counts(model), (0, 1, 1))
        model.packet(0, 5, 5, 9, bytes(50))
        self.assertEqual(self.counts(model), (0, 2, 2))

    def test_http2_refused_pad_length_ends_packet(self):
        model = armed(conns=(6, 7), stream_credit=10)
        frame = http2_data(1, bytes(20), pad=5)
        model.packet(0, 6, 6, 0, frame[:10])
        self.assertEqual(self.counts(model), (0, 1, 1))
        model.packet(0, 6, 6, 10, frame[10:])
        self.assertEqual(self.counts(model), (0, 2, 2))

        # a pad length at a beat's end inside the packet makes no part of its own
        model.packet(0, 7, 7, 0, http2_frame(4, 0, 0, bytes(45)) + frame)
        self.assertEqual(self.counts(model), (0, 3, 3))

    def test_http2_refused_empty_frames(self):
        model = armed(conns=(8, 9, 10), stream_credit=10)
        model.packet(0, 8, 8, 0, b"".join(http2_data(sid, b"x") for sid in (1, 3, 5, 7)) + http2_data(9, b""))
        self.assertEqual(codes(model)[-1], (pm.NO_SLOT, 9))
        self.assertEqual(self.counts(model), (4, 1, 1))
        model.packet(0, 9, 9, 0, http2_data(1, b"", pad=20))
        self.assertEqual(codes(model, 36)[-1], (pm.STREAM_OVERRUN, 21))
        self.assertEqual(self.counts(model), (4, 2, 2))
        model.packet(0, 10, 10, 0, http2_data(1, b"ab", end_stream=True))
        model.credit(40, 2)
        self.assertEqual(codes(model, 40)[-1], (pm.SLOT_FREE, 0))
        events = len(model.events)
        model.packet(0, 10, 10, 11, http2_data(1, b""))
        self.assertEqual(len(model.events), events)
        self.assertEqual(self.counts(model), (5, 3, 4))

    def test_quic_checks_before_frames(self):
        model = armed(quic=(3,), stream_credit=200)
        model.packet(1, 3, 3, 0, quic_stream(0, 0, bytes(100)))
        self.assertEqual(self.counts(model), (1, 0, 1))
        model.packet(1, 3, 3, 0, quic_stream(0, 0, bytes(100)))
        self.assertEqual(self.counts(model), (2, 2, 2))
        model.packet(1, 3, 3, 0, quic_stream(0, 150, bytes(100), with_offset=True))
        self.assertEqual(self.counts(model), (2, 3, 3))
        model.packet(1, 3, 3, 0, quic_stream(4, 300, bytes(10), with_offset=True))
        self.assertEqual(self.counts(model), (2, 4, 4))
        model.packet(1, 3, 3, 0, quic_stream(8, 0, b"a") + quic_stream(12, 0, b"b") + quic_stream(16, 0, bytes(100)))
        self.assertEqual(self.counts(model), (4, 6, 5))
        model.packet(1, 3, 3, 0, quic_stream(0, 160, bytes(10), with_offset=True))
        self.assertEqual(self.counts(model), (5, 7, 6))

    def test_quic_connection_credit(self):
        model = armed(quic=(3,), conn_credit=80)
        model.packet(1, 3, 3, 0, quic_stream(0, 0, bytes(200)))
        self.assertEqual(self.counts(model), (1, 3, 1))
        model.packet(1, 3, 3, 0, quic_stream(4, 0, bytes(30)))
        self.assertEqual(self.counts(model), (1, 4, 2))

    def test_quic_ended_stream(self):
        model = armed(quic=(5,))
        model.packet(1, 5, 5, 0, quic_stream(4, 0, b"abc", fin=True))
        model.credit(20, 3)
        model.packet(1, 5, 5, 0, quic_stream(4, 0, b"abc", fin=True))
        self.assertEqual(self.counts(model), (1, 1, 2))
        model.packet(1, 5, 5, 0, quic_stream(4, 3, b"", fin=True, with_offset=True))
        self.assertEqual(self.counts(model), (1, 2, 3))

    def test_quic_refused_empty_frames(self):
        model = armed(quic=(3,), stream_credit=200)
        model.packet(1, 3, 3, 0, b"".join(quic_stream(sid, 0, b"x") for sid in (0, 4, 8, 12)))
        model.packet(1, 3, 3, 0, quic_stream(16, 0, b""))
        self.assertEqual(codes(model)[-1], (pm.NO_SLOT, 16))
        self.assertEqual(self.counts(model), (4, 1, 2))
        model.packet(1, 3, 3, 0, quic_stream(20, 0, b"", with_length=False))
        self.assertEqual(codes(model)[-1], (pm.NO_SLOT, 20))
        self.assertEqual(self.counts(model), (4, 2, 3))

        # beyond the window, with LEN and with a header that ends the packet
        model.packet(1, 3, 3, 0, quic_stream(0, 500, b""))
        self.assertEqual(codes(model, 12)[-1], (pm.STREAM_OVERRUN, 500))
        self.assertEqual(self.counts(model), (4, 3, 4))
        model.packet(1, 3, 3, 0, quic_stream(4, 700, b"", with_length=False))
        self.assertEqual(codes(model, 13)[-1], (pm.STREAM_OVERRUN, 700))
        self.assertEqual(self.counts(model), (4, 4, 5))


class Vectors(unittest.TestCase):
    def test_generator_is_deterministic(self):
        root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
        with tempfile.TemporaryDirectory() as first, tempfile.TemporaryDirectory() as second:
            for out in (first, second):
                subprocess.run([sys.executable, os.path.join(root, "model", "gen_vectors.py"), "--out", out,
                                "frames", "quic_reorder", "core_reset"], check=True, capture_output=True)
            for run in ("frames", "quic_reorder", "core_reset"):
                names = sorted(os.listdir(os.path.join(first, run)))
                match, mismatch, errors = filecmp.cmpfiles(os.path.join(first, run), os.path.join(second, run),
                                                           names, shallow=False)
                self.assertEqual(mismatch + errors, [])


if __name__ == "__main__":
    unittest.main()
