from model import dsp

FRAC = 20
ONE = 1 << FRAC
ROW = 8
LANES = 8
TAPS = dsp.TAPS
FILTER_DELAY = (TAPS - 1) << (FRAC - 1)      # (TAPS-1)/2 samples
INDEX_MASK = 0xFFFF

RATIO_LO = 0x0000
RATIO_HI = 0x0001
INV_RATIO = 0x0002
PILOT_CFG = 0x0003
BANK_SEL = 0x0004
COEF_BASE = 0x8000

RESULT_DONE = 0
RESULT_RESET = 1
RESULT_ACTIVE = 2
RESULT_ADDRESS = 3

RATIO_MIN = 0x124925
RATIO_MAX = 0x200000

STATUS_BUSY = 0x1
STATUS_PASSED = 0x2
STATUS_REFUSED_BUSY = 0x4
STATUS_RESTART = 0x8


def signed8(value):
    value &= 0xFF
    return value - 0x100 if value & 0x80 else value


def sat8(value):
    return max(-128, min(127, value))


def word_taps(parts):
    """Taps of a coefficient word given as eight 16-bit parts, part 0 lowest."""
    taps = []
    for tap in range(TAPS):
        part = parts[tap // 2]
        taps.append(signed8(part >> (8 * (tap % 2))))
    return taps


class Settings:
    def __init__(self, ratio=0x124925, inv_ratio=0xE000, pilot_cfg=0x0007, bank=0):
        self.ratio = ratio
        self.inv_ratio = inv_ratio
        self.rows = pilot_cfg & 0x1F
        self.interp = (pilot_cfg >> 8) & 1
        self.bank = bank


class Registers:
    def __init__(self):
        self.banks = [[[0] * 8 for phase in range(256)] for bank in range(2)]
        self.assembly = [[0] * 8 for bank in range(2)]
        self.reset()

    def reset(self):
        self.ratio_lo = 0x4925
        self.ratio_hi = 0x12
        self.inv_ratio = 0xE000
        self.pilot_cfg = 0x0007
        self.active = Settings()

    def shadow_ratio(self):
        return (self.ratio_hi << 16) | self.ratio_lo

    def write(self, address, data):
        """Apply one ring write; returns (result, committed settings or None)."""
        data &= 0xFFFF

        # coefficient parts
        if address & 0xF000 == COEF_BASE:
            bank = (address >> 11) & 1
            phase = (address >> 3) & 0xFF
            part = address & 7
            if bank == self.active.bank:
                return RESULT_ACTIVE, None
            self.assembly[bank][part] = data
            if part == 7:
                self.banks[bank][phase] = list(self.assembly[bank])
            return RESULT_DONE, None

        # shadows
        if address == RATIO_LO:
            self.ratio_lo = data
        elif address == RATIO_HI:
            self.ratio_hi = data & 0xFF
        elif address == INV_RATIO:
            self.inv_ratio = data
        elif address == PILOT_CFG:
            self.pilot_cfg = data & 0x11F
        elif address == BANK_SEL:
            ratio = self.shadow_ratio()
            rows = self.pilot_cfg & 0x1F
            if not RATIO_MIN <= ratio <= RATIO_MAX or not 1 <= rows <= 16:
                return RESULT_ADDRESS, None
            self.active = Settings(ratio, self.inv_ratio, self.pilot_cfg, data & 1)
            return RESULT_DONE, self.active
        else:
            return RESULT_ADDRESS, None
        return RESULT_DONE, None


class Symbol:
    def __init__(self, index, cycle, line, first_line, lane, position, offset, phase, i, q):
        self.index = index
        self.cycle = cycle          # phase controller cycle that issued it
        self.line = line            # port cycle of its last sample (tap 0)
        self.first_line = first_line  # port cycle of its first sample, None before the first row
        self.lane = lane
        self.position = position
        self.offset = offset
        self.phase = phase
        self.i = i
        self.q = q


class Estimate:
    def __init__(self, pilot, p0, rows, samples):
        self.pilot = pilot
        self.p0 = p0
        self.rows = rows
        self.samples = samples
        self.request_cycle = None
        self.issue_cycle = None     # cycle that issued symbol P
        self.capture_cycle = None   # cycle that wrote the last row
        self.start_edge = None
        self.end_edge = None
        self.e = None
        self.correction = None
        self.pending_cycle = None   # first cycle that sees the correction
        self.apply_cycle = None
        self.apply_index = None     # symbol index at the applying cycle
        self.apply_valid = None     # valid bit of the row in the applying cycle
        self.discarded = False


# Cycle t counts clk cycles from the first one whose samples are taken after
# reset. The row on the sample port in cycle t reaches the phase controller in
# cycle t + 1, and every record that names a cycle uses this count. Positions
# and ratios are exact integers in units of 2**-20 sample.
class Block:
    def __init__(self):
        self.registers = Registers()
        self.divider = 0
        self.reset()

    def reset(self):
        """State right after rst_n; macro contents are kept."""
        self.registers.reset()
        self.settings = self.registers.active
        self.settings_queue = []     # (first cycle in force, settings)
        self.bank_taps = self.decode_bank(self.settings.bank)
        self.cycle = 0

        # window, newest row last; rows before the first sample are zero
        self.rows = [[(0, 0)] * ROW for row in range(3)]
        self.row_lines = [None, None, None]
        self.row_valid = 0
        self.row_valid_prev = 0

        # phase controller
        self.position = 0
        self.index = 0
        self.correction = None

        # pilot and detector
        self.commit_cycle = None     # cycle after the last commit
        self.restart = True
        self.status = 0
        self.framer_edges = 0
        self.idle_since = -100
        self.request = None
        self.pilot = None            # Estimate in progress
        self.state = 'idle'

        # records
        self.symbols = []
        self.estimates = []
        self.requests = []
        self.warnings = []

    def decode_bank(self, bank):
        return [word_taps(parts) for parts in self.registers.banks[bank]]

    # RING SIDE

    def ring_write(self, address, data):
        """A ring write landing in the current cycle."""
        result, committed = self.registers.write(address, data)
        if committed is not None:
            self.settings_queue.append((self.cycle + 2, committed))
            self.commit_cycle = self.cycle + 1
        return result

    def discard_pilot(self):
        if self.pilot is not None:
            self.pilot.discarded = True
        self.pilot = None
        self.state = 'idle'
        self.correction = None
        self.status &= ~STATUS_BUSY

    # CLK CYCLE

    def step(self, valid, samples=None, pilot_request=None, restart_ack=False):
        """One clk cycle; samples are the eight (I, Q) on the port."""
        t = self.cycle

        while self.settings_queue and self.settings_queue[0][0] <= t:
            self.settings = self.settings_queue.pop(0)[1]
            self.bank_taps = self.decode_bank(self.settings.bank)

        if self.request is not None:
            self.judge(*self.request)
            self.request = None

        self.phase_control()

        # The cycle after a commit still issues symbols under the old settings
        # and applies a correction due in it. The pilot state is dropped at its
        # end, before the clk_div4 edge there, so that a flag launched at the
        # commit's own edge still appears but its correction never loads.
        if t == self.commit_cycle:
            self.discard_pilot()

        self.detector_edges()

        # sample register
        self.row_valid_prev = self.row_valid
        self.row_valid = 1 if valid else 0
        if valid:
            self.rows = [self.rows[1], self.rows[2], list(samples)]
            self.row_lines = [self.row_lines[1], self.row_lines[2], t]

        # framer port, requests taken from the second clk_div4 edge
        if self.divider == 3:
            self.framer_edges += 1
            if restart_ack:
                self.restart = False
            if pilot_request is not None and self.framer_edges >= 2:
                self.request = (pilot_request, t)

        self.cycle += 1
        self.divider = (self.divider + 1) % 4

    def judge(self, pilot, edge):
        ahead = (pilot - self.index) & INDEX_MASK
        if self.restart:
            outcome = 'restart'
            self.status = (self.status & STATUS_BUSY) | STATUS_RESTART
        elif self.state != 'idle' or self.cycle == self.commit_cycle:
            outcome = 'busy'
            self.status = (self.status & STATUS_BUSY) | STATUS_REFUSED_BUSY
        elif ahead >= 0x8000:
            outcome = 'passed'
            self.status = STATUS_PASSED
        else:
            outcome = 'armed'
            self.status = STATUS_BUSY
            self.pilot = Estimate(pilot, None, self.settings.rows, [])
            self.pilot.request_cycle = self.cycle
            self.state = 'armed'
        self.requests.append((edge, pilot, self.index, outcome))

        # A request this near a boundary depends on the exact judging cycle, so
        # the vectors keep clear of it.
        near_index = outcome in ('armed', 'passed') and not 8 * LANES <= ahead <= INDEX_MASK + 1 - 8 * LANES
        near_idle = self.state == 'pending' or self.cycle - self.idle_since < 8
        if near_index or near_idle:
            self.warnings.append('cycle %d: request for %d is %s near a boundary' % (self.cycle, pilot, outcome))

    def phase_control(self):
        t = self.cycle
        ratio = self.settings.ratio
        valid = self.row_valid
        window = self.rows[0] + self.rows[1] + self.rows[2]

        # pending correction
        position = self.position
        if self.correction is not None and (self.correction >= 0 or self.row_valid_prev):
            position += self.correction
            self.correction = None
            self.pilot.apply_cycle = t
            self.pilot.apply_index = self.index
            self.pilot.apply_valid = valid
            self.pilot = None
            self.state = 'idle'
            self.idle_since = t
            self.status &= ~STATUS_BUSY

        # candidates
        candidates = [position + k * ratio for k in range(LANES + 1)]
        if valid:
            count = sum(1 for c in candidates if c < ROW * ONE)
            offsets = [(c >> FRAC) + 1 for c in candidates[:count]]
            self.position = candidates[count] - ROW * ONE
        else:
            count = 1 if candidates[0] < 0 else 0
            offsets = [ROW] * count
            self.position = candidates[count]

        # lanes
        for lane in range(count):
            c = candidates[lane]
            offset = offsets[lane]
            phase = (c >> (FRAC - 8)) & 0xFF
            taps = self.bank_taps[phase]
            acc_i = 0
            acc_q = 0
            for tap in range(TAPS):
                sample_i, sample_q = window[offset + 15 - tap]
                acc_i += taps[tap] * sample_i
                acc_q += taps[tap] * sample_q
            line = self.row_lines[(offset + 15) // ROW]
            first_line = self.row_lines[offset // ROW]
            index = (self.index + lane) & INDEX_MASK
            self.symbols.append(Symbol(index, t, line, first_line, lane, c, offset, phase,
                                       sat8((acc_i + 64) >> 7), sat8((acc_q + 64) >> 7)))

            # pilot start
            if self.state == 'armed' and index == self.pilot.pilot:
                self.pilot.p0 = c + ROW * ONE - FILTER_DELAY
                self.pilot.issue_cycle = t
                self.state = 'capture'

        # pilot capture
        if self.state == 'capture' and valid:
            self.pilot.samples.extend(self.rows[1])
            if len(self.pilot.samples) == ROW * self.pilot.rows:
                self.pilot.capture_cycle = t
                self.state = 'captured'

        self.index = (self.index + count) & INDEX_MASK

    def detector_edges(self):
        t = self.cycle
        pilot = self.pilot

        # correction into the phase controller one clk edge after the estimate
        if self.state == 'estimated' and t == pilot.end_edge + 1:
            self.correction = pilot.correction
            pilot.pending_cycle = t + 1
            self.state = 'pending'

        if self.divider != 3:
            return

        # start at the first clk_div4 edge after the last row is written
        if self.state == 'captured' and pilot.capture_cycle < t:
            settings = self.settings
            pilot.start_edge = t
            pilot.end_edge = t + 4 * dsp.detector_cycles(pilot.rows, settings.interp)
            pilot.e = dsp.estimate(pilot.samples, pilot.p0, settings.ratio,
                                   settings.inv_ratio, settings.interp)
            pilot.correction = dsp.correction(pilot.e, settings.ratio)
            self.state = 'detect'
        elif self.state == 'detect' and t == pilot.end_edge:
            self.estimates.append(pilot)
            self.state = 'estimated'
