"""Reference model of the Totana-PSX lane format, header code and status records."""

START = 0x5CB5E1
TRAIN = 0x5C7A2D
FEEDBACK = 0x5CFB33
ALIGN = 0x5CA1C6
MARKER_CODES = (START, TRAIN, FEEDBACK, ALIGN)

FILLER = 0x0F0F0F0F
LANES = 4
MASK31 = (1 << 31) - 1

# Header bit positions of the extended Hamming code
DATA_POSITIONS = [p for p in range(3, 30) if p & (p - 1)]
assert len(DATA_POSITIONS) == 24


# CRC-16, CCITT-FALSE form

def crc16(data, crc=0xFFFF):
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else (crc << 1)
            crc &= 0xFFFF
    return crc


# Header ECC

def check_bits(header):
    bits = 0
    for i in range(5):
        parity = 0
        for j, position in enumerate(DATA_POSITIONS):
            if position >> i & 1:
                parity ^= header >> j & 1
        bits |= parity << i
    return bits


def parity(value):
    return bin(value).count("1") & 1


def ecc_encode(header):
    """Return the 32-bit header word {2'b00, c5, c4..c0, header}."""
    header &= 0xFFFFFF
    low = check_bits(header)
    c5 = parity(header) ^ parity(low)
    return (c5 << 29) | (low << 24) | header


GOOD, CORRECTED, UNCORRECTABLE = 0, 1, 2


def ecc_decode(word):
    """Return (status, header) for a received header word."""
    header = word & 0xFFFFFF
    received = word >> 24 & 0x1F
    syndrome = received ^ check_bits(header)
    p = parity(word & 0x3FFFFFFF)
    if p == 0 and syndrome == 0:
        return GOOD, header
    if p == 1 and (syndrome == 0 or syndrome & (syndrome - 1) == 0):
        return CORRECTED, header
    if p == 1 and 3 <= syndrome <= 29:
        return CORRECTED, header ^ (1 << DATA_POSITIONS.index(syndrome))
    return UNCORRECTABLE, header


def make_header(kind, tag, number, bytes_m1):
    return (kind & 7) << 21 | (tag & 0x3F) << 15 | (number & 0x1F) << 10 | (bytes_m1 & 0x3FF)


def split_header(header):
    return {"kind": header >> 21 & 7, "tag": header >> 15 & 0x3F,
            "number": header >> 10 & 0x1F, "bytes_m1": header & 0x3FF}


# Lane scrambler

def lane_seed(lane):
    return ((lane + 1) << 27) | 0x5A5A5A5


class Scrambler:
    def __init__(self, lane):
        self.lane = lane
        self.state = lane_seed(lane)

    def reseed(self):
        self.state = lane_seed(self.lane)

    def next_word(self):
        word = 0
        s = self.state
        for i in range(32):
            b = (s >> 30 ^ s >> 27) & 1
            s = ((s << 1) | b) & MASK31
            word |= b << i
        self.state = s
        return word


def keystream(lane, count):
    scrambler = Scrambler(lane)
    return [scrambler.next_word() for _ in range(count)]


# Markers

def marker(code, number):
    return (code << 8) | (number & 0x1F)


def marker_code(word):
    """Return the code of a marker word, or None."""
    for code in MARKER_CODES:
        if word >> 5 == code << 3:
            return code
    return None


def idle_stream(lane, count):
    """Transmitted idle words from the seed, ALIGN in place of marker patterns."""
    scrambler = Scrambler(lane)
    words = []
    for _ in range(count):
        word = scrambler.next_word()
        if marker_code(word) is not None:
            word = marker(ALIGN, 0)
            scrambler.reseed()
        words.append(word)
    return words


# Templates and packets

class Template:
    def __init__(self, payload, tag, kind):
        assert 1 <= len(payload) <= 1024
        self.payload = bytes(payload)
        self.tag = tag & 0x3F
        self.kind = kind & 7

    @property
    def bytes_m1(self):
        return len(self.payload) - 1

    @property
    def body_beats(self):
        return (len(self.payload) + 15) // 16

    def body(self):
        """Body beats as 128-bit integers, byte k at bits 8k+7:8k."""
        padded = self.payload + bytes(16 * self.body_beats - len(self.payload))
        return [int.from_bytes(padded[16 * b:16 * b + 16], "little") for b in range(self.body_beats)]

    def last_keep(self):
        keep_bits = len(self.payload) - 16 * (self.body_beats - 1)
        return (1 << keep_bits) - 1

    def command(self, repeat=0):
        return (0x01 << 120) | (repeat & 0xFF) << 24 | self.kind << 16 | self.tag << 10 | self.bytes_m1

    def crc(self):
        return crc16(self.payload)

    def header(self, number):
        return make_header(self.kind, self.tag, number, self.bytes_m1)


def lane_word(beat, lane):
    return beat >> (32 * lane) & 0xFFFFFFFF


def packet_plain(template, number):
    """Unscrambled beats after the marker: header, payload, CRC."""
    header = ecc_encode(template.header(number))
    beats = [[header] * LANES]
    for body_beat in template.body():
        beats.append([lane_word(body_beat, lane) for lane in range(LANES)])
    beats.append([template.crc(), 0, 0, 0])
    return beats


def packet_words(template, number):
    """Transmitted beats of a packet: marker, then the scrambled rest."""
    plain = packet_plain(template, number)
    keys = [keystream(lane, len(plain)) for lane in range(LANES)]
    beats = [[marker(START, number)] * LANES]
    for index, words in enumerate(plain):
        beats.append([words[lane] ^ keys[lane][index] for lane in range(LANES)])
    return beats


# Receive check

def decode_headers(lanes):
    """Decode the header of each lane; lanes[N] holds the words after the marker.

    Returns None where the frames of the lanes would not end in the same beat,
    which gives a lane event instead of a report."""
    decoded = []
    corrected = 0
    uncorrectable = 0
    lengths = set()
    for lane, words in enumerate(lanes):
        key = Scrambler(lane)
        header_word = words[0] ^ key.next_word()
        status, header = ecc_decode(header_word)
        if status == CORRECTED:
            corrected |= 1 << lane
        elif status == UNCORRECTABLE:
            uncorrectable |= 1 << lane
        decoded.append(header)
        lengths.add((header & 0x3FF) // 16 + 1)
    if len(lengths) != 1:
        return None
    return decoded, corrected, uncorrectable


def check_frame(number, lanes):
    """Full receive check of a frame; lanes[N] = words after the marker (scrambled)."""
    result = decode_headers(lanes)
    if result is None:
        return None
    decoded, corrected, uncorrectable = result
    lane0 = split_header(decoded[0])
    beats = lane0["bytes_m1"] // 16 + 1
    plain = []
    for lane in range(LANES):
        key = Scrambler(lane)
        plain.append([word ^ key.next_word() for word in lanes[lane][:beats + 2]])
    payload = bytearray()
    for beat in range(beats):
        for lane in range(LANES):
            payload += plain[lane][1 + beat].to_bytes(4, "little")
    payload = bytes(payload[:lane0["bytes_m1"] + 1])
    crc_good = crc16(payload) == plain[0][beats + 1] & 0xFFFF
    headers_good = (uncorrectable == 0 and len(set(decoded)) == 1
                    and lane0["number"] == number)
    return report_record(number, lane0["kind"], lane0["tag"], lane0["bytes_m1"],
                         crc_good, headers_good, corrected, uncorrectable)


# Status records

def ack_record(tag, register, write, timeout, value):
    return (1 << 60 | (tag & 0xFF) << 52 | (register & 0xF) << 48 | int(write) << 47
            | int(timeout) << 46 | (value & 0xFFFFFFFF))


def report_record(number, kind, tag, bytes_m1, crc_good, headers_good, corrected,
                  uncorrectable, dropped=0):
    return (2 << 60 | (number & 0x1F) << 55 | (kind & 7) << 52 | (tag & 0x3F) << 46
            | (bytes_m1 & 0x3FF) << 36 | int(crc_good) << 35 | int(headers_good) << 34
            | (corrected & 0xF) << 30 | (uncorrectable & 0xF) << 26 | (dropped & 0xFFFF))


def lane_event_record(cause, lanes, overflow, dropped=0):
    return 3 << 60 | (cause & 0xF) << 56 | (lanes & 0xF) << 52 | (overflow & 0xF) << 48 | (dropped & 0xFFFF)


def training_record(event, timeouts, eq_settings):
    return 4 << 60 | (event & 0xF) << 56 | (timeouts & 0xF) << 48 | (eq_settings & 0xFFFFFFFF)


def host_error_record(cause, type_byte, dropped=0):
    return 5 << 60 | (cause & 0xF) << 56 | (type_byte & 0xFF) << 48 | (dropped & 0xFFFF)


# Training frames

def training_word(eq, pattern, lane):
    return (eq & 0xFF) << 24 | (pattern >> (32 * lane) & 0xFFFFFF)


def feedback_word(eq_seen, request):
    return 0xFB << 24 | (eq_seen & 0xFF) << 8 | (request & 3)


def adapt(eq, request, eq_max):
    """A step held between 0 and EQ_MAX; a decrease from above EQ_MAX gives EQ_MAX."""
    if request == 1:
        return min(eq + 1, eq_max)
    if request == 2:
        return eq_max if eq > eq_max else max(eq - 1, 0)
    return eq


# Trainer commands

IDLE, PLAYING, DONE, FAILED = range(4)
EVENT_STARTED, EVENT_STOPPED = 1, 5


def train_command(state, value, train_mode=True):
    """State and event after a TRAIN_CMD write of value; the event is None where there is none.

    STOP goes before START, so both bits set only stop, and STOP while not playing does nothing.
    START while playing starts again: the settings return to EQ_INIT and the counts are cleared."""
    start, stop = bool(value & 1), bool(value & 2)
    if stop:
        return (IDLE, EVENT_STOPPED) if state == PLAYING else (state, None)
    if start and train_mode:
        return PLAYING, EVENT_STARTED
    return state, None


def frame_addresses(base, length_m1):
    """Pattern memory addresses of the words of one training frame."""
    return [(base + k) % 256 for k in range(length_m1 + 1)]


# Host pattern packets

def pattern_writes(address, beats, last_at_end=True):
    """Addresses that a pattern packet of the given number of pattern beats writes, in order.

    Up to 256 beats ending with tlast are written. A 256th beat without tlast makes the packet
    malformed: that beat and the ones after it are not written, the 255 before it stay written."""
    if beats == 0:
        return []
    if beats <= 256 and last_at_end:
        return [(address + b) % 256 for b in range(beats)]
    return [(address + b) % 256 for b in range(min(beats, 255))]
