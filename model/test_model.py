import sys
import tempfile
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import crc32c
import gen_cases
import iscsi
from pta_model import (CONTROL_RESET, FLAG_FINAL, FLAG_PDU_END, FLAG_TASK_ERROR, KIND_COMPLETION, KIND_DATA,
                       KIND_DATAIN, KIND_ERROR, KIND_HEADER, KIND_PLACED, KIND_RAW, KIND_RESTART, Beat, Model,
                       config_beats, segment_beats)

# CRC32C residue of any message followed by its own digest, least significant byte first
DIGEST_RESIDUE = 0x48674BC7


def run(beats):
    return Model(gen_cases.THREADS).run(beats)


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

    def test_generation_is_repeatable(self):
        first = gen_cases.expect_lines(gen_cases.build(gen_cases.CASES["split"]())[1])
        second = gen_cases.expect_lines(gen_cases.build(gen_cases.CASES["split"]())[1])
        self.assertEqual(first, second)


if __name__ == "__main__":
    unittest.main()
