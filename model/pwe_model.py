# ============================================================================
# pwe_model.py: reference model of the payload window engine
# ============================================================================

MASK64 = (1 << 64) - 1
ADDR_MASK = (1 << 24) - 1

LOAD = 0
ADVANCE = 1
OPEN = 2
LENGTH = 3

WINDOW_BYTES = 4096
HALF_BYTES = 2048
BEAT_BYTES = 64
HALF_BEATS = 32
LENGTH_RESET = 65535

# ----------------------------------------------------------------------------
# Packet buffer contents
# ----------------------------------------------------------------------------

def beat_word(addr, word):
    """64-bit word `word` (0..7) of the beat at `addr`; the testbench uses the same mix."""
    x = ((addr & ADDR_MASK) << 3) | (word & 7)
    v = (x * 0x9E3779B97F4A7C15) & MASK64
    v ^= v >> 29
    v = (v * 0xBF58476D1CE4E5B9) & MASK64
    v ^= v >> 32
    return v


def beat_words(addr):
    return [beat_word(addr, w) for w in range(8)]


def words_to_bytes(words):
    out = []
    for w in words:
        out.extend((w >> (8 * i)) & 0xFF for i in range(8))
    return out

# ----------------------------------------------------------------------------
# (72,64) extended Hamming code
# ----------------------------------------------------------------------------

# data bit j has the (j+1)-th integer above zero that is not a power of two
COLUMNS = [c for c in range(1, 128) if c & (c - 1)][:64]

CHECK_MASKS = [sum(1 << j for j in range(64) if (COLUMNS[j] >> k) & 1) for k in range(7)]

WORD_CLEAN = 0
WORD_CORRECTED = 1
WORD_UNCORRECTABLE = 2


def parity(x):
    return bin(x).count("1") & 1


def ecc_low(data):
    return sum(parity(data & CHECK_MASKS[k]) << k for k in range(7))


def ecc_encode(data):
    low = ecc_low(data)
    return low | ((parity(data) ^ parity(low)) << 7)


def ecc_decode(data, check):
    """Returns (data out, class) for one received word."""
    syndrome = (check & 0x7F) ^ ecc_low(data)
    overall = parity(data) ^ parity(check & 0xFF)
    if overall == 0:
        if syndrome == 0:
            return data, WORD_CLEAN
        return data, WORD_UNCORRECTABLE
    if syndrome == 0 or (syndrome & (syndrome - 1)) == 0:
        return data, WORD_CORRECTED
    if syndrome in COLUMNS:
        return data ^ (1 << COLUMNS.index(syndrome)), WORD_CORRECTED
    return data, WORD_UNCORRECTABLE


def flip_word(data, check, mask72):
    """Applies a 72-bit flip mask: bits 0..63 data, 64..71 check p[0..7]."""
    return data ^ (mask72 & MASK64), check ^ ((mask72 >> 64) & 0xFF)


class PacketBuffer:
    """Beat contents as the engine receives them, with planned bit flips per beat address."""

    def __init__(self):
        self.flips = {}

    def add_flip(self, addr, word, mask72):
        self.flips.setdefault(addr & ADDR_MASK, {})[word] = mask72

    def received(self, addr):
        addr &= ADDR_MASK
        words = []
        checks = []
        for w, data in enumerate(beat_words(addr)):
            check = ecc_encode(data)
            mask = self.flips.get(addr, {}).get(w, 0)
            data, check = flip_word(data, check, mask)
            words.append(data)
            checks.append(check)
        return words, checks

    def word_classes(self, addr):
        words, checks = self.received(addr)
        return [ecc_decode(d, c)[1] for d, c in zip(words, checks)]

    def delivered(self, addr):
        """Beat bytes after correction and the poison bit."""
        words, checks = self.received(addr)
        out = []
        poison = False
        for d, c in zip(words, checks):
            fixed, cls = ecc_decode(d, c)
            out.append(fixed)
            poison |= cls == WORD_UNCORRECTABLE
        return words_to_bytes(out), poison

    def beat_class(self, addr):
        classes = self.word_classes(addr)
        if WORD_UNCORRECTABLE in classes:
            return WORD_UNCORRECTABLE
        if WORD_CORRECTED in classes:
            return WORD_CORRECTED
        return WORD_CLEAN

# ----------------------------------------------------------------------------
# Handler view of one core's window
# ----------------------------------------------------------------------------

def command_word(code, operand=0, ignored=0):
    return ((code & 3) << 30) | (operand & 0x3FFFFFFF) | (ignored & 0x3FFFFFFF)


class LoadResult:
    def __init__(self, data, mask, error, no_window):
        self.data = data
        self.mask = mask
        self.error = error
        self.no_window = no_window

    def data_int(self):
        return sum((self.data[i] & 0xFF) << (8 * i) for i in range(16))

    def mask_int(self):
        return sum(1 << i for i in range(16) if self.mask[i])


class Window:
    def __init__(self, packets):
        self.packets = packets
        self.reset()

    def reset(self):
        self.open = False
        self.epoch = 0
        self.half = 0
        self.beats = 0
        self.base = 0
        self.length = LENGTH_RESET

    def execute(self, word):
        """Runs one accepted command. Returns (load result or None, error event)."""
        code = (word >> 30) & 3
        if code == LENGTH:
            self.length = (word & 0xFFFF) or 1
            return None, False
        if code == OPEN:
            self.open = True
            self.epoch = (self.epoch + 1) & 3
            self.half = 0
            self.beats = (self.length + BEAT_BYTES - 1) // BEAT_BYTES
            self.base = word & ADDR_MASK
            return None, False
        if code == ADVANCE:
            if not self.open:
                return None, True
            if HALF_BEATS * (self.half + 1) >= self.beats:
                return None, True
            self.half += 1
            return None, False
        return self.load(word & 0xFFF)

    def load(self, offset):
        if not self.open:
            return LoadResult([0] * 16, [True] * 16, True, True), True
        data = []
        mask = []
        error = False
        seen = {}
        for i in range(16):
            x = (offset + i) % WINDOW_BYTES
            packet_byte = HALF_BYTES * self.half + x
            beat = packet_byte // BEAT_BYTES
            if beat >= self.beats:
                data.append(0)
                mask.append(False)
                continue
            addr = (self.base + beat) & ADDR_MASK
            if addr not in seen:
                seen[addr] = self.packets.delivered(addr)
            beat_bytes, poison = seen[addr]
            data.append(beat_bytes[packet_byte % BEAT_BYTES])
            mask.append(True)
            error |= poison
        # From release 1.2 every load that returns ld_error raises an event
        return LoadResult(data, mask, error, False), error or offset > WINDOW_BYTES - 16

    def fetched_range(self):
        return self.base, self.beats


class Engine:
    """Sixteen windows, their sticky error bits and the packet buffer they read."""

    CORES = 16

    def __init__(self, packets=None):
        self.packets = packets or PacketBuffer()
        self.windows = [Window(self.packets) for _ in range(self.CORES)]
        self.core_error = 0

    def reset(self):
        for w in self.windows:
            w.reset()
        self.core_error = 0

    def execute(self, core, word):
        result, event = self.windows[core].execute(word)
        if event:
            self.core_error |= 1 << core
        return result, event

# ----------------------------------------------------------------------------
# Configuration ring node and registers
# ----------------------------------------------------------------------------

REG_ID = 0
REG_CONTROL = 1
REG_LIMIT = 2
REG_SCRATCH = 3
REG_ECC_CORRECTED = 4
REG_ECC_UNCORRECTABLE = 5
REG_CORE_ERROR = 6
REG_CLEAR = 7

ID_VALUE = 0x50574531
FRAME_BYTES = 6


def frame_bytes(write, served, hop, address, data=0):
    header = 0x80 | (int(write) << 6) | (int(served) << 5) | (hop & 0x1F)
    return [header, address & 0xFF] + [(data >> (8 * i)) & 0xFF for i in range(4)]


class Registers:
    """Ring-domain register file. Status values are set by the caller."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.control = 1
        self.limit = 64
        self.scratch = 0
        self.ecc_corrected = 0
        self.ecc_uncorrectable = 0
        self.core_error = 0

    def read(self, address):
        return {
            REG_ID: ID_VALUE,
            REG_CONTROL: self.control,
            REG_LIMIT: self.limit,
            REG_SCRATCH: self.scratch,
            REG_ECC_CORRECTED: self.ecc_corrected,
            REG_ECC_UNCORRECTABLE: self.ecc_uncorrectable,
            REG_CORE_ERROR: self.core_error,
        }.get(address, 0)

    def write(self, address, value):
        if address == REG_CONTROL:
            self.control = value & 1
        elif address == REG_LIMIT:
            self.limit = value & 0x7F
        elif address == REG_SCRATCH:
            self.scratch = value & 0xFFFFFFFF
        elif address == REG_CORE_ERROR:
            self.core_error &= ~value & 0xFFFF
        elif address == REG_CLEAR and value & 1:
            self.ecc_corrected = 0
            self.ecc_uncorrectable = 0

    def limit_in_core(self):
        return min(max(self.limit, 1), 64)


class RingNode:
    """Byte-level view of the node: one output byte for every input byte, one cycle later."""

    def __init__(self, registers):
        self.registers = registers
        self.position = 0
        self.ours = False
        self.write = False
        self.address = 0
        self.data = 0
        self.read_value = 0

    def reset(self):
        self.position = 0

    def step(self, byte):
        """Returns the byte forwarded for `byte`."""
        if self.position == 0:
            if not byte & 0x80:
                return byte
            self.position = 1
            served = (byte >> 5) & 1
            hop = byte & 0x1F
            self.write = bool((byte >> 6) & 1)
            self.ours = not served and hop == 0
            self.data = 0
            if served:
                return byte
            if hop:
                return byte - 1
            return byte | 0x20
        index = self.position
        self.position = (self.position + 1) % FRAME_BYTES
        if index == 1:
            self.address = byte
            if self.ours and not self.write:
                self.read_value = self.registers.read(byte)
            return byte
        lane = index - 2
        self.data |= byte << (8 * lane)
        if self.ours and self.write and index == FRAME_BYTES - 1:
            self.registers.write(self.address, self.data)
        if self.ours and not self.write:
            return (self.read_value >> (8 * lane)) & 0xFF
        return byte
