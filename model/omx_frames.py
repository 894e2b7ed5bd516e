FRAME_BYTES = 192
WORD_BYTES = 16

TYPE_CLIENT = 0x00
TYPE_CONFIG = 0x01
TYPE_IDLE = 0x02

OPCODE_WRITE = 0x01
OPCODE_READ = 0x02

TRIBUTARY_RESPONSE = 0xFE
TRIBUTARY_IDLE = 0xFF

STATUS_DONE = 0x00
STATUS_UNKNOWN_ADDRESS = 0x01


def crc16(data, crc=0xFFFF):
    """x^16 + x^12 + x^5 + 1, initial 0xFFFF, most significant bit first,
    no reflection and no final inversion."""
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            if crc & 0x8000:
                crc = ((crc << 1) ^ 0x1021) & 0xFFFF
            else:
                crc = (crc << 1) & 0xFFFF
    return crc


def header_bytes(first, second):
    crc = crc16((first, second))
    return bytes((first, second, crc >> 8, crc & 0xFF))


def header_good(frame):
    return crc16(frame[0:2]) == (frame[2] << 8 | frame[3])


def osu_frame(client, frame_type, payload=b""):
    """Header and up to 188 payload bytes, the rest zero."""
    if len(payload) > FRAME_BYTES - 4:
        raise ValueError("payload longer than 188 bytes")
    body = bytes(payload) + bytes(FRAME_BYTES - 4 - len(payload))
    return header_bytes(client & 0x7F, frame_type) + body


def idle_frame():
    return osu_frame(0, TYPE_IDLE)


def corrupt_header(frame):
    """Same frame with the low CRC byte inverted."""
    return frame[:3] + bytes((frame[3] ^ 0xFF,)) + frame[4:]


def client_payload(client, sequence):
    """Payload that names its client and sequence in every byte position."""
    return bytes(((client * 37 + sequence * 11 + index) & 0xFF) for index in range(FRAME_BYTES - 4))


def config_command(opcode, tag, address, data=0):
    return bytes((opcode, tag, address & 0xFF, address >> 8 & 0xFF)) + (data & 0xFFFFFFFF).to_bytes(4, "little")


def config_frame(opcode, tag, address, data=0, client=0):
    return osu_frame(client, TYPE_CONFIG, config_command(opcode, tag, address, data))


def parse_command(frame):
    return {
        "opcode": frame[4],
        "tag": frame[5],
        "address": frame[6] | frame[7] << 8,
        "data": int.from_bytes(frame[8:12], "little"),
    }


def payload_block(tributary, justify, body):
    """192-byte output block. body is bytes 4 to 191."""
    if len(body) != FRAME_BYTES - 4:
        raise ValueError("block body must be 188 bytes")
    return header_bytes(tributary, justify) + bytes(body)


def client_block(frame, justify):
    return payload_block(frame[0] & 0x7F, justify, frame[4:])


def idle_block():
    return payload_block(TRIBUTARY_IDLE, 0, bytes(FRAME_BYTES - 4))


def response_block(command_bytes, read_data, status):
    """command_bytes are bytes 4 to 11 of the configuration frame."""
    body = bytes(command_bytes[0:4]) + (read_data & 0xFFFFFFFF).to_bytes(4, "little") + bytes((status,))
    return payload_block(TRIBUTARY_RESPONSE, 0, body + bytes(FRAME_BYTES - 4 - len(body)))


def block_hex(block):
    """384 hex digits, byte 191 first, so that $readmemh puts byte 0 in bits 7:0."""
    return bytes(reversed(block)).hex()

