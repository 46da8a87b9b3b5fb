from collections import Counter
from dataclasses import dataclass, field

MASK32 = 0xFFFFFFFF
WINDOW_MAX = (1 << 24) - 1
LANES = 64
CELLS = 512

# EVENT CODES
WINDOW_UPDATE = 0x1
STREAM_OPEN = 0x2
STREAM_OPEN_HI = 0x3
STREAM_OVERRUN = 0x4
CONN_OVERRUN = 0x5
NO_SLOT = 0x6
DROPPED = 0x7
OUT_OF_SYNC = 0x8
FRAME_SKIPPED = 0x9
QUIC_OTHER = 0xA
SLOT_FREE = 0xB
PROTOCOL = 0xC

# REGISTER ADDRESSES
REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_INIT_STREAM_CREDIT = 0x00C
REG_INIT_CONN_CREDIT = 0x010
REG_HELD_QUOTA = 0x014
REG_ARM_OFFSET = 0x018
REG_ARM = 0x01C
REG_CLOSE = 0x020
REG_FRAMES = 0x030
REG_DROPS = 0x034
REG_PACKETS = 0x038
REG_HELD = 0x03C
REG_FREE = 0x040
ID_VALUE = 0x50464D31
READABLE = {REG_ID, REG_CTRL, REG_STATUS, REG_INIT_STREAM_CREDIT, REG_INIT_CONN_CREDIT,
            REG_HELD_QUOTA, REG_ARM_OFFSET, REG_FRAMES, REG_DROPS, REG_PACKETS, REG_HELD, REG_FREE}
WRITABLE = {REG_CTRL, REG_INIT_STREAM_CREDIT, REG_INIT_CONN_CREDIT, REG_HELD_QUOTA,
            REG_ARM_OFFSET, REG_ARM, REG_CLOSE}

# Event classes: slot events are compared in order per slot, connection events as a set.
CLASS_SLOT = 0
CLASS_CONN = 1
CLASS_CONN_OPTIONAL = 2
FLAG_STREAM_ANY = 1
FLAG_VALUE_ANY = 2

HTTP2_TYPES = {0: "DATA", 1: "HEADERS", 2: "PRIORITY", 3: "RST_STREAM", 4: "SETTINGS",
               5: "PUSH_PROMISE", 6: "PING", 7: "GOAWAY", 8: "WINDOW_UPDATE", 9: "CONTINUATION"}


ENDED = "ended"             # lookup result: a frame of a stream that has ended, discarded
FLOOR_WINDOW = 16           # ended streams marked below the newest of an ID class


class Ambiguity(Exception):
    """Raised when the interface note leaves the outcome of a stimulus open."""


# FRAME BUILDERS

def varint(value, size=None):
    """QUIC variable-length integer, shortest form unless size is given."""
    if size is None:
        size = 1 if value < 1 << 6 else 2 if value < 1 << 14 else 4 if value < 1 << 30 else 8
    prefix = {1: 0, 2: 1, 4: 2, 8: 3}[size]
    if value >= 1 << (8 * size - 2):
        raise ValueError("varint too large for its size")
    return ((prefix << (8 * size - 2)) | value).to_bytes(size, "big")


def read_varint(data, pos):
    if pos >= len(data):
        raise Ambiguity("varint past the packet end")
    size = 1 << (data[pos] >> 6)
    if pos + size > len(data):
        raise Ambiguity("varint past the packet end")
    value = int.from_bytes(data[pos:pos + size], "big") & ((1 << (8 * size - 2)) - 1)
    return value, pos + size


def http2_header(length, ftype, flags, stream_id):
    return length.to_bytes(3, "big") + bytes([ftype, flags]) + (stream_id & 0x7FFFFFFF).to_bytes(4, "big")


def http2_data(stream_id, data, end_stream=False, pad=None, pad_fill=0):
    """DATA frame; pad is the pad length for a PADDED frame."""
    flags = 0x1 if end_stream else 0
    body = bytes(data)
    if pad is not None:
        flags |= 0x8
        body = bytes([pad]) + body + bytes([pad_fill]) * pad
    return http2_header(len(body), 0, flags, stream_id) + body


def http2_frame(ftype, flags, stream_id, body):
    return http2_header(len(body), ftype, flags, stream_id) + bytes(body)


def quic_stream(stream_id, offset, data, fin=False, with_offset=None, with_length=True,
                id_size=None, offset_size=None, length_size=None):
    if with_offset is None:
        with_offset = offset != 0
    if offset and not with_offset:
        raise ValueError("nonzero offset needs OFF")
    ftype = 0x08 | (0x04 if with_offset else 0) | (0x02 if with_length else 0) | (0x01 if fin else 0)
    out = bytes([ftype]) + varint(stream_id, id_size)
    if with_offset:
        out += varint(offset, offset_size)
    if with_length:
        out += varint(len(data), length_size)
    return out + bytes(data)


# MODEL STATE

@dataclass
class Segment:
    slot: int
    life: int
    epoch: int
    quic: bool
    data: bytearray = field(default_factory=bytearray)
    fend: bool = False
    send: bool = False
    closed: bool = False
    phase: int = 0


@dataclass
class Event:
    cls: int
    epoch: int
    code: int
    conn: int
    stream: int
    value: int
    flags: int = 0
    phase: int = 0


@dataclass
class Slot:
    open: bool = False
    proto: int = 0
    sid: int = 0
    finished: bool = False                     # freed after its stream ended; the ID is remembered
    life: int = -1
    ended: bool = False
    expected: int = 0
    window: int = 0
    held: list = field(default_factory=list)   # pieces (start, bytes, fend, send), in offset order
    held_cells: int = 0
    outstanding: int = 0                       # delivered, credit not yet returned
    segment: Segment = None


@dataclass
class Frame:
    slot: int = None
    lead_left: int = 0
    deliver_left: int = 0
    skip_left: int = 0
    fin: bool = False
    refused: bool = False                      # its parts count in DROPS


@dataclass
class Conn:
    proto: int = 0
    in_sync: bool = False
    next_byte: int = 0
    parked: bytearray = field(default_factory=bytearray)
    frame: Frame = None
    credit: int = 0


class Model:
    def __init__(self):
        self.epoch = 0
        self.segments = []
        self.events = []
        self.auto_credit = False
        self.coverage = Counter()
        self.reset_core()
        self.epoch = 0

    # RESETS AND REGISTERS

    def reset_core(self):
        self.epoch += 1
        self.ctrl = 0
        self.init_stream_credit = 65535
        self.init_conn_credit = 65535
        self.held_quota = 256
        self.arm_offset = 0
        self.frames = 0
        self.drops = 0
        self.packets = 0
        self.conns = [Conn() for _ in range(64)]
        self.slots = [Slot() for _ in range(256)]
        self.floors = [[None] * 4 for _ in range(64)]
        self.held_total = 0
        self.lives = [0] * 256

    def read(self, addr):
        values = {REG_ID: ID_VALUE, REG_CTRL: self.ctrl, REG_STATUS: 0,
                  REG_INIT_STREAM_CREDIT: self.init_stream_credit,
                  REG_INIT_CONN_CREDIT: self.init_conn_credit, REG_HELD_QUOTA: self.held_quota,
                  REG_ARM_OFFSET: self.arm_offset, REG_FRAMES: self.frames & MASK32,
                  REG_DROPS: self.drops & MASK32, REG_PACKETS: self.packets & MASK32, REG_HELD: self.held_total}
        return values.get(addr)

    def write(self, addr, data):
        if addr == REG_CTRL:
            self.ctrl = data & 1
        elif addr == REG_INIT_STREAM_CREDIT:
            self.init_stream_credit = data & WINDOW_MAX
        elif addr == REG_INIT_CONN_CREDIT:
            self.init_conn_credit = data & MASK32
        elif addr == REG_HELD_QUOTA:
            self.held_quota = min(data & 0x1FF, 384)
        elif addr == REG_ARM_OFFSET:
            self.arm_offset = data & MASK32
        elif addr == REG_ARM:
            self.arm(data & 0x3F, (data >> 8) & 1)
        elif addr == REG_CLOSE:
            self.close(data & 0xFF)

    # ARM and CLOSE leave the slot's stored in-order bytes to egress, and the slot's next STREAM_OPEN
    # follows the last of them, which the testbench checks from the segments' lives.
    def arm(self, conn, proto):
        state = self.conns[conn]
        for slot in range(4 * conn, 4 * conn + 4):
            record = self.slots[slot]
            if record.open and record.segment and not record.segment.closed:
                raise Ambiguity("ARM inside a frame")
            if record.open and record.outstanding and self.auto_credit:
                raise Ambiguity("ARM races an automatic credit return")
            self.discard_held(slot)
            record.open = False
            record.finished = False
        self.floors[conn] = [None] * 4
        state.proto = proto
        state.in_sync = True
        state.next_byte = self.arm_offset
        state.parked = bytearray()
        state.frame = None
        state.credit = self.init_conn_credit

    def close(self, slot):
        record = self.slots[slot]
        if not record.open:
            return
        if record.outstanding and self.auto_credit:
            raise Ambiguity("CLOSE races an automatic credit return")
        self.conns[slot >> 2].credit += self.close_refund(record)
        self.discard_held(slot)
        record.open = False
        record.finished = False
        self.event(CLASS_SLOT, SLOT_FREE, slot >> 2, slot, 0)

        # The rest of an HTTP/2 frame cut across packets finds no slot and is dropped, since the
        # refund already covers it. Bytes stored before the CLOSE leave without a frame end.
        frame = self.conns[slot >> 2].frame
        if frame and frame.slot == slot:
            frame.slot = None
            frame.refused = True
        if record.segment:
            record.segment.closed = True

    def close_refund(self, record):
        """Connection credit charged for the stream and not returned: the window's shortfall and the
        held range with the gap below it."""
        held_end = record.held[-1][0] + len(record.held[-1][1]) if record.held else record.expected
        return max(self.init_stream_credit - record.window, 0) + held_end - record.expected

    def discard_held(self, slot):
        record = self.slots[slot]
        self.held_total -= record.held_cells
        record.held = []
        record.held_cells = 0

    # EVENTS AND EGRESS

    def event(self, cls, code, conn, stream, value, flags=0):
        self.events.append(Event(cls, self.epoch, code, conn, stream, value & MASK32, flags))

    def deliver(self, slot, data, fend, send):
        record = self.slots[slot]
        segment = record.segment
        if segment is None or segment.closed:
            if not data and not send:
                return
            segment = Segment(slot, record.life, self.epoch, bool(record.proto))
            record.segment = segment
            self.segments.append(segment)
        elif not data and send:
            raise Ambiguity("empty stream end behind bytes without a frame end")
        segment.data += data
        record.expected += len(data)
        if record.proto:
            record.window -= len(data)
        record.outstanding += len(data)
        if fend or send:
            segment.fend = fend
            segment.send = send
            segment.closed = True
        if send:
            record.ended = True
            self.check_free(slot)

    def check_free(self, slot):
        record = self.slots[slot]
        if record.open and record.ended and not record.held and record.window == self.init_stream_credit:
            record.open = False
            record.finished = True
            self.record_end(slot >> 2, record.sid)
            self.event(CLASS_SLOT, SLOT_FREE, slot >> 2, slot, 0)

    # ENDED STREAMS
    # Per connection and ID class (stream ID bits 1:0): None until a stream of the class ends, then
    # [newest, seen], where newest is the index (ID bits 61:2) of the newest ended stream, bit j of
    # seen marks index newest - 1 - j, and every index more than FLOOR_WINDOW below newest has ended.
    # Indices are compared over their whole width.

    @staticmethod
    def behind(newest, index):
        """How far index lies below newest, or None when it lies above."""
        return None if index > newest else newest - index

    def record_end(self, conn, sid):
        index = sid >> 2
        entry = self.floors[conn][sid & 3]
        if entry is None:
            self.floors[conn][sid & 3] = [index, 0]
            return
        newest, seen = entry
        distance = self.behind(newest, index)
        if distance is None:
            ahead = index - newest
            entry[0] = index
            entry[1] = ((seen << 1 | 1) << (ahead - 1)) & ((1 << FLOOR_WINDOW) - 1) if ahead <= FLOOR_WINDOW else 0
        elif 1 <= distance <= FLOOR_WINDOW:
            entry[1] = seen | 1 << (distance - 1)

    def known_ended(self, conn, sid):
        entry = self.floors[conn][sid & 3]
        if entry is None:
            return False
        newest, seen = entry
        distance = self.behind(newest, sid >> 2)
        if distance is None:
            return False
        return not 1 <= distance <= FLOOR_WINDOW or bool(seen >> (distance - 1) & 1)

    # CREDIT

    def credit(self, slot, count):
        """Explicit credit return; gives True when a WINDOW_UPDATE is expected."""
        record = self.slots[slot]
        if not record.open:
            self.event(CLASS_CONN, PROTOCOL, slot >> 2, slot, count, FLAG_STREAM_ANY)
            return False
        record.window = min(record.window + count, WINDOW_MAX)
        record.outstanding = max(record.outstanding - count, 0)
        self.conns[slot >> 2].credit += count
        self.check_free(slot)
        return True

    def drain(self):
        """Every delivered byte is released; with automatic return, its credit comes back."""
        if not self.auto_credit:
            return
        for slot, record in enumerate(self.slots):
            if record.open and record.outstanding:
                self.credit(slot, record.outstanding)

    def pending_credit(self, slot):
        return self.slots[slot].outstanding if self.auto_credit else 0

    def conn_pending(self, conn):
        return sum(self.pending_credit(s) for s in range(4 * conn, 4 * conn + 4))

    # SLOTS

    def lookup(self, conn, proto, sid):
        """The stream's slot, None for NO_SLOT, or ENDED for a stream that its free slot or the
        connection's floors remember."""
        group = range(4 * conn, 4 * conn + 4)
        for slot in group:
            record = self.slots[slot]
            if record.open and record.sid == sid:
                return slot
        for slot in group:
            record = self.slots[slot]
            if record.finished and record.sid == sid:
                return ENDED
        if self.known_ended(conn, sid):
            return ENDED
        free_now = [slot for slot in group if not self.slots[slot].open]
        if self.auto_credit:
            free_late = [slot for slot in group if not self.slots[slot].open or self.may_free(slot)]
            if free_late[:1] != free_now[:1]:
                raise Ambiguity("slot allocation races an automatic credit return")
        for slot in group:
            record = self.slots[slot]
            if not record.open:
                self.lives[slot] += 1
                self.slots[slot] = Slot(open=True, proto=proto, sid=sid,
                                        life=self.lives[slot] - 1, window=self.init_stream_credit)
                self.event(CLASS_SLOT, STREAM_OPEN, conn, slot, sid & MASK32)
                if proto:
                    self.event(CLASS_SLOT, STREAM_OPEN_HI, conn, slot, (sid >> 32) & 0x3FFFFFFF)
                return slot
        return None

    def may_free(self, slot):
        record = self.slots[slot]
        return record.open and record.ended and not record.held and \
            record.window + record.outstanding >= self.init_stream_credit

    # INGRESS

    def packet(self, proto, conn, group, offset, data):
        """One AXI packet; group is tuser stream[7:2]."""
        self.packets += 1
        if not self.ctrl:
            raise Ambiguity("packet sent while disabled")
        state = self.conns[conn]
        if not state.in_sync:
            self.event(CLASS_CONN, OUT_OF_SYNC, conn, 0, offset)
            return
        if state.proto != proto:
            raise Ambiguity("packet protocol differs from the armed one")
        if group != conn:
            self.event(CLASS_CONN, PROTOCOL, conn, 0, 0, FLAG_STREAM_ANY | FLAG_VALUE_ANY)
            return
        if proto:
            if offset != 0:
                raise Ambiguity("QUIC packet not at offset 0")
            self.quic_packet(conn, bytes(data))
        else:
            self.tcp_packet(conn, offset, bytes(data))

    # HTTP/2

    def tcp_packet(self, conn, offset, data):
        state = self.conns[conn]
        if offset != state.next_byte:
            state.in_sync = False
            self.event(CLASS_CONN, OUT_OF_SYNC, conn, 0, offset)
            return
        position = 0
        while position < len(data):
            frame = state.frame
            if frame is None:
                need = 9 - len(state.parked)
                take = data[position:position + need]
                if state.parked and take:
                    self.coverage[f"header split across packets after {len(state.parked)}"] += 1
                if len(take) == 9 and (position % LANES) + 9 > LANES:
                    self.coverage[f"header split across beats after {LANES - position % LANES}"] += 1
                state.parked += take
                position += len(take)
                if len(state.parked) < 9:
                    break
                header = bytes(state.parked)
                state.parked = bytearray()
                position = self.http2_start(conn, header, data, position)
                continue
            if frame.lead_left:
                frame.lead_left = 0
                position += 1
                continue
            if frame.deliver_left:
                count = min(frame.deliver_left, len(data) - position)
                frame.deliver_left -= count
                chunk = data[position:position + count]
                self.refused_data(frame, position, position + count)
                position += count
                done = frame.deliver_left == 0
                if frame.slot is not None:
                    self.deliver(frame.slot, chunk, done, done and frame.fin)
                if not done:
                    continue
            count = min(frame.skip_left, len(data) - position)
            frame.skip_left -= count
            position += count
            if frame.deliver_left == 0 and frame.skip_left == 0:
                state.frame = None
        state.next_byte = (offset + len(data)) & MASK32

    # A part is a frame's data bytes in one beat, so the pad length and the padding make none, as a
    # frame cut by CLOSE drops the data bytes that have not yet arrived.
    def refused_data(self, frame, start, stop):
        if frame.refused and stop > start:
            self.drops += (stop - 1) // LANES - start // LANES + 1

    def http2_start(self, conn, header, data, position):
        state = self.conns[conn]
        length = int.from_bytes(header[0:3], "big")
        ftype = header[3]
        flags = header[4]
        sid = int.from_bytes(header[5:9], "big") & 0x7FFFFFFF
        frame = Frame(skip_left=length)
        state.frame = frame
        if ftype != 0:
            self.event(CLASS_CONN, FRAME_SKIPPED, conn, 0, (ftype << 24) | (flags << 16) | (length & 0xFFFF))
        elif sid == 0:
            self.event(CLASS_CONN, PROTOCOL, conn, 0, length, FLAG_STREAM_ANY)
        else:
            padded = bool(flags & 0x8)
            pad = 0
            if padded:
                if length == 0:
                    raise Ambiguity("PADDED frame of length 0")
                if position >= len(data):
                    raise Ambiguity("pad length byte in the next packet")
                pad = data[position]
                if pad >= length:
                    slot = self.find_open(conn, 0, sid)
                    if slot is None:
                        raise Ambiguity("bad padding on a stream with no slot")
                    self.event(CLASS_CONN, PROTOCOL, conn, slot, length, FLAG_STREAM_ANY)
                    self.finish_empty(state)
                    return position
            data_bytes = length - (pad + 1 if padded else 0)
            frame.deliver_left = data_bytes
            frame.skip_left = length - data_bytes
            if padded:
                frame.lead_left = 1
                frame.skip_left -= 1
            frame.refused = True
            slot = self.lookup(conn, 0, sid)
            if slot is None:
                self.event(CLASS_CONN, NO_SLOT, conn, 0, sid)
            elif slot is not ENDED:
                self.http2_accept(conn, slot, frame, length, flags, data_bytes, padded, pad)
            # A refused frame with no data bytes, or whose header or pad length ends its packet, still
            # makes one part without data.
            start_ends_packet = position + int(padded) == len(data)
            if frame.refused and (data_bytes == 0 or start_ends_packet):
                self.drops += 1
        self.finish_empty(state)
        return position

    def finish_empty(self, state):
        frame = state.frame
        if frame.lead_left == 0 and frame.deliver_left == 0 and frame.skip_left == 0:
            state.frame = None

    def find_open(self, conn, proto, sid):
        for slot in range(4 * conn, 4 * conn + 4):
            record = self.slots[slot]
            if record.open and record.sid == sid:
                return slot
        return None

    def http2_accept(self, conn, slot, frame, length, flags, data_bytes, padded, pad):
        record = self.slots[slot]
        state = self.conns[conn]
        slack_window = self.pending_credit(slot)
        slack_conn = self.conn_pending(conn)
        stream_bad = length > record.window
        conn_bad = length > state.credit
        if stream_bad != (length > record.window + slack_window) or \
                conn_bad != (length > state.credit + slack_conn):
            raise Ambiguity("HTTP/2 credit decision depends on automatic credit return")
        if stream_bad:
            self.event(CLASS_SLOT, STREAM_OVERRUN, conn, slot, length)
            return
        if conn_bad:
            self.event(CLASS_SLOT, CONN_OVERRUN, conn, slot, length)
            return
        if record.ended:
            raise Ambiguity("DATA after END_STREAM")
        self.frames += 1
        if padded:
            self.event(CLASS_SLOT, WINDOW_UPDATE, conn, slot, pad + 1)
        state.credit -= data_bytes
        record.window -= data_bytes
        frame.slot = slot
        frame.refused = False
        frame.fin = bool(flags & 0x1)
        if data_bytes == 0:
            self.deliver(slot, b"", True, frame.fin)

    # QUIC

    def quic_packet(self, conn, data):
        position = 0
        while position < len(data):
            ftype = data[position]
            if ftype == 0x00:
                return
            if not 0x08 <= ftype <= 0x0F:
                # STREAM and PADDING are known in their one-byte encodings only.
                size = 1 << (ftype >> 6)
                if position + size > len(data):
                    self.event(CLASS_CONN, PROTOCOL, conn, 0, 0, FLAG_STREAM_ANY)
                    return
                value, _ = read_varint(data, position)
                self.event(CLASS_CONN, QUIC_OTHER, conn, 0, value & MASK32)
                return
            start = position
            sid, position = read_varint(data, position + 1)
            offset = 0
            if ftype & 0x04:
                offset, position = read_varint(data, position)
            header_beat = start // LANES
            if ftype & 0x02:
                length, position = read_varint(data, position)
            else:
                length = len(data) - position
            end = position + length
            cut = end > len(data)
            if not ftype & 0x02 and offset + length >= 1 << 32:
                # A frame without LEN is passed on beat by beat up to the first part that reaches 2^32.
                passed = position
                while passed < end and offset + min(end, (passed // LANES + 1) * LANES) - position < 1 << 32:
                    passed = min(end, (passed // LANES + 1) * LANES)
                if passed == position:
                    self.event(CLASS_CONN, PROTOCOL, conn, 0, 0, FLAG_STREAM_ANY)
                    return
                self.coverage["QUIC frame without LEN cut at 2^32"] += 1
                cut = True
            elif offset + length >= 1 << 32:
                self.event(CLASS_CONN, PROTOCOL, conn, 0, 0, FLAG_STREAM_ANY)
                return
            elif cut:
                # The walker finds the overrun at the header when the packet ends in the header's beat
                # or the next, or when LEN is 2^16 or more, else at the last beat, after the beats
                # before it have been passed on.
                last_beat = (len(data) - 1) // LANES
                if last_beat <= header_beat + 1 or length >= 1 << 16:
                    self.event(CLASS_CONN, PROTOCOL, conn, 0, 0, FLAG_STREAM_ANY)
                    return
                self.coverage["QUIC frame cut at the packet's last beat"] += 1
                passed = last_beat * LANES
            else:
                passed = end
            parts = []
            cursor = position
            while True:
                limit = min(passed, (cursor // LANES + 1) * LANES)
                parts.append((offset + cursor - position, offset + limit - position))
                cursor = limit
                if cursor >= passed:
                    break
            self.quic_frame(conn, sid, offset, data[position:passed], bool(ftype & 0x01), parts,
                            offset + length, bool(ftype & 0x02))
            if cut:
                self.event(CLASS_CONN, PROTOCOL, conn, 0, 0, FLAG_STREAM_ANY)
                return
            position = end

    def quic_frame(self, conn, sid, offset, payload, fin, parts, frame_end, declared):
        """Parts of one STREAM frame; frame_end is the declared end, past the parts for a cut frame."""
        slot = self.lookup(conn, 1, sid)
        if slot is None:
            self.event(CLASS_CONN, NO_SLOT, conn, 0, sid)
        if slot is None or slot is ENDED:
            self.refuse_parts(parts)
            return
        record = self.slots[slot]
        limit = record.expected + record.window
        limit_late = limit + self.pending_credit(slot)
        if len(parts) > 1 and frame_end > limit:
            self.coverage["QUIC overrun in a frame of several parts"] += 1
        for index, (start, stop) in enumerate(parts):
            # Only the first part of a frame with LEN carries the frame end; every other part is checked
            # and reported with its own end.
            value = frame_end if declared and index == 0 else stop
            if (value > limit) != (value > limit_late):
                raise Ambiguity("QUIC overrun depends on automatic credit return")
            truncated = value > limit
            if truncated:
                self.event(CLASS_SLOT, STREAM_OVERRUN, conn, slot, value)
                stop = min(stop, limit)
                if stop <= start:
                    self.refuse_parts(parts[index:])
                    break
            chunk = payload[start - offset:stop - offset]
            fend = stop == frame_end and not truncated
            placed = self.quic_place(conn, slot, start, chunk, fend, fin and fend, value)
            if placed is None:
                self.refuse_parts(parts[index:])
                break
            if index == 0 and not truncated:
                self.frames += 1
            if not placed:
                self.drops += 1
            if truncated:
                self.refuse_parts(parts[index + 1:])
                break

    def refuse_parts(self, parts):
        self.drops += len(parts)

    def quic_place(self, conn, slot, start, chunk, fend, send, frame_end):
        """True when the part is placed, False when it is refused whole, None for CONN_OVERRUN."""
        record = self.slots[slot]
        state = self.conns[conn]
        stop = start + len(chunk)
        expected = record.expected
        held_start = record.held[0][0] if record.held else None
        held_end = record.held[-1][0] + len(record.held[-1][1]) if record.held else None
        highest = max(expected, held_end or 0)

        # placement
        if not chunk:
            if start == expected and send and not record.held:
                action = "deliver"
            else:
                raise Ambiguity("empty QUIC part away from the expected offset")
        elif stop <= expected:
            return False
        elif start <= expected:
            if record.held and stop > held_start:
                raise Ambiguity("in-order part overlaps the held range")
            action = "deliver"
        elif not record.held:
            # The record keeps the held range in 16 bits from E, so bytes that start further out
            # cannot be held and are dropped for resend.
            if start - expected >= 1 << 16:
                action = "drop"
            elif stop - expected >= 1 << 16:
                raise Ambiguity("held range would end 64 KB or more past the expected offset")
            else:
                action = "hold" if self.held_total < self.held_quota else "drop"
        elif start == held_end or stop == held_start:
            if stop - expected >= 1 << 16:
                raise Ambiguity("held range would end 64 KB or more past the expected offset")
            action = "hold" if self.held_total < self.held_quota else "drop"
        elif (start >= held_start and stop <= held_end) or stop < held_start or start > held_end:
            action = "drop"
        else:
            raise Ambiguity("part partly overlaps the held range")

        # connection credit
        charge = max(0, stop - highest) if action in ("deliver", "hold") else 0
        slack = self.conn_pending(conn)
        if (charge > state.credit) != (charge > state.credit + slack):
            raise Ambiguity("QUIC connection credit depends on automatic credit return")
        if charge > state.credit:
            self.event(CLASS_SLOT, CONN_OVERRUN, conn, slot, frame_end)
            return None
        state.credit -= charge

        if action == "drop":
            self.event(CLASS_SLOT, DROPPED, conn, slot, len(chunk))
            return False
        if action == "hold":
            if stop == held_start:
                record.held.insert(0, (start, bytes(chunk), fend, send))
            else:
                record.held.append((start, bytes(chunk), fend, send))
            record.held_cells += 1
            self.held_total += 1
            return True
        if record.ended:
            raise Ambiguity("QUIC data past the final size")
        self.deliver(slot, chunk[expected - start:], fend, send)
        if record.held and record.expected == record.held[0][0]:
            pieces = record.held
            self.held_total -= record.held_cells
            record.held = []
            record.held_cells = 0
            for _, piece, piece_fend, piece_send in pieces:
                self.deliver(slot, piece, piece_fend, piece_send)
        return True
