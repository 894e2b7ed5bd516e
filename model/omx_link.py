SYNC_DATA = 0b10
SYNC_CONTROL = 0b01
BLOCKS_PER_MARKER = 1024
LANES = 4

MARKER_BYTES = {
    0: (0xC1, 0x68, 0x21),
    1: (0x9D, 0x71, 0x8E),
    2: (0x59, 0x4B, 0xE8),
    3: (0x4D, 0x95, 0x7B),
}

HISTORY_MASK = (1 << 58) - 1
PAYLOAD_MASK = (1 << 64) - 1


def payload_from_bytes(data):
    return int.from_bytes(bytes(data), "little")


def payload_to_bytes(payload):
    return payload.to_bytes(8, "little")


def make_block(header, payload):
    return header | (payload << 2)


def block_header(block):
    return block & 0b11


def block_payload(block):
    return (block >> 2) & PAYLOAD_MASK


class Scrambler:
    """Self-synchronizing x^58 + x^39 + 1, one payload bit at a time.
    Bit k of the history is the scrambled bit sent k + 1 bits ago."""

    def __init__(self, history=HISTORY_MASK):
        self.history = history & HISTORY_MASK

    def scramble(self, payload):
        out = 0
        history = self.history
        for i in range(64):
            bit = ((payload >> i) ^ (history >> 38) ^ (history >> 57)) & 1
            out |= bit << i
            history = ((history << 1) | bit) & HISTORY_MASK
        self.history = history
        return out


class Descrambler:
    def __init__(self, history=0):
        self.history = history & HISTORY_MASK

    def descramble(self, payload):
        out = 0
        history = self.history
        for i in range(64):
            bit = (payload >> i) & 1
            out |= ((bit ^ (history >> 38) ^ (history >> 57)) & 1) << i
            history = ((history << 1) | bit) & HISTORY_MASK
        self.history = history
        return out


def bip_fold(block):
    """XOR of the 66 block bits into 8 columns, bit j into column j mod 8."""
    value = 0
    for shift in range(0, 66, 8):
        value ^= (block >> shift) & 0xFF
    return value


def marker_block(lane_id, bip):
    m0, m1, m2 = MARKER_BYTES[lane_id]
    data = (m0, m1, m2, bip, m0 ^ 0xFF, m1 ^ 0xFF, m2 ^ 0xFF, bip ^ 0xFF)
    return make_block(SYNC_CONTROL, payload_from_bytes(data))


def marker_lane_id(block):
    """Lane ID of a marker, or None. Bytes 3 and 7 are not looked at."""
    if block_header(block) != SYNC_CONTROL:
        return None
    data = payload_to_bytes(block_payload(block))
    for lane_id, (m0, m1, m2) in MARKER_BYTES.items():
        if data[0:3] == bytes((m0, m1, m2)) and data[4:7] == bytes((m0 ^ 0xFF, m1 ^ 0xFF, m2 ^ 0xFF)):
            return lane_id
    return None


def marker_bip(block):
    return payload_to_bytes(block_payload(block))[3]


class LaneTransmitter:
    """One logical lane. Markers sit at lane block positions equal to
    first_marker modulo 1024. Data blocks are scrambled, markers are not."""

    def __init__(self, lane_id, first_marker=0, history=HISTORY_MASK):
        self.lane_id = lane_id
        self.first_marker = first_marker % BLOCKS_PER_MARKER
        self.scrambler = Scrambler(history)
        self.position = 0
        self.bip = 0

    def next_is_marker(self):
        return (self.position - self.first_marker) % BLOCKS_PER_MARKER == 0

    def send(self, payload=None):
        """Send the next block. At a marker position the payload is not
        used and the marker carries the BIP-8 of the blocks since the last
        marker, that marker included."""
        if self.next_is_marker():
            block = marker_block(self.lane_id, self.bip)
            self.bip = bip_fold(block)
        else:
            block = make_block(SYNC_DATA, self.scrambler.scramble(payload))
            self.bip ^= bip_fold(block)
        self.position += 1
        return block


def stripe(stream_blocks):
    """Stream block 4n + j goes to logical lane j."""
    return [stream_blocks[lane::LANES] for lane in range(LANES)]


def stream_to_blocks(data):
    if len(data) % 8:
        raise ValueError("stream length must be a multiple of 8 bytes")
    return [payload_from_bytes(data[i:i + 8]) for i in range(0, len(data), 8)]


def blocks_to_bits(blocks, prefix_bits=0, prefix_value=0):
    """Serialize 66-bit blocks to one integer, bit 0 first on the wire."""
    value = prefix_value & ((1 << prefix_bits) - 1)
    length = prefix_bits
    for block in blocks:
        value |= block << length
        length += 66
    return value, length


class LinkTransmitter:
    """Four logical lanes placed on physical lanes. lane_map[p] is the
    logical lane carried by physical lane p. skew_bits[p] extra bits are sent
    ahead of the first block of physical lane p."""

    def __init__(self, lane_map=(0, 1, 2, 3), first_marker=300, skew_bits=(0, 0, 0, 0), seeds=None):
        self.lane_map = tuple(lane_map)
        self.skew_bits = tuple(skew_bits)
        seeds = seeds or [0x3FFFFFFFFFFFFFF ^ (0x1234567 * (lane + 1)) for lane in range(LANES)]
        self.lanes = [LaneTransmitter(lane, first_marker, seeds[lane]) for lane in range(LANES)]

    def encode(self, data, rx_cycles):
        """Encode the byte stream and return rx_cycles words for each
        physical lane. The stream is cut where the lanes run out of cycles
        and must be long enough to fill them."""
        per_lane_payloads = stripe(stream_to_blocks(data))
        blocks_needed = (rx_cycles * 32 + 65) // 66 + 1
        lane_blocks = []
        for logical in range(LANES):
            transmitter = self.lanes[logical]
            payloads = iter(per_lane_payloads[logical])
            blocks = []
            while len(blocks) < blocks_needed:
                if transmitter.next_is_marker():
                    blocks.append(transmitter.send())
                    continue
                try:
                    payload = next(payloads)
                except StopIteration:
                    raise ValueError("stream too short for the requested cycles")
                blocks.append(transmitter.send(payload))
            lane_blocks.append(blocks)

        words = []
        for physical in range(LANES):
            logical = self.lane_map[physical]
            skew = self.skew_bits[physical]
            bits, length = blocks_to_bits(lane_blocks[logical], skew, 0x5A5A5A5A5A5A5A5A5A)
            lane_words = [(bits >> (32 * cycle)) & 0xFFFFFFFF for cycle in range(rx_cycles)]
            words.append(lane_words)
        return words


def write_lanes_hex(path, words, header):
    """One line per rx cycle: {lane3, lane2, lane1, lane0}, 32 bits each."""
    with open(path, "w") as handle:
        handle.write(header + "\n")
        for cycle in range(len(words[0])):
            handle.write("".join("%08x" % words[lane][cycle] for lane in reversed(range(LANES))) + "\n")


class LaneReceiver:
    """Gearbox with block lock, marker lock, descrambler and BIP-8 check for
    one physical lane. Blocks leave only in marker lock."""

    def __init__(self):
        self.bits = 0
        self.length = 0
        self.offset = 0
        self.block_lock = False
        self.valid_run = 0
        self.window = []
        self.marker_lock = False
        self.lane_id = None
        self.search_id = None
        self.search_count = 0
        self.since_marker = 0
        self.misses = 0
        self.bip = 0
        self.bip_errors = 0
        self.descrambler = Descrambler()

    def push_word(self, word):
        self.bits |= (word & 0xFFFFFFFF) << self.length
        self.length += 32
        out = []
        while self.length - self.offset >= 66:
            block = (self.bits >> self.offset) & ((1 << 66) - 1)
            self.bits >>= self.offset + 66
            self.length -= self.offset + 66
            self.offset = 0
            out.extend(self._block(block))
        return out

    def _block(self, block):
        header = block_header(block)
        valid = header in (SYNC_DATA, SYNC_CONTROL)

        # block lock
        if not self.block_lock:
            if not valid:
                self.valid_run = 0
                self.offset = 1
                return []
            self.valid_run += 1
            if self.valid_run >= 64:
                self.block_lock = True
                self.window = []
            return []
        self.window.append(not valid)
        if len(self.window) > 64:
            self.window.pop(0)
        if sum(self.window) >= 16:
            self.block_lock = False
            self.valid_run = 0
            self._drop_marker_lock()
            return []

        # marker lock on the raw block
        lane_id = marker_lane_id(block)
        at_position = False
        if self.marker_lock:
            self.since_marker += 1
            if self.since_marker == BLOCKS_PER_MARKER:
                self.since_marker = 0
                at_position = True
                if lane_id == self.lane_id:
                    self.misses = 0
                    if marker_bip(block) != self.bip:
                        self.bip_errors += 1
                else:
                    self.misses += 1
                    if self.misses >= 4:
                        self._drop_marker_lock()
                        return []
        elif self.search_id is not None:
            self.search_count += 1
            if self.search_count == BLOCKS_PER_MARKER:
                at_position = True
                if lane_id == self.search_id:
                    self.marker_lock = True
                    self.lane_id = lane_id
                    self.since_marker = 0
                    self.misses = 0
                    if marker_bip(block) != self.bip:
                        self.bip_errors += 1
                else:
                    self.search_id = lane_id
                    self.search_count = 0
        elif lane_id is not None:
            self.search_id = lane_id
            self.search_count = 0
            at_position = True

        # bip-8 over the raw blocks, restarted at each marker
        is_marker = at_position and lane_id is not None
        if is_marker:
            self.bip = bip_fold(block)
        else:
            self.bip ^= bip_fold(block)

        # the descrambler holds its history across a marker
        if is_marker:
            data = block
        else:
            data = make_block(header, self.descrambler.descramble(block_payload(block)))
        if self.marker_lock:
            return [(data, is_marker, self.lane_id)]
        return []

    def _drop_marker_lock(self):
        self.marker_lock = False
        self.search_id = None
        self.search_count = 0
        self.lane_id = None


class Deskew:
    """Waits until every lane's head is a marker, then releases the lanes
    together, ordered by lane ID. Returns stream payloads in order."""

    def __init__(self):
        self.queues = [[] for _ in range(LANES)]
        self.aligned = False
        self.errors = 0

    def push(self, physical, entries):
        self.queues[physical].extend(entries)

    def release(self):
        out = []
        while True:
            if not self.aligned:
                for queue in self.queues:
                    while queue and not queue[0][1]:
                        queue.pop(0)
                if not all(self.queues):
                    return out
                for queue in self.queues:
                    queue.pop(0)
                self.aligned = True
                continue
            if not all(self.queues):
                return out
            heads = [queue[0] for queue in self.queues]
            markers = sum(1 for head in heads if head[1])
            if markers == LANES:
                for queue in self.queues:
                    queue.pop(0)
                continue
            if markers:
                self.errors += 1
                self.aligned = False
                self.queues = [[] for _ in range(LANES)]
                return out
            ordered = sorted(heads, key=lambda head: head[2])
            for queue in self.queues:
                queue.pop(0)
            out.extend(block_payload(head[0]) for head in ordered)


def receive(words):
    """Decode per-lane rx words into the merged byte stream that leaves the
    deskew control, starting at the first released block."""
    receivers = [LaneReceiver() for _ in range(LANES)]
    deskew = Deskew()
    payloads = []
    for cycle in range(len(words[0])):
        for physical in range(LANES):
            deskew.push(physical, receivers[physical].push_word(words[physical][cycle]))
        payloads.extend(deskew.release())
    data = b"".join(payload_to_bytes(payload) for payload in payloads)
    return data, receivers, deskew
