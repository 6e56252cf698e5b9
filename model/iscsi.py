from dataclasses import dataclass, field

from crc16 import guard
from crc32c import digest

BHS_BYTES = 48
DIGEST_BYTES = 4

OPCODE_NOP_IN = 0x20
OPCODE_SCSI_RESPONSE = 0x21
OPCODE_DATA_IN = 0x25

AHS_EXTENDED_CDB = 1

FLAG_FINAL = 0x80

UNUSED_TAG = 0xFFFFFFFF

SEQ_MASK = 0xFFFFFFFF

OP_REG_WRITE = 0x01
OP_REG_READ = 0x02
OP_CONN_INIT = 0x10
OP_CONN_READ = 0x11
OP_CONN_REBIND = 0x12
OP_TASK_WRITE = 0x20
OP_TASK_READ = 0x21
OP_TASK_PI_WRITE = 0x22
OP_TASK_PI_READ = 0x23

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
PI_ALL = PI_ENABLE | PI_GUARD_CHECK | PI_REF_CHECK | PI_APP_CHECK

BLOCK_DATA_BYTES = 512
BLOCK_BYTES = 520


def pad_length(length):
    return (-length) % 4


def make_itt(task, tag_check, high=0):
    return ((high & 0x7FFF) << 17) | ((tag_check & 0xFF) << 9) | (task & 0x1FF)


def bhs(opcode, flags=FLAG_FINAL, data_length=0, ahs_words=0, lun=0, itt=UNUSED_TAG, ttt=UNUSED_TAG,
        stat_sn=0, exp_cmd_sn=0, max_cmd_sn=0, data_sn=0, buffer_offset=0, residual=0, status=0):
    header = bytearray(BHS_BYTES)
    header[0] = opcode & 0x3F
    header[1] = flags
    header[3] = status
    header[4] = ahs_words
    header[5:8] = data_length.to_bytes(3, "big")
    header[8:16] = lun.to_bytes(8, "big")
    header[16:20] = itt.to_bytes(4, "big")
    header[20:24] = ttt.to_bytes(4, "big")
    header[24:28] = stat_sn.to_bytes(4, "big")
    header[28:32] = exp_cmd_sn.to_bytes(4, "big")
    header[32:36] = max_cmd_sn.to_bytes(4, "big")
    header[36:40] = data_sn.to_bytes(4, "big")
    header[40:44] = buffer_offset.to_bytes(4, "big")
    header[44:48] = residual.to_bytes(4, "big")
    return bytes(header)


def extended_cdb_ahs(cdb_bytes):
    # the AHS length field counts the reserved byte too, and the segment pads to whole words
    body = bytearray()
    body += (len(cdb_bytes) + 1).to_bytes(2, "big")
    body.append(AHS_EXTENDED_CDB)
    body.append(0)
    body += cdb_bytes
    body += bytes(pad_length(len(body)))
    return bytes(body)


def xor_word(digest_bytes, mask):
    return (int.from_bytes(digest_bytes, "little") ^ mask).to_bytes(DIGEST_BYTES, "little")


@dataclass
class Pdu:
    header: bytes
    data: bytes = b""
    pad_fill: int = 0
    corrupt_header_digest: bool = False
    corrupt_data_digest: bool = False
    header_digest_mask: int = 0
    data_digest_mask: int = 0
    note: str = ""
    layout: dict = field(default_factory=dict)

    def encode(self, header_digest, data_digest):
        out = bytearray(self.header)
        if header_digest:
            value = bytearray(digest(self.header))
            if self.corrupt_header_digest:
                value[0] ^= 0x01
            out += xor_word(value, self.header_digest_mask)
        self.layout = {"header": len(out), "data": len(self.data)}
        out += self.data
        padding = bytes([self.pad_fill]) * pad_length(len(self.data))
        out += padding
        trailer = len(padding)
        if data_digest and self.data:
            value = bytearray(digest(self.data + padding))
            if self.corrupt_data_digest:
                value[3] ^= 0x80
            out += xor_word(value, self.data_digest_mask)
            trailer += DIGEST_BYTES
        self.layout["trailer"] = trailer
        return bytes(out)


def data_in(itt, buffer_offset, data, final=True, data_sn=0, stat_sn=0, lun=0):
    flags = FLAG_FINAL if final else 0
    header = bhs(OPCODE_DATA_IN, flags=flags, data_length=len(data), lun=lun, itt=itt, data_sn=data_sn,
                 stat_sn=stat_sn, buffer_offset=buffer_offset)
    return Pdu(header, data)


def nop_in(itt=UNUSED_TAG, ttt=UNUSED_TAG, stat_sn=0, exp_cmd_sn=0, max_cmd_sn=0, data=b""):
    header = bhs(OPCODE_NOP_IN, data_length=len(data), itt=itt, ttt=ttt, stat_sn=stat_sn, exp_cmd_sn=exp_cmd_sn,
                 max_cmd_sn=max_cmd_sn)
    return Pdu(header, data)


def scsi_response(itt, status=0, sense=b"", stat_sn=0, ahs=b""):
    header = bhs(OPCODE_SCSI_RESPONSE, data_length=len(sense), ahs_words=len(ahs) // 4, itt=itt, ttt=0,
                 stat_sn=stat_sn, status=status)
    return Pdu(header + ahs, sense)


@dataclass
class Stream:
    start_seq: int
    header_digest: bool
    data_digest: bool
    data: bytearray = field(default_factory=bytearray)
    pdus: list = field(default_factory=list)

    def add(self, pdu):
        start = len(self.data)
        self.data += pdu.encode(self.header_digest, self.data_digest)
        edges = {
            "start": start,
            "data": start + pdu.layout["header"],
            "trailer": start + pdu.layout["header"] + pdu.layout["data"],
            "end": len(self.data),
        }
        self.pdus.append((pdu, edges))
        return edges

    def seq(self, offset):
        return (self.start_seq + offset) & SEQ_MASK

    def cut(self, points, maximum=1460):
        edges = sorted(set(p for p in points if 0 < p < len(self.data)))
        edges.append(len(self.data))
        pieces = []
        begin = 0
        for end in edges:
            while end - begin > maximum:
                pieces.append((self.seq(begin), bytes(self.data[begin:begin + maximum])))
                begin += maximum
            if end > begin:
                pieces.append((self.seq(begin), bytes(self.data[begin:end])))
                begin = end
        return pieces

    def fixed(self, size=1460):
        return self.cut([], maximum=size)


def command(opcode, tag, conn=0):
    return (opcode & 0xFF) | ((tag & 0xFF) << 8) | ((conn & 0xFF) << 16)


def reg_write(tag, register, value):
    return command(OP_REG_WRITE, tag) | (register << 24) | ((value & 0xFFFFFFFF) << 32)


def reg_read(tag, register):
    return command(OP_REG_READ, tag) | (register << 24)


def conn_init(tag, conn, next_seq, header_digest, data_digest):
    word = command(OP_CONN_INIT, tag, conn) | ((next_seq & SEQ_MASK) << 32)
    word |= int(header_digest) << 64
    word |= int(data_digest) << 65
    return word


def conn_read(tag, conn):
    return command(OP_CONN_READ, tag, conn)


def conn_rebind(tag, conn, thread):
    return command(OP_CONN_REBIND, tag, conn) | ((thread & 0xF) << 24)


def task_write(tag, conn, task, valid, tag_check, base, length):
    word = command(OP_TASK_WRITE, tag, conn) | ((task & 0x1FF) << 24)
    word |= int(valid) << 33
    word |= (tag_check & 0xFF) << 40
    word |= (base & 0xFFFFFFFFFFFF) << 48
    word |= (length & 0xFFFFF) << 96
    return word


def task_read(tag, conn, task):
    return command(OP_TASK_READ, tag, conn) | ((task & 0x1FF) << 24)



def task_pi_write(tag, conn, task, seed):
    return command(OP_TASK_PI_WRITE, tag, conn) | ((task & 0x1FF) << 24) | ((seed & 0xFFFFFFFF) << 64)


def task_pi_read(tag, conn, task):
    return command(OP_TASK_PI_READ, tag, conn) | ((task & 0x1FF) << 24)


def protect(data, first_ref, app_tag, errors=None):
    if len(data) % BLOCK_DATA_BYTES:
        raise ValueError("protected data must be whole 512-byte blocks")
    errors = errors or {}
    out = bytearray()
    for index in range(len(data) // BLOCK_DATA_BYTES):
        block = data[BLOCK_DATA_BYTES * index:BLOCK_DATA_BYTES * (index + 1)]
        field = bytearray(guard(block))
        field += (app_tag & 0xFFFF).to_bytes(2, "big")
        field += ((first_ref + index) & 0xFFFFFFFF).to_bytes(4, "big")
        whole = bytearray(block + field)

        # a name spoils its field, and a number flips bit 0 of that byte of the block
        for item in errors.get(index, ()):
            position = {"guard": 513, "app": 514, "ref": 519}.get(item, item)
            whole[position] ^= 0x01
        out += whole
    return bytes(out)
