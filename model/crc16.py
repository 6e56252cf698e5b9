POLYNOMIAL = 0x8BB7
INITIAL = 0x0000


def _make_table():
    table = []
    for byte in range(256):
        value = byte << 8
        for _ in range(8):
            if value & 0x8000:
                value = ((value << 1) ^ POLYNOMIAL) & 0xFFFF
            else:
                value = (value << 1) & 0xFFFF
        table.append(value)
    return table


TABLE = _make_table()


def update(register, data):
    for byte in data:
        register = ((register << 8) & 0xFFFF) ^ TABLE[((register >> 8) ^ byte) & 0xFF]
    return register


def crc16(data):
    return update(INITIAL, data)


def guard(data):
    return crc16(data).to_bytes(2, "big")
