import importlib.util
import random

import pytest

import lecc_model as m

COLUMNS = m.read_ecc_columns()


def random_burst(rng):
    return rng.getrandbits(256), rng.getrandbits(32)


# crc-8

@pytest.mark.parametrize("message, expected", [
    (b"", 0x00),
    (b"\x00", 0x00),
    (b"\x01", 0x07),
    (b"\xff", 0xF3),
    (b"123456789", 0xF4),
])
def test_crc8_known_vectors(message, expected):
    assert m.crc8_bytes(message) == expected


def test_lane_crc_bit_order():
    # data bit 0 goes in first and the last mask bit last
    first = [1] + [0] * 143
    last = [0] * 143 + [1]
    assert m.lane_crc(1, 0) == m.crc8_bits(first)
    assert m.lane_crc(0, 1 << 15) == m.crc8_bits(last) == 0x07


# check matrix

def test_table_matches_its_generator():
    spec = importlib.util.spec_from_file_location("gen_ecc_table", m.ROOT / "scripts" / "gen_ecc_table.py")
    generator = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(generator)
    assert COLUMNS == generator.columns()


def test_table_is_sec():
    assert len(COLUMNS) == 128
    assert len(set(COLUMNS)) == 128
    assert all(bin(column).count("1") >= 2 for column in COLUMNS)


# write encode

def test_sideband_layout():
    rng = random.Random(1)
    data, mask = random_burst(rng)
    word0, side0, word1, side1 = m.encode_burst(data, mask, COLUMNS)
    assert word0 | (word1 << 128) == data
    assert side0 & 0xFFFF == mask & 0xFFFF
    assert side1 & 0xFFFF == mask >> 16
    for lane in range(2):
        vector = m.lane_vector(data, lane)
        assert (side0 >> (16 + 8 * lane)) & 0xFF == m.ecc_check(vector, COLUMNS)
        assert (side1 >> (16 + 8 * lane)) & 0xFF == m.lane_crc(vector, m.lane_mask(mask, lane))


def test_lane_mapping():
    # dq bit 8 of beat 1 is lane 1, burst bit 8
    data = 1 << (16 * 1 + 8)
    assert m.lane_vector(data, 1) == 1 << 8
    assert m.lane_vector(data, 0) == 0
    assert m.lane_mask(1 << (2 * 5 + 1), 1) == 1 << 5
    assert m.lane_to_data([m.lane_vector(data, 0), m.lane_vector(data, 1)]) == data


# read decode

def test_clean_read():
    rng = random.Random(2)
    data, _ = random_burst(rng)
    assert m.decode_burst(data, m.read_check(data, COLUMNS), COLUMNS) == (data, 0, [0, 0])


def test_every_single_bit_is_corrected():
    rng = random.Random(3)
    data, _ = random_burst(rng)
    check = m.read_check(data, COLUMNS)
    for lane in range(2):
        for beat in range(16):
            for k in range(8):
                bad = data ^ (1 << (16 * beat + 8 * lane + k))
                corrected, error, classes = m.decode_burst(bad, check, COLUMNS)
                assert corrected == data and error == 0
                assert classes[lane] == m.CORRECTED and classes[1 - lane] == m.CLEAN
        for k in range(8):
            corrected, error, classes = m.decode_burst(data, check ^ (1 << (8 * lane + k)), COLUMNS)
            assert corrected == data and error == 0
            assert classes[lane] == m.CORRECTED


def test_double_bit_errors_follow_the_table():
    rng = random.Random(4)
    vector = rng.getrandbits(128)
    check = m.ecc_check(vector, COLUMNS)
    kinds = set()
    for a in range(128):
        for b in range(a + 1, 128):
            bad = vector ^ (1 << a) ^ (1 << b)
            syndrome = COLUMNS[a] ^ COLUMNS[b]
            result, kind = m.decode_lane(bad, check, COLUMNS)
            if syndrome in COLUMNS:
                assert kind == m.CORRECTED
                assert result == bad ^ (1 << COLUMNS.index(syndrome))
                assert result != vector
                kinds.add("miscorrected")
            elif bin(syndrome).count("1") == 1:
                assert kind == m.CORRECTED and result == bad
                kinds.add("taken for a check bit")
            else:
                assert kind == m.UNCORRECTABLE and result == bad
                kinds.add("uncorrectable")
    assert "uncorrectable" in kinds


def test_uncorrectable_sets_error_flag():
    rng = random.Random(5)
    data, _ = random_burst(rng)
    check = m.read_check(data, COLUMNS)
    _, error, classes = m.decode_burst(data, check ^ 0x0300, COLUMNS)
    assert error == 1 and classes == [m.CLEAN, m.UNCORRECTABLE]


# go-back-N order

@pytest.mark.parametrize("flagged, order", [
    (set(), []),
    ({3}, [3, 4, 5, 6, 7]),
    ({3, 5}, [3, 4, 5, 6, 7]),
    ({3, 8}, [3, 4, 5, 6, 7, 3, 4, 5, 6, 7]),
    ({3, 10}, [3, 4, 5, 6, 7, 5, 6, 7]),
    ({0, 8, 14}, list(range(8)) * 2),
    ({0, 8, 22}, list(range(8)) * 2 + [6, 7]),
])
def test_go_back_n_order(flagged, order):
    assert m.go_back_n(8, flagged) == order


def run_channel(channel, writes, reads, flags, cycles):
    for now in range(cycles):
        if now in flags:
            channel.flag(now)
        if now % 2 == 0:
            if now in writes:
                channel.write(now, writes[now])
            if now in reads:
                channel.read(now, reads[now])
        channel.step(now)
    return channel.events


def test_cycle_model_matches_go_back_n():
    channel = m.Channel(wlat=40)
    writes = {2 * k: 0x100 + k for k in range(6)}
    # entry 2 departs at edge 7
    events = run_channel(channel, writes, {}, {7 + 40}, 400)
    replays = [event[2] for event in events if event[0] == "replay"]
    assert replays == m.go_back_n(6, {2})
    assert channel.idle()


def test_read_waits_for_the_write_deadline():
    channel = m.Channel(wlat=20)
    events = run_channel(channel, {0: 0xA}, {2: 0xA, 4: 0xB}, set(), 100)
    grants = [event for event in events if event[0] == "grant"]
    assert grants[0][2] == 0xA
    assert grants[0][1] > 3 + 20 + m.FLAG_P
    # in request order, so the unrelated read waits too
    assert grants[1][2] == 0xB and grants[1][1] > grants[0][1]


def test_unflagged_write_awaiting_replay_never_retires_early():
    # F and G write A, only F is flagged, G's replay request is accepted late
    channel = m.Channel(wlat=20, rpl_delay=150)
    writes = {0: 0xA, 2: 0xA}
    events = run_channel(channel, writes, {6: 0xA}, {3 + 20}, 1200)
    replays = [event for event in events if event[0] == "replay"]
    assert [event[2] for event in replays] == [0, 1]
    grant = [event for event in events if event[0] == "grant"][0]
    assert grant[1] > replays[1][1] + 20 + m.FLAG_P


def test_window_full_at_largest_latency():
    # full-rate writes at L = 2 * WINDOW_DEPTH stay inside the ring
    channel = m.Channel(wlat=2 * m.WINDOW_DEPTH)
    most = 0
    for now in range(2000):
        if now % 2 == 0:
            channel.write(now, now)
        channel.step(now)
        most = max(most, len(channel.entries))
    assert most <= m.ENTRIES


# counters and registers

def test_counters_saturate_and_clear():
    counters = m.LaneCounters()
    for _ in range(m.COUNT_MAX + 5):
        counters.update([m.CORRECTED, m.CORRECTED])
        counters.update([m.UNCORRECTABLE, m.UNCORRECTABLE])
    assert counters.register_ce() == m.COUNT_MAX | (m.COUNT_MAX << 16)
    assert counters.register_ue() == m.COUNT_MAX | (m.COUNT_MAX << 16)
    counters.clear()
    assert counters.register_ce() == 0 and counters.register_ue() == 0


# a burst read at the clearing edge, one per counter (CE lane 0, CE lane 1, UE lane 0, UE lane 1), then
# bursts that step two counters
@pytest.mark.parametrize("classes, ce, ue", [
    ([m.CORRECTED, m.CLEAN], 1, 0),
    ([m.CLEAN, m.CORRECTED], 1 << 16, 0),
    ([m.UNCORRECTABLE, m.CLEAN], 0, 1),
    ([m.CLEAN, m.UNCORRECTABLE], 0, 1 << 16),
    ([m.CORRECTED, m.CORRECTED], 1 | (1 << 16), 0),
    ([m.CORRECTED, m.UNCORRECTABLE], 1, 1 << 16),
    ([m.UNCORRECTABLE, m.CORRECTED], 1 << 16, 1),
    ([m.UNCORRECTABLE, m.UNCORRECTABLE], 0, 1 | (1 << 16)),
])
def test_clear_counts_an_increment_at_its_edge(classes, ce, ue):
    registers = m.Registers()
    counters = registers.channel_counters[5]
    for kinds in ([m.CORRECTED, m.CORRECTED], [m.UNCORRECTABLE, m.UNCORRECTABLE]):
        counters.update(kinds)
    registers.write(0x0100 + 8 * 5 + 4, 0, classes_at_clear=classes)
    assert registers.read(0x0100 + 8 * 5) == ce
    assert registers.read(0x0104 + 8 * 5) == ue
    counters.update(classes)
    assert registers.read(0x0100 + 8 * 5) == 2 * ce
    assert registers.read(0x0104 + 8 * 5) == 2 * ue


# saturated counters, two of them stepped at the clearing edge
def test_clear_of_saturated_counters():
    registers = m.Registers()
    counters = registers.channel_counters[2]
    for _ in range(m.COUNT_MAX + 5):
        counters.update([m.CORRECTED, m.CORRECTED])
        counters.update([m.UNCORRECTABLE, m.UNCORRECTABLE])
    registers.write(0x0100 + 8 * 2, 0, classes_at_clear=[m.CORRECTED, m.UNCORRECTABLE])
    assert registers.read(0x0100 + 8 * 2) == 1
    assert registers.read(0x0104 + 8 * 2) == 1 << 16


def test_wlat_write_rules():
    registers = m.Registers()
    middle = 3 * m.WLAT_RESET // 4
    assert registers.read(0x0004) == m.WLAT_RESET
    registers.write(0x0004, middle)
    assert registers.read(0x0004) == middle
    registers.write(0x0004, middle - 10, busy=0x04)
    registers.write(0x0004, m.WLAT_MIN - 1)
    registers.write(0x0004, 2 * m.WINDOW_DEPTH + 1)
    assert registers.read(0x0004) == middle
    assert registers.read(0x0008) & 1
    registers.write(0x0008, 1)
    assert registers.read(0x0008) == 0
    registers.register_reset()
    assert registers.read(0x0004) == middle
    registers.full_reset()
    assert registers.read(0x0004) == m.WLAT_RESET


def test_log_order_and_overflow():
    registers = m.Registers()
    registers.log_event(m.LOG_WRITE, 3, 17, 0x1234567)
    registers.log_event(m.LOG_CORRECTED, 5, 9, 0x0ABCDEF)
    assert registers.read(0x000C) == 2
    assert registers.read(0x0010) == (1 << 31) | (3 << 24) | (3 << 16) | 17
    assert registers.read(0x0014) == 0x1234567
    registers.write(0x0018, 0)
    assert registers.read(0x0010) == (1 << 31) | (1 << 24) | (5 << 16)
    for _ in range(m.LOG_DEPTH):
        registers.log_event(m.LOG_UNCORRECTABLE, 0, 0, 1)
    assert registers.read(0x000C) == m.LOG_DEPTH
    assert registers.read(0x0008) & 2
    assert registers.read(0x0000) == m.ID_VALUE
