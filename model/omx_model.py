from collections import deque

import omx_frames as frames

HUNT, PRESYNC, SYNC = 0, 1, 2

CLIENTS = 128
SLOTS = 128
CALENDAR = 256
RESPONSE_QUEUE = 4
CYCLES_PER_BLOCK = 12
SWEEP_CYCLES = 256

REG_SLOT_CAP = 0x0200
REG_CAL_LENGTH = 0x0201
REG_FRAMES_IN = 0x0210
REG_DROP_CRC = 0x0211
REG_DROP_FULL = 0x0212
REG_DROP_OFF = 0x0213
REG_DROP_CUT = 0x0214
REG_DESKEW_ERR = 0x0215
REG_CMD_ERR = 0x0216
REG_BIP_ERR = 0x0218
REG_LANE = 0x0220
REG_ALIGN = 0x0228

COUNTERS = {
    REG_FRAMES_IN: "frames_in",
    REG_DROP_CRC: "drop_crc",
    REG_DROP_FULL: "drop_full",
    REG_DROP_OFF: "drop_off",
    REG_DROP_CUT: "drop_cut",
    REG_DESKEW_ERR: "deskew_err",
    REG_CMD_ERR: "cmd_err",
}


class Delineator:
    """Finds 192-byte frames in the merged byte stream by their header CRC
    and descrambles the payload of each frame that it passes."""

    def __init__(self):
        self.data = bytearray()
        self.base = 0
        self.state = HUNT
        self.scan = 0
        self.position = 0
        self.good = 0
        self.bad = 0

    def reset(self):
        """Loss of deskew alignment: hunt again from the next byte."""
        self.scan = self.base + len(self.data)
        self.state = HUNT
        self.good = 0
        self.bad = 0

    def push(self, word_bytes):
        """Add one 16-byte word. Returns the frames passed on and the number
        of frames dropped for a bad header CRC in sync."""
        self.data.extend(word_bytes)
        passed = []
        crc_errors = 0
        while True:
            if self.state == HUNT:
                if not self._hunt():
                    break
                continue
            start = self.position - self.base
            if start + frames.FRAME_BYTES > len(self.data):
                break
            frame = bytes(self.data[start:start + frames.FRAME_BYTES])
            good = frames.header_good(frame)
            if self.state == PRESYNC:
                if not good:
                    self._to_hunt(self.position)
                    continue
                self.good += 1
                if self.good == 3:
                    self.state = SYNC
                    self.bad = 0
            elif good:
                self.bad = 0
            else:
                self.bad += 1
                crc_errors += 1
                if self.bad == 3:
                    self._to_hunt(self.position)
                    continue
            if self.state == SYNC and good and frame[1] in (frames.TYPE_CLIENT, frames.TYPE_CONFIG):
                history = frames.payload_history(self.data[start - 6:start])
                passed.append(frames.PayloadDescrambler(history).descramble(frame))
            self.position += frames.FRAME_BYTES
        self._trim()
        return passed, crc_errors

    def _hunt(self):
        for index in range(self.scan - self.base, len(self.data) - 3):
            if frames.header_good(self.data[index:index + 4]):
                self.state = PRESYNC
                self.position = self.base + index + frames.FRAME_BYTES
                self.good = 1
                return True
        self.scan = self.base + max(len(self.data) - 3, 0)
        return False

    def _to_hunt(self, position):
        self.state = HUNT
        self.scan = position + 1
        self.good = 0
        self.bad = 0

    def _trim(self):
        # keep the bytes ahead of the next header, which seed its descrambler
        oldest = self.scan if self.state == HUNT else self.position
        drop = oldest - self.base - 8
        if drop > 4096:
            del self.data[:drop]
            self.base += drop


class Registers:
    def __init__(self):
        self.weight = [1] * CLIENTS
        self.calendar = [1] * CALENDAR
        self.slot_cap = 32
        self.cal_length = 256
        self.counters = {name: 0 for name in COUNTERS.values()}
        self.bip_errors = [0] * 4
        self.lane_status = [0] * 4

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & 0xFFFFFFFF


class OmxModel:
    def __init__(self):
        self.registers = Registers()
        self.delineator = Delineator()
        self.aligned = True
        self.cycle = 0
        self.next_position_cycle = SWEEP_CYCLES
        self.pending = []
        self.free_slots = deque(range(SLOTS))
        self.queues = [deque() for _ in range(CLIENTS)]
        self.slot_frame = {}
        self.responses = deque()
        self.credit = list(self.registers.weight)
        self.last_rotating = CLIENTS - 1
        self.calendar_position = 0
        self.last_block_position = [0] * CLIENTS
        self.positions_sent = 0
        self.sending = []
        self.blocks = []

    # input side

    def push_word(self, word_bytes):
        """One merged 128-bit word from the deskew control, byte 0 first."""
        passed, crc_errors = self.delineator.push(word_bytes)
        self.registers.count("drop_crc", crc_errors)
        for frame in passed:
            self._frame_arrived(frame)
        self._tick()

    def push_stream(self, data):
        """Push a byte stream, padded with zeros to whole words, then let
        pending links and commands complete."""
        data = bytes(data) + bytes(-len(data) % frames.WORD_BYTES)
        for index in range(0, len(data), frames.WORD_BYTES):
            self.push_word(data[index:index + frames.WORD_BYTES])
        self.idle(8)

    def idle(self, cycles):
        for _ in range(cycles):
            self._tick()

    def _frame_arrived(self, frame):
        if frame[1] == frames.TYPE_CONFIG:
            self.pending.append((self.cycle + 4, "config", frame))
            return
        client = frame[0] & 0x7F
        if self.registers.weight[client] == 0:
            self.registers.count("drop_off")
            return
        if not self.free_slots:
            self.registers.count("drop_full")
            return
        slot = self.free_slots.popleft()
        self.pending.append((self.cycle + 2, "link", (slot, client, frame)))

    def _link(self, slot, client, frame):
        if len(self.queues[client]) >= self.registers.slot_cap:
            self.free_slots.append(slot)
            self.registers.count("drop_full")
            return
        self.slot_frame[slot] = frame
        self.queues[client].append(slot)
        self.registers.count("frames_in")

        # a frame whose first word came before its weight went to 0 is linked, then removed
        if self.registers.weight[client] == 0:
            self._purge(client)

    # configuration

    def _command(self, frame):
        command = frames.parse_command(frame)
        opcode = command["opcode"]
        if opcode == frames.OPCODE_WRITE:
            self.write_register(command["address"], command["data"])
        elif opcode == frames.OPCODE_READ:
            if len(self.responses) >= RESPONSE_QUEUE:
                self.registers.count("cmd_err")
                return
            known, value = self.read_register(command["address"])
            status = frames.STATUS_DONE if known else frames.STATUS_UNKNOWN_ADDRESS
            self.responses.append(frames.response_block(frame[4:12], value, status))
        else:
            self.registers.count("cmd_err")

    def write_register(self, address, data):
        registers = self.registers
        if address < CLIENTS:
            registers.weight[address] = data & 0xFF
            if registers.weight[address] == 0:
                self._purge(address)
        elif 0x0100 <= address < 0x0100 + CALENDAR:
            registers.calendar[address - 0x0100] = data & 0xFF01
        elif address == REG_SLOT_CAP:
            registers.slot_cap = min(max(data & 0xFF, 1), SLOTS)
        elif address == REG_CAL_LENGTH:
            registers.cal_length = min(max(data & 0x1FF, 1), CALENDAR)
            self.calendar_position %= registers.cal_length

    def read_register(self, address):
        registers = self.registers
        if address < CLIENTS:
            return True, registers.weight[address]
        if 0x0100 <= address < 0x0100 + CALENDAR:
            return True, registers.calendar[address - 0x0100]
        if address == REG_SLOT_CAP:
            return True, registers.slot_cap
        if address == REG_CAL_LENGTH:
            return True, registers.cal_length
        if address in COUNTERS:
            return True, registers.counters[COUNTERS[address]]
        if REG_BIP_ERR <= address < REG_BIP_ERR + 4:
            return True, registers.bip_errors[address - REG_BIP_ERR] & 0xFFFFFFFF
        if REG_LANE <= address < REG_LANE + 4:
            return True, registers.lane_status[address - REG_LANE] & 0x3FF
        if address == REG_ALIGN:
            return True, int(self.aligned) | self.delineator.state << 1
        return False, 0

    def _purge(self, client):
        while self.queues[client]:
            slot = self.queues[client].popleft()
            del self.slot_frame[slot]
            self.free_slots.append(slot)

    # output side

    def _eligible(self, client):
        return bool(self.queues[client]) and self.registers.weight[client] > 0 and self.credit[client] > 0

    def _choose(self):
        entry = self.registers.calendar[self.calendar_position]
        open_entry = entry & 0x1
        preferred_valid = entry >> 15 & 1
        preferred = entry >> 8 & 0x7F
        for attempt in range(2):
            if preferred_valid and self._eligible(preferred):
                return preferred
            if open_entry:
                for step in range(1, CLIENTS + 1):
                    client = (self.last_rotating + step) % CLIENTS
                    if self._eligible(client):
                        self.last_rotating = client
                        return client
                waiting = any(self.queues[c] and self.registers.weight[c] > 0 for c in range(CLIENTS))
                if attempt == 0 and waiting:
                    self.credit = list(self.registers.weight)
                    continue
            return None
        return None

    def _position(self):
        """One output block: a waiting response, a client block or idle."""
        if self.responses:
            self.blocks.append(self.responses.popleft())
            return
        client = self._choose()
        self.positions_sent += 1
        if client is None:
            self.blocks.append(frames.idle_block())
        else:
            self.credit[client] -= 1
            slot = self.queues[client].popleft()
            frame = self.slot_frame.pop(slot)
            justify = min(self.positions_sent - self.last_block_position[client], 255)
            self.last_block_position[client] = self.positions_sent
            self.blocks.append(frames.client_block(frame, justify))
            self.sending.append((self.cycle + CYCLES_PER_BLOCK, slot))
        self.calendar_position = (self.calendar_position + 1) % self.registers.cal_length

    def _tick(self):
        self.cycle += 1
        due = [item for item in self.pending if item[0] <= self.cycle]
        self.pending = [item for item in self.pending if item[0] > self.cycle]
        for _, kind, payload in due:
            if kind == "config":
                self._command(payload)
            else:
                self._link(*payload)
        while self.sending and self.sending[0][0] <= self.cycle:
            self.free_slots.append(self.sending.pop(0)[1])
        if self.cycle >= self.next_position_cycle:
            self._position()
            self.next_position_cycle += CYCLES_PER_BLOCK

    def drain(self, limit=100000):
        """Run until nothing is queued, pending or waiting."""
        for _ in range(limit):
            if not self.pending and not self.responses and not any(self.queues):
                break
            self._tick()
        self.idle(CYCLES_PER_BLOCK)

    def sent_blocks(self):
        """Blocks other than idle, in the order they left."""
        return [block for block in self.blocks if block[0] != frames.TRIBUTARY_IDLE]
