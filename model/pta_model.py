from collections import deque
from dataclasses import dataclass, field

import crc16
import crc32c

LINE_BYTES = 16
PAGE_BYTES = 64
MAX_SEGMENT_BYTES = 1460
RESERVE_CAP_PAGES = 96
PARK_ENTRIES = 4
HELD_PAGES_MAX = 4
AHS_MAX_BYTES = 16
BHS_BYTES = 48
FRAMING_CHECK_BYTES = 5
DIGEST_BYTES = 4
CONNECTIONS = 256
SEQ_MASK = 0xFFFFFFFF
ADDRESS_MASK = (1 << 48) - 1
COUNTER_MAX = 0xFFFFFFFF
ID_VALUE = 0x50544101
OPCODE_DATA_IN = 0x25

KIND_RESTART = 0
KIND_HEADER = 1
KIND_DATAIN = 2
KIND_PLACED = 3
KIND_DATA = 4
KIND_RAW = 5
KIND_COMPLETION = 6
KIND_ERROR = 7
KIND_END = 8

FLAG_HEADER_DIGEST = 0x01
FLAG_DATA_DIGEST = 0x02
FLAG_TASK_ERROR = 0x04
FLAG_PDU_END = 0x08
FLAG_FINAL = 0x10
FLAG_PI_GUARD = 0x20
FLAG_PI_REF = 0x40
FLAG_PI_APP = 0x80

STATUS_OK = 0
STATUS_BAD_OPCODE = 1
STATUS_REFUSED = 2
STATUS_BUSY = 3
STATUS_BAD_REGISTER = 4

ERROR_OVERLONG = 1

OP_REG_WRITE = 0x01
OP_REG_READ = 0x02
OP_CONN_INIT = 0x10
OP_CONN_READ = 0x11
OP_CONN_REBIND = 0x12
OP_TASK_WRITE = 0x20
OP_TASK_READ = 0x21
OP_TASK_PI_WRITE = 0x22
OP_TASK_PI_READ = 0x23
THREAD_OPCODES = (OP_CONN_INIT, OP_CONN_READ, OP_TASK_WRITE, OP_TASK_READ)
PI_THREAD_OPCODES = THREAD_OPCODES + (OP_TASK_PI_WRITE, OP_TASK_PI_READ)

REG_ID = 0x00
REG_ENGINES = 0x01
REG_SCRATCH = 0x02
REG_OVERLONG_COUNT = 0x03
REG_UNFRAMED_COUNT = 0x04
REG_PI_CONTROL = 0x10
REG_PI_APP_TAG = 0x11

PI_ENABLE = 0x1
PI_GUARD_CHECK = 0x2
PI_REF_CHECK = 0x4
PI_APP_CHECK = 0x8
PI_CONTROL_BITS = 0xF
PI_APP_TAG_BITS = 0xFFFF

BLOCK_DATA_BYTES = 512
BLOCK_BYTES = 520
GUARD_END = 514
APP_TAG_END = 516

# error flags of a task context, bits 127:125, and the descriptor flag and enable of each
CONTEXT_GUARD = 0x1
CONTEXT_REF = 0x2
CONTEXT_APP = 0x4
PI_REPORTS = ((CONTEXT_GUARD, FLAG_PI_GUARD, PI_GUARD_CHECK),
              (CONTEXT_REF, FLAG_PI_REF, PI_REF_CHECK),
              (CONTEXT_APP, FLAG_PI_APP, PI_APP_CHECK))

PHASE_HEADER = 0
PHASE_DATA = 1
PHASE_TRAILER = 2

# testbench controls carried in bits 191:187 of an ingress line, applied when the beat is first offered
CONTROL_HOST_DATA_STALL = 1
CONTROL_HOST_BOTH_STALL = 2
CONTROL_HOST_RELEASE = 3
CONTROL_RESET = 4
CONTROL_HOST_DELAYED = 8
CONTROL_BARRIER = 16

# a reset takes the synchronizer and the sweep before the next beat is accepted
RESET_GAP_CYCLES = 600

# Cycle estimates. They order only the decisions that depend on timing (rebind markers, the page cap,
# counter reads) and measure how close each one came to going the other way.
DISPATCH_CYCLES = 2
WALK_OVERHEAD_CYCLES = 6
HEADER_CYCLES = 8
RECORD_CYCLES = 3
MARGIN_CYCLES = 64

# A write of a protection-information register takes effect where its completion enters the descriptor
# order in the placement unit, behind the engines' output queues, so it gets a wider margin.
PI_MARGIN_CYCLES = 2 * MARGIN_CYCLES

# A marker passes the second record stage and the thread queue, and the old engine's answer is registered
# before the decision. No rebind is therefore decided sooner than this after it is taken, and a record of
# the connection that ends within that time is certain to be noted.
MARKER_CYCLES = 4


class RaceOrderError(Exception):
    pass


def signed(value):
    value &= SEQ_MASK
    return value - (1 << 32) if value & 0x80000000 else value


def pages_of(length):
    return (length + PAGE_BYTES - 1) // PAGE_BYTES


def lines_of(length):
    return (length + LINE_BYTES - 1) // LINE_BYTES


@dataclass
class Beat:
    data: int
    keep: int
    user: int
    last: bool
    idle: int = 0
    control: int = 0


def make_user(conn, seq, config, start):
    return (conn & 0xFF) | ((seq & SEQ_MASK) << 8) | (int(config) << 40) | (int(start) << 41)


def segment_beats(conn, seq, payload, idle=0):
    beats = []
    count = lines_of(len(payload))
    for i in range(count):
        part = payload[LINE_BYTES * i:LINE_BYTES * (i + 1)]
        beats.append(Beat(
            data=int.from_bytes(part, "little"),
            keep=(1 << len(part)) - 1,
            user=make_user(conn, seq, False, i == 0),
            last=i == count - 1,
            idle=idle if i == 0 else 0))
    return beats


def config_beats(words, idle=0):
    beats = []
    for i, word in enumerate(words):
        beats.append(Beat(
            data=word,
            keep=0xFFFF,
            user=make_user(0, 0, True, i == 0),
            last=i == len(words) - 1,
            idle=idle if i == 0 else 0))
    return beats


@dataclass
class Output:
    kind: int
    conn: int = 0
    flags: int = 0
    code: int = 0
    info: int = 0
    payload: bytes = None
    time: int = 0
    free: bool = False
    ignore: int = 0
    outcomes: int = 0

    def descriptor(self):
        length = len(self.payload) if self.payload is not None else self.code
        value = self.kind & 0xF
        value |= (self.conn & 0xFF) << 4
        value |= (self.flags & 0xFF) << 12
        value |= (length & 0xFFF) << 20
        value |= (self.info & ((1 << 64) - 1)) << 32
        return value


@dataclass
class Task:
    base: int = 0
    length: int = 0
    tag_check: int = 0
    valid: bool = False
    seed: int = 0
    crc: int = 0
    pi_flags: int = 0
    compares: list = field(default_factory=list)


@dataclass
class Piece:
    seq: int
    data: bytearray
    walk: int


@dataclass
class Connection:
    framed: bool = False
    next_seq: int = 0
    header_digest: bool = False
    data_digest: bool = False
    phase: int = PHASE_HEADER
    pieces: list = field(default_factory=list)
    held_pages: int = 0
    header_length: int = 0
    data_left: int = 0
    position: int = 0
    trailer_length: int = 0
    trailer: bytearray = field(default_factory=bytearray)
    digest_present: bool = False
    placed: bool = False
    task: int = 0
    buffer_offset: int = 0
    data_register: int = crc32c.INITIAL

    def unit(self):
        return b"".join(bytes(piece.data) for piece in self.pieces)

    def unit_length(self):
        return sum(len(piece.data) for piece in self.pieces)


@dataclass
class ParkEntry:
    conn: int
    seq: int
    payload: bytes
    pages: int


@dataclass
class Rebind:
    conn: int
    tag: int
    old: int
    new: int
    dispatch_time: int
    refuse: bool = False
    retire_time: int = None


@dataclass
class Record:
    kind: str
    time: int
    conn: int
    seq: int = 0
    payload: bytes = b""
    word: int = 0
    rebind: Rebind = None


@dataclass
class Thread:
    queue: deque = field(default_factory=deque)
    park: list = field(default_factory=lambda: [None] * PARK_ENTRIES)
    free_time: int = 0


@dataclass
class Item:
    config: bool
    time: int
    conn: int = 0
    seq: int = 0
    payload: bytes = b""
    word: int = 0
    reset: bool = False
    barrier: bool = False


def assemble(beats):
    items = []
    time = -1
    packet = None

    def close(packet):
        if not packet["config"] and packet["payload"]:
            items.append(Item(False, packet["time"] + DISPATCH_CYCLES, packet["conn"], packet["seq"],
                              bytes(packet["payload"])))

    for beat in beats:
        time += 1 + beat.idle

        # a reset loses the open packet and everything in flight
        if beat.control & CONTROL_RESET:
            packet = None
            time += RESET_GAP_CYCLES
            items.append(Item(False, time, reset=True))
        if beat.control & CONTROL_BARRIER:
            items.append(Item(False, time, barrier=True))
        if (beat.user >> 41) & 1:
            if packet is not None:
                close(packet)
            packet = {
                "config": bool((beat.user >> 40) & 1),
                "conn": beat.user & 0xFF,
                "seq": (beat.user >> 8) & SEQ_MASK,
                "payload": bytearray(),
                "time": time,
            }
        if packet is None:
            continue
        packet["time"] = time
        if packet["config"]:
            items.append(Item(True, time + DISPATCH_CYCLES, word=beat.data))
        else:
            count = bin(beat.keep & 0xFFFF).count("1")
            packet["payload"] += beat.data.to_bytes(LINE_BYTES, "little")[:count]
        if beat.last:
            close(packet)
            packet = None
    if packet is not None:
        close(packet)
    return items


class Model:

    def __init__(self, threads=8, races=None, pi=False):
        self.thread_count = threads
        self.pi = pi
        self.thread_opcodes = PI_THREAD_OPCODES if pi else THREAD_OPCODES

        # segments of a race, by connection and sequence number, are processed in the order of their rank
        self.races = dict(races or {})
        self.race_next = {}
        self.race_clock = {}
        self.racing = False
        self.outputs = []
        self.clock = 0
        self.walk_count = 0
        self.reservations = []
        self.cap_decisions = []
        self.rebinds = []
        self.dispatch_log = []
        self.unframe_times = []
        self.counter_reads = []
        self.held_peak = {}
        self.pi_writes = []
        self.pi_compares = []
        self.pi_reports = []
        self.pi_chunks = []
        self.reset()

    def reset(self):
        self.threads = [Thread() for _ in range(self.thread_count)]
        self.thread_map = [conn % self.thread_count for conn in range(CONNECTIONS)]

        # the sweep after reset leaves every connection unframed and every task invalid
        self.connections = [Connection() for _ in range(CONNECTIONS)]
        self.tasks = {}
        self.scratch = 0
        self.pi_control = 0
        self.pi_app_tag = 0
        self.overlong_count = 0
        self.unframed_count = 0
        self.reserved = 0
        self.pending = None
        self.bus_free = 0
        self.outputs.append(Output(KIND_RESTART, time=self.clock))

    # top level

    def run(self, beats):
        # the testbench waits for all expected output before it applies a reset
        shift = 0
        for item in assemble(beats):
            if item.reset:
                self.advance(None)
                shift = max(self.clock, item.time + shift) - item.time
                self.clock = item.time + shift
                self.check_settled()
                self.reset()
                continue
            # Every command before a barrier has completed before the beat behind it is offered, with the
            # records queued ahead of it. The margin keeps later decisions clear of those.
            if item.barrier:
                self.advance(None, commands_only=True)
                if any(self.holds_command(thread) for thread in self.threads):
                    raise RaceOrderError("a race order holds a command back at a barrier")
                shift = max(self.clock + MARGIN_CYCLES, item.time + shift) - item.time
                self.clock = item.time + shift
                continue
            item.time += shift
            self.advance(item.time)
            self.clock = item.time
            if item.config:
                self.dispatch_command(item)
            else:
                self.dispatch_segment(item)
        self.advance(None)
        self.check_settled()
        return self.outputs

    def race_of(self, record):
        if record.kind != "segment":
            return None
        return self.races.get((record.conn, record.seq))

    # a rank order that contradicts the order of one thread's queue leaves records behind
    def check_settled(self):
        if any(thread.queue for thread in self.threads):
            raise RaceOrderError("a race order leaves records unprocessed")

    @staticmethod
    def holds_command(thread):
        return any(record.kind in ("command", "marker") for record in thread.queue)

    def advance(self, until, commands_only=False):
        while True:
            choice = None
            for index, thread in enumerate(self.threads):
                if not thread.queue or (commands_only and not self.holds_command(thread)):
                    continue
                start = max(thread.queue[0].time, thread.free_time)
                race = self.race_of(thread.queue[0])
                if race is not None:
                    group, rank = race
                    if self.race_next.get(group, 0) != rank:
                        continue
                    start = max(start, self.race_clock.get(group, 0))
                if until is not None and start >= until:
                    continue
                if choice is None or start < choice[0]:
                    choice = (start, index)
            if choice is None:
                return
            start, index = choice
            thread = self.threads[index]
            record = thread.queue.popleft()
            race = self.race_of(record)
            self.clock = start
            self.racing = race is not None
            self.process(index, record)
            self.racing = False
            thread.free_time = self.clock + RECORD_CYCLES
            if race is not None:
                group, _ = race
                del self.races[(record.conn, record.seq)]
                self.race_next[group] = self.race_next.get(group, 0) + 1
                self.race_clock[group] = self.clock

    def emit(self, kind, conn=0, flags=0, code=0, info=0, payload=None):
        output = Output(kind, conn, flags, code, info, payload, self.clock)
        self.outputs.append(output)
        return output

    def complete(self, conn, tag, status, data=0, free=False):
        output = self.emit(KIND_COMPLETION, conn, tag, status, data)
        output.free = free
        return output

    # dispatcher

    def queue(self, conn, record):
        thread = self.thread_map[conn]
        if self.pending is not None and self.pending.conn == conn and self.pending.old == thread:
            self.pending.refuse = True
        self.dispatch_log.append((record.time, conn, "record"))
        self.threads[thread].queue.append(record)

    def dispatch_segment(self, item):
        if len(item.payload) > MAX_SEGMENT_BYTES:
            self.overlong_count = min(self.overlong_count + 1, COUNTER_MAX)
            self.queue(item.conn, Record("overlong", item.time, item.conn, item.seq))
            return
        self.queue(item.conn, Record("segment", item.time, item.conn, item.seq, item.payload))

    def dispatch_command(self, item):
        word = item.word
        opcode = word & 0xFF
        tag = (word >> 8) & 0xFF
        conn = (word >> 16) & 0xFF

        if opcode in self.thread_opcodes:
            self.queue(conn, Record("command", item.time, conn, word=word))
            return

        # global commands answer with the command's own connection field, in no fixed order
        if opcode == OP_REG_WRITE:
            status = self.register_write((word >> 24) & 0xFF, (word >> 32) & 0xFFFFFFFF, item.time)
            self.complete(conn, tag, status, free=True)
        elif opcode == OP_REG_READ:
            status, value = self.register_read((word >> 24) & 0xFF, item.time)
            self.complete(conn, tag, status, value, free=True)
        elif opcode == OP_CONN_REBIND:
            self.dispatch_rebind(item, conn, tag, (word >> 24) & 0xF)
        else:
            self.complete(conn, tag, STATUS_BAD_OPCODE, free=True)

    def register_write(self, register, value, time):
        if register == REG_SCRATCH:
            self.scratch = value
            return STATUS_OK
        # the base revision takes a write of the protection registers and keeps nothing
        if register == REG_PI_CONTROL and self.pi:
            self.pi_writes.append((time, register, self.pi_control, value & PI_CONTROL_BITS))
            self.pi_control = value & PI_CONTROL_BITS
        elif register == REG_PI_APP_TAG and self.pi:
            self.pi_writes.append((time, register, self.pi_app_tag, value & PI_APP_TAG_BITS))
            self.pi_app_tag = value & PI_APP_TAG_BITS
        if register in (REG_PI_CONTROL, REG_PI_APP_TAG):
            return STATUS_OK
        return STATUS_BAD_REGISTER

    def register_read(self, register, time):
        if register == REG_UNFRAMED_COUNT:
            self.counter_reads.append(time)
        values = {
            REG_ID: ID_VALUE,
            REG_ENGINES: self.thread_count // 2,
            REG_SCRATCH: self.scratch,
            REG_OVERLONG_COUNT: self.overlong_count,
            REG_UNFRAMED_COUNT: self.unframed_count,
            REG_PI_CONTROL: self.pi_control,
            REG_PI_APP_TAG: self.pi_app_tag,
        }
        if register not in values:
            return STATUS_BAD_REGISTER, 0
        return STATUS_OK, values[register]

    def dispatch_rebind(self, item, conn, tag, new):
        self.dispatch_log.append((item.time, conn, "rebind"))
        old = self.thread_map[conn]
        if self.pending is not None:
            self.complete(conn, tag, STATUS_BUSY, free=True)
            return
        if new >= self.thread_count:
            self.complete(conn, tag, STATUS_REFUSED, free=True)
            return

        # a rebind to the thread that already owns the connection answers at once and queues no marker
        if new == old:
            self.complete(conn, tag, STATUS_OK, free=True)
            return

        rebind = Rebind(conn, tag, old, new, item.time)
        self.threads[old].queue.append(Record("marker", item.time + MARKER_CYCLES, conn, rebind=rebind))
        self.pending = rebind
        self.rebinds.append(rebind)

    # page reservation

    def reserve(self, index, pages):
        self.reserved += pages
        self.reservations.append((self.clock, index, pages))

    def release(self, index, pages):
        if pages:
            self.reserved -= pages
            self.reservations.append((self.clock, index, -pages))

    def make_room(self, index, own, pages, parking):
        thread = self.threads[index]
        table_full = parking and all(entry is not None for entry in thread.park)
        self.cap_decisions.append((self.clock, index, self.reserved, pages, table_full or self.racing))
        if not table_full and self.reserved + pages <= RESERVE_CAP_PAGES:
            return True

        # victim: most parked pages in this table, the requesting connection counting its request too
        totals = {own: [pages, -1]}
        for slot, entry in enumerate(thread.park):
            if entry is None:
                continue
            if entry.conn not in totals:
                totals[entry.conn] = [0, slot]
            totals[entry.conn][0] += entry.pages
        victim = min(totals, key=lambda conn: (-totals[conn][0], totals[conn][1]))
        if victim == own:
            return False

        self.unframe(index, victim)
        table_full = parking and all(entry is not None for entry in thread.park)
        if table_full or self.reserved + pages > RESERVE_CAP_PAGES:
            return False
        return True

    # unframing

    def unframe(self, index, conn):
        state = self.connections[conn]

        # the counter counts changes from framed to unframed only
        if state.framed:
            self.unframed_count = min(self.unframed_count + 1, COUNTER_MAX)
            self.unframe_times.append(self.clock)
        state.framed = False

        # held bytes go first, one raw packet per segment they came from, then the parked segments
        for piece in state.pieces:
            self.emit(KIND_RAW, conn, info=piece.seq, payload=bytes(piece.data))
            self.spend(len(piece.data))
        state.pieces = []
        self.release(index, state.held_pages)
        state.held_pages = 0
        state.phase = PHASE_HEADER
        state.header_length = 0
        state.trailer = bytearray()

        thread = self.threads[index]
        for slot, entry in enumerate(thread.park):
            if entry is not None and entry.conn == conn:
                self.emit(KIND_RAW, conn, info=entry.seq, payload=entry.payload)
                self.spend(len(entry.payload))
                self.release(index, entry.pages)
                thread.park[slot] = None

    # thread

    def process(self, index, record):
        if record.kind == "segment":
            self.process_segment(index, record)
        elif record.kind == "command":
            self.process_command(index, record)
        elif record.kind == "marker":
            self.retire_marker(index, record.rebind)
        else:
            self.emit(KIND_ERROR, record.conn, code=ERROR_OVERLONG, info=record.seq)
            # held bytes and parked segments of the connection follow the error as raw packets
            self.unframe(index, record.conn)

    def spend(self, length, headers=0):
        lines = lines_of(length)
        begin = max(self.clock, self.bus_free)
        self.bus_free = begin + lines
        self.clock = max(begin + lines, self.clock + HEADER_CYCLES * headers) + WALK_OVERHEAD_CYCLES

    def process_segment(self, index, record):
        conn = record.conn
        state = self.connections[conn]
        payload = record.payload
        # an unframed connection keeps the next expected sequence number it had when it was unframed
        if not state.framed:
            self.emit(KIND_RAW, conn, info=record.seq, payload=payload)
            self.spend(len(payload))
            return

        distance = signed(record.seq - state.next_seq)
        if distance > 0:
            self.park(index, record)
            return
        if distance + len(payload) <= 0:
            return
        self.walk(index, conn, record.seq, payload, -distance)
        self.look_through(index, conn)

    def park(self, index, record):
        thread = self.threads[index]
        pages = pages_of(len(record.payload))
        if not self.make_room(index, record.conn, pages, True):
            self.unframe(index, record.conn)
            self.emit(KIND_RAW, record.conn, info=record.seq, payload=record.payload)
            self.spend(len(record.payload))
            return

        # a new entry takes the lowest free slot, which fixes the order of the later look-through
        slot = thread.park.index(None)
        thread.park[slot] = ParkEntry(record.conn, record.seq, record.payload, pages)
        self.reserve(index, pages)

    def look_through(self, index, conn):
        thread = self.threads[index]
        state = self.connections[conn]
        while state.framed:
            found = None
            for slot, entry in enumerate(thread.park):
                if entry is not None and entry.conn == conn and signed(entry.seq - state.next_seq) <= 0:
                    found = slot
                    break
            if found is None:
                return
            entry = thread.park[found]
            thread.park[found] = None
            distance = signed(entry.seq - state.next_seq)
            if distance + len(entry.payload) > 0:
                self.walk(index, conn, entry.seq, entry.payload, -distance)
            self.release(index, entry.pages)

    # framing

    def add_to_unit(self, state, seq, data):
        if not state.pieces or state.pieces[-1].walk != self.walk_count:
            state.pieces.append(Piece(seq & SEQ_MASK, bytearray(), self.walk_count))
        state.pieces[-1].data += data

    def walk(self, index, conn, segment_seq, payload, skip):
        state = self.connections[conn]
        data = payload[skip:]
        seq = (segment_seq + skip) & SEQ_MASK
        count = len(data)
        state.next_seq = (segment_seq + len(payload)) & SEQ_MASK
        self.walk_count += 1
        held_before = state.unit_length()
        start = self.clock
        headers = 0
        chunk = None
        i = 0

        while i < count:
            if state.phase == PHASE_DATA:
                take = min(state.data_left, count - i)
                time = start + (held_before + i) // LINE_BYTES
                protected = state.placed and self.pi_control & PI_ENABLE
                if protected:
                    take = min(take, BLOCK_BYTES - self.block_offset(state))
                if chunk is None:
                    chunk = self.open_chunk(conn, state, seq + i, time)
                part = data[i:i + take]
                if protected:
                    chunk.payload += self.check_block(state, chunk, part, time)
                else:
                    chunk.payload += part
                state.data_register = crc32c.update(state.data_register, part)
                state.position += take
                state.data_left -= take
                i += take
                if state.data_left == 0:
                    if state.trailer_length == 0:
                        chunk.flags |= FLAG_PDU_END
                        chunk.payload = bytes(chunk.payload)
                        chunk = None
                        state.phase = PHASE_HEADER
                    else:
                        state.phase = PHASE_TRAILER
                    continue

                # a protected chunk also ends with the last byte of a block
                if protected and self.block_offset(state) == 0:
                    chunk.payload = bytes(chunk.payload)
                    chunk = None
                continue

            # A trailer split by a segment edge is not held. The walk keeps the running digest and the
            # count of trailer bytes left in the context, so its pages are freed and never counted.
            if state.phase == PHASE_TRAILER:
                take = min(state.trailer_length - len(state.trailer), count - i)
                state.trailer += data[i:i + take]
                i += take
                if len(state.trailer) == state.trailer_length:
                    self.finish_trailer(index, conn, state, chunk)
                    chunk = None
                continue

            need = state.header_length or BHS_BYTES
            take = min(need - state.unit_length(), count - i)
            self.add_to_unit(state, seq + i, data[i:i + take])
            i += take

            # A framing error acts as soon as BHS bytes 0 to 4 are in, also when they end the segment, so
            # the held bytes go out as RAW without waiting for the rest of the BHS.
            if state.header_length == 0 and state.unit_length() >= FRAMING_CHECK_BYTES \
                    and state.unit()[4] * 4 > AHS_MAX_BYTES:
                state.pieces[-1].data += data[i:]
                self.spend(held_before + count)
                self.unframe(index, conn)
                return
            if state.unit_length() < need:
                continue

            if state.header_length == 0:
                ahs = state.unit()[4] * 4
                state.header_length = BHS_BYTES + ahs + (DIGEST_BYTES if state.header_digest else 0)
                if state.unit_length() < state.header_length:
                    continue

            headers += 1
            if not self.finish_header(index, conn, state):
                if i < count:
                    self.emit(KIND_RAW, conn, info=(seq + i) & SEQ_MASK, payload=bytes(data[i:]))
                self.spend(held_before + count, headers)
                self.unframe(index, conn)
                return

        if chunk is not None:
            chunk.payload = bytes(chunk.payload)
        self.spend(held_before + count, headers)
        if state.pieces:
            self.hold(index, conn, state, len(payload))

    def hold(self, index, conn, state, segment_length):
        piece = state.pieces[-1]
        first = segment_length - len(piece.data)
        pages = (segment_length - 1) // PAGE_BYTES - first // PAGE_BYTES + 1
        if state.held_pages + pages > HELD_PAGES_MAX:
            self.unframe(index, conn)
            return

        # a hold that would pass the cap picks its victim like a park, asking for the held pages
        if not self.make_room(index, conn, pages, False):
            self.unframe(index, conn)
            return
        self.reserve(index, pages)
        state.held_pages += pages
        self.held_peak[conn] = max(self.held_peak.get(conn, 0), state.held_pages)

    def finish_header(self, index, conn, state):
        unit = state.unit()
        header_seq = state.pieces[0].seq
        ahs = unit[4] * 4
        header = unit[:BHS_BYTES + ahs]
        header_digest_error = state.header_digest and unit[BHS_BYTES + ahs:] != crc32c.digest(header)
        state.pieces = []
        self.release(index, state.held_pages)
        state.held_pages = 0
        state.header_length = 0

        opcode = header[0] & 0x3F
        data_length = int.from_bytes(header[5:8], "big")
        itt = int.from_bytes(header[16:20], "big")
        buffer_offset = int.from_bytes(header[40:44], "big")
        flags = FLAG_FINAL if header[1] & 0x80 else 0
        if header_digest_error:
            flags |= FLAG_HEADER_DIGEST

        # a header without data ends its PDU, even with a failed digest
        if data_length == 0:
            flags |= FLAG_PDU_END

        # the placement decision stands even when the header digest fails, and the data is never walked then
        placed = False
        if opcode == OPCODE_DATA_IN:
            task = self.tasks.get(itt & 0x1FF, Task())
            placed = (task.valid and task.tag_check == (itt >> 9) & 0xFF
                      and buffer_offset + data_length <= task.length)
            if not placed:
                flags |= FLAG_TASK_ERROR

        if placed:
            self.emit(KIND_DATAIN, conn, flags, info=(itt << 32) | buffer_offset)
        else:
            self.emit(KIND_HEADER, conn, flags, info=(itt << 32) | header_seq, payload=bytes(header))
        if header_digest_error:
            return False

        pad = (-data_length) % 4
        state.digest_present = state.data_digest and data_length > 0
        state.trailer_length = pad + (DIGEST_BYTES if state.digest_present else 0)
        state.data_left = data_length
        state.position = 0
        state.placed = placed
        state.task = itt & 0x1FF
        state.buffer_offset = buffer_offset
        state.data_register = crc32c.INITIAL
        state.phase = PHASE_DATA if data_length else PHASE_HEADER
        return True

    def open_chunk(self, conn, state, seq, time):
        # the host address takes the task's base at the time of the chunk, plus the buffer position
        if state.placed:
            base = self.tasks.get(state.task, Task()).base
            position = state.buffer_offset + state.position
            if self.pi:
                self.pi_chunks.append(time)
            if self.pi_control & PI_ENABLE:
                # the protection fields take no room in host memory, so each block moves 512 bytes on
                block, offset = divmod(position, BLOCK_BYTES)
                position = BLOCK_DATA_BYTES * block + min(offset, BLOCK_DATA_BYTES)

                # a chunk that starts a block does not inherit the state of an unfinished one
                if offset == 0:
                    task = self.tasks.setdefault(state.task, Task())
                    task.crc = crc16.INITIAL
                    task.pi_flags = 0
                    task.compares = []
            address = (base + position) & ADDRESS_MASK
            return self.emit(KIND_PLACED, conn, info=address | (state.task << 48), payload=bytearray())
        return self.emit(KIND_DATA, conn, info=state.position | ((seq & SEQ_MASK) << 32), payload=bytearray())

    # protection information

    def block_offset(self, state):
        return (state.buffer_offset + state.position) % BLOCK_BYTES

    def check_block(self, state, chunk, part, time):
        # part lies within one block, and its host bytes are returned
        task = self.tasks.setdefault(state.task, Task())
        block, offset = divmod(state.buffer_offset + state.position, BLOCK_BYTES)
        host = bytes(part[:max(0, BLOCK_DATA_BYTES - offset)])
        guarded = part[:max(0, GUARD_END - offset)]
        task.crc = crc16.update(task.crc, guarded)
        if offset < GUARD_END <= offset + len(part) and task.crc != 0:
            task.pi_flags |= CONTEXT_GUARD

        reference = (task.seed + block) & SEQ_MASK
        for k in range(len(guarded), len(part)):
            at = offset + k
            if at < APP_TAG_END:
                expected = (self.pi_app_tag >> (8 * (APP_TAG_END - 1 - at))) & 0xFF
                task.compares.append((time, at, part[k]))
                if part[k] != expected:
                    task.pi_flags |= CONTEXT_APP
            elif part[k] != (reference >> (8 * (BLOCK_BYTES - 1 - at))) & 0xFF:
                task.pi_flags |= CONTEXT_REF

        # only a block reported with its application tag check on depends on the tag it was compared with
        if offset + len(part) == BLOCK_BYTES:
            chunk.flags |= self.pi_mask(task.pi_flags, self.pi_control)
            self.pi_reports.append((time, task.pi_flags))
            if self.pi_control & PI_APP_CHECK:
                self.pi_compares += task.compares
            task.compares = []
            task.crc = crc16.INITIAL
            task.pi_flags = 0
        return host

    @staticmethod
    def pi_mask(raw, control):
        flags = 0
        for context_bit, flag, enable in PI_REPORTS:
            if raw & context_bit and control & enable:
                flags |= flag
        return flags

    def finish_trailer(self, index, conn, state, chunk):
        unit = bytes(state.trailer)
        flags = FLAG_PDU_END
        if state.digest_present:
            pad = state.trailer_length - DIGEST_BYTES
            register = crc32c.update(state.data_register, unit[:pad]) ^ crc32c.FINAL_XOR
            if unit[pad:] != register.to_bytes(4, "little"):
                flags |= FLAG_DATA_DIGEST
        state.trailer = bytearray()
        state.phase = PHASE_HEADER
        if chunk is not None:
            chunk.flags |= flags
            chunk.payload = bytes(chunk.payload)
        else:
            self.emit(KIND_END, conn, flags)

    # commands on the thread

    def process_command(self, index, record):
        word = record.word
        opcode = word & 0xFF
        tag = (word >> 8) & 0xFF
        conn = record.conn
        thread = self.threads[index]
        state = self.connections[conn]

        if opcode == OP_CONN_INIT:
            for slot, entry in enumerate(thread.park):
                if entry is not None and entry.conn == conn:
                    self.release(index, entry.pages)
                    thread.park[slot] = None
            self.release(index, state.held_pages)
            self.connections[conn] = Connection(
                framed=True,
                next_seq=(word >> 32) & SEQ_MASK,
                header_digest=bool((word >> 64) & 1),
                data_digest=bool((word >> 65) & 1))
            self.complete(conn, tag, STATUS_OK)
        elif opcode == OP_CONN_READ:
            parked = sum(1 for entry in thread.park if entry is not None and entry.conn == conn)
            data = state.next_seq
            data |= int(not state.framed) << 32
            data |= int(state.header_digest) << 33
            data |= int(state.data_digest) << 34
            data |= int(bool(state.pieces)) << 35
            data |= parked << 36
            self.complete(conn, tag, STATUS_OK, data)
        elif opcode == OP_TASK_WRITE:
            # the protection fields of the context are written as zero
            self.tasks[(word >> 24) & 0x1FF] = Task(
                base=(word >> 48) & ADDRESS_MASK,
                length=(word >> 96) & 0xFFFFF,
                tag_check=(word >> 40) & 0xFF,
                valid=bool((word >> 33) & 1))
            self.complete(conn, tag, STATUS_OK)
        elif opcode == OP_TASK_PI_WRITE:
            task = self.tasks.setdefault((word >> 24) & 0x1FF, Task())
            task.seed = (word >> 64) & SEQ_MASK
            task.crc = crc16.INITIAL
            task.pi_flags = 0
            task.compares = []
            self.complete(conn, tag, STATUS_OK)
        elif opcode == OP_TASK_PI_READ:
            task = self.tasks.get((word >> 24) & 0x1FF, Task())
            self.complete(conn, tag, STATUS_OK, task.seed | (task.crc << 32) | (task.pi_flags << 48))
        else:
            task = self.tasks.get((word >> 24) & 0x1FF, Task())
            data = task.base | (task.tag_check << 48) | (int(task.valid) << 56)
            self.complete(conn, tag, STATUS_OK, data)

    def retire_marker(self, index, rebind):
        thread = self.threads[index]
        state = self.connections[rebind.conn]
        parked = any(entry is not None and entry.conn == rebind.conn for entry in thread.park)
        if rebind.refuse or parked or state.pieces:
            status = STATUS_REFUSED
        else:
            self.thread_map[rebind.conn] = rebind.new
            status = STATUS_OK
        rebind.retire_time = self.clock
        self.pending = None
        self.complete(rebind.conn, rebind.tag, status, free=True)

    # robustness of the timing-dependent decisions

    def fragile_decisions(self, margin=MARGIN_CYCLES, either_tags=()):
        problems = []
        for rebind in self.rebinds:
            if rebind.retire_time is None:
                problems.append(f"rebind of connection {rebind.conn} never retired")
                continue
            if rebind.tag in either_tags:
                continue
            for time, conn, kind in self.dispatch_log:
                if time < rebind.dispatch_time + MARKER_CYCLES:
                    continue
                if kind == "rebind" or conn == rebind.conn:
                    slack = abs(time - rebind.retire_time)
                    if slack < margin:
                        problems.append(f"connection {conn} {kind} at {time} is {slack} cycles from the retire "
                                        f"of the rebind of connection {rebind.conn}")

        for time in self.counter_reads:
            for event in self.unframe_times:
                if abs(time - event) < margin:
                    problems.append(f"unframed count read at {time} is near an unframing at {event}")

        # a full table decides alone, and every order of a race is enumerated
        for time, index, total, pages, settled in self.cap_decisions:
            if settled:
                continue
            low = total
            high = total
            for event_time, event_thread, delta in self.reservations:
                if event_thread == index or abs(event_time - time) >= margin:
                    continue
                if event_time <= time:
                    low -= max(delta, 0)
                    high -= min(delta, 0)
                else:
                    low += min(delta, 0)
                    high += max(delta, 0)
            if (low + pages > RESERVE_CAP_PAGES) != (high + pages > RESERVE_CAP_PAGES):
                problems.append(f"cap decision on thread {index} at {time} depends on timing "
                                f"({low}..{high} pages reserved, {pages} asked)")

        # a register write must not meet a chunk whose outcome it changes
        for time, register, old, new in self.pi_writes:
            near = lambda event: abs(event - time) < PI_MARGIN_CYCLES
            if register == REG_PI_CONTROL:
                if (old ^ new) & PI_ENABLE and any(near(event) for event in self.pi_chunks):
                    problems.append(f"PI_CONTROL write at {time} turns protection on or off near a placed chunk")
                for event, raw in self.pi_reports:
                    if near(event) and self.pi_mask(raw, old) != self.pi_mask(raw, new):
                        problems.append(f"PI_CONTROL write at {time} is near a block reported at {event}")
                continue
            for event, at, value in self.pi_compares:
                shift = 8 * (APP_TAG_END - 1 - at)
                if near(event) and (value == (old >> shift) & 0xFF) != (value == (new >> shift) & 0xFF):
                    problems.append(f"PI_APP_TAG write at {time} is near an application tag byte at {event}")
        return problems
