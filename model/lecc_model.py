"""Reference model of the Alkanet-LECC channel data path, tracker, retry and registers."""
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def read_package(path):
    values = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", Path(path).read_text()):
        values[name] = eval(expression, {}, dict(values))
    return values


def read_ecc_columns(path=ROOT / "rtl" / "lecc_ecc_pkg.sv"):
    text = Path(path).read_text()
    match = re.search(r"ECC_COLUMNS\s*=\s*(\d+)'h([0-9a-fA-F_]+)", text)
    width = int(match.group(1))
    packed = int(match.group(2).replace("_", ""), 16)
    count = width // 8
    return [(packed >> (8 * j)) & 0xFF for j in range(count)]


PKG = read_package(ROOT / "rtl" / "lecc_pkg.sv")
WINDOW_DEPTH = PKG["WINDOW_DEPTH"]
ENTRIES = PKG["ENTRIES"]
FLAG_P = PKG["FLAG_P"]
WLAT_RESET = PKG["WLAT_RESET"]
WLAT_MIN = PKG["WLAT_MIN"]
READ_QUEUE = PKG["READ_QUEUE"]
LOG_DEPTH = PKG["LOG_DEPTH"]
CHANNELS = PKG["CHANNELS"]
WRITE_LATENCY = 3
COUNT_MAX = (1 << PKG["COUNT_W"]) - 1

CLEAN = 0
CORRECTED = 1
UNCORRECTABLE = 2


# lanes and beats

def lane_vector(data, lane):
    vector = 0
    for beat in range(16):
        byte = (data >> (16 * beat + 8 * lane)) & 0xFF
        vector |= byte << (8 * beat)
    return vector


def lane_to_data(vectors):
    data = 0
    for lane, vector in enumerate(vectors):
        for beat in range(16):
            byte = (vector >> (8 * beat)) & 0xFF
            data |= byte << (16 * beat + 8 * lane)
    return data


def lane_mask(mask, lane):
    bits = 0
    for beat in range(16):
        bits |= ((mask >> (2 * beat + lane)) & 1) << beat
    return bits


# crc-8, polynomial 0x07

def crc8_bits(bits, crc=0):
    for bit in bits:
        feedback = ((crc >> 7) & 1) ^ bit
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def crc8_bytes(message):
    bits = []
    for byte in message:
        bits.extend((byte >> (7 - k)) & 1 for k in range(8))
    return crc8_bits(bits)


def lane_crc(vector, mask_bits):
    bits = [(vector >> k) & 1 for k in range(128)]
    bits += [(mask_bits >> k) & 1 for k in range(16)]
    return crc8_bits(bits)


# link ecc

def ecc_check(vector, columns):
    check = 0
    for j in range(128):
        if (vector >> j) & 1:
            check ^= columns[j]
    return check


def decode_lane(vector, check, columns):
    syndrome = check ^ ecc_check(vector, columns)
    if syndrome == 0:
        return vector, CLEAN
    if syndrome in columns:
        return vector ^ (1 << columns.index(syndrome)), CORRECTED
    if bin(syndrome).count("1") == 1:
        return vector, CORRECTED
    return vector, UNCORRECTABLE


def encode_burst(data, mask, columns):
    """Returns the two DFI words and their sideband words."""
    vectors = [lane_vector(data, lane) for lane in range(2)]
    masks = [lane_mask(mask, lane) for lane in range(2)]
    checks = [ecc_check(vector, columns) for vector in vectors]
    crcs = [lane_crc(vectors[lane], masks[lane]) for lane in range(2)]
    word0 = data & ((1 << 128) - 1)
    word1 = data >> 128
    side0 = (mask & 0xFFFF) | (checks[0] << 16) | (checks[1] << 24)
    side1 = (mask >> 16) | (crcs[0] << 16) | (crcs[1] << 24)
    return word0, side0, word1, side1


def read_check(data, columns):
    """Check bits that the device returns with a clean read burst."""
    return ecc_check(lane_vector(data, 0), columns) | (ecc_check(lane_vector(data, 1), columns) << 8)


def decode_burst(data, check, columns):
    """Returns corrected data, the error flag and the class of each lane."""
    vectors = []
    classes = []
    for lane in range(2):
        vector, kind = decode_lane(lane_vector(data, lane), (check >> (8 * lane)) & 0xFF, columns)
        vectors.append(vector)
        classes.append(kind)
    return lane_to_data(vectors), int(UNCORRECTABLE in classes), classes


# counters

class LaneCounters:
    def __init__(self):
        self.corrected = [0, 0]
        self.uncorrectable = [0, 0]

    def update(self, classes):
        for lane, kind in enumerate(classes):
            if kind == CORRECTED:
                self.corrected[lane] = min(self.corrected[lane] + 1, COUNT_MAX)
            elif kind == UNCORRECTABLE:
                self.uncorrectable[lane] = min(self.uncorrectable[lane] + 1, COUNT_MAX)

    def clear(self, classes_at_clear=()):
        self.corrected = [0, 0]
        self.uncorrectable = [0, 0]
        self.update(classes_at_clear)

    def register_ce(self):
        return self.corrected[0] | (self.corrected[1] << 16)

    def register_ue(self):
        return self.uncorrectable[0] | (self.uncorrectable[1] << 16)


# tracker and retry sequencer

class Entry:
    def __init__(self, index, addr, words, serial):
        self.index = index
        self.addr = addr
        self.words = words
        self.serial = serial
        self.departure = None
        self.awaiting = False


class Channel:
    """One channel's write window, read grants and go-back-N sequencer, stepped once per clk_dfi edge.

    Requests are presented at clk_ctl edges (even times). The controller accepts a replay
    request rpl_delay clk_ctl cycles after it is raised.
    """

    def __init__(self, wlat=WLAT_RESET, rpl_delay=0):
        self.wlat = wlat
        self.rpl_delay = rpl_delay
        self.entries = []
        self.tail = 0
        self.serial = 0
        self.checked = 0
        self.frozen = False
        self.flags = set()
        self.reads = []
        self.last_grant = None
        self.events = []
        self.state = "idle"
        self.round = []
        self.round_next = 0
        self.pending_round = None
        self.flagged = None
        self.request_time = None
        self.hold = False

    # requests at a clk_ctl edge
    def write(self, now, addr, words=None):
        assert not self.hold
        assert len(self.entries) < ENTRIES
        entry = Entry(self.tail, addr, words, self.serial)
        entry.departure = now + WRITE_LATENCY
        self.entries.append(entry)
        self.tail = (self.tail + 1) % ENTRIES
        self.serial += 1
        self.events.append(("depart", entry.departure, entry.index, addr))
        return entry

    def read(self, now, addr):
        assert len(self.reads) < READ_QUEUE
        waits = {entry.serial for entry in self.entries if entry.addr == addr}
        read = {"addr": addr, "accepted": now, "waits": waits}
        self.reads.append(read)
        return read

    def flag(self, now):
        self.flags.add(now)

    # one clk_dfi edge
    def step(self, now):
        self.decide(now)
        self.retire(now)
        if now % 2 == 0:
            self.grant(now)
            self.sequence(now)

    def decide(self, now):
        if self.frozen or self.checked >= len(self.entries):
            return
        entry = self.entries[self.checked]
        if entry.awaiting or entry.departure is None:
            return
        if now < entry.departure + self.wlat + FLAG_P:
            return
        if entry.departure + self.wlat in self.flags:
            self.frozen = True
            self.events.append(("flag", now, entry.index, entry.addr))
            if self.state == "idle":
                self.flagged = self.checked
                self.state = "drain"
                self.hold = True
            elif self.pending_round is None:
                self.pending_round = self.checked
        else:
            self.checked += 1

    def retire(self, now):
        if self.checked > 0:
            entry = self.entries.pop(0)
            self.checked -= 1
            if self.flagged is not None:
                self.flagged -= 1
            if self.pending_round is not None:
                self.pending_round -= 1
            self.round = [position - 1 for position in self.round]
            for read in self.reads:
                read["waits"].discard(entry.serial)
            self.events.append(("retire", now, entry.index, entry.addr))

    def grant(self, now):
        if not self.reads:
            return
        read = self.reads[0]
        if read["waits"] or now < read["accepted"] + 2:
            return
        self.reads.pop(0)
        self.events.append(("grant", now, read["addr"]))

    def start_round(self, position):
        self.round = list(range(position, len(self.entries)))
        self.round_next = 0
        for entry in self.entries[position:]:
            entry.awaiting = True
            entry.departure = None
        self.checked = position
        self.frozen = False
        self.request_time = None
        self.state = "round"

    def sequence(self, now):
        if self.state == "drain":
            if all(entry.departure is not None and entry.departure < now for entry in self.entries if not entry.awaiting):
                self.start_round(self.flagged)
            return
        if self.state != "round":
            return
        if self.round_next < len(self.round):
            if self.request_time is None:
                self.request_time = now
                entry = self.entries[self.round[self.round_next]]
                self.events.append(("request", now, entry.index, entry.addr))
            if now >= self.request_time + 2 * self.rpl_delay:
                entry = self.entries[self.round[self.round_next]]
                entry.departure = now + WRITE_LATENCY
                entry.awaiting = False
                self.events.append(("replay", entry.departure, entry.index, entry.addr))
                self.round_next += 1
                self.request_time = None
            return
        if self.pending_round is not None:
            position = self.pending_round
            self.pending_round = None
            self.start_round(position)
        else:
            self.state = "idle"
            self.hold = False
            self.flagged = None

    def idle(self):
        return not self.entries and not self.reads and self.state == "idle"


def go_back_n(writes, flagged):
    """Replay order of a stream of writes (entries 0 to writes-1) when the departures whose
    ordinals are in flagged come back with an error flag.

    Departures are counted from 0 in time order, replays included. The tracker checks the
    entries in order, each at its latest departure, and stops at a flagged one. A round
    replays that entry and every younger one; a flag decided during a round starts the
    next round from its entry once the current round has ended. No write is accepted
    after the stream, so the order does not depend on when the flags are decided.
    """
    departure = list(range(writes))
    issued = writes
    order = []
    checked = 0
    while checked < writes:
        if departure[checked] in flagged:
            for entry in range(checked, writes):
                departure[entry] = issued
                issued += 1
                order.append(entry)
        else:
            checked += 1
    return order


# register block

ID_VALUE = 0x4C454343
LOG_CORRECTED = 1
LOG_UNCORRECTABLE = 2
LOG_WRITE = 3


class Registers:
    def __init__(self):
        self.wlat = WLAT_RESET
        self.channel_counters = [LaneCounters() for _ in range(CHANNELS)]
        self.register_reset()

    def register_reset(self):
        self.wlat_refused = 0
        self.log_lost = 0
        self.log = []

    def full_reset(self):
        self.wlat = WLAT_RESET
        self.register_reset()
        for counters in self.channel_counters:
            counters.clear()

    def log_event(self, kind, channel, entry, addr):
        if len(self.log) >= LOG_DEPTH:
            self.log_lost = 1
            return
        self.log.append((kind, channel, entry if kind == LOG_WRITE else 0, addr))

    def read(self, addr, busy=0):
        if addr == 0x0000:
            return ID_VALUE
        if addr == 0x0004:
            return self.wlat
        if addr == 0x0008:
            return self.wlat_refused | (self.log_lost << 1) | (busy << 8)
        if addr == 0x000C:
            return len(self.log)
        if addr == 0x0010:
            if not self.log:
                return 0
            kind, channel, entry, _ = self.log[0]
            return (1 << 31) | (kind << 24) | (channel << 16) | entry
        if addr == 0x0014:
            return self.log[0][3] if self.log else 0
        if 0x0100 <= addr < 0x0100 + 8 * CHANNELS:
            counters = self.channel_counters[(addr - 0x0100) // 8]
            return counters.register_ue() if addr & 4 else counters.register_ce()
        return 0

    def write(self, addr, value, busy=0, sequencers_idle=True, classes_at_clear=()):
        if addr == 0x0004:
            if busy == 0 and sequencers_idle and WLAT_MIN <= (value & 0xFF) <= 2 * WINDOW_DEPTH:
                self.wlat = value & 0xFF
            else:
                self.wlat_refused = 1
        elif addr == 0x0008:
            if value & 1:
                self.wlat_refused = 0
            if value & 2:
                self.log_lost = 0
        elif addr == 0x0018:
            if self.log:
                self.log.pop(0)
        elif 0x0100 <= addr < 0x0100 + 8 * CHANNELS:
            self.channel_counters[(addr - 0x0100) // 8].clear(classes_at_clear)
