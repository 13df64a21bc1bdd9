# ==========================================================================
# rxbf_model.py: bit-exact reference model of rxbf_slice
# ==========================================================================

from collections import deque

# --------------------------------------------------------------------------
# Constants
# --------------------------------------------------------------------------

WINDOW_DEPTH_DEFAULT = 16
WINDOW_DEPTH_RANGE   = range(12, 25)

RECORD_SAMPLES  = 1024
DISTANCES       = 64
COLUMNS         = 8
LANE_COLUMNS    = 4
PSUM_BITS       = 28
PSUM_MASK       = (1 << PSUM_BITS) - 1

STREAM_TO_PSUM  = 8
PSUM_LATENCY    = 3
GROUP_GAP       = 12
GROUP0_READY    = 64
DONE_LATENCY    = 16
COMPLETE_WINDOW = 8
COEF_GUARD      = 16

# Latest cycle after a pass ends at which the writer may still see a record
# start as inside the pass (filter and writer pipeline on top of DONE_LATENCY)
PASS_END_GUARD  = DONE_LATENCY + 8

# Register addresses
CTRL    = 0x000
STATUS  = 0x004
COEF0   = 0x008
COEF1   = 0x00C
ELEM    = 0x010
GEOM    = 0x014
APER    = 0x018
STEER   = 0x01C
WEIGHT  = 0x100
START   = 0x200

# STATUS bits
ACTIVE   = 0
DONE     = 1
WINDOW   = 2
UNDERRUN = 3
GAP      = 4
EMPTY0   = 5
EMPTY1   = 6
RECORD0  = 8
RECORD1  = 9

STATUS_STICKY = 0x7E


class Unspecified(Exception):
    """The stimulus falls where doc/interface.rst leaves the order free."""


# --------------------------------------------------------------------------
# Number formats
# --------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


# --------------------------------------------------------------------------
# Channel filter
# --------------------------------------------------------------------------

class HighPassFilter:

    def __init__(self):
        self.pending = (0, 0)
        self.active  = (0, 0)
        self.clear()

    def clear(self):
        self.x1 = 0
        self.x2 = 0
        self.w1 = 0
        self.w2 = 0

    def take(self, sample, start):
        if start:
            self.active = self.pending
        a1, a2 = self.active

        zeros = sample - 2 * self.x1 + self.x2
        state = saturate(((zeros << 14) - a1 * self.w1 - a2 * self.w2 + (1 << 11)) >> 12, 16)
        output = saturate((state + 2) >> 2, 12)

        self.x2 = self.x1
        self.x1 = sample
        self.w2 = self.w1
        self.w1 = state
        return output


# --------------------------------------------------------------------------
# Record banks of one channel
# --------------------------------------------------------------------------

class RecordBanks:

    def __init__(self):
        self.samples         = [[0] * RECORD_SAMPLES, [0] * RECORD_SAMPLES]
        self.complete        = [False, False]
        self.newest          = 1
        self.write_bank      = None
        self.write_index     = 0
        self.completed_cycle = None

    def start(self, pass_bank):
        if pass_bank is None:
            bank = 1 - self.newest
        else:
            bank = 1 - pass_bank
        if bank == self.newest:
            self.newest = 1 - bank
        self.complete[bank] = False
        self.write_bank  = bank
        self.write_index = 0

    def store(self, sample, cycle):
        if self.write_bank is None:
            return
        self.samples[self.write_bank][self.write_index] = sample
        self.write_index += 1
        if self.write_index == RECORD_SAMPLES:
            self.complete[self.write_bank] = True
            self.newest = self.write_bank
            self.write_bank = None
            self.completed_cycle = cycle


# --------------------------------------------------------------------------
# Slice
# --------------------------------------------------------------------------

class Slice:

    def __init__(self, window_depth=WINDOW_DEPTH_DEFAULT):
        if window_depth not in WINDOW_DEPTH_RANGE:
            raise ValueError("window depth %d outside 12..24" % window_depth)
        self.window_depth = window_depth
        self.cycle = 0
        self.in_reset = False
        self.reset()

    # ----------------------------------------------------------------------
    # Reset
    # ----------------------------------------------------------------------

    def reset(self):
        self.filters = [HighPassFilter(), HighPassFilter()]
        self.banks   = [RecordBanks(), RecordBanks()]

        self.elem          = [0, 0]
        self.groups_minus1 = 15
        self.rows          = 512
        self.slope         = 0
        self.row_offset    = 0
        self.offset        = 0
        self.steer         = 0
        self.weight        = [0] * DISTANCES
        self.start_delay   = [0] * DISTANCES
        self.status        = 0

        self.pass_active     = False
        self.pass_bank       = [None, None]
        self.pass_empty      = [False, False]
        self.pass_samples    = [[], []]
        self.pass_end_cycle  = None
        self.group           = 0
        self.row             = 0
        self.ready_cycle     = 0
        self.columns         = []

        self.coef_write_cycle   = [None, None]
        self.record_start_cycle = [None, None]
        self.clear_cycle        = None
        self.last_sample_cycle  = None

        self.products = {}
        self.psum_pipe = deque([None] * PSUM_LATENCY)

        self.stats = dict.fromkeys((
            "rows_accepted", "rows_in_gap", "rows_idle", "taps_weighted",
            "taps_outside_record", "taps_negative", "taps_window_weighted",
            "taps_window_unweighted", "taps_window_sensitive", "records_started",
            "records_completed", "psum_rows", "psum_rows_with_products"), 0)

    def hold_reset(self, asserted):
        # Compute reset held for a stretch of cycles; transfers get ERROR
        self.in_reset = asserted
        if asserted:
            cycle = self.cycle
            self.reset()
            self.cycle = cycle

    # ----------------------------------------------------------------------
    # Status
    # ----------------------------------------------------------------------

    # UNDERRUN is never raised. With at most one row a cycle and the 12-cycle
    # group gap the reader keeps every window filled, so a case that would
    # need it is outside what the model predicts.
    def _event(self, bit):
        self.status |= 1 << bit

    def status_word(self):
        word = self.status & STATUS_STICKY
        if self.pass_active:
            word |= 1 << ACTIVE
        for channel, bit in ((0, RECORD0), (1, RECORD1)):
            banks = self.banks[channel]
            if banks.complete[banks.newest]:
                word |= 1 << bit
        return word

    # ----------------------------------------------------------------------
    # AHB-Lite transfers, applied between two clk cycles
    # ----------------------------------------------------------------------

    @staticmethod
    def mapped(address):
        return (address <= STEER) or (WEIGHT <= address < START + 4 * DISTANCES)

    def write(self, address, data, size=2):
        if self.in_reset or size != 2 or address & 3 or not self.mapped(address):
            return False
        if self.pass_active and address not in (CTRL, STATUS, COEF0, COEF1):
            return False
        if address == GEOM and (data >> 16) & 0x3FF < 32:
            return False

        if address == CTRL:
            self._control(data)
        elif address == STATUS:
            self.status &= ~(data & STATUS_STICKY)
        elif address in (COEF0, COEF1):
            channel = (address - COEF0) >> 2
            started = self.record_start_cycle[channel]
            if started is not None and self.cycle - started < COEF_GUARD:
                raise Unspecified("COEF write within 16 cycles of a record start")
            self.filters[channel].pending = (signed(data, 14), signed(data >> 16, 14))
            self.coef_write_cycle[channel] = self.cycle
        elif address == ELEM:
            self.elem = [data & 0x7F, (data >> 16) & 0x7F]
        elif address == GEOM:
            self.groups_minus1 = data & 0xF
            self.rows = (data >> 16) & 0x3FF
        elif address == APER:
            self.slope = data & 0xFF
            self.row_offset = (data >> 16) & 0x3FF
        elif address == STEER:
            self.offset = data & 0xFFF
            self.steer = (data >> 16) & 0xFF
        elif address < START:
            self.weight[(address - WEIGHT) >> 2] = data & 0xFF
        else:
            self.start_delay[(address - START) >> 2] = data & 0x3FF
        return True

    def read(self, address, size=2):
        if self.in_reset or size != 2 or address & 3 or not self.mapped(address):
            return False, 0
        if address == CTRL:
            return True, 0
        if address == STATUS:
            return True, self.status_word()
        if address in (COEF0, COEF1):
            a1, a2 = self.filters[(address - COEF0) >> 2].pending
            return True, (a1 & 0x3FFF) | (a2 & 0x3FFF) << 16
        if address == ELEM:
            return True, self.elem[0] | self.elem[1] << 16
        if address == GEOM:
            return True, self.groups_minus1 | self.rows << 16
        if address == APER:
            return True, self.slope | self.row_offset << 16
        if address == STEER:
            return True, self.offset | self.steer << 16
        if address < START:
            return True, self.weight[(address - WEIGHT) >> 2]
        return True, self.start_delay[(address - START) >> 2]

    def _control(self, data):
        if data & 4 and self.pass_active:
            self.pass_active = False
            self.pass_end_cycle = self.cycle
        if data & 2:
            if self.last_sample_cycle is not None and self.cycle - self.last_sample_cycle <= 8:
                raise Unspecified("CLEAR within 8 cycles of a sample")
            self.clear_cycle = self.cycle
            for channel_filter in self.filters:
                channel_filter.clear()
        if data & 1 and not self.pass_active:
            self._start_pass()

    # ----------------------------------------------------------------------
    # Pass and group setup
    # ----------------------------------------------------------------------

    def _start_pass(self):
        for channel in (0, 1):
            banks = self.banks[channel]
            completed = banks.completed_cycle
            if completed is not None and 0 <= self.cycle - completed < COMPLETE_WINDOW:
                raise Unspecified("record of channel %d completes within 8 cycles of START" % channel)
            self.pass_bank[channel] = banks.newest
            self.pass_empty[channel] = not banks.complete[banks.newest]
            if self.pass_empty[channel]:
                self._event(EMPTY0 + channel)

        self.pass_active = True
        self.pass_end_cycle = None
        self.pass_samples = [self.banks[n].samples[self.pass_bank[n]][:] for n in (0, 1)]
        self.group = 0
        self.row = 0
        self.ready_cycle = self.cycle + GROUP0_READY
        self._setup_group()

    def _setup_group(self):
        offset = signed(self.offset, 12)
        steer = signed(self.steer, 8)
        self.columns = []
        for channel in (0, 1):
            for column in range(COLUMNS):
                x = 8 * self.group + column
                distance = abs(x - self.elem[channel])
                if distance >= DISTANCES:
                    self.columns.append(dict(channel=channel, column=column, frozen=True,
                                             distance=distance, pointer=0, weight=0, threshold=0))
                    continue
                pointer = signed(self.start_delay[distance] + offset + steer * x, 16)
                self.columns.append(dict(channel=channel, column=column, frozen=False,
                                         distance=distance, pointer=pointer,
                                         weight=self.weight[distance],
                                         threshold=distance * self.slope - self.row_offset))

    # ----------------------------------------------------------------------
    # One stream row
    # ----------------------------------------------------------------------

    def _stream_row(self, increments):
        if not self.pass_active:
            if self.pass_end_cycle is not None and self.cycle - self.pass_end_cycle <= DONE_LATENCY:
                raise Unspecified("stream row within 16 cycles after the pass ended")
            self.stats["rows_idle"] += 1
            return
        if self.cycle < self.ready_cycle:
            if self.group == 0 and self.row == 0:
                raise Unspecified("stream row before group 0 is certainly ready")
            self.stats["rows_in_gap"] += 1
            self._event(GAP)
            return

        self.stats["rows_accepted"] += 1
        sums = self._row_products(increments)
        self.products[self.cycle + STREAM_TO_PSUM] = sums

        self.row += 1
        if self.row < self.rows:
            return
        self.row = 0
        if self.group == self.groups_minus1:
            self.pass_active = False
            self.pass_end_cycle = self.cycle
            self._event(DONE)
            return
        self.group += 1
        self.ready_cycle = self.cycle + GROUP_GAP + 1
        self._setup_group()

    def _row_products(self, increments):
        for entry in self.columns:
            if not entry["frozen"]:
                step = (increments >> (2 * entry["distance"])) & 3
                entry["pointer"] = signed(entry["pointer"] + step, 16)

        sums = [0] * COLUMNS
        for lane_start in range(0, 2 * COLUMNS, LANE_COLUMNS):
            lane = self.columns[lane_start:lane_start + LANE_COLUMNS]
            live = [entry["pointer"] for entry in lane if not entry["frozen"]]
            if not live:
                continue
            base = min(live)
            for entry in lane:
                if entry["frozen"]:
                    continue
                sums[entry["column"]] += self._tap_product(entry, base)
        return sums

    def _tap_product(self, entry, base):
        pointer = entry["pointer"]
        channel = entry["channel"]
        gated = entry["weight"] if self.row >= entry["threshold"] else 0
        distance_to_base = pointer - base
        inside = distance_to_base <= self.window_depth - 1

        # Taps whose outcome would change somewhere in the window depth range
        if gated and WINDOW_DEPTH_RANGE[0] <= distance_to_base <= WINDOW_DEPTH_RANGE[-1] - 1:
            self.stats["taps_window_sensitive"] += 1

        if not inside:
            if gated:
                self.stats["taps_window_weighted"] += 1
                self._event(WINDOW)
            else:
                self.stats["taps_window_unweighted"] += 1
            return 0
        if not gated:
            return 0

        self.stats["taps_weighted"] += 1
        if pointer < 0:
            self.stats["taps_negative"] += 1
            return 0
        if pointer >= RECORD_SAMPLES:
            self.stats["taps_outside_record"] += 1
            return 0
        if self.pass_empty[channel]:
            return 0
        return self.pass_samples[channel][pointer] * gated

    # ----------------------------------------------------------------------
    # Samples
    # ----------------------------------------------------------------------

    def _sample(self, channel, start, data):
        if self.clear_cycle is not None and self.cycle - self.clear_cycle <= 8:
            raise Unspecified("sample within 8 cycles of CLEAR")
        self.last_sample_cycle = self.cycle

        banks = self.banks[channel]
        if start:
            written = self.coef_write_cycle[channel]
            if written is not None and self.cycle - written < COEF_GUARD:
                raise Unspecified("record start within 16 cycles of a COEF write")
            if (not self.pass_active and self.pass_end_cycle is not None
                    and self.cycle - self.pass_end_cycle <= PASS_END_GUARD):
                raise Unspecified("record start close to the end of a pass")
            banks.start(self.pass_bank[channel] if self.pass_active else None)
            self.record_start_cycle[channel] = self.cycle
            self.stats["records_started"] += 1

        output = self.filters[channel].take(signed(data, 12), start)
        before = banks.complete[:]
        banks.store(output, self.cycle)
        if banks.complete != before:
            self.stats["records_completed"] += 1
        return output

    # ----------------------------------------------------------------------
    # One clk cycle
    # ----------------------------------------------------------------------

    def step(self, samples=((0, 0, 0), (0, 0, 0)), stream=(0, 0), psum=(0, 0)):
        """Apply one cycle of port inputs; return (valid, data) leaving psum_out."""
        if self.in_reset:
            self.cycle += 1
            return (0, 0)

        for channel, (valid, start, data) in enumerate(samples):
            if valid:
                self._sample(channel, start, data)

        stream_valid, stream_data = stream
        if stream_valid:
            self._stream_row(stream_data)

        psum_valid, psum_data = psum
        products = self.products.pop(self.cycle, None)
        leaving = None
        if psum_valid:
            self.stats["psum_rows"] += 1
            if products is not None:
                self.stats["psum_rows_with_products"] += 1
            word = 0
            for column in range(COLUMNS):
                value = (psum_data >> (PSUM_BITS * column)) & PSUM_MASK
                if products is not None:
                    value = (value + products[column]) & PSUM_MASK
                word |= value << (PSUM_BITS * column)
            leaving = word

        self.psum_pipe.append(leaving)
        left = self.psum_pipe.popleft()
        self.cycle += 1
        return (0, 0) if left is None else (1, left)

    def idle(self, cycles):
        rows = []
        for _ in range(cycles):
            valid, data = self.step()
            if valid:
                rows.append(data)
        return rows
