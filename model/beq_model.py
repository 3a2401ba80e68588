import dataclasses
import fractions
import math

TAPS = 7
SYMBOLS = 256
ONUS = 64
TIME_MASK = (1 << 24) - 1
UPDATE_LATENCY = 7
AGE_LONG = 2

# PHASE REFERENCE TABLE
COS_TABLE = (127, 127, 127, 127, 126, 124, 122, 121, 118, 116, 113, 110, 106, 103, 99, 95, 91)
SIN_TABLE = (0, 6, 13, 19, 25, 31, 37, 43, 49, 55, 60, 66, 71, 76, 81, 86, 91)
ATAN_TABLE = (64, 38, 20, 10, 5, 3, 1, 1)

MODE_CONSTRAINED = "constrained"
MODE_FREE = "free"
MODE_DD = "dd"

FILTER_NAMES = ("xx", "xy", "yx", "yy")


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def negsat(value):
    return sat(-value, 20)


def sgn(value):
    return 1 if value >= 0 else -1


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def phase_reference(index):
    if index < 0:
        return COS_TABLE[-index], -SIN_TABLE[-index]
    return COS_TABLE[index], SIN_TABLE[index]


# ERROR TERMS

def decision_error(z_i, z_q, cos, sin, amplitude):
    u_i = z_i * cos + z_q * sin
    u_q = z_q * cos - z_i * sin
    d_i = sgn(u_i)
    d_q = sgn(u_q)
    dr_i = (amplitude * (d_i * cos - d_q * sin)) >> 7
    dr_q = (amplitude * (d_i * sin + d_q * cos)) >> 7
    err_i = sat(z_i - dr_i, 10)
    err_q = sat(z_q - dr_q, 10)
    return err_i, err_q, err_i * err_i + err_q * err_q


def cma_error(z_i, z_q, modulus):
    m = (z_i * z_i + z_q * z_q) >> 7
    rm = sat(m - modulus, 10)
    return sat((z_i * rm) >> 7, 10), sat((z_q * rm) >> 7, 10)


def mse_step(mse, err2, shift):
    inst = min(err2 >> 4, 65535)
    return mse + ((inst - mse) >> shift)


def fourth_power(z_i, z_q):
    q_i = z_i >> 4
    q_q = z_q >> 4
    a_i = (q_i * q_i - q_q * q_q) >> 4
    a_q = (2 * q_i * q_q) >> 4
    return a_i * a_i - a_q * a_q, 2 * a_i * a_q


def cordic_phase(f_i, f_q):
    x = wrap(-f_i, 28)
    y = wrap(-f_q, 28)
    angle = 0
    if x < 0:
        x, y = -x, -y
        angle = 256
    for step, atan in enumerate(ATAN_TABLE):
        if y >= 0:
            x, y = x + (y >> step), y - (x >> step)
            angle += atan
        else:
            x, y = x - (y >> step), y + (x >> step)
            angle -= atan
    return wrap((wrap(angle, 9) + 8) >> 4, 5)


# CONFIGURATION

@dataclasses.dataclass
class Config:
    modulus: int = 64
    amplitude: int = 64
    mse_threshold: int = 128
    passes_field: int = 8
    dd_passes: int = 2
    mse_shift_field: int = 5
    window: int = 64
    capture_latency: int = 24
    step_codes: int = 0x5678
    gap_limit0: int = 0x000800
    gap_limit1: int = 0x008000
    gap_limit2: int = 0x080000

    @property
    def passes(self):
        return self.passes_field if 1 <= self.passes_field <= 8 else 8

    @property
    def mse_shift(self):
        return self.mse_shift_field or 1

    def step_code(self, gap_class):
        return (self.step_codes >> (4 * gap_class)) & 0xF

    def write(self, address, data):
        if address == 0x00:
            self.modulus = data & 0xFFF
        elif address == 0x01:
            self.amplitude = data & 0xFF
        elif address == 0x02:
            self.mse_threshold = data & 0xFFFF
        elif address == 0x03:
            self.passes_field = data & 0xF
            self.dd_passes = (data >> 4) & 0xF
        elif address == 0x04:
            self.mse_shift_field = data & 0xF
        elif address == 0x05:
            self.window = data & 0xFFFF
        elif address == 0x06:
            self.capture_latency = data & 0xFF
        elif address == 0x07:
            self.step_codes = data & 0xFFFF
        elif address == 0x08:
            self.gap_limit0 = data & TIME_MASK
        elif address == 0x09:
            self.gap_limit1 = data & TIME_MASK
        elif address == 0x0A:
            self.gap_limit2 = data & TIME_MASK

    def copy(self):
        return dataclasses.replace(self)


REGISTER_ADDRESS = {
    "modulus": 0x00, "amplitude": 0x01, "mse_threshold": 0x02, "passes": 0x03,
    "mse_shift": 0x04, "window": 0x05, "capture_latency": 0x06, "step_codes": 0x07,
    "gap_limit0": 0x08, "gap_limit1": 0x09, "gap_limit2": 0x0A,
}


def gap_class(config, valid, age, burst_time, stored_time):
    if not valid or age >= AGE_LONG:
        return 3
    gap = (burst_time - stored_time) & TIME_MASK
    for index, limit in enumerate((config.gap_limit0, config.gap_limit1, config.gap_limit2)):
        if limit > gap:
            return index
    return 3


# TAP STORE WORD

@dataclasses.dataclass
class StoreWord:
    taps: list            # [filter][k] = (I, Q), 10-bit
    time: int = 0
    mse: int = 0

    def pack(self, taps=TAPS):
        value = 0
        for f in range(4):
            for k in range(taps):
                tap_i, tap_q = self.taps[f][k]
                field = (tap_i & 0x3FF) | ((tap_q & 0x3FF) << 10)
                value |= field << (20 * (f * taps + k))
        value |= (self.time & TIME_MASK) << (80 * taps)
        value |= (self.mse & 0xFFFF) << (80 * taps + 24)
        return value


def filter_word(filter_taps):
    value = 0
    for k, (tap_i, tap_q) in enumerate(filter_taps):
        value |= ((tap_i & 0x3FF) | ((tap_q & 0x3FF) << 10)) << (20 * k)
    return value


# EQUALIZER

class Equalizer:
    def __init__(self, taps=TAPS):
        if taps % 2 == 0:
            raise ValueError("TAPS must be odd")
        self.taps = taps
        self.acc_i = [[0] * taps for _ in range(4)]
        self.acc_q = [[0] * taps for _ in range(4)]

    def load(self, word):
        centre = (self.taps - 1) // 2
        for f in range(4):
            for k in range(self.taps):
                if word is None:
                    value_i = 256 if f in (0, 3) and k == centre else 0
                    value_q = 0
                else:
                    value_i, value_q = word.taps[f][k]
                self.acc_i[f][k] = value_i << 10
                self.acc_q[f][k] = value_q << 10
        for k in range(self.taps):
            self.mirror(k)

    def mirror(self, k):
        other = self.taps - 1 - k
        self.acc_i[3][other] = self.acc_i[0][k]
        self.acc_q[3][other] = negsat(self.acc_q[0][k])
        self.acc_i[2][other] = negsat(self.acc_i[1][k])
        self.acc_q[2][other] = self.acc_q[1][k]

    def weights(self):
        return ([[a >> 10 for a in row] for row in self.acc_i],
                [[a >> 10 for a in row] for row in self.acc_q])

    def tap_list(self):
        weights_i, weights_q = self.weights()
        return [[(weights_i[f][k], weights_q[f][k]) for k in range(self.taps)] for f in range(4)]


@dataclasses.dataclass
class PassLog:
    mode: str
    step: int
    phase: tuple
    mse: tuple


@dataclasses.dataclass
class Acquisition:
    taps: list
    mse_x: int
    mse_y: int
    switched: bool
    constrained_passes: int
    passes: int
    below_threshold: bool
    log: list
    outputs: list = None    # counted outputs of the last pass, when asked for


def split_samples(preamble):
    """Preamble as 256 tuples of 8 ints (the port's byte order) to sample streams."""
    x_i, x_q, y_i, y_q = [], [], [], []
    for symbol in preamble:
        for half in (0, 4):
            x_i.append(symbol[half])
            x_q.append(symbol[half + 1])
            y_i.append(symbol[half + 2])
            y_q.append(symbol[half + 3])
    return x_i, x_q, y_i, y_q


def pass_modes(config, switch_after):
    passes = config.passes
    modes = []
    for p in range(passes):
        if switch_after is None or p <= switch_after:
            modes.append(MODE_CONSTRAINED)
        elif p >= passes - config.dd_passes:
            modes.append(MODE_DD)
        else:
            modes.append(MODE_FREE)
    return modes


def acquire(preamble, word, start_step, config, taps=TAPS, start_free=False, keep_outputs=False):
    """Run every pass of one burst; word is None for an ONU that is not valid."""
    equalizer = Equalizer(taps)
    equalizer.load(word)
    acc_i, acc_q = equalizer.acc_i, equalizer.acc_q
    skip = (taps - 1) // 2
    stream = split_samples(preamble)
    length = 2 * SYMBOLS
    passes = config.passes
    threshold = config.mse_threshold
    shift = config.mse_shift
    modulus = config.modulus
    amplitude = config.amplitude
    phase_x = phase_y = 0
    switch_after = -1 if start_free else None
    mode = pass_modes(config, switch_after)[0]
    switched = False
    constrained_passes = 0
    log = []
    mse_x = mse_y = 65535
    outputs = []

    for p in range(passes):
        if mode == MODE_CONSTRAINED:
            constrained_passes += 1
        step = min(start_step + p, 15)

        # delay line: zeros at the first pass, the previous pass's tail after it
        extended = []
        for part in stream:
            head = [0] * (taps - 1) if p == 0 else part[length - (taps - 1):]
            extended.append(head + part)
        ext_xi, ext_xq, ext_yi, ext_yq = extended

        cos_x, sin_x = phase_reference(phase_x)
        cos_y, sin_y = phase_reference(phase_y)
        mse_x = mse_y = 65535
        sum_xi = sum_xq = sum_yi = sum_yq = 0
        pending = {}
        w_i = [[a >> 10 for a in row] for row in acc_i]
        w_q = [[a >> 10 for a in row] for row in acc_q]
        outputs = []

        def apply(update):
            ex_i, ex_q, ey_i, ey_q, sxi, sxq, syi, syq = update
            for k in range(taps):
                if mode == MODE_CONSTRAINED:
                    m = taps - 1 - k
                    # ex*conj(sx[k]) + conj(ey)*sy[m]
                    dxx_i = ex_i * sxi[k] + ex_q * sxq[k] + ey_i * syi[m] + ey_q * syq[m]
                    dxx_q = ex_q * sxi[k] - ex_i * sxq[k] + ey_i * syq[m] - ey_q * syi[m]
                    # ex*conj(sy[k]) - conj(ey)*sx[m]
                    dxy_i = ex_i * syi[k] + ex_q * syq[k] - ey_i * sxi[m] - ey_q * sxq[m]
                    dxy_q = ex_q * syi[k] - ex_i * syq[k] - ey_i * sxq[m] + ey_q * sxi[m]
                    deltas = ((0, dxx_i, dxx_q), (1, dxy_i, dxy_q))
                else:
                    deltas = (
                        (0, ex_i * sxi[k] + ex_q * sxq[k], ex_q * sxi[k] - ex_i * sxq[k]),
                        (1, ex_i * syi[k] + ex_q * syq[k], ex_q * syi[k] - ex_i * syq[k]),
                        (2, ey_i * sxi[k] + ey_q * sxq[k], ey_q * sxi[k] - ey_i * sxq[k]),
                        (3, ey_i * syi[k] + ey_q * syq[k], ey_q * syi[k] - ey_i * syq[k]),
                    )
                for f, d_i, d_q in deltas:
                    acc_i[f][k] = sat(acc_i[f][k] - ((d_i << 11) >> step), 20)
                    acc_q[f][k] = sat(acc_q[f][k] - ((d_q << 11) >> step), 20)
                if mode == MODE_CONSTRAINED:
                    equalizer.mirror(k)
            for f in range(4):
                for k in range(taps):
                    w_i[f][k] = acc_i[f][k] >> 10
                    w_q[f][k] = acc_q[f][k] >> 10

        for n in range(SYMBOLS):
            if n - UPDATE_LATENCY in pending:
                apply(pending.pop(n - UPDATE_LATENCY))

            base = 2 * n + 1 + taps - 1
            dxi = [ext_xi[base - k] for k in range(taps)]
            dxq = [ext_xq[base - k] for k in range(taps)]
            dyi = [ext_yi[base - k] for k in range(taps)]
            dyq = [ext_yq[base - k] for k in range(taps)]

            # FIR
            s_xi = s_xq = s_yi = s_yq = 0
            for k in range(taps):
                a_i, a_q, b_i, b_q = w_i[0][k], w_q[0][k], w_i[1][k], w_q[1][k]
                s_xi += a_i * dxi[k] - a_q * dxq[k] + b_i * dyi[k] - b_q * dyq[k]
                s_xq += a_i * dxq[k] + a_q * dxi[k] + b_i * dyq[k] + b_q * dyi[k]
                a_i, a_q, b_i, b_q = w_i[2][k], w_q[2][k], w_i[3][k], w_q[3][k]
                s_yi += a_i * dxi[k] - a_q * dxq[k] + b_i * dyi[k] - b_q * dyq[k]
                s_yq += a_i * dxq[k] + a_q * dxi[k] + b_i * dyq[k] + b_q * dyi[k]
            zx_i = sat(s_xi >> 8, 10)
            zx_q = sat(s_xq >> 8, 10)
            zy_i = sat(s_yi >> 8, 10)
            zy_q = sat(s_yq >> 8, 10)
            if n < skip:
                continue

            # errors and monitor
            errx_i, errx_q, errx2 = decision_error(zx_i, zx_q, cos_x, sin_x, amplitude)
            erry_i, erry_q, erry2 = decision_error(zy_i, zy_q, cos_y, sin_y, amplitude)
            mse_x = mse_step(mse_x, errx2, shift)
            mse_y = mse_step(mse_y, erry2, shift)
            f_i, f_q = fourth_power(zx_i, zx_q)
            sum_xi += f_i
            sum_xq += f_q
            f_i, f_q = fourth_power(zy_i, zy_q)
            sum_yi += f_i
            sum_yq += f_q
            if keep_outputs:
                outputs.append((zx_i, zx_q, zy_i, zy_q))

            if mode == MODE_DD:
                ex_i, ex_q, ey_i, ey_q = errx_i, errx_q, erry_i, erry_q
            else:
                ex_i, ex_q = cma_error(zx_i, zx_q, modulus)
                ey_i, ey_q = cma_error(zy_i, zy_q, modulus)
            pending[n] = (ex_i, ex_q, ey_i, ey_q,
                          [sgn(v) for v in dxi], [sgn(v) for v in dxq],
                          [sgn(v) for v in dyi], [sgn(v) for v in dyq])

        for n in sorted(pending):
            apply(pending[n])

        sum_xi, sum_xq = wrap(sum_xi, 25), wrap(sum_xq, 25)
        sum_yi, sum_yq = wrap(sum_yi, 25), wrap(sum_yq, 25)
        log.append(PassLog(mode, step, (phase_x, phase_y), (mse_x, mse_y)))
        phase_x = cordic_phase(sum_xi, sum_xq)
        phase_y = cordic_phase(sum_yi, sum_yq)

        # no switch after the last pass, so a burst that ends below the threshold
        # in constrained CMA reports switched = 0
        if p < passes - 1:
            if mode == MODE_CONSTRAINED and p >= 1 and mse_x < threshold and mse_y < threshold:
                switched = True
                switch_after = p
            mode = pass_modes(config, switch_after)[p + 1]

    return Acquisition(
        taps=equalizer.tap_list(),
        mse_x=mse_x,
        mse_y=mse_y,
        switched=switched,
        constrained_passes=constrained_passes,
        passes=passes,
        below_threshold=mse_x < threshold and mse_y < threshold,
        log=log,
        outputs=outputs if keep_outputs else None,
    )


def header_word(onu, converged, result, stored_used, start_step, burst_time, lost, missed, unmatched):
    value = onu & 0x3F
    value |= int(converged) << 6
    value |= int(result.switched) << 7
    value |= (result.constrained_passes & 0xF) << 8
    value |= (result.passes & 0xF) << 12
    value |= int(stored_used) << 16
    value |= (start_step & 0xF) << 17
    value |= (result.mse_x & 0xFFFF) << 24
    value |= (result.mse_y & 0xFFFF) << 40
    value |= (burst_time & TIME_MASK) << 56
    value |= (lost & 0xFF) << 80
    value |= (missed & 0xFF) << 88
    value |= (unmatched & 0xFF) << 96
    return value


# SYSTEM
#
# Time is counted in clk_fast cycles from the first rising edge after the bench
# releases both resets. clk_cap edge k falls at 34k/25 of those cycles.

CAP_RATIO_NUM = 34
CAP_RATIO_DEN = 25
KIND_MAC = 1
KIND_PREAMBLE = 2
KIND_RESET = 3
KIND_CAP_RESET = 4
KIND_MAC_AFTER_RESET = 5
KIND_PREAMBLE_AFTER_CAP_RESET = 6
KIND_END = 7
QUEUE_DEPTH = 4
RATE_BUFFER_DEPTH = 4


def cap_edge_time(edge):
    return edge * CAP_RATIO_NUM / CAP_RATIO_DEN


def first_cap_edge_at_or_after(time):
    return -((-time * CAP_RATIO_DEN) // CAP_RATIO_NUM)


def first_cap_edge_after(time):
    return math.floor(fractions.Fraction(time) * CAP_RATIO_DEN / CAP_RATIO_NUM) + 1


def sixth_edge_after(time):
    return first_cap_edge_after(time) + 5


@dataclasses.dataclass(frozen=True)
class Timing:
    """Engine and crossing delays; clk_half cycles unless named otherwise."""
    name: str
    publish: int            # last beat to the read side seeing the bank
    release_sync: int       # bank release to the capture side seeing it, clk_cap cycles
    tap_load: int
    pass_gap: int           # between passes and after the last one
    result: int
    service_margin: int     # added to the whole service time
    mac_latency: int        # packet taken to packet executable, clk_fast cycles
    ready_delay: int        # rst_n release to mac_ready, clk_fast cycles
    reset_sync: int         # rst_n release to the sequencer leaving reset, clk_fast cycles
    time_bias: int          # counts added to the time base where it is compared

    def service(self, passes):
        replay = self.tap_load + passes * SYMBOLS + (passes - 1) * self.pass_gap + self.service_margin
        return replay, replay + self.pass_gap + self.result


NOMINAL = Timing("nominal", publish=4, release_sync=3, tap_load=6, pass_gap=10, result=4,
                 service_margin=0, mac_latency=8, ready_delay=8, reset_sync=6, time_bias=0)

# Corners that every generated run must agree on: the fastest and slowest engine
# of the stated throughput, each a further 100 clk_half cycles out, and crossing
# latencies that shift the compared time by 8 counts either way.
SERVICE_MARGIN = 100
TIME_MARGIN = 8
CORNERS = [
    Timing(f"{speed}{bias:+d}", publish=p, release_sync=r, tap_load=load, pass_gap=gap, result=res,
           service_margin=margin, mac_latency=lat, ready_delay=ready, reset_sync=sync, time_bias=bias)
    for speed, p, r, load, gap, res, margin, lat, ready, sync in (
        ("fast", 2, 2, 2, 0, 2, -SERVICE_MARGIN, 2, 2, 2),
        ("slow", 8, 4, 12, 16, 12, SERVICE_MARGIN, 16, 16, 12))
    for bias in (TIME_MARGIN, -TIME_MARGIN)
]


@dataclasses.dataclass
class Event:
    time: int
    kind: int
    argument: int = 0
    data: int = 0

    def word(self):
        return (self.time << 288) | (self.kind << 280) | ((self.argument & 0xFFFFFF) << 256) | self.data


@dataclasses.dataclass
class Result:
    header: int
    filters: list
    onu: int
    burst_time: int
    converged: bool
    acquisition: Acquisition
    start_step: int
    stored_used: bool
    time: float

    def words(self):
        return [self.header] + self.filters


class Ambiguous(Exception):
    pass


def packet_descriptor(onu, time):
    return (1 << 60) | ((onu & 0x3F) << 48) | (time & TIME_MASK)


def packet_config(address, data):
    return (2 << 60) | ((address & 0xFF) << 48) | (data & 0xFFFFFFFF)


def packet_time(time):
    return (3 << 60) | (time & TIME_MASK)


def packet_invalidate(onu):
    return (4 << 60) | ((onu & 0x3F) << 48)


def packet_invalidate_all():
    return 5 << 60


class System:
    """Block behaviour at the ports for one bench run under one timing corner."""

    def __init__(self, events, preambles, timing, taps=TAPS, cache=None, bank_cycle_expiry=False,
                 discard_invalidate_all=False, keep_queue_at_set=False):
        self.events = events
        self.preambles = preambles
        self.timing = timing
        self.taps = taps
        self.cache = {} if cache is None else cache
        # Lets the head expire in a cycle that finds an unmatched bank, which
        # the interface forbids. Cases use it to show that a run tells the two apart.
        self.bank_cycle_expiry = bank_cycle_expiry
        # Discards type 5 as an unused type, as release 1.4 does. Cases use it
        # to show that a run tells the two releases apart.
        self.discard_invalidate_all = discard_invalidate_all
        # Keeps the queued descriptors at a time base set and lets a burst
        # paired before the set write back age 0, as release 1.5 does. Cases
        # use it to show that a run tells the two releases apart.
        self.keep_queue_at_set = keep_queue_at_set
        self.results = []
        self.trace = []
        self.store = {}
        self.set_cycle = None
        self.window_margins = []

    # bench side

    def expand(self):
        """Bench stimulus as capture beats, resets and MAC offers."""
        beats = []
        resets = []
        cap_resets = []
        offers = []
        last_fast_end = None
        last_pulse_end = None
        for event in self.events:
            # A pulse ends at the falling edge of its clock before the first
            # rising edge with the reset high.
            if event.kind == KIND_RESET:
                resets.append((event.time, event.time + event.argument))
                last_fast_end = event.time + event.argument
                last_pulse_end = fractions.Fraction(2 * last_fast_end - 1, 2)
            elif event.kind == KIND_CAP_RESET:
                start_edge = first_cap_edge_at_or_after(event.time)
                cap_resets.append((cap_edge_time(start_edge), cap_edge_time(start_edge + event.argument)))
                last_pulse_end = fractions.Fraction(CAP_RATIO_NUM * (2 * (start_edge + event.argument) - 1),
                                                    2 * CAP_RATIO_DEN)
            elif event.kind == KIND_MAC:
                offers.append((event.time, event.data & ((1 << 64) - 1)))
            elif event.kind == KIND_MAC_AFTER_RESET:
                offers.append((last_fast_end + self.timing.ready_delay, event.data & ((1 << 64) - 1)))
            elif event.kind in (KIND_PREAMBLE, KIND_PREAMBLE_AFTER_CAP_RESET):
                index = event.argument & 0xFF
                count = (event.argument >> 8) & 0xFF
                idle = (event.argument >> 16) & 0xFF
                if event.kind == KIND_PREAMBLE:
                    edge = first_cap_edge_at_or_after(event.time)
                else:
                    edge = sixth_edge_after(last_pulse_end)
                for beat in range(count):
                    beats.append((cap_edge_time(edge), index, beat))
                    edge += 1 + idle
            elif event.kind == KIND_END:
                self.end_time = event.time
        return beats, resets, cap_resets, offers

    def run(self):
        t = self.timing
        beats, resets, cap_resets, offers = self.expand()

        # sequencer state
        config = Config()
        time_base = 0
        missed = unmatched = 0
        valid = [False] * ONUS
        age = [AGE_LONG] * ONUS
        queue = []
        rate_buffer = []
        executing = None
        # capture state
        write_pointer = 0
        release_seen = 0
        capturing = None
        lost = 0
        # read side: banks in publication order, each a dict
        published = []
        read_pointer = 0
        releases = []
        engine = None
        offer_index = 0
        next_offer_time = 0
        beat_index = 0
        fast_in_reset_until = None
        cap_in_reset_until = None
        ready_from = 0

        def in_interval(time, intervals, extra=0):
            return any(start <= time < end + extra for start, end in intervals)

        def clear_read_side():
            nonlocal published, read_pointer, releases, engine
            if engine is not None:
                self.trace.append((x, "abandon", engine["onu"]))
            published = []
            read_pointer = 0
            releases = []
            engine = None

        x = 0
        while x <= self.end_time:
            fast_reset = in_interval(x, resets, t.reset_sync)
            cap_reset_now = in_interval(x, cap_resets)

            # capture side, every clk_cap edge up to this clk_quarter edge
            while beat_index < len(beats) and beats[beat_index][0] <= x:
                edge_time, index, beat = beats[beat_index]
                beat_index += 1
                while releases and releases[0] + cap_edge_time(t.release_sync) <= edge_time:
                    releases.pop(0)
                    release_seen += 1
                if in_interval(edge_time, resets, 6) or in_interval(edge_time, cap_resets, 4):
                    continue
                if beat == 0:
                    if capturing is not None:
                        lost += 1
                        self.trace.append((edge_time, "abandon preamble", capturing))
                    if capturing is None and write_pointer - release_seen >= 2:
                        lost += 1
                        capturing = None
                        self.trace.append((edge_time, "drop", index))
                        continue
                    capturing = {"index": index, "beats": 0}
                if capturing is None or capturing["index"] != index:
                    continue
                capturing["beats"] += 1
                if beat == 63:
                    published.append({"index": index, "visible": edge_time + 2 * t.publish,
                                      "paired": None, "seen": False, "done": False})
                    write_pointer += 1
                    capturing = None

            # capture side reset
            if cap_reset_now or in_interval(x, resets, 6):
                if published or capturing or write_pointer:
                    self.trace.append((x, "capture reset"))
                write_pointer = release_seen = 0
                capturing = None
                lost = 0
                if cap_reset_now:
                    clear_read_side()

            # synchronous domains in reset
            if fast_reset:
                config = Config()
                time_base = 0
                missed = unmatched = 0
                valid = [False] * ONUS
                age = [AGE_LONG] * ONUS
                queue = []
                rate_buffer = []
                executing = None
                clear_read_side()
                ready_from = max(end for start, end in resets if start <= x) + t.ready_delay
                x += 4
                continue

            # MAC port, one offer per clk_fast cycle
            for cycle in range(x - 3, x + 1):
                if offer_index >= len(offers) or in_interval(cycle, resets) or cycle < ready_from:
                    continue
                offer_time, packet = offers[offer_index]
                if max(offer_time, next_offer_time) <= cycle and len(rate_buffer) < RATE_BUFFER_DEPTH:
                    rate_buffer.append((cycle + t.mac_latency, packet))
                    offer_index += 1
                    next_offer_time = cycle + 1

            # time base
            time_base = (time_base + 1) & TIME_MASK
            if time_base & ((1 << 23) - 1) == 0:
                age = [min(AGE_LONG, a + 1) for a in age]

            # packet execution, one per clk_quarter cycle. Pairing and expiry
            # in a set's cycle are made on the time base before the set, and
            # a tap load in it reads the ages before the set.
            entering = None
            set_now = False
            base_before = time_base
            age_at_load = age
            if executing is not None:
                packet = executing
                executing = None
                kind = packet >> 60
                if kind == 1:
                    entering = ((packet >> 48) & 0x3F, packet & TIME_MASK)
                elif kind == 2:
                    config.write((packet >> 48) & 0xFF, packet & 0xFFFFFFFF)
                elif kind == 3:
                    set_now = True
                    time_base = packet & TIME_MASK
                    age = [AGE_LONG] * ONUS
                    self.set_cycle = x
                    if not self.keep_queue_at_set:
                        for bank in published:
                            bank["stale"] = True
                        if engine is not None:
                            engine["stale"] = True
                elif kind == 4:
                    onu = (packet >> 48) & 0x3F
                    valid[onu] = False
                    if engine is not None and engine["onu"] == onu:
                        engine["cancelled"] = True
                elif kind == 5 and not self.discard_invalidate_all:
                    valid = [False] * ONUS
                    if engine is not None:
                        engine["cancelled"] = True
                self.trace.append((x, "packet", hex(packet)))

            # The next packet leaves the rate buffer a cycle before it executes,
            # so the buffer sustains one packet per cycle at every latency. A
            # descriptor waits while the queue, with the one entering now, is full.
            if rate_buffer and rate_buffer[0][0] <= x + 4:
                packet = rate_buffer[0][1]
                if packet >> 60 != 1 or len(queue) + (entering is not None) < QUEUE_DEPTH:
                    executing = rate_buffer.pop(0)[1]

            # pairing, then expiry
            compared = (base_before + t.time_bias) & TIME_MASK
            paired = False
            matched = False
            for bank in published:
                if not bank["seen"] and bank["visible"] <= x:
                    bank["seen"] = True
                    paired = True
                    estimate = (compared - config.capture_latency) & TIME_MASK
                    match = None
                    for onu, start in queue:
                        self.window_margins.append(abs(config.window - abs(wrap(estimate - start, 24))))
                    for position, (onu, start) in enumerate(queue):
                        if abs(wrap(estimate - start, 24)) <= config.window:
                            match = position
                            break
                    if match is None:
                        unmatched = (unmatched + 1) & 0xFF
                        bank["done"] = True
                        if any(not other["done"] for other in published if other is not bank):
                            raise Ambiguous(f"unmatched bank published behind a held bank at {x}")
                        self.trace.append((x, "unmatched", bank["index"], estimate))
                    else:
                        matched = True
                        missed = (missed + match) & 0xFF
                        bank["paired"] = queue[match]
                        bank["stale"] = set_now and not self.keep_queue_at_set
                        self.trace.append((x, "paired", bank["index"], queue[match], estimate))
                        queue = queue[match + 1:]
                    break
            if queue and (not paired or self.bank_cycle_expiry and not matched):
                onu, start = queue[0]
                if wrap(compared - start, 24) > config.window + config.capture_latency:
                    queue.pop(0)
                    missed = (missed + 1) & 0xFF
                    self.trace.append((x, "expired", onu, start))
            # A time base set empties the queue, whose times are in the old
            # base, and counts what is left after the pairing as missed.
            if set_now and not self.keep_queue_at_set and queue:
                missed = (missed + len(queue)) & 0xFF
                self.trace.append((x, "emptied", list(queue)))
                queue = []
            if entering is not None:
                queue.append(entering)

            # release banks in order
            while published and published[0]["done"]:
                published.pop(0)
                read_pointer += 1
                releases.append(x)

            # engine
            if engine is not None:
                if not engine["released"] and x >= engine["replay_end"]:
                    engine["released"] = True
                    engine["bank"]["done"] = True
                    while published and published[0]["done"]:
                        published.pop(0)
                        read_pointer += 1
                        releases.append(x)
                if x >= engine["end"]:
                    self.finish(engine, valid, age, lost, missed, unmatched, x)
                    engine = None
            if engine is None:
                waiting = [bank for bank in published if bank["seen"] and not bank["done"]]
                if waiting and waiting[0]["paired"] is not None:
                    bank = waiting[0]
                    engine = self.start(bank, config, valid, age_at_load, x)
                    engine["stale"] = bank.get("stale", False) or (set_now and not self.keep_queue_at_set)

            x += 4
        return self.results

    def start(self, bank, config, valid, age, x):
        onu, burst_time = bank["paired"]
        snapshot = config.copy()
        word = self.store.get(onu) if valid[onu] else None
        stored_time = word.time if word is not None else 0
        gap = gap_class(snapshot, valid[onu], age[onu], burst_time, stored_time)
        start_step = snapshot.step_code(gap)
        key = (bank["index"], None if word is None else word.pack(self.taps), start_step,
               dataclasses.astuple(snapshot))
        if key not in self.cache:
            self.cache[key] = acquire(self.preambles[bank["index"]], word, start_step, snapshot, self.taps)
        replay, service = self.timing.service(snapshot.passes)
        self.trace.append((x, "tap load", onu, burst_time, start_step, valid[onu]))
        return {"onu": onu, "time": burst_time, "bank": bank, "acquisition": self.cache[key],
                "config": snapshot, "step": start_step, "stored_used": valid[onu],
                "replay_end": x + 2 * replay, "end": x + 2 * service, "released": False,
                "cancelled": False, "stale": False}

    def finish(self, engine, valid, age, lost, missed, unmatched, x):
        acquisition = engine["acquisition"]
        onu = engine["onu"]
        converged = acquisition.below_threshold and not engine["cancelled"]
        if converged:
            self.store[onu] = StoreWord(acquisition.taps, engine["time"],
                                        max(acquisition.mse_x, acquisition.mse_y))
            valid[onu] = True
            # A time base set in the same cycle wins, and one since the
            # bank was paired leaves a burst time of the old base.
            age[onu] = AGE_LONG if self.set_cycle == x or engine["stale"] else 0
        else:
            age[onu] = AGE_LONG
        header = header_word(onu, converged, acquisition, engine["stored_used"], engine["step"],
                             engine["time"], lost, missed, unmatched)
        filters = [filter_word(acquisition.taps[f]) for f in range(4)]
        self.results.append(Result(header, filters, onu, engine["time"], converged, acquisition,
                                   engine["step"], engine["stored_used"], x))
        self.trace.append((x, "result", onu, converged, lost, missed, unmatched))
