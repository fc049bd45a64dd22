from collections import deque
from fractions import Fraction
from typing import NamedTuple, Optional, Sequence

PRODUCT_BITS = 13
WEIGHT_BITS = 4
CELL_BITS = 7
CELLS_PER_LANE = 1 << CELL_BITS
SUM_MIN = -(1 << 23)
SUM_MAX = (1 << 23) - 1
COUNT_MAX = 0xFFFF
COUNTER_MAX = 0xFFFFFFFF
INT_LENGTH_DEFAULT = 1024
INT_LENGTH_MIN = 1024

OKAY = 0b00
SLVERR = 0b10

ADDR_CONTROL = 0x00
ADDR_INT_LENGTH = 0x04
ADDR_STATUS = 0x08
ADDR_COUNTER_CLEAR = 0x0C
ADDR_INTEGRATION = 0x10
ADDR_PRODUCTS = 0x20
ADDR_INTEGRATIONS = 0x40
ADDR_RECORDS = 0x44
ADDR_ZERO_COUNT_RECORDS = 0x48
ADDR_OVERRUN_CYCLES = 0x4C
ADDR_FIELD_ERRORS = 0x50
ADDR_SHORT_INTEGRATIONS = 0x54
ADDR_SATURATED_RECORDS = 0x58

# Only PARITY and NUM_LANES of STATUS follow from transactions
STATUS_MODELLED_MASK = 0x00000F10

ERROR_COUNTERS = ("field_errors", "short_integrations", "saturated_records")


class Beat(NamedTuple):
    re: int
    im: int
    weight: int
    addr: int


# FP32 DIVISION

def _power_of_two(exponent: int) -> Fraction:
    if exponent >= 0:
        return Fraction(1 << exponent)
    return Fraction(1, 1 << -exponent)


def fp32_divide(total: int, count: int) -> int:
    """FP32 bits of total / count, rounded to nearest even from the exact rational."""
    if not SUM_MIN <= total <= SUM_MAX:
        raise ValueError(f"sum {total} outside the 24-bit range")
    if not 1 <= count <= COUNT_MAX:
        raise ValueError(f"count {count} outside 1 to 65535")
    if total == 0:
        return 0

    sign = 1 if total < 0 else 0
    quotient = Fraction(abs(total), count)

    exponent = quotient.numerator.bit_length() - quotient.denominator.bit_length()
    if quotient < _power_of_two(exponent):
        exponent -= 1

    # Python rounds a Fraction half to even
    significand = round(quotient / _power_of_two(exponent - 23))
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1

    if not -16 <= exponent <= 23:
        raise AssertionError(f"exponent {exponent} outside the stated range")
    return (sign << 31) | ((exponent + 127) << 23) | (significand - (1 << 23))


# RECORD PACKING

def pack_record(re_sum: int, im_sum: int, count: int, cell: int, integration: int) -> int:
    zero_count = count == 0
    saturated = re_sum in (SUM_MIN, SUM_MAX) or im_sum in (SUM_MIN, SUM_MAX) or count == COUNT_MAX
    if zero_count:
        re_field = 0
        im_field = 0
    else:
        re_field = fp32_divide(re_sum, count)
        im_field = fp32_divide(im_sum, count)

    word = re_field
    word |= im_field << 32
    word |= count << 64
    word |= cell << 80
    word |= int(zero_count) << 90
    word |= int(saturated) << 91
    word |= (integration & COUNTER_MAX) << 96
    return word


def unpack_record(word: int) -> dict:
    return {
        "re": word & COUNTER_MAX,
        "im": (word >> 32) & COUNTER_MAX,
        "count": (word >> 64) & COUNT_MAX,
        "cell": (word >> 80) & 0x3FF,
        "zero_count": (word >> 90) & 1,
        "saturated": (word >> 91) & 1,
        "reserved": (word >> 92) & 0xF,
        "integration": (word >> 96) & COUNTER_MAX,
    }


def _saturate(value: int, low: int, high: int) -> int:
    return max(low, min(high, value))


def _signed(value: int, bits: int) -> int:
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# INTEGRATOR

class LongTermIntegrator:
    """What is accumulated and dumped, and in which order, without cycle timing.

    Records of a dump are queued at the swap that ends the integration, and every queued record is
    counted as transferred. OVERRUN_CYCLES depends on timing alone, so the bench adds the hold cycles
    that it sees at the port through overrun().
    """

    def __init__(self, num_lanes: int = 5):
        if not 3 <= num_lanes <= 5:
            raise ValueError("NUM_LANES must be 3 to 5")
        self.num_lanes = num_lanes
        self.lane_bits = (num_lanes - 1).bit_length()
        self.addr_bits = CELL_BITS + self.lane_bits
        self.counter_names = [f"products{lane}" for lane in range(num_lanes)] + [
            "integrations",
            "records",
            "zero_count_records",
            "overrun_cycles",
            "field_errors",
            "short_integrations",
            "saturated_records",
        ]
        self.core_reset_active = False
        self.reset_registers()
        self.reset_core()

    # RESETS

    def reset_registers(self) -> None:
        self.enable = False
        self.lane_enable = [True] * self.num_lanes
        self.int_length = INT_LENGTH_DEFAULT

    def reset_core(self) -> None:
        self.cells = [[[0, 0, 0] for _ in range(CELLS_PER_LANE)] for _ in range(self.num_lanes)]
        self.counters = {name: 0 for name in self.counter_names}
        self.parity: Optional[int] = None
        self.integration = 0
        self.swap_cycle: Optional[int] = None
        self.pending = deque()

    # PRODUCT PORT

    def slot(self, tag: int, beats: Sequence[Optional[Beat]], cycle: Optional[int] = None) -> None:
        """One edge with prod_ready high: the tag and one beat (or None) per lane.

        cycle is the slot's clk cycle number. It is needed only to find short integrations.
        """
        if not self.enable:
            raise RuntimeError("a slot was taken with CONTROL.ENABLE clear")
        if len(beats) != self.num_lanes:
            raise ValueError("one beat or None per lane")
        tag &= 1

        if self.parity is None:
            self.parity = tag
            self.swap_cycle = cycle
        elif tag != self.parity:
            if cycle is not None and self.swap_cycle is not None:
                if cycle - self.swap_cycle < self.int_length:
                    self._count("short_integrations")
            self._dump()
            self.parity = tag
            self.integration = (self.integration + 1) & COUNTER_MAX
            self.swap_cycle = cycle
            self._count("integrations")

        for lane, beat in enumerate(beats):
            if beat is not None:
                self._accept(lane, beat)

    def _accept(self, lane: int, beat: Beat) -> None:
        self._count(f"products{lane}")
        if not self.lane_enable[lane]:
            return

        addr = beat.addr & ((1 << self.addr_bits) - 1)
        if addr >> CELL_BITS != lane:
            self._count("field_errors")
            return

        cell = self.cells[lane][addr & (CELLS_PER_LANE - 1)]
        cell[0] = _saturate(cell[0] + _signed(beat.re, PRODUCT_BITS), SUM_MIN, SUM_MAX)
        cell[1] = _saturate(cell[1] + _signed(beat.im, PRODUCT_BITS), SUM_MIN, SUM_MAX)
        cell[2] = min(COUNT_MAX, cell[2] + (beat.weight & ((1 << WEIGHT_BITS) - 1)))

    # DUMP

    def _dump(self) -> None:
        for lane in range(self.num_lanes):
            for index in range(CELLS_PER_LANE):
                re_sum, im_sum, count = self.cells[lane][index]
                word = pack_record(re_sum, im_sum, count, (lane << CELL_BITS) | index, self.integration)
                last = lane == self.num_lanes - 1 and index == CELLS_PER_LANE - 1
                self.pending.append((word, last))
                self._count("records")
                if count == 0:
                    self._count("zero_count_records")
                if (word >> 91) & 1:
                    self._count("saturated_records")
                self.cells[lane][index] = [0, 0, 0]

    def take_record(self) -> tuple:
        """The next record in port order, as (128-bit word, tlast)."""
        return self.pending.popleft()

    def records_pending(self) -> int:
        return len(self.pending)

    # COUNTERS

    def _count(self, name: str, events: int = 1) -> None:
        value = self.counters[name] + events
        if name in ERROR_COUNTERS:
            self.counters[name] = min(COUNTER_MAX, value)
        else:
            self.counters[name] = value & COUNTER_MAX

    def overrun(self, cycles: int) -> None:
        self._count("overrun_cycles", cycles)

    def _counter_name(self, address: int) -> Optional[str]:
        if ADDR_PRODUCTS <= address < ADDR_PRODUCTS + 4 * self.num_lanes:
            return f"products{(address - ADDR_PRODUCTS) // 4}"
        names = {
            ADDR_INTEGRATIONS: "integrations",
            ADDR_RECORDS: "records",
            ADDR_ZERO_COUNT_RECORDS: "zero_count_records",
            ADDR_OVERRUN_CYCLES: "overrun_cycles",
            ADDR_FIELD_ERRORS: "field_errors",
            ADDR_SHORT_INTEGRATIONS: "short_integrations",
            ADDR_SATURATED_RECORDS: "saturated_records",
        }
        return names.get(address)

    # REGISTER PORT

    def _control(self) -> int:
        value = int(self.enable)
        for lane in range(self.num_lanes):
            value |= int(self.lane_enable[lane]) << (8 + lane)
        return value

    @staticmethod
    def _merge(old: int, data: int, strobe: int) -> int:
        merged = old
        for byte in range(4):
            if (strobe >> byte) & 1:
                mask = 0xFF << (8 * byte)
                merged = (merged & ~mask) | (data & mask)
        return merged & COUNTER_MAX

    def write(self, address: int, data: int, strobe: int = 0xF) -> int:
        """One AXI4-Lite write; returns BRESP."""
        if address & 0x3:
            return SLVERR
        address &= 0xFF
        data &= COUNTER_MAX
        strobe &= 0xF

        if address == ADDR_CONTROL:
            merged = self._merge(self._control(), data, strobe)
            self.enable = bool(merged & 1)
            self.lane_enable = [bool((merged >> (8 + lane)) & 1) for lane in range(self.num_lanes)]
            return OKAY

        if address == ADDR_INT_LENGTH:
            merged = self._merge(self.int_length, data, strobe)
            if merged < INT_LENGTH_MIN:
                return SLVERR
            self.int_length = merged
            return OKAY

        if address == ADDR_COUNTER_CLEAR:
            if self.core_reset_active:
                return SLVERR
            if strobe & 1 and data & 1:
                for name in self.counters:
                    self.counters[name] = 0
            return OKAY

        name = self._counter_name(address)
        if name is not None:
            if self.core_reset_active or strobe != 0xF:
                return SLVERR
            self.counters[name] = data
            return OKAY

        return SLVERR

    def read(self, address: int) -> tuple:
        """One AXI4-Lite read; returns (RDATA, RRESP)."""
        if address & 0x3:
            return 0, SLVERR
        address &= 0xFF

        if address == ADDR_CONTROL:
            return self._control(), OKAY
        if address == ADDR_INT_LENGTH:
            return self.int_length, OKAY
        if address == ADDR_STATUS:
            parity = self.parity if self.parity is not None else 0
            return (self.num_lanes << 8) | (parity << 4), OKAY
        if address == ADDR_COUNTER_CLEAR:
            return 0, OKAY
        if address == ADDR_INTEGRATION:
            return self.integration, OKAY

        name = self._counter_name(address)
        if name is not None:
            return self.counters[name], OKAY
        return 0, SLVERR
