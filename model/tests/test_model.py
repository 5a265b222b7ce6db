import itertools
import pathlib
import random

import pytest

import gen_vectors
import hmatrix
import rdp_model as rm

REPOSITORY = pathlib.Path(__file__).resolve().parents[2]
DATA_VALUES = (0, 2**64 - 1, 0x0123456789ABCDEF, 0xA5A5A5A55A5A5A5A)


def one_burst(settings, data, seed=1, **errors):
    sender = rm.PhySender(settings, seed=seed)
    words = sender.words([None, sender.physical(data, **errors), None])
    bursts = rm.PartitionModel(settings).run(words)
    assert len(bursts) == 1
    return bursts[0]


# H-matrix

def test_columns_follow_the_rule():
    code = hmatrix.CODE
    assert len(code.columns) == 64
    assert code.columns[0] == (0, 1, 2)
    assert code.columns[55] == (5, 6, 7)
    assert code.columns[56] == (0, 1, 2, 3, 4)
    assert code.columns[63] == (0, 1, 2, 5, 6)
    assert len(set(code.syndromes)) == 64
    assert all(len(column) % 2 == 1 for column in code.columns)

    # Every 3-subset once in ascending order, then the eight smallest 5-subsets.
    weight_three = code.columns[:56]
    assert all(len(column) == 3 for column in weight_three)
    assert list(weight_three) == sorted(set(weight_three))
    weight_five = code.columns[56:]
    assert list(weight_five) == sorted(weight_five)
    smaller_unused = [c for c in itertools.combinations(range(8), 5) if c < weight_five[-1] and c not in weight_five]
    assert smaller_unused == []


def test_matrix_rows_have_unit_check_columns():
    rows = hmatrix.CODE.matrix()
    assert len(rows) == 8 and all(len(row) == 72 for row in rows)
    for k, row in enumerate(rows):
        assert row[64:] == [int(j == k) for j in range(8)]


def test_rst_is_current():
    committed = (REPOSITORY / "doc" / "hmatrix.inc.rst").read_text(encoding="ascii")
    assert committed == hmatrix.rst_tables()


# ECC

@pytest.mark.parametrize("data", DATA_VALUES)
def test_single_error_corrected_at_every_position(data):
    assert hmatrix.single_error_failures(hmatrix.CODE, data) == []


def test_duplicate_column_breaks_correction():
    columns = list(hmatrix.CODE.columns)
    columns[5] = columns[6]
    broken = hmatrix.SecDed(columns)
    assert hmatrix.single_error_failures(broken, 0x0123456789ABCDEF) != []


@pytest.mark.parametrize("code", range(rm.CODES))
def test_single_error_through_partition(code):
    settings = rm.LaneSettings(dbi_enable=True)
    rng = random.Random(code)
    for position in range(72):
        data = rng.getrandbits(256)
        if position < 64:
            errors = {"data_errors": 1 << (64 * code + position)}
        else:
            errors = {"check_errors": 1 << (8 * code + position - 64)}
        burst = one_burst(settings, data, seed=position, **errors)
        assert burst == rm.Burst(data=data, corrected=True)


def test_every_double_error_detected():
    code = hmatrix.CODE
    data = 0x0123456789ABCDEF
    check = code.encode(data)
    for first, second in itertools.combinations(range(72), 2):
        flipped_data = data
        flipped_check = check
        for position in (first, second):
            if position < 64:
                flipped_data ^= 1 << position
            else:
                flipped_check ^= 1 << (position - 64)
        assert code.decode(flipped_data, flipped_check)[1] == hmatrix.UNCORRECTABLE


def test_triple_errors():
    code = hmatrix.CODE
    data = 0x0123456789ABCDEF
    check = code.encode(data)

    # Miscorrected: syndrome 1F is the column of data bit 56.
    decoded, status, syndrome = code.decode(data ^ 0b111, check)
    assert (syndrome, status) == (0x1F, hmatrix.CORRECTED)
    assert decoded == data ^ 0b111 ^ (1 << 56)

    # Detected: syndrome 3D matches no column.
    decoded, status, syndrome = code.decode(data ^ (1 << 0 | 1 << 1 | 1 << 15), check)
    assert (syndrome, status) == (0x3D, hmatrix.UNCORRECTABLE)

    # Over all 59640 triples of the 72 bits.
    columns = list(code.syndromes) + [1 << k for k in range(8)]
    detected = 0
    for triple in itertools.combinations(columns, 3):
        syndrome = triple[0] ^ triple[1] ^ triple[2]
        if syndrome not in code.data_bit_of and bin(syndrome).count("1") != 1:
            detected += 1
    assert detected == 25608


def test_triple_error_through_partition():
    data = 0xFEDCBA9876543210 << 64
    burst = one_burst(rm.LaneSettings(), data, data_errors=0b111 << 64)
    assert burst.corrected and not burst.poison
    assert burst.data == data ^ (0b111 << 64) ^ (1 << (64 + 56))


def test_double_error_poisons():
    data = 0x1234 << 192
    burst = one_burst(rm.LaneSettings(dbi_enable=True), data, data_errors=0b101 << 192)
    assert burst.uncorrectable and burst.poison and not burst.parity
    assert burst.data == data ^ (0b101 << 192)


# DBI and parity

@pytest.mark.parametrize("data", (0, 2**256 - 1, int("F0" * 32, 16), 0x1F))
def test_dbi_round_trip(data):
    settings = rm.LaneSettings(dbi_enable=True)
    lanes = rm.encode_logical(data, True)
    beats = rm.lanes_to_beats(lanes[:rm.DQ_LANES], rm.DQ_LANES)
    for beat in beats:
        for b in range(4):
            assert bin(beat >> (8 * b) & 0xFF).count("1") <= 4
    assert one_burst(settings, data) == rm.Burst(data=data)


def test_dbi_setting_must_match_sender():
    data = 2**256 - 1
    sender = rm.PhySender(rm.LaneSettings(dbi_enable=True), seed=3)
    words = sender.words([None, sender.physical(data)])
    burst = rm.PartitionModel(rm.LaneSettings()).run(words)[0]
    assert burst.data != data


def test_dbi_lanes_ignored_when_off():
    rng = random.Random(4)
    for seed in range(8):
        data = rng.getrandbits(256)
        assert one_burst(rm.LaneSettings(), data, seed=seed) == rm.Burst(data=data)


@pytest.mark.parametrize("lane", (0, 17, rm.DBI_LANE + 2, rm.PARITY_LANE))
def test_parity_error_flag(lane):
    data = 0x0F0F << 100
    burst = one_burst(rm.LaneSettings(), data, link_errors={lane: 1 << 3})
    assert burst.parity and burst.poison
    if lane == rm.PARITY_LANE:
        assert burst == rm.Burst(data=data, poison=True, parity=True)


def test_dq_link_error_is_corrected_and_flagged():
    data = 0xCAFE << 40
    burst = one_burst(rm.LaneSettings(dbi_enable=True), data, link_errors={9: 1 << 6})
    assert burst == rm.Burst(data=data, poison=True, corrected=True, parity=True)


# Worked examples of the lane format

def test_single_data_bit_positions():
    # Data bit 105 is DQ lane 9 of beat 3, which is bit 41 of code 1. Its
    # column (2, 4, 6) puts check bits on ECC lane 38 beat 2, lane 36 beat 3
    # and lane 38 beat 3, and beat 3 needs its parity bit.
    logical = rm.encode_logical(1 << 105, dbi_enable=False)
    word = rm.lanes_to_word(logical + [0])
    assert [i for i in range(rm.WORD_BITS) if word >> i & 1] == [75, 291, 306, 307, 323]


def test_slip_positions():
    # Lane 9 carries UI 0 and UI 3. With slip 2 it is sent 2 UI early, so UI 0
    # is bit 6 of lane 9 in the word before the valid word and UI 3 is bit 1
    # of lane 9 in the valid word.
    settings = rm.LaneSettings(slip=[2] * rm.LANES)
    sender = rm.PhySender(settings, seed=8)
    words = sender.words([None, sender.physical(1 << 9 | 1 << 105), None])
    assert [words[0][0] >> (72 + u) & 1 for u in (6, 7)] == [1, 0]
    assert [words[1][0] >> (72 + u) & 1 for u in (0, 1)] == [0, 1]
    assert [valid for _, valid in words] == [False, True, False]


def test_repair_positions():
    settings = rm.LaneSettings(repair_enable=True, repair_lane=9)
    physical = rm.logical_to_physical(list(range(rm.LOGICAL_LANES)), settings, [99] * rm.LANES)
    assert physical[:11] == [0, 1, 2, 3, 4, 5, 6, 7, 8, 99, 9]
    assert physical[41] == 40


# Slip and repair

@pytest.mark.parametrize("slip", range(rm.DESKEW_UI))
def test_slip_round_trip(slip):
    settings = rm.LaneSettings(slip=[slip] * rm.LANES, dbi_enable=True)
    sender = rm.PhySender(settings, seed=slip)
    rng = random.Random(slip)
    data = [rng.getrandbits(256) for _ in range(6)]
    schedule = [None, sender.physical(data[0]), sender.physical(data[1]), None,
                sender.physical(data[2]), None, None] + [sender.physical(value) for value in data[3:]]
    bursts = rm.PartitionModel(settings).run(sender.words(schedule))
    assert [burst.data for burst in bursts] == data
    assert not any(burst.poison or burst.corrected for burst in bursts)


@pytest.mark.parametrize("deskew_ui", (4, 8, 12, 16))
def test_mixed_slips_round_trip(deskew_ui):
    rng = random.Random(deskew_ui)
    slip = [rng.randrange(deskew_ui) for _ in range(rm.LANES)]
    slip[0] = deskew_ui - 1
    settings = rm.LaneSettings(slip=slip)
    sender = rm.PhySender(settings, seed=deskew_ui)
    data = [rng.getrandbits(256) for _ in range(8)]
    schedule = [None, None] + [sender.physical(value) for value in data]
    bursts = rm.PartitionModel(settings, deskew_ui).run(sender.words(schedule))
    assert [burst.data for burst in bursts] == data


def test_wrong_slip_is_caught():
    settings = rm.LaneSettings(slip=[2] * rm.LANES)
    sender = rm.PhySender(settings, seed=5)
    data = 0x0123456789ABCDEF << 128
    words = sender.words([None, sender.physical(data)])
    receiver = rm.LaneSettings(slip=[2] * rm.LANES)
    receiver.slip[7] = 3
    burst = rm.PartitionModel(receiver).run(words)[0]
    assert burst.poison


@pytest.mark.parametrize("lane", (0, 13, 31, rm.DBI_LANE, rm.ECC_LANE + 3, rm.PARITY_LANE, 41))
def test_repair_round_trip(lane):
    settings = rm.LaneSettings(dbi_enable=True, repair_enable=True, repair_lane=lane)
    rng = random.Random(lane)
    for seed in range(4):
        data = rng.getrandbits(256)
        assert one_burst(settings, data, seed=seed) == rm.Burst(data=data)


def test_repaired_lane_carries_garbage():
    settings = rm.LaneSettings(repair_enable=True, repair_lane=13)
    sender = rm.PhySender(settings, seed=6)
    data = 0x5555 << 64
    clean = sender.physical(data)
    noisy = list(clean)
    noisy[13] ^= 0xFF
    words = sender.words([None, clean, noisy])
    bursts = rm.PartitionModel(settings).run(words)
    assert bursts == [rm.Burst(data=data), rm.Burst(data=data)]

    bursts = rm.PartitionModel(rm.LaneSettings()).run(words)
    assert bursts[0].poison or bursts[0].data != data


def test_settings_registers_drive_partition():
    top = rm.TopModel()
    top.write(rm.ADDR_SETTINGS + 16 * 2 + 0, 0x76543210)
    top.write(rm.ADDR_SETTINGS + 16 * 2 + 6, 0xFFFFFFFF)
    settings = top.settings(2)
    assert settings.slip[:8] == [n % rm.DESKEW_UI for n in range(8)]
    assert settings.lane_ctrl() == 0x003F0101
    assert top.read(rm.ADDR_SETTINGS + 16 * 2 + 6) == 0x003F0101


# Top

def live_top():
    top = rm.TopModel()
    for pc in range(rm.PCS):
        top.set_live(pc, True)
    top.write(rm.ADDR_PC_RESUME, 0xF)
    assert top.read(rm.ADDR_PC_STATUS) == 0xF0
    return top


def test_core_reset_state():
    top = rm.TopModel()
    assert top.read(rm.ADDR_PC_STATUS) == 0x0F
    assert top.read(rm.ADDR_INFO) == 0x0100 | rm.DESKEW_UI
    assert top.read(rm.ADDR_IRQ_STATUS) == 0
    top.write(rm.ADDR_PC_RESUME, 0x1)
    assert top.blocked[0]
    top.set_live(0, True)
    assert not top.blocked[0]


def test_reordered_bursts_return_in_request_order():
    top = live_top()
    slot_of = {"A": 10, "B": 11, "C": 12}
    pos_of = {"A": 0, "B": 1, "C": 2}
    data_of = {"A": 0xA, "B": 0xB, "C": 0xC}

    for name in "ACB":
        top.tag_cycle([rm.Tag(port=0, lane=0, pc=0, slot=slot_of[name], pos=pos_of[name])])

    top.beat(0, rm.Burst(data=data_of["A"]))
    assert [r.data for r in top.drain(0)] == [0xA]
    top.beat(0, rm.Burst(data=data_of["C"]))
    assert top.drain(0) == []
    top.beat(0, rm.Burst(data=data_of["B"]))
    returned = top.drain(0)
    assert [(r.pos, r.id, r.data, r.poison) for r in returned] == [(1, 11, 0xB, False), (2, 12, 0xC, False)]
    assert not any(top.busy[0])


def test_end_to_end_through_partition():
    top = live_top()
    settings = rm.LaneSettings(slip=[3] * rm.LANES, dbi_enable=True)
    sender = rm.PhySender(settings, seed=9)
    partition = rm.PartitionModel(settings)
    data = [0x111, 0x222, 0x333]
    top.tag_cycle([rm.Tag(0, 0, 1, 5, 0), rm.Tag(0, 1, 1, 6, 2)])
    top.tag_cycle([rm.Tag(1, 0, 1, 7, 0)])
    for burst in partition.run(sender.words([None] + [sender.physical(value) for value in data])):
        top.beat(1, burst)
    assert [(r.id, r.data) for r in top.drain(0)] == [(1 << 7 | 5, 0x111)]
    assert [(r.id, r.data) for r in top.drain(1)] == [(1 << 7 | 7, 0x333)]
    top.tag_cycle([rm.Tag(0, 0, 2, 5, 1)])
    top.beat(2, rm.Burst(data=0x444))
    assert [(r.pos, r.data) for r in top.drain(0)] == [(1, 0x444), (2, 0x222)]


def test_tag_to_busy_slot():
    top = live_top()
    top.write(rm.ADDR_IRQ_ENABLE, rm.IRQ_TAG_BUSY)
    top.tag_cycle([rm.Tag(0, 0, 3, 40, 0), rm.Tag(0, 1, 3, 40, 1)])
    assert top.irq() and top.read(rm.ADDR_TAG_ERRORS) == 1

    top.beat(3, rm.Burst(data=0x77))
    top.beat(3, rm.Burst(data=0x88))
    returned = top.drain(0)
    assert [(r.id, r.poison, r.data) for r in returned] == [(3 << 7 | 40, False, 0x77), (3 << 7 | 40, True, None)]
    assert not top.busy[3][40]
    assert not top.slot_fifo[3]

    top.write(rm.ADDR_IRQ_STATUS, rm.IRQ_TAG_BUSY)
    assert not top.irq()
    top.write(rm.ADDR_TAG_ERRORS, 0)
    assert top.read(rm.ADDR_TAG_ERRORS) == 0


def test_tag_to_valid_position():
    top = live_top()
    top.tag_cycle([rm.Tag(1, 0, 0, 1, 9), rm.Tag(1, 1, 0, 2, 9)])
    assert top.read(rm.ADDR_IRQ_STATUS) == rm.IRQ_TAG_POSITION
    assert not top.busy[0][2]
    top.head[1] = 9
    top.beat(0, rm.Burst(data=1))
    top.beat(0, rm.Burst(data=2))
    assert [(r.id, r.data) for r in top.drain(1)] == [(1, 1)]


def test_burst_with_empty_fifo_blocks_until_resume():
    top = live_top()
    top.beat(2, rm.Burst(data=0x99))
    assert top.read(rm.ADDR_PC_STATUS) == 0xF4
    assert top.read(rm.ADDR_IRQ_STATUS) == rm.IRQ_BURST_NO_TAG | rm.IRQ_PC_BLOCKED
    assert top.read(rm.ADDR_COUNTERS + 4 * 2 + rm.COUNT_DROPPED) == 1

    top.tag_cycle([rm.Tag(0, 0, 2, 3, 0)])
    top.beat(2, rm.Burst(data=0xAA))
    assert [(r.id, r.poison, r.data) for r in top.drain(0)] == [(2 << 7 | 3, True, None)]
    assert top.read(rm.ADDR_COUNTERS + 4 * 2 + rm.COUNT_DROPPED) == 2

    top.write(rm.ADDR_PC_RESUME, 1 << 2)
    assert top.read(rm.ADDR_PC_STATUS) == 0xF0
    top.tag_cycle([rm.Tag(0, 0, 2, 3, 1)])
    top.beat(2, rm.Burst(data=0xBB))
    assert [(r.poison, r.data) for r in top.drain(0)] == [(False, 0xBB)]


def test_rck_reset_poisons_waiting_slots():
    top = live_top()
    top.tag_cycle([rm.Tag(0, 0, 1, 20, 0), rm.Tag(0, 1, 1, 21, 1), rm.Tag(1, 0, 0, 20, 0)])
    top.beat(1, rm.Burst(data=0x20))
    top.rck_reset(1)
    assert top.read(rm.ADDR_PC_STATUS) == 0xD2

    returned = top.drain(0)
    assert [(r.id, r.poison) for r in returned] == [(1 << 7 | 20, False), (1 << 7 | 21, True)]
    assert top.drain(1) == []
    top.beat(0, rm.Burst(data=0x30))
    assert [(r.id, r.poison, r.data) for r in top.drain(1)] == [(20, False, 0x30)]

    top.set_live(1, True)
    assert top.blocked[1]
    top.write(rm.ADDR_PC_RESUME, 1 << 1)
    assert not top.blocked[1]



def test_rck_reset_of_a_blocked_pc_raises_a_new_event():
    top = live_top()
    top.beat(3, rm.Burst(data=1))
    assert top.read(rm.ADDR_PC_EVENT) == 1 << 3
    top.write(rm.ADDR_PC_EVENT, 1 << 3)
    top.rck_reset(3)
    assert top.read(rm.ADDR_PC_EVENT) == 1 << 3
    top.write(rm.ADDR_PC_RESUME, 1 << 3)
    assert top.blocked[3]
    top.set_live(3, True)
    assert not top.blocked[3]


def test_resume_of_an_unblocked_pc_is_ignored():
    top = live_top()
    top.write(rm.ADDR_PC_RESUME, 1 << 1)
    top.beat(1, rm.Burst(data=1))
    assert top.blocked[1]
    assert top.read(rm.ADDR_PC_EVENT) == 1 << 1


def test_lost_beat_retires_slot():
    top = live_top()
    top.tag_cycle([rm.Tag(0, 0, 0, 1, 0), rm.Tag(0, 1, 0, 2, 1)])
    top.beat(0, rm.Burst(lost=True))
    top.beat(0, rm.Burst(data=0x5))
    assert [(r.id, r.poison) for r in top.drain(0)] == [(1, True), (2, False)]
    assert top.read(rm.ADDR_IRQ_STATUS) == rm.IRQ_BURST_LOST
    assert top.read(rm.ADDR_COUNTERS + rm.COUNT_DROPPED) == 1


def test_error_counters_and_irq():
    top = live_top()
    top.write(rm.ADDR_IRQ_ENABLE, 0xFFFF)
    assert top.read(rm.ADDR_IRQ_ENABLE) == 0xFF
    top.tag_cycle([rm.Tag(0, 0, 3, 0, 0)])
    top.beat(3, rm.Burst(data=0, corrected=True, parity=True, poison=True))
    assert top.read(rm.ADDR_COUNTERS + 12 + rm.COUNT_PARITY) == 1
    assert top.read(rm.ADDR_COUNTERS + 12 + rm.COUNT_CORRECTED) == 1
    assert top.read(rm.ADDR_COUNTERS + 12 + rm.COUNT_UNCORRECTABLE) == 0
    assert top.read(rm.ADDR_IRQ_STATUS) == rm.IRQ_PARITY | rm.IRQ_CORRECTED
    assert top.irq()

    top.counters[3][rm.COUNT_PARITY] = rm.COUNTER_MAX
    top.tag_cycle([rm.Tag(0, 0, 3, 1, 1)])
    top.beat(3, rm.Burst(data=0, parity=True, poison=True))
    assert top.read(rm.ADDR_COUNTERS + 12 + rm.COUNT_PARITY) == rm.COUNTER_MAX
    top.write(rm.ADDR_COUNTERS + 12 + rm.COUNT_PARITY, 0x1234)
    assert top.read(rm.ADDR_COUNTERS + 12 + rm.COUNT_PARITY) == 0
    assert top.read(0x3FF) == 0


def test_tag_ready_counts_fifo_room():
    top = live_top()
    for pos in range(28):
        top.tag_cycle([rm.Tag(0, 0, 0, pos, pos)])
    assert top.tag_ready()
    top.tag_cycle([rm.Tag(0, 0, 0, 28, 28)])
    assert not top.tag_ready()


# Vectors

def test_vectors_are_current():
    assert gen_vectors.stale_files(REPOSITORY / "tests" / "cases" / "vectors") == []


def test_stale_vector_is_found(tmp_path):
    gen_vectors.main(["--out", str(tmp_path)])
    path = tmp_path / "ecc_bursts.hex"
    lines = path.read_text(encoding="ascii").splitlines()
    lines[5] = lines[5][:-1] + ("0" if lines[5][-1] != "0" else "1")
    path.write_text("\n".join(lines) + "\n", encoding="ascii")
    assert gen_vectors.stale_files(tmp_path) == ["ecc_bursts.hex"]


def test_vector_format():
    directory = REPOSITORY / "tests" / "cases" / "vectors"
    widths = {"settings": None, "words": 85, "bursts": 65}
    for name in gen_vectors.SETS:
        for kind, width in widths.items():
            lines = (directory / f"{name}_{kind}.hex").read_text(encoding="ascii").splitlines()
            assert lines[0] == gen_vectors.HEADER.strip()
            data = lines[1:]
            if kind == "settings":
                assert len(data) == 43
                assert all(len(line) == 1 for line in data[:42]) and len(data[42]) == 8
            else:
                assert all(len(line) == width for line in data)
    bursts = (directory / "deskew_bursts.hex").read_text(encoding="ascii").splitlines()[1:]
    assert len(bursts) == 64 and all(line[0] == "0" for line in bursts)
