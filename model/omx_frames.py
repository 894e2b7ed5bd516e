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

HEADER_COSET = 0x5555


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


def header_crc(first, second):
    return crc16((first, second)) ^ HEADER_COSET


def header_bytes(first, second):
    crc = header_crc(first, second)
    return bytes((first, second, crc >> 8, crc & 0xFF))


def header_good(frame):
    return header_crc(frame[0], frame[1]) == (frame[2] << 8 | frame[3])


def block_header(tributary, justify):
    """Output block header, whose CRC carries no coset."""
    crc = crc16((tributary, justify))
    return bytes((tributary, justify, crc >> 8, crc & 0xFF))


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
    return block_header(tributary, justify) + bytes(body)


def client_block(frame, justify):
    return payload_block(frame[0] & 0x7F, justify, frame[4:])


def idle_block():
    return payload_block(TRIBUTARY_IDLE, 0, bytes(FRAME_BYTES - 4))


def response_block(command_bytes, read_data, status):
    """command_bytes are bytes 4 to 11 of the configuration frame."""
    body = bytes(command_bytes[0:4]) + (read_data & 0xFFFFFFFF).to_bytes(4, "little") + bytes((status,))
    return payload_block(TRIBUTARY_RESPONSE, 0, body + bytes(FRAME_BYTES - 4 - len(body)))


PAYLOAD_BITS = (FRAME_BYTES - 4) * 8
SCRAMBLE_DELAY = 43
SCRAMBLE_MASK = (1 << SCRAMBLE_DELAY) - 1
PAYLOAD_MASK = (1 << PAYLOAD_BITS) - 1


class PayloadScrambler:
    """Self-synchronizing x^43 + 1 over bytes 4 to 191 of each frame, bit 0
    of byte 4 first. Bit 0 of the history is the oldest of the last 43
    scrambled payload bits."""

    def __init__(self, history=0):
        self.history = history & SCRAMBLE_MASK

    def scramble(self, frame):
        payload = int.from_bytes(frame[4:FRAME_BYTES], "little")
        history = self.history
        out = 0
        for shift in range(0, PAYLOAD_BITS, SCRAMBLE_DELAY):
            width = min(SCRAMBLE_DELAY, PAYLOAD_BITS - shift)
            chunk = ((payload >> shift) ^ history) & ((1 << width) - 1)
            out |= chunk << shift
            history = (history >> width) | (chunk << (SCRAMBLE_DELAY - width))
        self.history = history
        return bytes(frame[0:4]) + out.to_bytes(FRAME_BYTES - 4, "little")


class PayloadDescrambler:
    def __init__(self, history=0):
        self.history = history & SCRAMBLE_MASK

    def descramble(self, frame):
        received = int.from_bytes(frame[4:FRAME_BYTES], "little")
        key = (self.history | received << SCRAMBLE_DELAY) & PAYLOAD_MASK
        self.history = received >> (PAYLOAD_BITS - SCRAMBLE_DELAY)
        return bytes(frame[0:4]) + (received ^ key).to_bytes(FRAME_BYTES - 4, "little")


def payload_history(preceding):
    """The last 43 bits of the 6 bytes ahead of a frame header, which end the
    previous frame's payload."""
    return int.from_bytes(bytes(preceding[-6:]), "little") >> 5


def scramble_stream(data, history=0):
    """Scramble the payload of every frame in a stream of whole frames."""
    if len(data) % FRAME_BYTES:
        raise ValueError("stream must hold whole frames")
    scrambler = PayloadScrambler(history)
    return b"".join(scrambler.scramble(data[index:index + FRAME_BYTES])
                    for index in range(0, len(data), FRAME_BYTES))


def block_hex(block):
    """384 hex digits, byte 191 first, so that $readmemh puts byte 0 in bits 7:0."""
    return bytes(reversed(block)).hex()

