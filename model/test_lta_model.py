import math
import random
import struct

import pytest

import lta_model as lta
from lta_model import Beat, LongTermIntegrator, fp32_divide, unpack_record


# Second method: integer division with an explicit round bit, then the float built from it
def nearest_fp32_bits(total, count):
    shift = 64
    quotient, remainder = divmod(abs(total) << shift, count)
    drop = quotient.bit_length() - 24
    significand = quotient >> drop
    round_bit = (quotient >> (drop - 1)) & 1
    sticky = remainder != 0 or quotient & ((1 << (drop - 1)) - 1) != 0
    if round_bit and (sticky or significand & 1):
        significand += 1
    value = math.ldexp(significand, drop - shift)
    if total < 0:
        value = -value
    return struct.unpack("<I", struct.pack("<f", value))[0]


@pytest.fixture(params=[4, 5])
def lanes(request):
    return request.param


def lane_mask(num_lanes):
    return (1 << num_lanes) - 1


def enabled(num_lanes):
    model = LongTermIntegrator(num_lanes)
    assert model.write(lta.ADDR_CONTROL, 1 | (lane_mask(num_lanes) << 8)) == lta.OKAY
    return model


def idle(num_lanes):
    return [None] * num_lanes


def row(num_lanes, beats):
    return [beats.get(lane) for lane in range(num_lanes)]


def beat_for(lane, index, re=0, im=0, weight=1):
    return Beat(re & 0x1FFF, im & 0x1FFF, weight, (lane << 7) | index)


def drain(model):
    records = []
    while model.records_pending():
        records.append(model.take_record())
    return records


def cell_record(records, lane, index):
    return unpack_record(records[lane * 128 + index][0])


# DIVISION

@pytest.mark.parametrize(
    "total, count, bits",
    [
        (1, 3, 0x3EAAAAAB),
        (1, 5, 0x3E4CCCCD),
        (1, 7, 0x3E124925),
        (1, 1000, 0x3A83126F),
        (9, 11, 0x3F51745D),
    ],
)
def test_small_quotients(total, count, bits):
    assert fp32_divide(total, count) == bits


@pytest.mark.parametrize(
    "total, count, bits",
    [
        (-1, 3, 0xBEAAAAAB),
        (-9, 11, 0xBF51745D),
        (-8388608, 1, 0xCB000000),
        (-4096, 15, 0xC3888889),
    ],
)
def test_negative_quotients(total, count, bits):
    assert fp32_divide(total, count) == bits


def test_range_limits():
    assert fp32_divide(1, 65535) == 0x37800080
    assert fp32_divide(8388607, 1) == 0x4AFFFFFE
    assert fp32_divide(8388607, 65535) == 0x4300007F


def test_exact_quotients_need_no_rounding():
    assert fp32_divide(3, 2) == 0x3FC00000
    assert fp32_divide(8388607, 8) == nearest_fp32_bits(8388607, 8)
    assert fp32_divide(-5, 4) == 0xBFA00000


def test_zero_sum_is_positive_zero():
    assert fp32_divide(0, 1) == 0
    assert fp32_divide(0, 65535) == 0


def test_zero_count_is_refused_by_the_divider():
    with pytest.raises(ValueError):
        fp32_divide(5, 0)


def test_random_quotients_against_integer_rounding():
    rng = random.Random(20250301)
    for _ in range(200_000):
        kind = rng.randrange(4)
        if kind == 0:
            total = rng.randint(lta.SUM_MIN, lta.SUM_MAX)
            count = rng.randint(1, lta.COUNT_MAX)
        elif kind == 1:
            total = rng.randint(-4096, 4095)
            count = rng.randint(1, 64)
        elif kind == 2:
            total = rng.choice((lta.SUM_MIN, lta.SUM_MAX, 1, -1)) + rng.randint(-3, 3)
            total = max(lta.SUM_MIN, min(lta.SUM_MAX, total))
            count = rng.choice((1, 2, 3, 1024, 65535, rng.randint(1, 65535)))
        else:
            count = rng.randint(1, lta.COUNT_MAX)
            total = max(lta.SUM_MIN, min(lta.SUM_MAX, count * rng.randint(-128, 128) + rng.randint(-1, 1)))
        if total == 0:
            continue
        assert fp32_divide(total, count) == nearest_fp32_bits(total, count), (total, count)


# RECORDS

def test_record_fields_and_order(lanes):
    model = enabled(lanes)
    model.slot(0, row(lanes, {0: beat_for(0, 5, re=100, im=-50, weight=4), 2: beat_for(2, 127, re=-3, im=9, weight=1)}))
    model.slot(1, idle(lanes))
    records = drain(model)

    cells = 128 * lanes
    assert len(records) == cells
    assert [word >> 80 & 0x3FF for word, _ in records] == list(range(cells))
    assert [last for _, last in records] == [False] * (cells - 1) + [True]

    first = cell_record(records, 0, 5)
    assert first["re"] == fp32_divide(100, 4)
    assert first["im"] == fp32_divide(-50, 4)
    assert first["count"] == 4
    assert first["zero_count"] == 0
    assert first["saturated"] == 0
    assert first["reserved"] == 0
    assert first["integration"] == 0
    assert cell_record(records, 2, 127)["re"] == 0xC0400000


def test_zero_sum_with_count_gives_positive_zero_field(lanes):
    model = enabled(lanes)
    model.slot(0, row(lanes, {0: beat_for(0, 1, re=7, im=0, weight=2)}))
    model.slot(0, row(lanes, {0: beat_for(0, 1, re=-7, im=0, weight=3)}))
    model.slot(1, idle(lanes))
    record = cell_record(drain(model), 0, 1)
    assert record["re"] == 0
    assert record["im"] == 0
    assert record["count"] == 5
    assert record["zero_count"] == 0


def test_zero_count_record_is_flagged(lanes):
    model = enabled(lanes)
    model.slot(0, row(lanes, {0: beat_for(0, 9, re=300, im=-2, weight=0)}))
    model.slot(1, idle(lanes))
    record = cell_record(drain(model), 0, 9)
    assert record["re"] == 0
    assert record["im"] == 0
    assert record["count"] == 0
    assert record["zero_count"] == 1
    assert model.counters["zero_count_records"] == 128 * lanes


def test_sum_saturation_and_flag(lanes):
    model = enabled(lanes)
    for _ in range(2100):
        model.slot(0, row(lanes, {0: beat_for(0, 3, re=4095, im=-4096, weight=1)}))
    model.slot(1, idle(lanes))
    record = cell_record(drain(model), 0, 3)
    assert record["re"] == fp32_divide(lta.SUM_MAX, 2100)
    assert record["im"] == fp32_divide(lta.SUM_MIN, 2100)
    assert record["saturated"] == 1
    assert model.counters["saturated_records"] == 1


def test_saturation_clears_when_sum_returns_inside_range(lanes):
    model = enabled(lanes)
    for _ in range(2050):
        model.slot(0, row(lanes, {1: beat_for(1, 0, re=4095, weight=1)}))
    model.slot(0, row(lanes, {1: beat_for(1, 0, re=-1, weight=1)}))
    model.slot(1, idle(lanes))
    record = cell_record(drain(model), 1, 0)
    assert record["re"] == fp32_divide(lta.SUM_MAX - 1, 2051)
    assert record["saturated"] == 0


def test_count_saturation_and_flag(lanes):
    top = lanes - 1
    model = enabled(lanes)
    for _ in range(4400):
        model.slot(0, row(lanes, {top: beat_for(top, 64, re=1, weight=15)}))
    model.slot(1, idle(lanes))
    record = cell_record(drain(model), top, 64)
    assert record["count"] == lta.COUNT_MAX
    assert record["re"] == fp32_divide(4400, lta.COUNT_MAX)
    assert record["saturated"] == 1


def test_empty_integration_gives_a_full_flagged_dump(lanes):
    cells = 128 * lanes
    model = enabled(lanes)
    model.slot(0, row(lanes, {0: beat_for(0, 0, re=1, weight=1)}))
    for _ in range(1024):
        model.slot(1, idle(lanes))
    model.slot(0, row(lanes, {0: beat_for(0, 0, re=2, weight=1)}))
    model.slot(1, idle(lanes))
    records = drain(model)

    assert len(records) == 3 * cells
    empty = [unpack_record(word) for word, _ in records[cells:2 * cells]]
    assert all(record["zero_count"] == 1 and record["integration"] == 1 for record in empty)
    assert cell_record(records[2 * cells:], 0, 0)["re"] == 0x40000000
    assert cell_record(records[2 * cells:], 0, 0)["integration"] == 2
    assert model.counters["integrations"] == 3


def test_swap_slot_beats_belong_to_the_new_integration(lanes):
    model = enabled(lanes)
    model.slot(1, row(lanes, {0: beat_for(0, 2, re=10, weight=1)}))
    model.slot(0, row(lanes, {0: beat_for(0, 2, re=20, weight=1)}))
    model.slot(1, idle(lanes))
    records = drain(model)
    assert cell_record(records, 0, 2)["re"] == fp32_divide(10, 1)
    assert cell_record(records[128 * lanes:], 0, 2)["re"] == fp32_divide(20, 1)


def test_lane_field_error_drops_the_beat(lanes):
    model = enabled(lanes)
    model.slot(0, row(lanes, {0: beat_for(1, 4, re=5, weight=1), 1: beat_for(1, 4, re=6, weight=1),
                              3: beat_for(0, 4, re=7, weight=1)}))
    model.slot(1, idle(lanes))
    records = drain(model)
    assert cell_record(records, 1, 4)["re"] == fp32_divide(6, 1)
    assert cell_record(records, 0, 4)["zero_count"] == 1
    assert model.counters["field_errors"] == 2
    assert model.counters["products0"] == 1
    assert model.counters["products3"] == 1


def test_field_three_is_an_error_at_three_lanes():
    model = enabled(3)
    model.slot(0, [Beat(1, 0, 1, (3 << 7) | 1), None, None])
    assert model.counters["field_errors"] == 1


@pytest.mark.parametrize("field", [5, 6, 7])
def test_fields_past_the_top_lane_are_errors_at_five_lanes(field):
    model = enabled(5)
    model.slot(0, [None, None, None, None, Beat(1, 0, 1, (field << 7) | 1)])
    assert model.counters["field_errors"] == 1
    assert model.counters["products4"] == 1


def test_four_lanes_take_a_nine_bit_address():
    model = enabled(4)
    model.slot(0, [None, None, None, Beat(1, 0, 1, (7 << 7) | 5)])
    model.slot(1, idle(4))
    records = drain(model)
    assert model.counters["field_errors"] == 0
    assert cell_record(records, 3, 5)["count"] == 1


def test_disabled_lane_is_counted_but_not_added(lanes):
    model = enabled(lanes)
    assert model.write(lta.ADDR_CONTROL, 0x0000_0B01) == lta.OKAY
    model.slot(0, row(lanes, {2: beat_for(2, 8, re=40, weight=2), 3: beat_for(0, 8, re=1, weight=1)}))
    model.slot(1, idle(lanes))
    records = drain(model)
    assert cell_record(records, 2, 8)["zero_count"] == 1
    assert model.counters["products2"] == 1
    assert model.counters["field_errors"] == 1


def test_first_slot_sets_parity_without_a_dump(lanes):
    model = enabled(lanes)
    model.slot(1, idle(lanes))
    model.slot(1, idle(lanes))
    assert model.records_pending() == 0
    status, response = model.read(lta.ADDR_STATUS)
    assert response == lta.OKAY
    assert status & lta.STATUS_MODELLED_MASK == (lanes << 8) | (1 << 4)


def test_five_lanes_use_a_ten_bit_cell():
    model = enabled(5)
    model.slot(0, [None, None, None, None, beat_for(4, 127, re=3, weight=3)])
    model.slot(1, idle(5))
    records = drain(model)
    assert len(records) == 640
    assert records[-1][1]
    assert cell_record(records, 4, 127)["cell"] == 0x27F
    assert cell_record(records, 4, 127)["re"] == 0x3F800000


def test_four_lanes_leave_the_top_cell_bit_clear():
    model = enabled(4)
    model.slot(0, [None, None, None, beat_for(3, 127, re=3, weight=3)])
    model.slot(1, idle(4))
    records = drain(model)
    assert len(records) == 512
    assert records[-1][1]
    assert cell_record(records, 3, 127)["cell"] == 0x1FF
    assert all(not (word >> 89) & 1 for word, _ in records)


def test_default_is_five_lanes():
    model = LongTermIntegrator()
    assert model.num_lanes == 5
    assert model.read(lta.ADDR_STATUS)[0] & lta.STATUS_MODELLED_MASK == 5 << 8


@pytest.mark.parametrize("num_lanes", [2, 6])
def test_lane_count_outside_three_to_five_is_refused(num_lanes):
    with pytest.raises(ValueError):
        LongTermIntegrator(num_lanes)


def test_slot_while_disabled_is_refused(lanes):
    model = LongTermIntegrator(lanes)
    with pytest.raises(RuntimeError):
        model.slot(0, idle(lanes))


def test_slot_needs_one_entry_per_lane(lanes):
    model = enabled(lanes)
    with pytest.raises(ValueError):
        model.slot(0, idle(lanes - 1))


# SHORT INTEGRATIONS

def test_short_integration_is_counted(lanes):
    model = enabled(lanes)
    model.slot(0, idle(lanes), cycle=100)
    model.slot(1, idle(lanes), cycle=100 + 1023)
    model.slot(0, idle(lanes), cycle=100 + 1023 + 1024)
    assert model.counters["short_integrations"] == 1
    assert model.counters["integrations"] == 2


def test_int_length_applies_to_the_running_integration(lanes):
    model = enabled(lanes)
    model.slot(0, idle(lanes), cycle=0)
    assert model.write(lta.ADDR_INT_LENGTH, 2000) == lta.OKAY
    model.slot(1, idle(lanes), cycle=1500)
    assert model.counters["short_integrations"] == 1


# COUNTERS

def test_rate_counter_wraps(lanes):
    top = lanes - 1
    address = lta.ADDR_PRODUCTS + 4 * top
    model = enabled(lanes)
    assert model.write(address, 0xFFFFFFFE) == lta.OKAY
    for _ in range(3):
        model.slot(0, row(lanes, {top: beat_for(top, 0, weight=1)}))
    assert model.read(address) == (1, lta.OKAY)


def test_error_counter_saturates(lanes):
    model = enabled(lanes)
    assert model.write(lta.ADDR_FIELD_ERRORS, 0xFFFFFFFD) == lta.OKAY
    model.slot(0, [beat_for(1, 0)] + [beat_for(0, 0)] * (lanes - 1))
    assert model.read(lta.ADDR_FIELD_ERRORS) == (0xFFFFFFFF, lta.OKAY)
    model.slot(0, row(lanes, {0: beat_for(1, 0)}))
    assert model.read(lta.ADDR_FIELD_ERRORS) == (0xFFFFFFFF, lta.OKAY)


def test_counter_map_follows_the_lane_count(lanes):
    model = enabled(lanes)
    model.slot(0, [beat_for(lane, 0) for lane in range(lanes)])
    for lane in range(lanes):
        assert model.read(lta.ADDR_PRODUCTS + 4 * lane) == (1, lta.OKAY)
    for address in range(lta.ADDR_PRODUCTS + 4 * lanes, lta.ADDR_INTEGRATIONS, 4):
        assert model.read(address) == (0, lta.SLVERR)
        assert model.write(address, 1) == lta.SLVERR
    assert model.read(lta.ADDR_INTEGRATIONS) == (0, lta.OKAY)


def test_overrun_cycles_wrap():
    model = enabled(4)
    assert model.write(lta.ADDR_OVERRUN_CYCLES, 0xFFFFFFF0) == lta.OKAY
    model.overrun(0x20)
    assert model.read(lta.ADDR_OVERRUN_CYCLES) == (0x10, lta.OKAY)


def test_counter_clear_and_partial_strobe(lanes):
    model = enabled(lanes)
    model.slot(0, row(lanes, {0: beat_for(0, 0)}))
    assert model.write(lta.ADDR_PRODUCTS, 5, strobe=0x3) == lta.SLVERR
    assert model.read(lta.ADDR_PRODUCTS) == (1, lta.OKAY)
    assert model.write(lta.ADDR_COUNTER_CLEAR, 1, strobe=0x2) == lta.OKAY
    assert model.read(lta.ADDR_PRODUCTS) == (1, lta.OKAY)
    assert model.write(lta.ADDR_COUNTER_CLEAR, 1) == lta.OKAY
    assert model.read(lta.ADDR_PRODUCTS) == (0, lta.OKAY)


def test_counter_writes_refused_during_core_reset():
    model = enabled(4)
    model.core_reset_active = True
    assert model.write(lta.ADDR_RECORDS, 7) == lta.SLVERR
    assert model.write(lta.ADDR_COUNTER_CLEAR, 1) == lta.SLVERR
    assert model.read(lta.ADDR_RECORDS) == (0, lta.OKAY)


# REGISTERS

def test_register_reset_values_and_responses(lanes):
    model = LongTermIntegrator(lanes)
    assert model.read(lta.ADDR_CONTROL) == (lane_mask(lanes) << 8, lta.OKAY)
    assert model.read(lta.ADDR_INT_LENGTH) == (1024, lta.OKAY)
    assert model.read(lta.ADDR_COUNTER_CLEAR) == (0, lta.OKAY)
    assert model.read(0x14) == (0, lta.SLVERR)
    assert model.read(lta.ADDR_PRODUCTS + 4 * lanes) == (0, lta.SLVERR)
    assert model.read(0x5C) == (0, lta.SLVERR)
    assert model.write(lta.ADDR_STATUS, 1) == lta.SLVERR
    assert model.write(lta.ADDR_INTEGRATION, 1) == lta.SLVERR
    assert model.write(0x80, 1) == lta.SLVERR
    assert model.read(lta.ADDR_CONTROL + 1) == (0, lta.SLVERR)
    assert model.write(lta.ADDR_INT_LENGTH + 2, 4096) == lta.SLVERR
    assert model.read(lta.ADDR_INT_LENGTH) == (1024, lta.OKAY)


def test_int_length_merged_check():
    model = LongTermIntegrator(4)
    assert model.write(lta.ADDR_INT_LENGTH, 1023) == lta.SLVERR
    assert model.read(lta.ADDR_INT_LENGTH) == (1024, lta.OKAY)
    assert model.write(lta.ADDR_INT_LENGTH, 0x0000_0100, strobe=0x2) == lta.SLVERR
    assert model.write(lta.ADDR_INT_LENGTH, 0x0001_0000, strobe=0x4) == lta.OKAY
    assert model.read(lta.ADDR_INT_LENGTH) == (0x0001_0400, lta.OKAY)


def test_control_byte_strobes(lanes):
    model = LongTermIntegrator(lanes)
    assert model.write(lta.ADDR_CONTROL, 0xFFFF_0301, strobe=0x1) == lta.OKAY
    assert model.read(lta.ADDR_CONTROL) == ((lane_mask(lanes) << 8) | 1, lta.OKAY)
    assert model.write(lta.ADDR_CONTROL, 0x0000_0500, strobe=0x2) == lta.OKAY
    assert model.read(lta.ADDR_CONTROL) == (0x00000501, lta.OKAY)
    assert model.write(lta.ADDR_CONTROL, 0x0000_FF01) == lta.OKAY
    assert model.read(lta.ADDR_CONTROL) == ((lane_mask(lanes) << 8) | 1, lta.OKAY)


def test_core_reset_keeps_registers(lanes):
    model = enabled(lanes)
    model.write(lta.ADDR_INT_LENGTH, 4096)
    model.slot(0, row(lanes, {0: beat_for(0, 0)}))
    model.slot(1, idle(lanes))
    model.reset_core()
    assert model.read(lta.ADDR_INT_LENGTH) == (4096, lta.OKAY)
    assert model.read(lta.ADDR_CONTROL)[0] & 1 == 1
    assert model.read(lta.ADDR_INTEGRATION) == (0, lta.OKAY)
    assert model.read(lta.ADDR_PRODUCTS) == (0, lta.OKAY)
    assert model.records_pending() == 0
