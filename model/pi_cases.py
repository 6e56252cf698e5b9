import crc16
import gen_cases
import iscsi
from gen_cases import SEGMENT_BYTES, Case, Flow, even_connections, interleave, register_value, send_rest
from iscsi import BLOCK_BYTES, BLOCK_DATA_BYTES, PI_ALL, PI_APP_CHECK, PI_ENABLE, PI_GUARD_CHECK, PI_REF_CHECK
from pta_model import FLAG_PI_APP, FLAG_PI_GUARD, FLAG_PI_REF, KIND_COMPLETION, KIND_DATA, KIND_PLACED, KIND_RAW

PI_FLAGS = FLAG_PI_GUARD | FLAG_PI_REF | FLAG_PI_APP


def field_of(item):
    position = {"guard": 513, "app": 514, "ref": 519}.get(item, item)
    if position < 514:
        return FLAG_PI_GUARD, PI_GUARD_CHECK
    if position < 516:
        return FLAG_PI_APP, PI_APP_CHECK
    return FLAG_PI_REF, PI_REF_CHECK


def expected_flags(errors, control):
    flags = {}
    for block, items in errors.items():
        value = 0
        for item in items:
            flag, enable = field_of(item)
            if control & PI_ENABLE and control & enable:
                value |= flag
        if value:
            flags[block] = value
    return flags


class ProtectedTask:

    def __init__(self, case, conn, task, blocks, app_tag, errors=None, seed=None, base=None, tag_check=None):
        rng = case.random
        self.case = case
        self.conn = conn
        self.task = task
        # drawn even when given, so that the other cases keep their stimulus
        drawn = rng.getrandbits(8)
        self.tag_check = drawn if tag_check is None else tag_check
        self.base = rng.getrandbits(36) << 12 if base is None else base
        self.seed = rng.getrandbits(32) if seed is None else seed
        self.errors = errors or {}
        self.wire = iscsi.protect(rng.randbytes(BLOCK_DATA_BYTES * blocks), self.seed, app_tag, self.errors)
        self.offset = 0

    def words(self, length=0xFFFFF):
        return [iscsi.task_write(self.case.tag(), self.conn, self.task, True, self.tag_check, self.base, length),
                iscsi.task_pi_write(self.case.tag(), self.conn, self.task, self.seed)]

    def itt(self):
        return iscsi.make_itt(self.task, self.tag_check, self.case.random.getrandbits(15))

    def left(self):
        return len(self.wire) - self.offset

    def pdu(self, length=None, final=False):
        length = self.left() if length is None else min(length, self.left())
        pdu = iscsi.data_in(self.itt(), self.offset, self.wire[self.offset:self.offset + length],
                            final=final or length == self.left())
        self.offset += length
        return pdu

    def skip(self, length):
        self.offset += length

    def host(self):
        return b"".join(self.wire[k:k + BLOCK_DATA_BYTES] for k in range(0, len(self.wire), BLOCK_BYTES))

    def chunks(self, outputs):
        limit = self.base + len(self.wire)
        return [out for out in outputs if out.kind == KIND_PLACED and out.conn == self.conn
                and (out.info >> 48) & 0x1FF == self.task and self.base <= out.info & 0xFFFFFFFFFFFF <= limit]

    def reports(self, outputs):
        found = {}
        for out in self.chunks(outputs):
            if out.flags & PI_FLAGS:
                end = (out.info & 0xFFFFFFFFFFFF) + len(out.payload) - self.base
                found[end // BLOCK_DATA_BYTES - 1] = out.flags & PI_FLAGS
        return found

    def image(self, outputs):
        memory = bytearray(len(self.host()))
        for out in self.chunks(outputs):
            start = (out.info & 0xFFFFFFFFFFFF) - self.base
            memory[start:start + len(out.payload)] = out.payload
        return bytes(memory)

    def expect(self, control=PI_ALL, flags=None, image=True):
        wanted = expected_flags(self.errors, control) if flags is None else flags
        name = f"task {self.task} of connection {self.conn}"
        self.case.check(f"{name} reports blocks {sorted(wanted)}", lambda outputs: self.reports(outputs) == wanted)
        if image:
            self.case.check(f"{name} placed whole and stripped", lambda outputs: self.image(outputs) == self.host())


def expect_register(case, tag, value, text):
    case.check(f"{text} reads {value:#x}", lambda outputs: register_value(outputs, tag) == value)


def read_task(case, conn, task, seed, crc=0, flags=0):
    tag = case.tag()
    case.config(iscsi.task_pi_read(tag, conn, task))
    value = seed | crc << 32 | flags << 48
    case.check(f"TASK_PI_READ of task {task} gives {value:#x}",
               lambda outputs: [out.info for out in outputs if out.kind == KIND_COMPLETION and out.flags == tag]
               == [value])


def set_registers(case, control=None, app_tag=None, settle=0):
    words = []
    if app_tag is not None:
        words.append(iscsi.reg_write(case.tag(), iscsi.REG_PI_APP_TAG, app_tag))
    if control is not None:
        words.append(iscsi.reg_write(case.tag(), iscsi.REG_PI_CONTROL, control))
    case.config(*words)
    case.wait(settle)


# a register write that must land before any data is followed by this many idle cycles
SETTLE_CYCLES = 300


def random_cuts(rng, length, low, high):
    cuts = []
    position = rng.randint(low, high)
    while position < length:
        cuts.append(position)
        position += rng.randint(low, high)
    return cuts


def case_good():
    case = Case("good", 201)
    rng = case.random
    app_tag = rng.getrandbits(16)
    set_registers(case, PI_ALL, app_tag, SETTLE_CYCLES)

    # one connection on each thread, each with its own PDU sizes and segment edges
    plans = {
        0: dict(blocks=40, pdu=[16 * BLOCK_BYTES]),
        1: dict(blocks=40, pdu=[8192]),
        2: dict(blocks=30, pdu=[1, 519, 520, 521, 1037, 2999, 4000]),
        3: dict(blocks=24, pdu=[3 * BLOCK_BYTES + 5, 2 * BLOCK_BYTES - 3], header_digest=False),
        4: dict(blocks=24, pdu=[4096], seed=0xFFFFFFF6),
        5: dict(blocks=20, pdu=[5000], base=(rng.getrandbits(36) << 12) + 0x10),
    }
    words = []
    lists = {}
    tasks = []
    for conn, plan in plans.items():
        flow = Flow(case, conn, rng.getrandbits(32), header_digest=plan.get("header_digest", True))
        task = ProtectedTask(case, conn, 400 + conn, plan["blocks"], app_tag, seed=plan.get("seed"),
                             base=plan.get("base"))
        words += [flow.init()] + task.words()
        k = 0
        while task.left():
            sizes = plan["pdu"]
            flow.add(task.pdu(sizes[k % len(sizes)] if len(sizes) == 1 else rng.choice(sizes)))
            if k % 3 == 1:
                flow.nop_in()
            k += 1

        # data of a Data-In that is not placed keep their protection fields
        stray = iscsi.data_in(iscsi.make_itt(task.task, task.tag_check ^ 0x11), 0, task.wire[:600])
        flow.add(stray)
        if conn % 2:
            lists[conn] = flow.stream.fixed()
        else:
            lists[conn] = flow.stream.cut(random_cuts(rng, flow.end(), 20, SEGMENT_BYTES))
        tasks.append(task)
        task.expect()
        case.check(f"unplaced Data-In of connection {conn} delivered with its protection fields",
                   lambda outputs, conn=conn, wire=task.wire[:600]: b"".join(
                       out.payload for out in outputs if out.kind == KIND_DATA and out.conn == conn) == wire)
    case.config(*words)
    interleave(case, lists)
    case.wait(400)
    for task in tasks:
        read_task(case, task.conn, task.task, task.seed)
    return case


def case_errors():
    case = Case("errors", 202)
    rng = case.random
    app_tag = 0x1D2C
    set_registers(case, PI_ALL, app_tag, SETTLE_CYCLES)

    # each kind alone and together, in the first and last block of a PDU and across segment edges
    errors = {0: ["guard"], 1: [17], 2: ["ref"], 3: ["app"], 4: ["guard", "ref", "app"], 6: [515],
              7: [516, 518], 9: [512], 10: [0], 11: [511], 15: ["app", "ref"]}
    flow = Flow(case, 3, rng.getrandbits(32))
    task = ProtectedTask(case, 3, 77, 16, app_tag, errors=errors)
    case.config(flow.init(), *task.words())
    for size in (5 * BLOCK_BYTES, 3 * BLOCK_BYTES, 8 * BLOCK_BYTES):
        flow.add(task.pdu(size))
    flow.send_pieces(flow.stream.fixed())
    task.expect()

    # the escape values of T10 are not supported, so blocks with all ones in both tags report both
    escape = Flow(case, 4, rng.getrandbits(32))
    escaped = ProtectedTask(case, 4, 78, 3, 0xFFFF, seed=0x1000)
    escaped.wire = bytes(byte if k % BLOCK_BYTES < 514 else 0xFF for k, byte in enumerate(escaped.wire))
    case.config(escape.init(), *escaped.words())
    escape.add(escaped.pdu())
    escape.send_pieces(escape.stream.fixed())
    escaped.expect(flags={k: FLAG_PI_APP | FLAG_PI_REF for k in range(3)})

    # a data digest error and a protection error on the same chunk
    digest = Flow(case, 5, rng.getrandbits(32))
    spoiled = ProtectedTask(case, 5, 79, 4, app_tag, errors={1: ["ref"], 3: ["guard"]})
    case.config(digest.init(), *spoiled.words())
    pdu = spoiled.pdu(2 * BLOCK_BYTES)
    pdu.corrupt_data_digest = True
    digest.add(pdu)
    pdu = spoiled.pdu()
    pdu.corrupt_data_digest = True
    digest.add(pdu)
    digest.send_pieces(digest.stream.fixed())
    spoiled.expect()
    case.check("data digest and reference tag errors on one descriptor",
               lambda outputs: any(out.kind == KIND_PLACED and out.conn == 5 and out.flags == 0x4A
                                   for out in outputs))

    # a Data-In that is not placed is not checked
    stray = Flow(case, 6, rng.getrandbits(32))
    loose = ProtectedTask(case, 6, 80, 2, app_tag, errors={0: ["guard", "app", "ref"]})
    case.config(stray.init(), *loose.words())
    stray.add(iscsi.data_in(iscsi.make_itt(loose.task, loose.tag_check ^ 1), 0, loose.wire))
    stray.send_pieces(stray.stream.fixed())
    case.check("no protection flags on an unplaced Data-In",
               lambda outputs: not any(out.conn == 6 and out.flags & PI_FLAGS for out in outputs))
    case.wait(300)
    read_task(case, 3, 77, task.seed)
    return case


def case_enables():
    case = Case("enables", 203)
    rng = case.random
    app_tag = 0x0F0F
    flow = Flow(case, 7, rng.getrandbits(32))
    case.config(flow.init())
    set_registers(case, app_tag=0xFFFF0000 | app_tag)

    # every setting meets a good block and one block with each kind of error
    errors = {1: ["guard"], 2: ["ref"], 3: ["app"]}
    settings = (PI_ALL, PI_ALL & ~PI_GUARD_CHECK, PI_ALL & ~PI_REF_CHECK, PI_ALL & ~PI_APP_CHECK, PI_ENABLE,
                0, PI_ALL)
    for index, control in enumerate(settings):
        write_tag = case.tag()
        read_tag = case.tag()
        case.config(iscsi.reg_write(write_tag, iscsi.REG_PI_CONTROL, 0xFFFFFFF0 | control),
                    iscsi.reg_read(read_tag, iscsi.REG_PI_CONTROL))
        expect_register(case, read_tag, control, f"PI_CONTROL after writing {control:#x}")
        case.wait(300)
        task = ProtectedTask(case, 7, 90 + index, 4, app_tag, errors=errors)
        case.config(*task.words())
        start = flow.end()
        flow.add(task.pdu())
        send_rest(flow, start, flow.end())
        case.wait(300)
        if control & PI_ENABLE:
            task.expect(control)
        else:
            case.check("protection off places the blocks whole at the buffer offset, fields and all",
                       lambda outputs, task=task: b"".join(out.payload for out in task.chunks(outputs)) == task.wire
                       and task.chunks(outputs)[0].info & 0xFFFFFFFFFFFF == task.base
                       and task.reports(outputs) == {})
    tag = case.tag()
    case.config(iscsi.reg_read(tag, iscsi.REG_PI_APP_TAG))
    expect_register(case, tag, app_tag, "PI_APP_TAG after writing ones above bit 15")
    return case


def case_edges():
    case = Case("edges", 204, allow_raw=False)
    rng = case.random
    app_tag = rng.getrandbits(16)
    set_registers(case, PI_ALL, app_tag, SETTLE_CYCLES)

    # Segment edges at every byte from two before the protection field to one after it, on blocks whose
    # field has an error behind the edge, so the flags carried over the edge must survive.
    offsets = list(range(510, 521)) + [521]
    spoil = {511: [511], 512: [513], 513: [513], 514: ["app"], 515: [515], 516: ["ref"], 517: [517],
             518: [518], 519: [519], 520: [], 521: [], 510: [510]}
    segment = Flow(case, 8, rng.getrandbits(32))
    errors = {k: spoil[offset] for k, offset in enumerate(offsets) if spoil[offset]}
    across = ProtectedTask(case, 8, 110, len(offsets), app_tag, errors=errors)
    case.config(segment.init(), *across.words())
    edges = segment.add(across.pdu())
    start = edges["data"]
    cuts = [start + BLOCK_BYTES * k + offset for k, offset in enumerate(offsets)]
    segment.send_pieces(segment.stream.cut(cuts))
    across.expect()

    # PDU edges at the same bytes, each PDU with its pad and digests
    pdus = Flow(case, 9, rng.getrandbits(32))
    split = ProtectedTask(case, 9, 111, len(offsets) + 1, app_tag, errors=errors)
    case.config(pdus.init(), *split.words())
    previous = 0
    for k, offset in enumerate(offsets):
        pdus.add(split.pdu(BLOCK_BYTES * k + offset - previous))
        previous = BLOCK_BYTES * k + offset
    pdus.add(split.pdu())
    pdus.send_pieces(pdus.stream.cut(random_cuts(rng, pdus.end(), 300, SEGMENT_BYTES)))
    split.expect()

    # chunks made only of protection bytes: a short segment inside the field, and a PDU of one field
    short = Flow(case, 10, rng.getrandbits(32))
    small = ProtectedTask(case, 10, 112, 3, app_tag, errors={1: ["ref"]})
    case.config(short.init(), *small.words())
    edges = short.add(small.pdu(BLOCK_BYTES + 512))
    short.add(small.pdu(8))
    short.add(small.pdu())
    start = edges["data"]
    short.send_pieces(short.stream.cut([start + 513, start + 516]))
    small.expect()
    case.check("zero-length PLACED descriptors for chunks of protection bytes only",
               lambda outputs: sum(1 for out in small.chunks(outputs) if not out.payload) == 3)

    # blocks whose segments leave a header held in the buffer between two PDUs of the task
    held = Flow(case, 11, rng.getrandbits(32))
    holding = ProtectedTask(case, 11, 113, 6, app_tag, errors={2: ["guard"], 3: ["app"]})
    case.config(held.init(), *holding.words())
    first = held.add(holding.pdu(2 * BLOCK_BYTES + 514))
    second = held.add(holding.pdu(BLOCK_BYTES - 514 + 300))
    held.add(holding.pdu())
    held.send_pieces(held.stream.cut([first["end"] + 20, second["end"] + 40, second["end"] + 47]))
    holding.expect()
    return case


def case_interleave():
    case = Case("interleave", 205)
    rng = case.random
    app_tag = rng.getrandbits(16)
    set_registers(case, PI_ALL, app_tag, SETTLE_CYCLES)

    # three tasks on one connection whose PDUs end inside blocks and take turns
    flow = Flow(case, 12, rng.getrandbits(32))
    tasks = [ProtectedTask(case, 12, 120, 8, app_tag, errors={1: ["guard"], 4: ["ref"]}),
             ProtectedTask(case, 12, 121, 8, app_tag, errors={2: ["app"], 5: [600 - 520]}),
             ProtectedTask(case, 12, 122, 8, app_tag, errors={0: ["ref"], 7: ["guard"]})]
    words = [flow.init()]
    for task in tasks:
        words += task.words()
    case.config(*words)
    sizes = {120: [700, 1100, 515, 1500], 121: [300, 1037, 1, 2000], 122: [1040, 513, 700, 900]}
    while any(task.left() for task in tasks):
        for task in tasks:
            if task.left():
                flow.add(task.pdu(sizes[task.task][0]))
                sizes[task.task].append(sizes[task.task].pop(0))
    flow.send_pieces(flow.stream.cut(random_cuts(rng, flow.end(), 200, SEGMENT_BYTES)))
    for task in tasks:
        task.expect()

    # two connections on one thread, each with two tasks in turn, sent in alternate segments
    lists = {}
    pairs = []
    for conn in (13, 13 + 6):
        other = Flow(case, conn, rng.getrandbits(32))
        pair = [ProtectedTask(case, conn, 130 + conn, 5, app_tag, errors={2: ["guard"]}),
                ProtectedTask(case, conn, 160 + conn, 5, app_tag, errors={3: ["app", "ref"]})]
        case.config(other.init(), *pair[0].words(), *pair[1].words())
        while any(task.left() for task in pair):
            for task in pair:
                if task.left():
                    other.add(task.pdu(rng.randint(200, 1500)))
        lists[conn] = other.stream.cut(random_cuts(rng, other.end(), 100, 900))
        pairs += pair
    interleave(case, lists)
    for task in pairs:
        task.expect()

    # 8,192 bytes of task A, a Data-In of task B, then the last 128 bytes of A's sixteenth block, clean
    # and with a spoiled byte in that block
    for conn, spoil in ((23, {}), (24, {15: [200]})):
        pair = Flow(case, conn, rng.getrandbits(32))
        first = ProtectedTask(case, conn, 200 + conn, 16, app_tag, errors=spoil)
        second = ProtectedTask(case, conn, 230 + conn, 2, app_tag)
        case.config(pair.init(), *first.words(), *second.words())
        pair.add(first.pdu(8192))
        pair.add(second.pdu())
        pair.add(first.pdu(128))
        pair.send_pieces(pair.stream.fixed())
        first.expect()
        second.expect()

    # a PDU that starts a new block after a PDU that stopped inside one drops the unfinished block
    gap = Flow(case, 14, rng.getrandbits(32))
    jumping = ProtectedTask(case, 14, 140, 4, app_tag, errors={0: ["guard"], 2: ["ref"]})
    case.config(gap.init(), *jumping.words())
    gap.add(jumping.pdu(300))
    jumping.skip(BLOCK_BYTES - 300)
    gap.add(jumping.pdu())
    gap.send_pieces(gap.stream.fixed())
    jumping.expect(flags={2: FLAG_PI_REF}, image=False)
    return case


def case_live():
    case = Case("live", 206)
    rng = case.random
    old_tag = 0x5A5A
    new_tag = 0xC3C3
    set_registers(case, PI_ALL, old_tag, SETTLE_CYCLES)

    # Four connections run two tasks each, the first with the old application tag and the second with the
    # new one. The second task's context and seed are written while the first task's data are in flight.
    lists = {}
    words = []
    later = {}
    tasks = []
    for conn in (15, 16, 17, 18):
        flow = Flow(case, conn, rng.getrandbits(32))
        first = ProtectedTask(case, conn, 150 + conn, 16, old_tag)
        second = ProtectedTask(case, conn, 180 + conn, 16, new_tag)
        words += [flow.init()] + first.words()
        while first.left():
            flow.add(first.pdu(8192))
        begin = flow.end()
        while second.left():
            flow.add(second.pdu(8192))
        lists[conn] = flow.stream.fixed()
        later[conn] = (begin // SEGMENT_BYTES - 1, second)
        tasks += [first, second]

    # a fifth connection has a guard error in every other block, and no write below turns that check off
    guard = Flow(case, 20, rng.getrandbits(32))
    spoiled = ProtectedTask(case, 20, 200, 12, old_tag, errors={k: ["guard"] for k in range(1, 12, 2)})
    words += [guard.init()] + spoiled.words()
    while spoiled.left():
        guard.add(spoiled.pdu(2000))
    lists[20] = guard.stream.fixed()
    case.config(*words)

    # The tag changes while its check is off, and the check comes back once the old blocks are out.
    writes = {2: dict(control=PI_ALL & ~PI_REF_CHECK), 4: dict(control=PI_ALL & ~PI_APP_CHECK),
              6: dict(app_tag=new_tag), 10: dict(control=PI_ALL)}
    rounds = max(len(pieces) for pieces in lists.values())
    for k in range(rounds):
        if k in writes:
            set_registers(case, **writes[k])
        for conn, pieces in lists.items():
            if conn in later and later[conn][0] == k:
                case.config(*later[conn][1].words())
            if k < len(pieces):
                case.segment(conn, *pieces[k])
    for task in tasks:
        task.expect()
    spoiled.expect(flags={k: FLAG_PI_GUARD for k in range(1, 12, 2)})

    # a seed rewritten between two PDUs of one block restarts that block, which then fails its guard
    case.wait(300)
    restart = Flow(case, 21, rng.getrandbits(32))
    again = ProtectedTask(case, 21, 210, 3, new_tag)
    case.config(restart.init(), *again.words())
    restart.add(again.pdu(BLOCK_BYTES + 200))
    restart.send(0, restart.end())
    read_task(case, 21, 210, again.seed, crc=crc16.crc16(again.wire[BLOCK_BYTES:BLOCK_BYTES + 200]))
    case.config(iscsi.task_pi_write(case.tag(), 21, 210, again.seed))
    start = restart.end()
    restart.add(again.pdu())
    send_rest(restart, start, restart.end())
    again.expect(flags={1: FLAG_PI_GUARD})
    return case


def case_reset():
    case = Case("reset", 207, allow_raw=True)
    rng = case.random
    app_tag = rng.getrandbits(16)
    set_registers(case, PI_ALL, app_tag, SETTLE_CYCLES)

    # the reset comes while a block of task 220 is half walked
    flow = Flow(case, 22, rng.getrandbits(32))
    task = ProtectedTask(case, 22, 220, 6, app_tag)
    case.config(flow.init(), *task.words())
    edges = flow.add(task.pdu(2 * BLOCK_BYTES + 300))
    flow.send(0, edges["data"] + BLOCK_BYTES + 100)
    case.wait(300)
    read_task(case, 22, 220, task.seed, crc=crc16.crc16(task.wire[BLOCK_BYTES:BLOCK_BYTES + 100]))
    case.wait(300)

    # the first beat after the reset reads the registers and the task, all cleared
    case.reset()
    control_tag = case.tag()
    app_read = case.tag()
    case.config(iscsi.reg_read(control_tag, iscsi.REG_PI_CONTROL), iscsi.reg_read(app_read, iscsi.REG_PI_APP_TAG))
    expect_register(case, control_tag, 0, "PI_CONTROL after reset")
    expect_register(case, app_read, 0, "PI_APP_TAG after reset")
    read_task(case, 22, 220, 0)
    flow.send(edges["data"] + BLOCK_BYTES + 100, flow.end())
    case.wait(300)

    # configured again, the PDU that continues the cut block fails its guard and the next ones pass
    set_registers(case, PI_ALL, app_tag, SETTLE_CYCLES)
    fresh = Flow(case, 22, rng.getrandbits(32))
    case.config(fresh.init(), *task.words())
    task.offset = 2 * BLOCK_BYTES + 300
    fresh.add(task.pdu(BLOCK_BYTES))
    fresh.add(task.pdu())
    fresh.send_pieces(fresh.stream.fixed())
    task.expect(flags={2: FLAG_PI_GUARD}, image=False)
    case.check("the cut segment is delivered raw after the reset",
               lambda outputs: any(out.kind == KIND_RAW and out.conn == 22 for out in outputs))
    return case


def case_workload():
    # the workload of the base revision with 16 blocks (8 KB of host data) in each Data-In
    case = Case("workload", 208)
    rng = case.random
    app_tag = rng.getrandbits(16)
    set_registers(case, PI_ALL, app_tag, SETTLE_CYCLES)
    words = []
    lists = {}
    for conn in even_connections(16):
        flow = Flow(case, conn, rng.getrandbits(32))
        task = ProtectedTask(case, conn, 64 + conn, 40, app_tag)
        words += [flow.init()] + task.words(0x20000)
        final = False
        while task.left():
            flow.add(task.pdu(16 * BLOCK_BYTES, final=final))
            final = not final
        lists[conn] = flow.stream.fixed()[:13]
    case.config(*words)
    interleave(case, lists)
    return case


def rate_traffic(case, conns):
    # the rate traffic of the base with 16 blocks in each Data-In and every check on
    rng = case.random
    app_tag = rng.getrandbits(16)
    set_registers(case, PI_ALL, app_tag, SETTLE_CYCLES)
    words = []
    lists = {}
    segments = gen_cases.rate_segments(conns)
    blocks = 16 * -(-segments * SEGMENT_BYTES // (16 * BLOCK_BYTES))
    for conn in conns:
        flow = Flow(case, conn, rng.getrandbits(32))
        task = ProtectedTask(case, conn, 64 + conn, blocks, app_tag, tag_check=gen_cases.RATE_TAG_CHECK)
        words += [flow.init()] + task.words(gen_cases.RATE_TASK_LENGTH)
        final = False
        while task.left():
            flow.add(task.pdu(16 * BLOCK_BYTES, final=final))
            final = not final
        lists[conn] = flow.stream.fixed()[:segments]
    case.config(*words)
    interleave(case, lists)


def case_config():
    # The base revision's config run, with its write of PI_CONTROL moved to the reserved bits, so that
    # protection stays off and the run shows the base behaviour of the final revision.
    return gen_cases.case_config(pi_control=0xFFFFFFF0)


CASES = {
    "good": case_good,
    "errors": case_errors,
    "enables": case_enables,
    "edges": case_edges,
    "interleave": case_interleave,
    "live": case_live,
    "reset": case_reset,
    "workload": case_workload,
    "config": case_config,
}
