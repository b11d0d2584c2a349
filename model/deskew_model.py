import math

import numpy as np

# TRIBUTARIES AND PAIRS
TRIBUTARIES = ("xi", "xq", "yi", "yq")
PARTNER = (1, 0, 3, 2)
PAIRS = ((0, 1), (2, 3), (0, 2), (1, 3))
LANES = 12

# TIMING
LATENCY = 11               # beat taken at edge E is seen at the output in cycle E + 11
TAP_STAGE = 7              # stage 8 takes a beat 7 edges after the input register
RESET_STAGES = 3
FIRST_SWEEP_START = 19
SWEEP_GAP = 16
ENABLE_START = 16
PROCESSING_CYCLES = 2900
READ_WINDOW_BEFORE = 6
READ_WINDOW_AFTER = 70

# RESET VALUES
BLOCK_ID = 0xD35C0001
EST_CONTROL_RESET = 0x00004217
EST_CONTROL_FIELDS = 0xF777
EST_CONTROL_FIELDS_ECO1 = 0xF77F   # TONE_PHASE stored
REVISIONS = ("base", "eco1")
SPECTRUM_SHIFT_RESET = 10
DWELL_RESET = 512
TONE_CENTER_RESET = 0x714000
TONE_STEP_RESET = 0x004000
MOMENT_LOG2_RESET = 12
DELAY_RESET = 64

# TOP ADDRESSES
A_BLOCK_ID = 0x0000
A_BUILD = 0x0001
A_ERROR = 0x0002
A_EST_CONTROL = 0x0003
A_EST_STATUS = 0x0004
A_UPDATE_COUNT = 0x0005
A_SPECTRUM_SHIFT = 0x0006
A_DWELL = 0x0008
A_TONE_CENTER = 0x0009
A_TONE_STEP = 0x000A
A_MOMENT_LOG2 = 0x000B
A_DELAY = 0x0010
A_K = 0x0014
A_K_EST = 0x0016
A_IMBALANCE = 0x0018
A_RESIDUAL = 0x001C
A_WINDOW = 0x0100
A_AUTO = 0x1000
A_CROSS = 0x1200

# PARTITION WINDOW OFFSETS
W_DELAY = 0x00
W_K = 0x01
W_DWELL = 0x02
W_TONE_CENTER = 0x03
W_TONE_STEP = 0x04
W_MOMENT_LOG2 = 0x05
W_STATUS = 0x06
W_MOMENT_OWN = 0x10
W_MOMENT_CROSS = 0x12
W_BIN = 0x80

# ERROR BITS
ERR_PACKET = 1
ERR_ADDRESS = 2
ERR_READ_ONLY = 4
ERR_VALUE = 8

MASK32 = 0xFFFFFFFF


def _round_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


COS = np.array([_round_away(127 * math.cos(2 * math.pi * i / 256)) for i in range(256)], dtype=np.int64)
SIN = np.array([_round_away(127 * math.sin(2 * math.pi * i / 256)) for i in range(256)], dtype=np.int64)
SLOPE_WEIGHTS = np.array([b * (64 - b) for b in range(1, 64)], dtype=np.int64)   # least squares in the steps
SLOPE_NORM = 43680
ATAN = np.array([_round_away(2 ** 20 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(20)], dtype=np.int64)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def rdiv(numerator, denominator):
    if denominator == 0:
        return 0
    magnitude = (2 * abs(numerator) + denominator) // (2 * denominator)
    return -magnitude if numerator < 0 else magnitude


def redundant_sign_bits(value, bits=32):
    return bits - 1 - (value if value >= 0 else ~value).bit_length()


def cordic(x, y):
    """Vectoring CORDIC on numpy int64 arrays, angle in 2^-20 turn."""
    x = np.asarray(x, dtype=np.int64).copy()
    y = np.asarray(y, dtype=np.int64).copy()
    z = np.zeros_like(x)
    flip = x < 0
    z = np.where(flip, np.where(y >= 0, 1 << 19, -(1 << 19)), 0)
    x = np.where(flip, -x, x)
    y = np.where(flip, -y, y)
    for i in range(20):
        up = y >= 0
        x, y, z = (np.where(up, x + (y >> i), x - (y >> i)),
                   np.where(up, y - (x >> i), y + (x >> i)),
                   np.where(up, z + ATAN[i], z - ATAN[i]))
    z = z & 0xFFFFF
    return np.where(z >= 1 << 19, z - (1 << 20), z)


# DATA PATH

def farrow(previous, current, setting):
    """Corrected samples y of stage 7 for beats given as (n, 12) arrays."""
    window = np.concatenate([previous, current], axis=1).astype(np.int64)
    setting = np.asarray(setting, dtype=np.int64)
    integer = setting >> 5
    mu = (32 - (setting & 31))[:, None]
    j = np.arange(LANES)[None, :] + 10 - integer[:, None]
    xm1 = np.take_along_axis(window, j - 1, axis=1)
    x0 = np.take_along_axis(window, j, axis=1)
    x1 = np.take_along_axis(window, j + 1, axis=1)
    x2 = np.take_along_axis(window, j + 2, axis=1)
    c0 = 6 * x0
    c1 = -2 * xm1 - 3 * x0 + 6 * x1 - x2
    c2 = 3 * xm1 - 6 * x0 + 3 * x1
    c3 = -xm1 + 3 * x0 - 3 * x1 + x2
    h2 = c2 + ((c3 * mu) >> 5)
    h1 = c1 + ((h2 * mu) >> 5)
    h0 = c0 + ((h1 * mu) >> 5)
    return np.clip((h0 * 683 + 2048) >> 12, -128, 127)


def orthogonalize(own, partner, k):
    k = np.asarray(k, dtype=np.int64)[:, None]
    return np.clip((own * 1024 - k * partner + 512) >> 10, -128, 127)


def sweep_bins(taps, tone_center, tone_step, dwell, estimator_taps):
    """Bins {re, im} of one tributary from its tap samples (beats, taps)."""
    beats_per_bin = dwell // estimator_taps
    taps = taps.reshape(64, beats_per_bin, estimator_taps).astype(np.int64)
    squares = taps * taps
    lanes = np.array([t * LANES // estimator_taps for t in range(estimator_taps)], dtype=np.int64)
    position = 12 * np.arange(beats_per_bin, dtype=np.int64)[:, None] + lanes[None, :]
    frequency = (tone_center + (np.arange(64, dtype=np.int64) - 32) * tone_step) & 0xFFFFFF
    theta = (frequency[:, None, None] * position[None, :, :]) & 0xFFFFFF
    index = theta >> 16
    real = (squares * COS[index]).sum(axis=(1, 2))
    imaginary = -(squares * SIN[index]).sum(axis=(1, 2))
    return np.stack([real, imaginary], axis=1)


# TOP ESTIMATOR

class Estimate:
    def __init__(self):
        self.auto = np.zeros((4, 64), dtype=np.int64)
        self.cross = np.zeros((4, 64, 2), dtype=np.int64)
        self.replace = True
        self.written = False
        self.residual = [0, 0, 0, 0]
        self.k_est = [0, 0]
        self.imbalance = [0, 0]
        self.run_count = 0
        self.pending_delay = None
        self.pending_k = None

    def copy(self):
        other = Estimate()
        other.__dict__.update(self.__dict__)
        other.auto = self.auto.copy()
        other.cross = self.cross.copy()
        other.residual = list(self.residual)
        other.k_est = list(self.k_est)
        other.imbalance = list(self.imbalance)
        return other


def sat16(values):
    return np.clip(values, -32768, 32767)


def slope_residuals(cross, config):
    """Residual delay of each pair in 1/32 sample from the phase slope of the averaged cross-spectra."""
    sums = []
    for p in range(4):
        re_, im_ = [], []
        for b in range(1, 64):
            u_re, u_im = int(cross[p, b, 0]), int(cross[p, b, 1])
            v_re, v_im = int(cross[p, b - 1, 0]), int(cross[p, b - 1, 1])
            n = min(redundant_sign_bits(v) for v in (u_re, u_im, v_re, v_im))
            u16r, u16i, v16r, v16i = ((v << n) >> 16 for v in (u_re, u_im, v_re, v_im))
            re_.append((u16r * v16r + u16i * v16i) >> 8)
            im_.append((u16i * v16r - u16r * v16i) >> 8)
        sums.append(int((SLOPE_WEIGHTS * cordic(re_, im_)).sum()))
    tone_step = config["tone_step"]
    return [clamp(rdiv(512 * q, SLOPE_NORM * tone_step), -128, 127) for q in sums]


def tone_residuals(cross, config):
    """Residual delay of each pair in 1/32 sample from the phase of its cross-spectrum summed over the bins."""
    residuals = []
    for p in range(4):
        sums = [int(cross[p, :, c].sum()) for c in (0, 1)]
        if any(not -(1 << 37) <= value < 1 << 37 for value in sums):
            raise AssertionError("tone sum of pair %d beyond 38 bits" % p)
        if sums == [0, 0]:
            residuals.append(0)
            continue
        n = min(redundant_sign_bits(value, 38) for value in sums)
        t16_re, t16_im = ((value << n) >> 22 for value in sums)
        phase = int(cordic([t16_re], [t16_im])[0])
        residuals.append(clamp(rdiv(512 * phase, config["tone_center"]), -128, 127))
    return residuals


def process_sweep(estimate, bins, moments, config, delays):
    """The top's processing of one recorded sweep, returning the new estimate."""
    new = estimate.copy()
    shift = config["spectrum_shift"]
    average = config["avg_shift"]
    spectrum = sat16(bins >> shift)
    power = (spectrum[:, :, 0] ** 2 + spectrum[:, :, 1] ** 2) >> 1
    cross = np.zeros((4, 64, 2), dtype=np.int64)
    for p, (a, b) in enumerate(PAIRS):
        ar, ai = spectrum[a, :, 0], spectrum[a, :, 1]
        br, bi = spectrum[b, :, 0], spectrum[b, :, 1]
        cross[p, :, 0] = (ar * br + ai * bi) >> 1
        cross[p, :, 1] = (ai * br - ar * bi) >> 1
    if estimate.replace:
        new.auto = power
        new.cross = cross
    else:
        new.auto = estimate.auto + ((power - estimate.auto) >> average)
        new.cross = estimate.cross + ((cross - estimate.cross) >> average)

    residuals = tone_residuals if config.get("tone_phase") else slope_residuals
    new.residual = residuals(new.cross, config)

    own = [m[0] for m in moments]
    crossed = [m[1] for m in moments]
    for pair, (i, q) in enumerate(((0, 1), (2, 3))):
        total = own[i] + own[q]
        new.k_est[pair] = clamp(rdiv(1024 * crossed[i], total), -512, 511)
        new.imbalance[pair] = clamp(rdiv(32768 * (own[i] - own[q]), total), -32768, 32767)

    new.written = True
    new.replace = False
    new.run_count = estimate.run_count + 1
    if new.run_count >= config["settle"] and config["auto_delay"]:
        r0, r1, r2, r3 = new.residual
        residuals = (0, r0, r2, (r2 + r1 + r0 + r3) >> 1)
        loop = config["loop_shift"]
        target = list(delays)
        for t in (1, 2, 3):
            step = abs(residuals[t]) >> loop
            step = -step if residuals[t] < 0 else step
            target[t] = clamp(delays[t] - step, 0, 127)
        new.pending_delay = target
        new.run_count = 0
        new.replace = True
    new.run_count = min(new.run_count, 15)
    new.pending_k = tuple(new.k_est) if config["auto_k"] else None
    return new


# SWEEP RECORD

class Sweep:
    def __init__(self, start, dwell, tone_center, tone_step, moment_log2, enable_epoch):
        self.start = start
        self.dwell = dwell
        self.tone_center = tone_center
        self.tone_step = tone_step
        self.moment_log2 = moment_log2
        self.enable_epoch = enable_epoch
        self.first = None
        self.beats = None
        self.last_edge = None
        self.done_edge = None
        self.completed = False
        self.stale = False
        self.bins = None
        self.moments = None


# MODEL

class DeskewModel:
    """Cycle-level model of deskew as seen at its ports and registers."""

    def __init__(self, valid, samples, resets=(), estimator_taps=2, end=None, revision="base"):
        if revision not in REVISIONS:
            raise ValueError("unknown revision %r" % revision)
        self.revision = revision
        self.control_fields = EST_CONTROL_FIELDS_ECO1 if revision == "eco1" else EST_CONTROL_FIELDS
        self.taps = estimator_taps
        self.dwell_min = 48 * estimator_taps
        self.valid = np.asarray(valid, dtype=np.int64)
        self.samples = np.asarray(samples, dtype=np.int16)
        self.cycles = len(self.valid)
        self.end = self.cycles - 1 if end is None else end
        self.resets = sorted(resets)
        self._build_epochs()
        margin = self.cycles + 64
        self.setting = np.full((4, margin), DELAY_RESET, dtype=np.int64)
        self.coefficient = np.zeros((4, margin), dtype=np.int64)
        self.edge = -1
        self.words = {}
        self.reads = []
        self.responses = []
        self.events = {}
        self.warnings = []
        self.update_log = []
        self.k_log = []
        self.processing_log = []
        self.sweeps = []
        self.holding = None
        self._reset_state(0)

    # EPOCHS AND BEATS

    def _build_epochs(self):
        bounds = []
        base = 0
        for start, length in self.resets:
            if length < 4:
                raise ValueError("reset shorter than 4 cycles")
            bounds.append((base, start))
            base = start + length
        bounds.append((base, None))
        self.epochs = bounds
        self.reset_entry = {start + RESET_STAGES: start + length for start, length in self.resets}
        self.reset_ranges = [(start + RESET_STAGES, start + length + 2) for start, length in self.resets]
        taken = np.zeros(self.cycles, dtype=bool)
        shown = np.zeros(self.cycles, dtype=bool)
        edges = np.arange(self.cycles)
        for base, reset in bounds:
            last = self.cycles - 1 if reset is None else reset + 2
            active = (edges >= base + 3) & (edges <= last)
            taken |= active & (self.valid != 0)
            output_last = self.cycles - 1 if reset is None else reset - 8
            shown |= active & (self.valid != 0) & (edges <= output_last)
        self.beat_edges = np.nonzero(taken)[0]
        self.beat_index = np.full(self.cycles, -1, dtype=np.int64)
        self.beat_index[self.beat_edges] = np.arange(len(self.beat_edges))
        self.shown = shown

        # The window's previous half reads as zero until the first valid beat of each epoch.
        self.epoch_first = np.zeros(len(self.beat_edges) + 1, dtype=bool)
        for base, _ in bounds:
            self.epoch_first[np.searchsorted(self.beat_edges, base + 3)] = True

    def corrected(self, indices):
        """y of all four tributaries for the beats with the given indices."""
        indices = np.asarray(indices, dtype=np.int64)
        edges = self.beat_edges[indices]
        current = self.samples[edges]
        previous = np.zeros_like(current)
        have = ~self.epoch_first[indices]
        previous[have] = self.samples[self.beat_edges[indices[have] - 1]]
        result = np.empty(current.shape, dtype=np.int64)
        for t in range(4):
            result[:, t, :] = farrow(previous[:, t, :], current[:, t, :], self.setting[t, edges])
        return result

    def outputs(self, chunk=8192):
        """Expected output beats as (cycle, data[4, 12]) arrays."""
        shown = np.nonzero(self.shown[self.beat_edges])[0]
        shown = shown[self.beat_edges[shown] + LATENCY <= self.end]
        cycles = self.beat_edges[shown] + LATENCY
        data = np.empty((len(shown), 4, LANES), dtype=np.int64)
        for begin in range(0, len(shown), chunk):
            part = shown[begin:begin + chunk]
            y = self.corrected(part)
            edges = self.beat_edges[part]
            for t in range(4):
                data[begin:begin + len(part), t, :] = orthogonalize(
                    y[:, t, :], y[:, PARTNER[t], :], self.coefficient[t, edges])
        return cycles, data

    # RESET

    def _reset_state(self, base):
        self.base = base
        self.in_reset = False
        self.error = 0
        self.est_control = EST_CONTROL_RESET
        self.control_write = None
        self.spectrum_shift = SPECTRUM_SHIFT_RESET
        self.top_copy = {"dwell": DWELL_RESET, "tone_center": TONE_CENTER_RESET,
                         "tone_step": TONE_STEP_RESET, "moment_log2": MOMENT_LOG2_RESET}
        self.part_copy = dict(self.top_copy)
        self.delay = [DELAY_RESET] * 4
        self.k = [0] * 4
        self.link_state = None
        self.estimate = Estimate()
        self.uncertain = False
        self.update_count = 0
        self.sweep_count = 0
        self.enable_epoch = 0
        self.next_start = base + FIRST_SWEEP_START
        self.in_flight = None
        self.last_completed = None
        self.stale_next = False
        self.recording = None
        self.previous = None
        self.previous_valid = False
        self.moment_results = [(0, 0, True)] * 4
        self.processing = None
        self.events = {}
        self.auto_slots = set()
        self.link_busy_until = -1
        self.holding = None
        self.write_since_done = False
        self.write_edge = None
        self.replace_before_write = True

    def _enter_reset(self, base):
        for read in self.reads:
            if not read["done"] and read["header"] < self.edge - RESET_STAGES:
                raise RuntimeError("read at %d still open when reset reaches the link" % read["header"])
        self.reads = [r for r in self.reads if r["done"] or r["header"] > self.edge]
        self._reset_state(base)
        self.in_reset = True
        self.setting[:, self.edge:] = DELAY_RESET
        self.coefficient[:, self.edge:] = 0

    # CONFIGURATION FIELDS

    def control(self, name):
        value = self.est_control
        return {"enable": value & 1, "auto_delay": (value >> 1) & 1, "auto_k": (value >> 2) & 1,
                "tone_phase": (value >> 3) & 1, "loop_shift": (value >> 4) & 7, "avg_shift": (value >> 8) & 7,
                "settle": (value >> 12) & 15}[name]

    def _config(self):
        return {"spectrum_shift": self.spectrum_shift, "avg_shift": self.control("avg_shift"),
                "tone_step": self.top_copy["tone_step"], "settle": self.control("settle"),
                "auto_delay": self.control("auto_delay"), "auto_k": self.control("auto_k"),
                "loop_shift": self.control("loop_shift")}

    # REQUEST WORDS

    def add_word(self, edge, word):
        if edge <= self.edge:
            raise RuntimeError("word at edge %d is in the past (model at %d)" % (edge, self.edge))
        if edge in self.words:
            raise RuntimeError("two words at edge %d" % edge)
        self.words[edge] = word & MASK32
        # The response was taken before the link accepted this word, so no read waits past it.
        for read in self.reads:
            if not read["done"] and read["header"] < edge:
                read["end"] = min(read["end"], edge - 1)

    def add_read(self, header, address):
        if max(header - READ_WINDOW_BEFORE, 0) <= self.edge:
            raise RuntimeError("read at edge %d registered too late (model at %d)" % (header, self.edge))
        read = {"header": header, "address": address, "values": [], "done": False,
                "holding_before": None, "result": None, "end": header + READ_WINDOW_AFTER}
        self.reads.append(read)
        return read

    # EDGE LOOP

    def run_until(self, edge):
        while self.edge < edge:
            self._step()

    def _step(self):
        e = self.edge + 1
        self.edge = e
        if e in self.reset_entry:
            self._enter_reset(self.reset_entry[e])
        word = self.words.get(e)
        if self.in_reset:
            if word is not None:
                raise RuntimeError("request word at edge %d while the link is in reset" % e)
            if e >= self.base + 2:
                self.in_reset = False
            self._evaluate_reads(e)
            return
        if word is not None and e <= self.base + 3:
            raise RuntimeError("request word at edge %d before the link is ready" % e)
        if word is not None and e <= self.link_busy_until + 1:
            raise RuntimeError("request word at edge %d while a write waits behind an automatic one" % e)
        if word is not None and self._is_delay_write(word):
            self._delay_write_taken(e)
        self._sequencer(e)
        for action in sorted(self.events.pop(e, []), key=lambda item: item[0]):
            action[1]()
        if word is not None:
            self._link(e, word)
        self._evaluate_reads(e)

    def lost_edge(self, e):
        return any(start <= e <= start + 2 for start, _ in self.resets)

    # LINK

    def _is_delay_write(self, word):
        if self.link_state is None or self.link_state[0] != "data":
            return False
        address = self.link_state[1]
        return A_DELAY <= address < A_DELAY + 4

    def _link(self, e, word):
        if self.link_state is not None:
            address = self.link_state[1]
            self.link_state = None
            self._write(e, address, word)
            return
        opcode = word >> 28
        reserved = (word >> 16) & 0xFFF
        address = word & 0xFFFF
        if opcode not in (1, 2) or reserved:
            self.error |= ERR_PACKET
            return
        if opcode == 1:
            self.link_state = ("data", address)
            return
        if self.lost_edge(e):
            return
        matches = [r for r in self.reads if r["header"] == e and not r["done"]]
        if not matches:
            raise RuntimeError("read header at %d was not registered" % e)
        self._read_side_effects(address)

    def _read_side_effects(self, address):
        kind = self._decode(address)
        if kind[0] == "unmapped":
            self.error |= ERR_ADDRESS

    def _write(self, a, address, data):
        kind = self._decode(address)
        if kind[0] == "unmapped":
            self.error |= ERR_ADDRESS
            return
        if kind[0] in ("ro", "window", "auto", "cross"):
            self.error |= ERR_READ_ONLY
            return
        name = kind[1]
        if name == "error":
            self.error &= ~(data & 0xF)
            return
        if name == "est_control":
            value = data & self.control_fields
            if (value >> 12) & 15 == 0:
                self.error |= ERR_VALUE
                return
            self._write_control(a, value)
            return
        if name == "spectrum_shift":
            if self.processing is not None:
                self.uncertain = True
            self.spectrum_shift = data & 0x1F
            return
        if name in ("dwell", "tone_center", "tone_step", "moment_log2"):
            value = data & {"dwell": 0x7FF, "tone_center": 0xFFFFFF, "tone_step": 0xFFFFFF,
                            "moment_log2": 0x1F}[name]
            if name == "dwell" and (value % self.taps or value < self.dwell_min or value > 1024):
                self.error |= ERR_VALUE
                return
            if name == "tone_step" and value == 0:
                self.error |= ERR_VALUE
                return
            if name == "moment_log2" and not 4 <= value <= 16:
                self.error |= ERR_VALUE
                return
            if name == "tone_step" and self.processing is not None:
                self.uncertain = True
            # The tone residual's division takes TONE_CENTER late in the processing, at a cycle not modelled.
            if name == "tone_center" and self.processing is not None and self.processing["tone_phase"]:
                self.uncertain = True
            self.top_copy[name] = value
            self._forward(a + 1, ("copy", name, value))
            return
        if name.startswith("delay"):
            t = int(name[-1])
            self._forward(a + 1, ("delay", (t,), data & 0x7F))
            return
        if name.startswith("k"):
            pair = int(name[-1])
            self._forward(a + 1, ("k", (2 * pair, 2 * pair + 1), signed(data & 0x3FF, 10)))
            return
        raise AssertionError(name)

    def _write_control(self, a, value):
        was = self.est_control & 1
        old = self.est_control
        self.est_control = value
        self.control_write = (a, old)
        if (old ^ value) & 0x0776 and self.processing is not None:
            self.uncertain = True
        if was and not value & 1:
            self.next_start = None
            self.processing = None
            self.estimate.pending_delay = None
            self.estimate.pending_k = None
            self.in_flight = None
            self.enable_epoch += 1
        elif not was and value & 1:
            self.next_start = a + ENABLE_START
            self.estimate.replace = True
            self.enable_epoch += 1

    def _delay_write_taken(self, a):
        # A firmware delay write makes the sweep in flight stale, or the next one between sweeps.
        if self.revision == "eco1":
            # From eco1 the write also stops the processing of a sweep recorded before it from counting, so the
            # processing in progress stays exact.
            self.write_since_done = True
            self.write_edge = a
            self.replace_before_write = self.estimate.replace
            if self.processing is not None:
                self.processing["cache"] = None
        elif self.processing is not None:
            self.uncertain = True
        if self.in_flight is not None:
            self.in_flight.stale = True
        else:
            self.stale_next = True
        self.estimate.pending_delay = None
        self.estimate.replace = True
        self.estimate.run_count = 0

    # Firmware data word at edge A is forwarded by the top at A + 1 and reaches the partition
    # register at A + 3, where stage 2 copies it beside the beat taken at the inputs at A + 3.
    # So a top write forwarded at edge W applies from the beat taken at W + 2. The automatic
    # delay update is forwarded at E_d + 1 and applies from E_d + 3, the automatic k at E_d + 2
    # from E_d + 4. A firmware write that meets them is forwarded in the next free cycle.
    def _forward(self, edge, item, automatic=False):
        if automatic:
            self.auto_slots.add(edge)
            self.events.setdefault(edge, []).append((0, lambda: self._forwarded(edge, item)))
        else:
            self.events.setdefault(edge, []).append((1, lambda: self._forward_firmware(edge, item)))

    def _forward_firmware(self, edge, item):
        if edge in self.auto_slots:
            self.link_busy_until = max(self.link_busy_until, edge + 1)
            self.events.setdefault(edge + 1, []).append((1, lambda: self._forward_firmware(edge + 1, item)))
            return
        self._forwarded(edge, item)

    def _forwarded(self, edge, item):
        apply = edge + 2
        self.events.setdefault(apply, []).append((0, lambda: self._partition_write(apply, item)))

    def _partition_write(self, edge, item):
        kind, target, value = item
        if kind == "copy":
            self.part_copy[target] = value
        elif kind == "delay":
            for t in target:
                self.delay[t] = value
                self.setting[t, edge:] = value
        elif kind == "k":
            for t in target:
                self.k[t] = value
                self.coefficient[t, edge:] = value
        elif kind == "delays":
            for t in (1, 2, 3):
                self.delay[t] = value[t]
                self.setting[t, edge:] = value[t]

    # SEQUENCER AND PARTITION ESTIMATORS

    def _sequencer(self, e):
        sweep = self.in_flight
        if sweep is not None and sweep.done_edge == e:
            self._sweep_done(e, sweep)
        if self.next_start == e:
            self._sweep_start(e)
        if self.recording is not None and self.recording.last_edge == e:
            self._record_bins(self.recording)
        if self.processing is not None and self.processing["end"] == e:
            self._commit()

    def _sweep_start(self, e):
        self.next_start = None
        sweep = Sweep(e, self.part_copy["dwell"], self.part_copy["tone_center"],
                      self.part_copy["tone_step"], self.part_copy["moment_log2"], self.enable_epoch)
        sweep.stale = self.stale_next
        self.stale_next = False
        swap = e + 1
        sweep.first = int(np.searchsorted(self.beat_edges, swap + 1 - TAP_STAGE))
        sweep.beats = 64 * (sweep.dwell // self.taps)
        if sweep.first + sweep.beats <= len(self.beat_edges):
            sweep.last_edge = int(self.beat_edges[sweep.first + sweep.beats - 1]) + TAP_STAGE
            sweep.done_edge = sweep.last_edge + 4
        self.in_flight = sweep
        self.sweeps.append(sweep)
        self.events.setdefault(swap, []).append((0, lambda: self._swap(swap, sweep)))

    def _swap(self, e, sweep):
        old = self.recording
        if old is not None:
            self.previous = old
            self.previous_valid = old.completed
            self.moment_results = [self._moments(old, t) for t in range(4)]
        else:
            self.previous_valid = False
            self.moment_results = [(0, 0, True)] * 4
        self.recording = sweep
        done = self.last_completed
        if (done is not None and done is old and done.completed and not done.stale
                and done.enable_epoch == self.enable_epoch and self.control("enable")):
            self.processing = {"sweep": done, "start": e, "end": e + PROCESSING_CYCLES,
                               "tone_phase": self._tone_phase_at_swap(e), "cache": None,
                               "replace": self._replace_at_swap(e)}
        self.last_completed = None

    def _tone_phase_at_swap(self, e):
        # The register takes a word one edge after the link, so a word taken at E_s, the edge before the swap,
        # is too late for this processing.
        value = self.est_control
        if self.control_write is not None and self.control_write[0] >= e - 1:
            value = self.control_write[1]
        return (value >> 3) & 1

    def _replace_at_swap(self, e):
        # The processing takes replace at the swap, before a delay write whose data word is taken at E_s or later
        # has set it.
        if self.write_edge is not None and self.write_edge >= e - 1:
            return self.replace_before_write
        return self.estimate.replace

    def _moments(self, sweep, t):
        if sweep.completed:
            own, cross = sweep.moment_sums[t]
            return (own, cross, True)
        return (0, 0, False)

    def _record_bins(self, sweep):
        indices = np.arange(sweep.first, sweep.first + sweep.beats)
        y = self.corrected(indices)
        lanes = [t * LANES // self.taps for t in range(self.taps)]
        taps = y[:, :, lanes]
        sweep.bins = np.stack([sweep_bins(taps[:, t, :], sweep.tone_center, sweep.tone_step,
                                          sweep.dwell, self.taps) for t in range(4)])
        window = min(1 << sweep.moment_log2, sweep.beats)
        sums = []
        for t in range(4):
            own = taps[:window, t, :]
            partner = taps[:window, PARTNER[t], :]
            sums.append((int((own * own).sum()), int((own * partner).sum())))
        sweep.moment_sums = sums
        sweep.completed = True

    def _sweep_done(self, e, sweep):
        self.in_flight = None
        if sweep.enable_epoch != self.enable_epoch or not self.control("enable"):
            return
        if self.write_edge != e:
            self.write_since_done = False
        self.sweep_count = (self.sweep_count + 1) & 0xFFFF
        self.last_completed = sweep
        self.next_start = e + SWEEP_GAP
        pending = self.estimate.pending_delay
        if pending is not None:
            sweep.stale = True
            self.estimate.pending_delay = None
            self.update_count = (self.update_count + 1) & MASK32
            self.update_log.append((e + 1, list(pending), list(self.estimate.residual)))
            self._forward(e + 1, ("delays", None, pending), automatic=True)
        if self.estimate.pending_k is not None:
            kx, ky = self.estimate.pending_k
            self.estimate.pending_k = None
            self.k_log.append((e + 2, kx, ky))
            self._forward(e + 2, ("k", (0, 1), kx), automatic=True)
            self._forward(e + 2, ("k", (2, 3), ky), automatic=True)

    def _hypothetical(self):
        process = self.processing
        if process["cache"] is None:
            sweep = process["sweep"]
            moments = self.moment_results
            config = self._config()
            config["tone_phase"] = process["tone_phase"]
            config["tone_center"] = self.top_copy["tone_center"]
            estimate = self.estimate
            if self.revision == "eco1":
                estimate = estimate.copy()
                estimate.replace = process["replace"]
            new = process_sweep(estimate, sweep.bins, [(m[0], m[1]) for m in moments], config, self.delay)
            # From eco1 a processing that a delay write has met since the sweep's done keeps the averages,
            # residuals, k and imbalance that it wrote, but does not count, keep replace cleared or make an update.
            if self.revision == "eco1" and self.write_since_done:
                new.run_count = self.estimate.run_count
                new.replace = self.estimate.replace
                new.pending_delay = None
            process["cache"] = new
        return process["cache"]

    def _commit(self):
        if self.uncertain and (self.control("auto_delay") or self.control("auto_k")):
            raise RuntimeError("automatic update from an uncertain estimator state")
        if any(not m[2] for m in self.moment_results):
            raise RuntimeError("processing with unknown moments")
        self.processing["cache"] = None
        self.estimate = self._hypothetical()
        self.processing_log.append((self.edge, list(self.estimate.residual), list(self.estimate.k_est),
                                    list(self.estimate.imbalance)))
        self.processing = None

    # READS

    def _decode(self, address):
        top = {A_BLOCK_ID: ("ro", "block_id"), A_BUILD: ("ro", "build"), A_ERROR: ("rw", "error"),
               A_EST_CONTROL: ("rw", "est_control"), A_EST_STATUS: ("ro", "est_status"),
               A_UPDATE_COUNT: ("ro", "update_count"), A_SPECTRUM_SHIFT: ("rw", "spectrum_shift"),
               A_DWELL: ("rw", "dwell"), A_TONE_CENTER: ("rw", "tone_center"),
               A_TONE_STEP: ("rw", "tone_step"), A_MOMENT_LOG2: ("rw", "moment_log2")}
        if address in top:
            return top[address]
        if A_DELAY <= address < A_DELAY + 4:
            return ("rw", "delay%d" % (address - A_DELAY))
        if A_K <= address < A_K + 2:
            return ("rw", "k%d" % (address - A_K))
        if A_K_EST <= address < A_K_EST + 2:
            return ("ro", "k_est%d" % (address - A_K_EST))
        if A_IMBALANCE <= address < A_IMBALANCE + 2:
            return ("ro", "imbalance%d" % (address - A_IMBALANCE))
        if A_RESIDUAL <= address < A_RESIDUAL + 4:
            return ("ro", "residual%d" % (address - A_RESIDUAL))
        if A_WINDOW <= address < A_WINDOW + 0x400:
            t = (address - A_WINDOW) >> 8
            offset = address & 0xFF
            if offset <= W_STATUS or W_MOMENT_OWN <= offset <= W_MOMENT_CROSS + 1 or offset >= W_BIN:
                return ("window", t, offset)
            return ("unmapped",)
        if A_AUTO <= address < A_AUTO + 512:
            return ("auto", address - A_AUTO)
        if A_CROSS <= address < A_CROSS + 512:
            return ("cross", address - A_CROSS)
        return ("unmapped",)

    def _value(self, address, estimate):
        """(low word, high word or None, mask) of a read at this edge."""
        kind = self._decode(address)
        full = MASK32
        if kind[0] == "unmapped":
            return 0, None, full
        if kind[0] in ("ro", "rw"):
            name = kind[1]
            uncertain_mask = 0 if self.uncertain else full
            if name == "block_id":
                return BLOCK_ID, None, full
            if name == "build":
                return self.taps | (self.dwell_min << 4), None, full
            if name == "error":
                return self.error, None, full
            if name == "est_control":
                return self.est_control, None, full
            if name == "est_status":
                running = int(self.in_flight is not None)
                value = (running | (int(estimate.pending_delay is not None) << 2)
                         | (int(estimate.written) << 3) | (estimate.run_count << 4)
                         | (self.sweep_count << 16))
                mask = 0xFFFF0001 | (0xFC if not self.uncertain else 0)
                if not self.control("auto_delay"):
                    mask &= ~0xF0
                return value, None, mask
            if name == "update_count":
                return self.update_count, None, full
            if name == "spectrum_shift":
                return self.spectrum_shift, None, full
            if name in self.top_copy:
                return self.top_copy[name], None, full
            if name.startswith("delay"):
                return self.delay[int(name[-1])], None, full
            if name.startswith("k_est"):
                return estimate.k_est[int(name[-1])] & full, None, uncertain_mask
            if name.startswith("k"):
                return self.k[2 * int(name[-1])] & full, None, full
            if name.startswith("imbalance"):
                return estimate.imbalance[int(name[-1])] & full, None, uncertain_mask
            if name.startswith("residual"):
                return estimate.residual[int(name[-1])] & full, None, uncertain_mask
            raise AssertionError(name)
        if kind[0] in ("auto", "cross"):
            index = kind[1] >> 1
            mask = 0 if self.uncertain else full
            if not estimate.written:
                low, high = 0, 0
            elif kind[0] == "auto":
                low, high = int(estimate.auto[index >> 6, index & 63]), 0
            else:
                low = int(estimate.cross[index >> 6, index & 63, 0])
                high = int(estimate.cross[index >> 6, index & 63, 1])
            if kind[1] & 1:
                return None, None, mask
            return low & full, high & full, mask
        t, offset = kind[1], kind[2]
        if offset == W_DELAY:
            return self.delay[t], None, full
        if offset == W_K:
            return self.k[t] & full, None, full
        if W_DWELL <= offset <= W_MOMENT_LOG2:
            name = ("dwell", "tone_center", "tone_step", "moment_log2")[offset - W_DWELL]
            return self.part_copy[name], None, full
        if offset == W_STATUS:
            recording = self.recording
            active = (recording is not None and recording.start + 1 <= self.edge
                      and not recording.completed)
            value = int(active) | (int(self.previous_valid) << 2)
            mask = 0x5
            if active:
                seen = int(np.searchsorted(self.beat_edges, self.edge - TAP_STAGE, side="right"))
                count = max(0, seen - recording.first)
                value |= min(count // (recording.dwell // self.taps), 63) << 8
                mask |= 0x3F00
            return value, None, mask
        if offset >= W_BIN or offset in (W_MOMENT_OWN, W_MOMENT_OWN + 1, W_MOMENT_CROSS, W_MOMENT_CROSS + 1):
            if offset & 1:
                return None, None, full
            if offset >= W_BIN:
                b = (offset - W_BIN) >> 1
                if not self.previous_valid:
                    return 0, 0, full
                re_, im_ = (int(v) for v in self.previous.bins[t, b])
                return re_ & full, im_ & full, full
            own, cross, known = self.moment_results[t]
            value = own if offset == W_MOMENT_OWN else cross
            value &= (1 << 64) - 1
            return value & full, value >> 32, full if known else 0
        raise AssertionError(offset)

    def _evaluate_reads(self, e):
        for read in self.reads:
            if read["done"]:
                continue
            header = read["header"]
            if e < header - READ_WINDOW_BEFORE:
                continue
            if e == header:
                read["holding_before"] = self.holding
            estimates = [self.estimate]
            if self.processing is not None:
                estimates.append(self._hypothetical())
            for estimate in estimates:
                read["values"].append(self._value(read["address"], estimate))
            if e >= read["end"]:
                self._finish_read(read)

    def _finish_read(self, read):
        # Every bit that changes within the window in which the read may sample is left unchecked.
        read["done"] = True
        values = read["values"]
        low, high, mask = values[0]
        if low is None:
            candidates = read["holding_before"]
            if not candidates:
                read["result"] = (0, 0)
                return
            first = candidates[0][0]
            mask = MASK32
            for value, value_mask in candidates:
                mask &= value_mask & ~(value ^ first)
            read["result"] = (first & mask, mask)
            return
        for other_low, _, other_mask in values:
            mask &= other_mask & ~(other_low ^ low)
        read["result"] = (low & mask, mask & MASK32)
        if high is not None:
            self.holding = [(value[1], value[2]) for value in values]
