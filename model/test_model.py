import sys
import tempfile
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import crc16
import crc32c
import gen_cases
import iscsi
import pi_cases
from iscsi import BLOCK_BYTES, PI_ALL, PI_APP_CHECK, PI_ENABLE, PI_GUARD_CHECK, PI_REF_CHECK
from pta_model import (CONTROL_RESET, FLAG_FINAL, FLAG_PDU_END, FLAG_PI_APP, FLAG_PI_GUARD, FLAG_PI_REF,
                       FLAG_TASK_ERROR, KIND_COMPLETION, KIND_DATA, KIND_DATAIN, KIND_ERROR, KIND_HEADER, KIND_PLACED,
                       KIND_RAW, KIND_RESTART, Beat, Model, config_beats, segment_beats)

# CRC32C residue of any message followed by its own digest, least significant byte first
DIGEST_RESIDUE = 0x48674BC7


def run(beats, pi=False):
    return Model(gen_cases.THREADS, pi=pi).run(beats)


def read_memh(path, width):
    lines = Path(path).read_text().split("\n")
    assert lines[0].startswith("//")
    count = int(lines[1], 16)
    values = [int(line, 16) for line in lines[2:2 + count]]
    assert all(len(line) == width for line in lines[2:2 + count])
    return values


class Crc32cTest(unittest.TestCase):

    def test_check_value(self):
        self.assertEqual(crc32c.crc32c(b"123456789"), 0xE3069283)

    def test_iscsi_vectors(self):
        self.assertEqual(crc32c.crc32c(bytes(32)), 0x8A9136AA)
        self.assertEqual(crc32c.crc32c(b"\xff" * 32), 0x62A8AB43)
        self.assertEqual(crc32c.crc32c(bytes(range(32))), 0x46DD794E)
        self.assertEqual(crc32c.crc32c(bytes(range(31, -1, -1))), 0x113FDB5C)

    def test_digest_round_trip(self):
        pdu = iscsi.data_in(iscsi.make_itt(5, 0x3C), 0, bytes(range(37)))
        encoded = pdu.encode(True, True)
        header = encoded[:iscsi.BHS_BYTES + iscsi.DIGEST_BYTES]
        self.assertEqual(header[iscsi.BHS_BYTES:], crc32c.crc32c(pdu.header).to_bytes(4, "little"))
        self.assertEqual(crc32c.crc32c(header), DIGEST_RESIDUE)
        self.assertEqual(len(encoded), 52 + 37 + 3 + 4)
        self.assertEqual(crc32c.crc32c(encoded[52:]), DIGEST_RESIDUE)

    def test_residue_mask_changes_one_bit(self):
        # a PDU alone in its segment, so its digest ends at lane len % 16, and the data digest covers bytes 52 on
        for data_length in (0, 4, 9, 30):
            pdu = iscsi.nop_in(data=bytes(range(data_length)))
            good = pdu.encode(True, True)
            zeros = bytes(-len(good) % 16)
            covered = 52 if data_length else 0
            for bit in range(32):
                mask = gen_cases.residue_mask(bit, len(good))
                pdu.data_digest_mask = mask if data_length else 0
                pdu.header_digest_mask = 0 if data_length else mask
                bad = pdu.encode(True, True)
                self.assertNotEqual(crc32c.crc32c(bad[covered:]), DIGEST_RESIDUE)
                self.assertEqual(crc32c.update(crc32c.INITIAL, bad[covered:] + zeros)
                                 ^ crc32c.update(crc32c.INITIAL, good[covered:] + zeros), 1 << bit)

def crc16_bitwise(data, register=0):
    for byte in data:
        register ^= byte << 8
        for _ in range(8):
            register = ((register << 1) ^ crc16.POLYNOMIAL if register & 0x8000 else register << 1) & 0xFFFF
    return register


# CRC16 of 512-byte blocks, as the interface specification lists them
BLOCK_CHECKS = {
    bytes(512): 0x0000,
    b"\xff" * 512: 0xE6A1,
    bytes(k & 0xFF for k in range(512)): 0x4F10,
}


class Crc16Test(unittest.TestCase):

    def test_check_value(self):
        self.assertEqual(crc16.crc16(b"123456789"), 0xD0DB)
        self.assertEqual(crc16_bitwise(b"123456789"), 0xD0DB)

    def test_block_values(self):
        for block, value in BLOCK_CHECKS.items():
            self.assertEqual(crc16.crc16(block), value)
            self.assertEqual(crc16_bitwise(block), value)

    def test_table_against_bits(self):
        data = bytes((31 * k + 7) & 0xFF for k in range(1000))
        self.assertEqual(crc16.crc16(data), crc16_bitwise(data))

    def test_guard_leaves_zero(self):
        # the checker runs the CRC on over the guard, which leaves zero exactly when the guard matches
        block = bytes(k & 0xFF for k in range(512))
        self.assertEqual(crc16.update(crc16.crc16(block), crc16.guard(block)), 0)
        self.assertNotEqual(crc16.update(crc16.crc16(block), b"\x4f\x11"), 0)

    def test_protected_block_layout(self):
        block = bytes(512)
        wire = iscsi.protect(b"\xff" * 512 + block, 0x01020304, 0xBEEF)
        self.assertEqual(len(wire), 2 * BLOCK_BYTES)
        self.assertEqual(wire[512:520], bytes([0xE6, 0xA1, 0xBE, 0xEF, 0x01, 0x02, 0x03, 0x04]))
        self.assertEqual(wire[1032:1040], bytes([0x00, 0x00, 0xBE, 0xEF, 0x01, 0x02, 0x03, 0x05]))


class FramingTest(unittest.TestCase):

    def setUp(self):
        self.itt = iscsi.make_itt(17, 0xA5, 0x1234)
        self.base = 0x1234_5678_9000
        self.words = [
            iscsi.conn_init(1, 3, 5000, True, True),
            iscsi.task_write(2, 3, 17, True, 0xA5, self.base, 0x4000),
        ]

    def test_placed_pdu(self):
        data = bytes((7 * i) & 0xFF for i in range(1000))
        stream = iscsi.Stream(5000, True, True)
        stream.add(iscsi.data_in(self.itt, 0x100, data))
        beats = config_beats(self.words) + segment_beats(3, 5000, bytes(stream.data))
        outputs = run(beats)

        self.assertEqual(outputs[0].kind, KIND_RESTART)
        self.assertEqual(outputs[0].descriptor(), 0)
        self.assertEqual([out.kind for out in outputs[1:]], [KIND_COMPLETION, KIND_COMPLETION, KIND_DATAIN, KIND_PLACED])
        datain = outputs[3]
        self.assertEqual(datain.flags, FLAG_FINAL)
        self.assertEqual(datain.descriptor(), 2 | 3 << 4 | FLAG_FINAL << 12 | (self.itt << 32 | 0x100) << 32)
        placed = outputs[4]
        self.assertEqual(placed.payload, data)
        self.assertEqual(placed.flags, FLAG_PDU_END)
        self.assertEqual(placed.info, (self.base + 0x100) | 17 << 48)

    def test_header_held_over_three_segments(self):
        stream = iscsi.Stream(5000, True, True)
        stream.add(iscsi.nop_in(itt=0xCAFE, data=bytes(200)))
        edges = stream.add(iscsi.scsi_response(0xBEEF, sense=bytes(range(30))))
        start = edges["start"]
        beats = config_beats(self.words)
        for seq, payload in stream.cut([start - 50, start + 30, start + 40]):
            beats += segment_beats(3, seq, payload)
        model = Model(gen_cases.THREADS)
        outputs = model.run(beats)
        headers = [out for out in outputs if out.kind == KIND_HEADER]
        self.assertEqual(len(headers), 2)
        self.assertEqual(headers[1].info, 0xBEEF << 32 | (5000 + start))
        self.assertEqual(headers[1].payload, bytes(stream.data[start:start + 48]))
        self.assertEqual(model.held_peak[3], 3)

    def test_retransmission_over_parked_segment(self):
        stream = iscsi.Stream(1000, True, True)
        stream.add(iscsi.nop_in(data=bytes(i & 0xFF for i in range(4000))))
        beats = config_beats([iscsi.conn_init(1, 3, 1000, True, True)])
        for begin in (1000, 0):
            beats += segment_beats(3, 1000 + begin, bytes(stream.data[begin:begin + 1460]))
        chunks = [out for out in run(beats) if out.kind == KIND_DATA]
        self.assertEqual([(out.info >> 32, len(out.payload)) for out in chunks], [(1052, 1408), (2460, 1000)])
        self.assertEqual(chunks[1].payload, bytes(stream.data[1460:2460]))

    def test_fifth_held_page_unframes(self):
        stream = iscsi.Stream(5000, True, True)
        stream.add(iscsi.nop_in(data=bytes(68)))
        edges = stream.add(iscsi.scsi_response(0xBEEF, sense=bytes(40), ahs=iscsi.extended_cdb_ahs(bytes(12))))
        start = edges["start"]
        beats = config_beats([iscsi.conn_init(1, 3, 5000, True, True)])
        for seq, payload in stream.cut([start + 6 + 10 * k for k in range(4)]):
            beats += segment_beats(3, seq, payload)
        outputs = run(beats)
        raw = [out for out in outputs if out.kind == KIND_RAW]
        self.assertEqual([len(out.payload) for out in raw], [6, 10, 10, 10, 76])
        self.assertEqual(raw[0].info, 5000 + start)
        self.assertFalse(any(out.kind == KIND_HEADER and out.info & 0xFFFFFFFF == 5000 + start for out in outputs))

    def test_partly_old_segments_need_fifth_and_sixth_page(self):
        # the first two pieces are 2 bytes from byte 63 and take two pages each, so the third needs a fifth or sixth
        for third in ((63, 2), (0, 42)):
            stream = iscsi.Stream(5000, True, True)
            stream.add(iscsi.nop_in(data=bytes(200)))
            start = stream.add(iscsi.nop_in(data=bytes(100)))["start"]
            beats = config_beats([iscsi.conn_init(1, 3, 5000, True, True)])
            beats += segment_beats(3, 5000, bytes(stream.data[:start - 63]))
            end = start - 63
            for skip, added in ((0, 65), (63, 2), third):
                beats += segment_beats(3, 5000 + end - skip, bytes(stream.data[end - skip:end + added]))
                end += added
            beats += segment_beats(3, 5000 + end, bytes(stream.data[end:]))
            outputs = run(beats)
            raw = [out for out in outputs if out.kind == KIND_RAW]
            self.assertEqual([len(out.payload) for out in raw][:3], [2, 2, third[1]])
            self.assertEqual([out.info for out in raw][:3], [5000 + start, 5002 + start, 5004 + start])
            self.assertFalse(any(out.kind == KIND_HEADER and out.info & 0xFFFFFFFF == 5000 + start for out in outputs))

    def test_overlong_on_unframed_connection_counts_no_unframing(self):
        beats = config_beats([iscsi.conn_init(1, 3, 5000, True, True)])
        for conn in (3, 3, 9):
            beats += segment_beats(conn, 7000, bytes(1461))
        beats += config_beats([iscsi.reg_read(2, iscsi.REG_OVERLONG_COUNT),
                               iscsi.reg_read(3, iscsi.REG_UNFRAMED_COUNT)])
        outputs = run(beats)
        self.assertEqual([out.conn for out in outputs if out.kind == KIND_ERROR], [3, 3, 9])
        registers = {out.flags: out.info for out in outputs if out.kind == KIND_COMPLETION}
        self.assertEqual(registers[2], 3)
        self.assertEqual(registers[3], 1)

    def test_hold_past_cap_unframes_most_parked_connection(self):
        case = gen_cases.Case("hold", 1, allow_raw=True)
        flows = {conn: gen_cases.Flow(case, conn, 1000 * conn) for conn in (50, 51, 56)}
        case.config(*[flow.init() for flow in flows.values()])
        parked = {}
        for conn in (50, 51):
            for length in (30, 641, 770, 641, 770):
                flows[conn].nop_in(length)
            parked[conn] = flows[conn].stream.cut([flows[conn].stream.pdus[k][1]["start"] for k in range(1, 5)])
        for k in range(1, 5):
            for conn in (50, 51):
                case.segment(conn, *parked[conn][k])
        case.wait(300)
        edges = flows[56].nop_in(100)
        flows[56].nop_in(300)
        flows[56].send(0, edges["end"] + 20)
        case.config(iscsi.conn_read(case.tag(), 62))
        case.wait(300)
        flows[56].send(edges["end"] + 20, flows[56].end())
        model, outputs, problems = gen_cases.build(case)
        self.assertEqual(problems, [])
        self.assertEqual(model.cap_decisions[-1][2:4], (96, 1))
        self.assertEqual([len(out.payload) for out in outputs if out.kind == KIND_RAW and out.conn == 50],
                         [700, 828, 700, 828])
        self.assertFalse(any(out.kind == KIND_RAW and out.conn == 56 for out in outputs))
        self.assertEqual([len(out.payload) for out in outputs if out.kind == KIND_HEADER and out.conn == 56], [48, 48])

    def test_reset_forgets_contexts_and_tasks(self):
        stream = iscsi.Stream(5000, True, True)
        stream.add(iscsi.data_in(self.itt, 0, bytes(100)))
        late = iscsi.Stream(9000, True, True)
        late.add(iscsi.data_in(self.itt, 0, bytes(100)))
        beats = config_beats(self.words) + segment_beats(3, 5000, bytes(stream.data[:20]))
        after = segment_beats(3, 5020, bytes(stream.data[20:]))
        after[0].control = CONTROL_RESET
        beats += after + config_beats([iscsi.conn_init(3, 3, 9000, True, True)])
        beats += segment_beats(3, 9000, bytes(late.data))
        outputs = run(beats)
        kinds = [out.kind for out in outputs]
        self.assertEqual(kinds, [KIND_RESTART, KIND_COMPLETION, KIND_COMPLETION, KIND_RESTART, KIND_RAW,
                                 KIND_COMPLETION, KIND_HEADER, KIND_DATA])
        self.assertEqual(outputs[4].info, 5020)
        self.assertTrue(outputs[6].flags & FLAG_TASK_ERROR)

    def test_only_thread_commands_complete_in_order(self):
        words = [iscsi.reg_read(1, iscsi.REG_ID), iscsi.conn_read(2, 3), iscsi.conn_rebind(3, 3, 4),
                 iscsi.task_read(4, 3, 17), iscsi.command(0x7F, 5)]
        outputs = run(config_beats(words))
        self.assertEqual({out.flags: out.free for out in outputs[1:]}, {1: True, 2: False, 3: True, 4: False, 5: True})

    def test_beats_outside_a_packet_are_discarded(self):
        stray = Beat(data=0x25, keep=0xFFFF, user=0, last=True)
        outputs = run([stray] + config_beats([iscsi.reg_read(9, iscsi.REG_ID)]))
        self.assertEqual([out.kind for out in outputs], [KIND_RESTART, KIND_COMPLETION])
        self.assertEqual(outputs[1].info, 0x50544101)


class ProtectionTest(unittest.TestCase):

    def setUp(self):
        self.itt = iscsi.make_itt(17, 0xA5)
        self.base = 0x1234_5678_9000
        self.seed = 0x0000_1000
        self.app_tag = 0xBEEF
        self.host = bytes((5 * k + 3) & 0xFF for k in range(3 * 512))

    def words(self, control=PI_ALL):
        return [iscsi.conn_init(1, 3, 5000, True, True),
                iscsi.task_write(2, 3, 17, True, 0xA5, self.base, 0x10000),
                iscsi.task_pi_write(3, 3, 17, self.seed),
                iscsi.reg_write(4, iscsi.REG_PI_APP_TAG, self.app_tag),
                iscsi.reg_write(5, iscsi.REG_PI_CONTROL, control)]

    def send(self, wire, pdu_edges=(), cuts=(), control=PI_ALL, pi=True, after=()):
        # each PDU starts a segment, and a single PDU is cut at the start of its third block
        stream = iscsi.Stream(5000, True, True)
        edges = [0] + list(pdu_edges) + [len(wire)]
        starts = []
        for begin, end in zip(edges, edges[1:]):
            starts.append(stream.add(iscsi.data_in(self.itt, begin, wire[begin:end])))
        points = [edge["start"] for edge in starts] + [starts[0]["data"] + cut for cut in cuts]
        if len(starts) == 1 and not cuts:
            points.append(starts[0]["data"] + 2 * BLOCK_BYTES)
        beats = config_beats(self.words(control))
        for seq, payload in stream.cut(points):
            beats += segment_beats(3, seq, payload)
        beats += config_beats(list(after)) if after else []
        return run(beats, pi)

    def placed(self, outputs):
        return [out for out in outputs if out.kind == KIND_PLACED]

    def test_strip_and_addresses(self):
        wire = iscsi.protect(self.host, self.seed, self.app_tag)
        chunks = self.placed(self.send(wire))
        self.assertEqual(b"".join(out.payload for out in chunks), self.host)
        self.assertEqual([out.info & 0xFFFFFFFFFFFF for out in chunks],
                         [self.base, self.base + 512, self.base + 1024])
        self.assertEqual([out.flags for out in chunks], [0, 0, FLAG_PDU_END])

    def test_each_error_on_its_block(self):
        errors = {0: ["guard"], 1: ["ref"], 2: ["app"]}
        wire = iscsi.protect(self.host, self.seed, self.app_tag, errors)
        chunks = self.placed(self.send(wire))
        self.assertEqual([out.flags for out in chunks], [FLAG_PI_GUARD, FLAG_PI_REF, FLAG_PI_APP | FLAG_PDU_END])

    def test_enables(self):
        errors = {0: ["guard"], 1: ["ref"], 2: ["app"]}
        wire = iscsi.protect(self.host, self.seed, self.app_tag, errors)
        for control, found in ((PI_ALL & ~PI_GUARD_CHECK, [0, FLAG_PI_REF, FLAG_PI_APP]),
                               (PI_ALL & ~PI_REF_CHECK, [FLAG_PI_GUARD, 0, FLAG_PI_APP]),
                               (PI_ALL & ~PI_APP_CHECK, [FLAG_PI_GUARD, FLAG_PI_REF, 0]),
                               (PI_ENABLE, [0, 0, 0])):
            chunks = self.placed(self.send(wire, control=control))
            self.assertEqual([out.flags & 0xE0 for out in chunks], found)
            self.assertEqual(b"".join(out.payload for out in chunks), self.host)

    def test_protection_off_is_the_base(self):
        wire = iscsi.protect(self.host, self.seed, self.app_tag, {1: ["ref"]})
        for control in (0, PI_ALL & ~PI_ENABLE):
            outputs = self.send(wire, control=control)
            base = self.send(wire, control=control, pi=False)
            self.assertEqual(gen_cases.expect_lines(outputs)[6:], gen_cases.expect_lines(base)[6:])
            self.assertEqual(b"".join(out.payload for out in self.placed(outputs)), wire)

    def test_pi_opcodes_unknown_in_the_base(self):
        words = [iscsi.task_pi_write(1, 3, 17, 5), iscsi.task_pi_read(2, 3, 17), iscsi.reg_write(3, 0x10, 7),
                 iscsi.reg_read(4, 0x10)]
        base = run(config_beats(words))
        self.assertEqual({out.flags: (out.code, out.info, out.free) for out in base[1:]},
                         {1: (1, 0, True), 2: (1, 0, True), 3: (0, 0, True), 4: (0, 0, True)})
        final = run(config_beats(words), pi=True)
        self.assertEqual({out.flags: (out.code, out.info, out.free) for out in final[1:]},
                         {1: (0, 0, False), 2: (0, 5, False), 3: (0, 0, True), 4: (0, 7, True)})

    def test_registers_keep_their_bits(self):
        words = [iscsi.reg_write(1, iscsi.REG_PI_CONTROL, 0xFFFFFFFF), iscsi.reg_read(2, iscsi.REG_PI_CONTROL),
                 iscsi.reg_write(3, iscsi.REG_PI_APP_TAG, 0xFFFF1234), iscsi.reg_read(4, iscsi.REG_PI_APP_TAG)]
        outputs = run(config_beats(words), pi=True)
        self.assertEqual([out.info for out in outputs[1:]], [0, 0xF, 0, 0x1234])

    def test_block_across_segment_edges_in_the_field(self):
        # edges inside the field leave chunks of protection bytes only
        errors = {0: [515], 1: [518]}
        wire = iscsi.protect(self.host, self.seed, self.app_tag, errors)
        chunks = self.placed(self.send(wire, cuts=(513, 515, BLOCK_BYTES + 517)))
        self.assertEqual([(len(out.payload), out.flags) for out in chunks],
                         [(512, 0), (0, 0), (0, FLAG_PI_APP), (512, 0), (0, FLAG_PI_REF), (512, FLAG_PDU_END)])
        self.assertEqual(chunks[2].info & 0xFFFFFFFFFFFF, self.base + 512)
        self.assertEqual(b"".join(out.payload for out in chunks), self.host)

        # each of them still has its packet: one beat, no byte kept, last
        for out in chunks[1:3]:
            descriptor, *beats = gen_cases.expect_lines([out])
            self.assertEqual((int(descriptor, 16) >> 20) & 0xFFF, 0)
            self.assertEqual([int(beat, 16) for beat in beats], [(2 << 252) | (1 << 144)])

    def test_pdu_ending_inside_a_block(self):
        errors = {1: ["guard"]}
        wire = iscsi.protect(self.host, self.seed, self.app_tag, errors)
        outputs = self.send(wire, pdu_edges=(700, 1036))
        chunks = self.placed(outputs)
        self.assertEqual([(len(out.payload), out.flags) for out in chunks],
                         [(512, 0), (180, FLAG_PDU_END), (332, FLAG_PDU_END), (0, FLAG_PI_GUARD),
                          (512, FLAG_PDU_END)])
        self.assertEqual(b"".join(out.payload for out in chunks), self.host)

    def test_interleaved_tasks_keep_their_state(self):
        first = iscsi.protect(self.host, self.seed, self.app_tag, {1: ["ref"]})
        second = iscsi.protect(self.host[::-1], 0x9000, self.app_tag, {0: ["guard"]})
        other = iscsi.make_itt(18, 0x3C)
        stream = iscsi.Stream(5000, True, True)
        stream.add(iscsi.data_in(self.itt, 0, first[:700]))
        stream.add(iscsi.data_in(other, 0, second[:300]))
        stream.add(iscsi.data_in(self.itt, 700, first[700:]))
        stream.add(iscsi.data_in(other, 300, second[300:]))
        words = self.words() + [iscsi.task_write(6, 3, 18, True, 0x3C, 0x8000_0000, 0x10000),
                                iscsi.task_pi_write(7, 3, 18, 0x9000)]
        beats = config_beats(words)
        for seq, payload in stream.fixed():
            beats += segment_beats(3, seq, payload)
        chunks = self.placed(run(beats, pi=True))
        # a report belongs to the block that ends where its chunk ends in host memory
        reports = {((out.info >> 48) & 0x1FF, (out.info & 0xFFFFFFFFFFFF) + len(out.payload)): out.flags & 0xE0
                   for out in chunks if out.flags & 0xE0}
        self.assertEqual(reports, {(17, self.base + 1024): FLAG_PI_REF, (18, 0x8000_0000 + 512): FLAG_PI_GUARD})

    def test_task_read_shows_the_block_in_progress(self):
        wire = iscsi.protect(self.host, self.seed, self.app_tag, {0: [514]})
        outputs = self.send(wire[:515], after=[iscsi.task_pi_read(9, 3, 17)])
        read = [out for out in outputs if out.kind == KIND_COMPLETION and out.flags == 9]
        self.assertEqual(read[0].info, self.seed | 0 << 32 | 0x4 << 48)
        outputs = self.send(wire[:100], after=[iscsi.task_pi_read(9, 3, 17)])
        read = [out for out in outputs if out.kind == KIND_COMPLETION and out.flags == 9]
        self.assertEqual(read[0].info, self.seed | crc16.crc16(wire[:100]) << 32)

    def test_task_write_clears_the_seed(self):
        words = [iscsi.task_pi_write(1, 3, 17, 0xABCD), iscsi.task_write(2, 3, 17, True, 0xA5, 0, 0x100),
                 iscsi.task_pi_read(3, 3, 17)]
        outputs = run(config_beats(words), pi=True)
        self.assertEqual(outputs[-1].info, 0)

    def test_write_near_a_reported_error_is_fragile(self):
        wire = iscsi.protect(self.host, self.seed, self.app_tag, {2: ["ref"]})
        stream = iscsi.Stream(5000, True, True)
        stream.add(iscsi.data_in(self.itt, 0, wire))
        beats = config_beats(self.words())
        beats[-1].idle = 255
        beats += segment_beats(3, 5000, bytes(stream.data[:1460]), idle=200)
        beats += config_beats([iscsi.reg_write(6, iscsi.REG_PI_CONTROL, PI_ALL & ~PI_REF_CHECK)])
        beats += segment_beats(3, 6460, bytes(stream.data[1460:]))
        model = Model(gen_cases.THREADS, pi=True)
        model.run(beats)
        problems = model.fragile_decisions()
        self.assertEqual(len(problems), 1)
        self.assertIn("PI_CONTROL write", problems[0])


class RebindTest(unittest.TestCase):

    def rebind_then_segment(self, idle):
        beats = config_beats([iscsi.conn_init(1, 3, 5000, True, True)])
        beats += config_beats([iscsi.conn_rebind(2, 3, 5)], idle=300)
        beats += segment_beats(3, 5000, bytes(16), idle=idle)
        model = Model(gen_cases.THREADS)
        outputs = model.run(beats)
        status = [out.code for out in outputs if out.kind == KIND_COMPLETION and out.flags == 2]
        return model, status

    def test_segment_within_the_marker_latency_refuses(self):
        for idle in (0, 2):
            model, status = self.rebind_then_segment(idle)
            self.assertEqual(status, [2])
            self.assertEqual(model.thread_map[3], 3)
            self.assertEqual(model.fragile_decisions(), [])

    def test_segment_near_the_decision_is_fragile(self):
        model, status = self.rebind_then_segment(10)
        self.assertEqual(status, [0])
        self.assertEqual(len(model.fragile_decisions()), 1)

    def test_segment_long_after_the_decision_switches(self):
        model, status = self.rebind_then_segment(200)
        self.assertEqual(status, [0])
        self.assertEqual(model.thread_map[3], 5)
        self.assertEqual(model.fragile_decisions(), [])


class RaceTest(unittest.TestCase):

    def test_each_thread_can_decide_last(self):
        case = gen_cases.Case("race", 1, allow_raw=True)
        pieces = {}
        words = []
        for conn in (1, 2, 3, 4, 5):
            _, pieces[conn], more = gen_cases.aligned_flow(case, conn, 1000 * conn, 2)
            words += more
        case.config(*words)
        case.settle()
        for conn in pieces:
            case.segment(conn, *pieces[conn][1])
        case.race([(conn, pieces[conn][1][0]) for conn in pieces])
        case.settle()
        for conn in pieces:
            case.segment(conn, *pieces[conn][0])
        case.config(*[iscsi.conn_init(case.tag(), conn, pieces[conn][1][0] + 1460, True, True) for conn in pieces])
        model, outputs, problems = gen_cases.build(case)
        self.assertEqual(problems, [])
        masks = {}
        for out in outputs:
            if out.outcomes and out.kind == KIND_RAW:
                masks.setdefault(out.conn, set()).add(out.outcomes)
        self.assertEqual(sorted(masks), [1, 2, 3, 4, 5])
        self.assertTrue(all(len(found) == 1 and bin(next(iter(found))).count("1") == 1 for found in masks.values()))

    def read_after_overlong(self, barrier):
        beats = config_beats([iscsi.conn_init(1, 3, 5000, True, True)])
        beats += segment_beats(3, 5000, bytes(1461))
        read = config_beats([iscsi.reg_read(2, iscsi.REG_UNFRAMED_COUNT)])
        if barrier:
            read[0].control = gen_cases.CONTROL_BARRIER
        model = Model(gen_cases.THREADS)
        outputs = model.run(beats + read)
        counts = [out.info for out in outputs if out.kind == KIND_COMPLETION and out.flags == 2]
        return model, counts

    def test_counter_read_near_an_unframing_is_fragile(self):
        model, _ = self.read_after_overlong(False)
        self.assertEqual(len(model.fragile_decisions()), 1)

    def test_barrier_orders_the_counter_read(self):
        model, counts = self.read_after_overlong(True)
        self.assertEqual(counts, [1])
        self.assertEqual(model.fragile_decisions(), [])


class CaseFileTest(unittest.TestCase):

    def test_files_replay(self):
        case = gen_cases.CASES["errors"]()
        model, outputs, problems = gen_cases.build(case)
        self.assertEqual(problems, [])
        with tempfile.TemporaryDirectory() as folder:
            ingress = Path(folder) / "ingress.memh"
            expect = Path(folder) / "expect.memh"
            gen_cases.write_memh(ingress, [gen_cases.ingress_line(beat) for beat in case.beats])
            gen_cases.write_memh(expect, gen_cases.expect_lines(outputs))
            beats = []
            for value in read_memh(ingress, 50):
                beats.append(Beat(
                    data=value & ((1 << 128) - 1),
                    keep=(value >> 128) & 0xFFFF,
                    user=(value >> 144) & ((1 << 42) - 1),
                    last=bool((value >> 186) & 1),
                    idle=(value >> 192) & 0xFF,
                    control=(value >> 187) & 0x1F))
            replay = gen_cases.expect_lines(Model(gen_cases.THREADS).run(beats))
            self.assertEqual([int(line, 16) for line in replay], read_memh(expect, 64))

    def test_pi_cases_build(self):
        for name, make in pi_cases.CASES.items():
            with self.subTest(case=name):
                self.assertEqual(gen_cases.build(make(), pi=True)[2], [])

    def test_final_revision_answers_base_cases_as_the_base(self):
        # only the config run touches the protection registers and opcodes
        for name in ("errors", "split", "reset"):
            with self.subTest(case=name):
                case = gen_cases.CASES[name]()
                base = gen_cases.expect_lines(gen_cases.build(case)[1])
                final = gen_cases.expect_lines(gen_cases.build(gen_cases.CASES[name](), pi=True)[1])
                self.assertEqual(base, final)

    def test_generation_is_repeatable(self):
        first = gen_cases.expect_lines(gen_cases.build(gen_cases.CASES["split"]())[1])
        second = gen_cases.expect_lines(gen_cases.build(gen_cases.CASES["split"]())[1])
        self.assertEqual(first, second)


if __name__ == "__main__":
    unittest.main()
