import numpy as np

import deskew_model as dm
import signals

WRITE, READ, RAW, RSP_HOLD, RESET, END, OFFER = 1, 2, 3, 4, 5, 6, 7
TOP_READ_GAP = 24          # top registers answer within a few cycles
SLOW_READ_GAP = 72         # partition reads and averages may wait 40 cycles behind the estimator
WRITE_GAP = 3
READ_AFTER_WRITE = 12
IMPULSE_SPACING = 24

EST_CONTROL_MANUAL = 0x4211     # enabled, automatic delay and k off

# The model's revision for every Builder, set by make_vectors.py
REVISION = "base"


def control_word(enable=1, auto_delay=1, auto_k=1, loop_shift=1, avg_shift=2, settle=4, tone_phase=0):
    return (enable | auto_delay << 1 | auto_k << 2 | tone_phase << 3 | loop_shift << 4 | avg_shift << 8
            | settle << 12)


def slow_address(address):
    return (dm.A_DELAY <= address < dm.A_DELAY + 6 or dm.A_WINDOW <= address < dm.A_WINDOW + 0x400
            or dm.A_AUTO <= address < dm.A_CROSS + 512)


def window(t, offset):
    return dm.A_WINDOW + 0x100 * t + offset


class Builder:
    """Schedules link actions while the model runs, so each one lands where the link is ready."""

    def __init__(self, valid, samples, resets=(), taps=2, first=4):
        self.model = dm.DeskewModel(valid, samples, resets, taps, revision=REVISION)
        self.taps = taps
        self.resets = list(resets)
        self.actions = []
        self.reads = []
        self.cursor = first
        self.earliest_read = first

    # TIME

    def at(self, cycle):
        self.cursor = max(self.cursor, cycle)

    def wait(self, cycles):
        self.cursor += cycles

    def _prepare(self, cycle):
        if cycle >= self.model.cycles - 16:
            raise RuntimeError("schedule runs past the stimulus at cycle %d" % cycle)
        self.model.run_until(cycle - dm.READ_WINDOW_BEFORE - 2)

    def events(self):
        """Known sweep_done and sweep_start edges of the top."""
        model = self.model
        done = model.in_flight.done_edge if model.in_flight is not None else None
        start = model.next_start
        if start is None and done is not None and model.control("enable"):
            start = done + dm.SWEEP_GAP
        return done, start

    def _safe(self, a, kind):
        done, start = self.events()
        if kind in ("partition", "delay", "copy", "control") and done is not None:
            if done - 2 <= a <= done + 4:
                return False
        if kind in ("copy",) and start is not None and start - 7 <= a <= start + 2:
            return False
        if kind in ("delay", "control") and start is not None and start - 3 <= a <= start + 3:
            return False
        return True

    def next_sweep_done(self):
        self._prepare(self.cursor)
        return self.events()[0]

    def run_to_processing_end(self, margin=8):
        """Advance past the end of the processing now running, if any."""
        self._prepare(self.cursor)
        if self.model.processing is not None:
            self.at(self.model.processing["end"] + dm.READ_WINDOW_BEFORE + margin)

    def run_to_pending(self):
        """Advance until the model holds a pending automatic delay update."""
        while True:
            self._prepare(self.cursor)
            if self.model.estimate.pending_delay is not None:
                return
            self.wait(32)

    def run_through_processing(self, margin=8):
        """Advance until a processing has started, then past its end."""
        while True:
            self._prepare(self.cursor)
            if self.model.processing is not None:
                self.at(self.model.processing["end"] + dm.READ_WINDOW_BEFORE + margin)
                return
            self.wait(32)

    def run_to_update(self, offset):
        self.run_to_pending()
        return self.run_to_event("done", offset)

    def run_to_event(self, name, offset=0):
        """Advance the cursor to an edge relative to the next sweep_done or sweep_start."""
        while True:
            self._prepare(self.cursor)
            done, start = self.events()
            edge = done if name == "done" else start
            if edge is not None:
                self.at(edge + offset)
                return edge
            self.wait(64)

    # ACTIONS

    def write(self, address, data, exact=False, gap=WRITE_GAP):
        kind = "other"
        if dm.A_DELAY <= address < dm.A_DELAY + 4:
            kind = "delay"
        elif dm.A_K <= address < dm.A_K + 2:
            kind = "partition"
        elif address in (dm.A_DWELL, dm.A_TONE_CENTER, dm.A_TONE_STEP, dm.A_MOMENT_LOG2):
            kind = "copy"
        elif address == dm.A_EST_CONTROL:
            kind = "control"
        while True:
            self._prepare(self.cursor)
            if exact or self._safe(self.cursor + 1, kind):
                break
            self.cursor += 1
        header = self.cursor
        self.model.add_word(header, (1 << 28) | address)
        self.model.add_word(header + 1, data)
        self.actions.append([header, WRITE, address, data & dm.MASK32, 0])
        self.cursor = header + 2 + gap
        self.earliest_read = header + 1 + READ_AFTER_WRITE
        return header + 1

    def read(self, address, hold=0, gap=None):
        self.at(self.earliest_read)
        header = self.cursor
        self._prepare(header)
        self.model.add_word(header, (2 << 28) | address)
        record = self.model.add_read(header, address)
        action = [header, READ, address, 0, 0]
        self.actions.append(action)
        self.reads.append((action, record))
        if hold:
            self.actions.append([header, RSP_HOLD, 0, 0, hold])
        if gap is None:
            gap = SLOW_READ_GAP if slow_address(address) else TOP_READ_GAP
        gap = max(gap, hold + 8)
        self.cursor = header + gap
        self.earliest_read = self.cursor
        return record

    def raw(self, word, gap=2):
        self._prepare(self.cursor)
        self.model.add_word(self.cursor, word)
        self.actions.append([self.cursor, RAW, 0, word & dm.MASK32, 0])
        self.earliest_read = self.cursor + READ_AFTER_WRITE
        self.cursor += gap

    def read64(self, address):
        self.read(address)
        self.read(address + 1)

    # END

    def finish(self, end=None):
        self.at(self.earliest_read + dm.READ_WINDOW_AFTER)
        end = self.cursor + 16 if end is None else max(end, self.cursor + 16)
        end = min(end, self.model.cycles - 1)
        self.model.end = end
        self.model.run_until(end)
        for action, record in self.reads:
            if not record["done"]:
                raise RuntimeError("read at %d not finished by the end" % action[0])
            action[3], action[4] = record["result"]
        for start, length in self.resets:
            self.actions.append([start, RESET, 0, 0, length])
        self.actions.sort(key=lambda action: action[0])
        self.actions.append([end, END, 0, 0, 0])
        self.end = end
        return self


# SCENARIOS

def _stimulus(cycles, data=None):
    valid = np.ones(cycles, dtype=np.int64)
    valid[:3] = 0
    if data is None:
        data = np.zeros((cycles, 4, 12), dtype=np.int64)
    data[:3] = 0
    return valid, data


def workload(p, taps):
    rng = np.random.default_rng(p["seed"])
    cycles = p["cycles"]
    valid, data = _stimulus(cycles, signals.random_traffic(rng, cycles, -p["amplitude"], p["amplitude"] - 1))
    b = Builder(valid, data, taps=taps)
    b.read(dm.A_BLOCK_ID)
    for cycle, address, value in p["writes"]:
        b.at(cycle)
        b.write(address, value)
    return b.finish(cycles - 8)


def delay(p, taps):
    rng = np.random.default_rng(p["seed"])
    cycles = p["cycles"]
    valid, data = _stimulus(cycles, signals.random_traffic(rng, cycles))
    sweep_start = p["sweep_start"]
    impulse_start = p["impulse_start"]
    saturate_start = p["saturate_start"]

    # Impulse section: beats with a single lane set, silent partners, and every impulse at least
    # IMPULSE_SPACING beats from the next so that the testbench finds each one alone.
    data[impulse_start - 40:saturate_start] = 0
    events = []
    cursor = impulse_start
    for setting in (0, 127):
        for group in ((0, 2), (1, 3)):
            events.append((cursor - 24, setting))
            for lane, value in ((0, 100), (11, -100), (5, 77)):
                data[cursor] = signals.impulse_beat(lane, value, group)
                cursor += IMPULSE_SPACING
            cursor += 40
    if cursor + IMPULSE_SPACING - 40 > saturate_start:
        raise RuntimeError("impulse section runs into the full-scale section at %d" % cursor)
    # Full-scale section: alternating extremes and random extremes.
    section = data[saturate_start:]
    section[:] = rng.choice(np.array([-128, 127]), size=section.shape)
    section[:200, :, 0::2] = 127
    section[:200, :, 1::2] = -128

    b = Builder(valid, data, taps=taps)
    b.write(dm.A_EST_CONTROL, EST_CONTROL_MANUAL)

    # Every setting on every tributary, each tributary in its own order.
    b.at(sweep_start)
    orders = [rng.permutation(128) for _ in range(4)]
    for i in range(128):
        for t in range(4):
            b.write(dm.A_DELAY + t, int(orders[t][i]), gap=1)
    for t in range(4):
        b.read(dm.A_DELAY + t)

    # Impulses at settings 0 and 127, k = 0.
    for edge, setting in events:
        b.at(edge - 12)
        for t in range(4):
            b.write(dm.A_DELAY + t, setting, gap=0)

    # Saturation of the Farrow and of the orthogonalization.
    b.at(saturate_start - 12)
    for t in range(4):
        b.write(dm.A_DELAY + t, 16 + 37 * t % 128, gap=0)
    step = (cycles - saturate_start - 64) // (len(p["k_values"]) + 1)
    for i, (kx, ky) in enumerate(p["k_values"]):
        b.at(saturate_start + 100 + i * step)
        b.write(dm.A_K, kx & 0x3FF)
        b.write(dm.A_K + 1, ky & 0x3FF)
        if i == 2:
            for t in range(4):
                b.write(dm.A_DELAY + t, int(rng.integers(0, 128)), gap=1)
    b.read(dm.A_K)
    b.read(dm.A_K + 1)
    return b.finish(cycles - 8)


def gaps(p, taps):
    rng = np.random.default_rng(p["seed"])
    cycles = p["cycles"]
    valid, data = _stimulus(cycles, signals.random_traffic(rng, cycles, -100, 100))
    state = 1
    for c in range(3, cycles):
        if rng.random() < (p["stop"] if state else p["go"]):
            state ^= 1
        valid[c] = state
    b = Builder(valid, data, taps=taps)
    _short_dwell(b, p, taps)
    b.write(dm.A_EST_CONTROL, control_word(auto_delay=0, auto_k=0, settle=1))
    for i in range(p["setting_changes"]):
        b.at(200 + i * p["change_spacing"])
        t = int(rng.integers(0, 4))
        b.write(dm.A_DELAY + t, int(rng.integers(0, 128)))
        if i % 3 == 0:
            b.write(dm.A_K + int(rng.integers(0, 2)), int(rng.integers(-512, 512)) & 0x3FF)
    b.run_to_event("done", 40)
    for t in range(4):
        b.read64(window(t, dm.W_BIN + 2 * (7 + 19 * t)))
        b.read64(window(t, dm.W_MOMENT_OWN))
    b.read64(window(0, dm.W_MOMENT_CROSS))
    b.read(window(2, dm.W_STATUS))
    return b.finish()


def _estimator_signal(p, taps, cycles):
    rng = np.random.default_rng(p["seed"])
    rotations = np.radians(p["rotations"])
    data = signals.tone_band_tributaries(rng, cycles, p["delays"], rotations, p["mixing"],
                                          p["gains"], rms=p["rms"], noise=p.get("noise", 0.0),
                                          center=p["tone_center"] / 2 ** 25)
    return _stimulus(cycles, data)


def _short_dwell(b, p, taps):
    # Written back to back, so that all three reach the partitions before the first sweep_start.
    b.write(dm.A_DWELL, 48 * taps, gap=0)
    b.write(dm.A_TONE_CENTER, p["tone_center"], gap=0)
    b.write(dm.A_TONE_STEP, p["tone_step"])


def _update_reads(b, averages=True):
    b.read(dm.A_EST_STATUS)
    b.read(dm.A_UPDATE_COUNT)
    for p in range(4):
        b.read(dm.A_RESIDUAL + p)
    b.read(dm.A_K_EST)
    b.read(dm.A_K_EST + 1)
    b.read(dm.A_IMBALANCE)
    for t in (1, 2, 3):
        b.read(dm.A_DELAY + t)
    b.read(dm.A_K)
    if averages:
        # Every tributary's power average: each has its own address and read slot in the schedule.
        for t in range(4):
            b.read64(dm.A_AUTO + 2 * (64 * t + 32))
        b.read64(dm.A_CROSS + 2 * (64 * 0 + 40))


def estimator(p, taps):
    cycles = p["cycles"]
    valid, data = _estimator_signal(p, taps, cycles)
    b = Builder(valid, data, taps=taps)
    _short_dwell(b, p, taps)
    b.write(dm.A_EST_CONTROL, control_word(settle=1, avg_shift=p["avg_shift"], loop_shift=p["loop_shift"]))
    b.write(dm.A_SPECTRUM_SHIFT, p["spectrum_shift"])

    # Averages read 0 until the first processing ends.
    b.read64(dm.A_AUTO + 2 * 5)
    b.read(dm.A_EST_STATUS)
    b.run_to_event("done", -3 * SLOW_READ_GAP)
    b.read64(dm.A_CROSS + 2 * 3)
    done = b.run_to_event("done", 40)
    for t in range(4):
        b.read64(window(t, dm.W_BIN + 2 * 33))
    b.read64(window(1, dm.W_MOMENT_CROSS))
    b.run_to_processing_end()
    b.read64(dm.A_CROSS + 2 * 3)
    b.read(dm.A_EST_STATUS)
    b.read(dm.A_RESIDUAL)
    b.read(dm.A_K_EST)

    # After each update the next sweep is not processed, so its recording time is quiet.
    # A K_Y write taken at E_d waits behind the automatic delay and k writes, then stands.
    done = b.run_to_update(-1)
    _colliding_write(b, done, dm.A_K + 1, p["firmware_k"] & 0x3FF)
    _update_reads(b)
    b.read64(window(3, dm.W_BIN + 2 * 62))
    b.read64(window(0, dm.W_MOMENT_OWN))

    # A YQ delay write taken at E_d + 1 waits one cycle behind the automatic k write.
    done = b.run_to_update(0)
    _colliding_write(b, done + 1, dm.A_DELAY + 3, p["firmware_delay"])
    _update_reads(b)
    b.read64(window(3, dm.W_BIN + 2 * 62))
    b.read64(window(0, dm.W_MOMENT_OWN))

    # With SETTLE = 3, RUN_COUNT climbs over two processed sweeps and the third one updates.
    b.write(dm.A_EST_CONTROL, control_word(settle=3, avg_shift=p["avg_shift"], loop_shift=p["loop_shift"]))
    for _ in range(3):
        b.run_through_processing()
        b.read(dm.A_EST_STATUS)
    b.run_to_update(60)
    _update_reads(b)
    return b.finish(cycles - 8)


def _colliding_write(b, edge, address, value):
    if b.cursor != edge - 1:
        raise RuntimeError("write for data edge %d cannot start at %d" % (edge, b.cursor))
    b.write(address, value, exact=True)
    b.read(address)
    if b.model.link_busy_until < edge + 1:
        raise RuntimeError("write with data at edge %d does not meet an automatic write" % edge)


def phase180(p, taps):
    cycles = p["cycles"]
    valid, data = _estimator_signal(p, taps, cycles)
    b = Builder(valid, data, taps=taps)
    _short_dwell(b, p, taps)
    b.write(dm.A_EST_CONTROL, control_word(settle=1, auto_k=0, avg_shift=0))
    while b.cursor < cycles - 7000:
        b.run_to_update(60)
        b.read(dm.A_RESIDUAL)
        b.read(dm.A_RESIDUAL + 1)
        b.read(dm.A_DELAY + 1)
        for bin_ in (0, 31, 63):
            b.read64(dm.A_CROSS + 2 * bin_)
    return b.finish(cycles - 8)


def k_loop(p, taps):
    cycles = p["cycles"]
    valid, data = _estimator_signal(p, taps, cycles)
    b = Builder(valid, data, taps=taps)
    _short_dwell(b, p, taps)
    b.write(dm.A_EST_CONTROL, control_word(settle=1, auto_delay=0, auto_k=1))
    b.write(dm.A_MOMENT_LOG2, p["moment_log2"])
    while b.cursor < p["loop_cycles"] - 3400:
        b.run_through_processing(2)
        for address in (dm.A_K_EST, dm.A_K_EST + 1, dm.A_IMBALANCE, dm.A_IMBALANCE + 1):
            b.read(address, gap=20)
        b.run_to_event("done", 12)
        b.read(dm.A_K)
        b.read(dm.A_K + 1)
        b.read(window(1, dm.W_K))

    # ENABLE falls while a k write is pending, which drops it. The firmware K_X then stands
    # through the first sweep after ENABLE rises, whose sweep_done writes no k.
    control = control_word(settle=1, auto_delay=0, auto_k=1)
    b.run_through_processing(2)
    b.next_sweep_done()
    if b.model.estimate.pending_k is None:
        raise RuntimeError("no k write pending before ENABLE falls")
    b.write(dm.A_K, p["firmware_k"] & 0x3FF)
    b.write(dm.A_EST_CONTROL, control & ~1)
    b.read(dm.A_EST_STATUS)
    b.read(dm.A_K)
    b.wait(p["disabled_cycles"])
    enable = b.write(dm.A_EST_CONTROL, control)
    b.at(enable + dm.ENABLE_START + 40)
    b.read(dm.A_EST_STATUS)
    b.read(window(3, dm.W_STATUS))
    b.run_to_event("done", 12)
    if b.model.sweeps[-1].start != enable + dm.ENABLE_START:
        raise RuntimeError("first sweep after ENABLE rises starts at %d" % b.model.sweeps[-1].start)
    b.read(dm.A_K)
    b.read(dm.A_K + 1)
    b.read(dm.A_EST_STATUS)

    # That sweep is processed, and its k is written at the next sweep_done.
    b.run_through_processing(2)
    b.read(dm.A_K_EST)
    b.run_to_event("done", 12)
    b.read(dm.A_K)
    b.read(dm.A_K + 1)
    return b.finish(cycles - 8)


def link(p, taps):
    rng = np.random.default_rng(p["seed"])
    cycles = p["cycles"]
    valid, data = _stimulus(cycles, signals.random_traffic(rng, cycles, -90, 90))
    b = Builder(valid, data, taps=taps)
    dwell = 48 * taps
    b.write(dm.A_DWELL, dwell)
    b.write(dm.A_EST_CONTROL, control_word(auto_k=0, settle=1))

    # Identification and reset values
    for address in (dm.A_BLOCK_ID, dm.A_BUILD, dm.A_ERROR, dm.A_EST_CONTROL, dm.A_SPECTRUM_SHIFT,
                    dm.A_DWELL, dm.A_TONE_CENTER, dm.A_TONE_STEP, dm.A_MOMENT_LOG2, dm.A_K_EST,
                    dm.A_IMBALANCE + 1, dm.A_RESIDUAL + 3, dm.A_UPDATE_COUNT):
        b.read(address)
    b.read(window(2, dm.W_DWELL))
    b.read(window(3, dm.W_TONE_STEP))

    # Malformed headers
    for word in (0x00000003, 0x30000003, 0xF0000000, 0x20010000, 0x18000010, 0x2FFF0001):
        b.raw(word)
    b.read(dm.A_BLOCK_ID)
    b.read(dm.A_ERROR)
    b.write(dm.A_ERROR, 0x1)
    b.read(dm.A_ERROR)

    # Unmapped addresses
    for address in (0x0007, 0x000C, 0x001A, 0x0020, 0x00FF, 0x0107, 0x0114, 0x017F, 0x0500,
                    0x1400, 0xFFFF):
        b.read(address)
    b.read(dm.A_ERROR)
    b.write(dm.A_ERROR, 0xF)
    b.read(dm.A_ERROR)
    b.write(0x000C, 0x1234)
    b.write(0x0250, 0x1)
    b.read(dm.A_ERROR)
    b.write(dm.A_ERROR, 0x2)

    # Read-only registers
    for address in (dm.A_BLOCK_ID, dm.A_EST_STATUS, dm.A_RESIDUAL, dm.A_K_EST + 1,
                    window(1, dm.W_DELAY), dm.A_AUTO + 4, dm.A_CROSS + 7):
        b.write(address, 0x55)
    b.read(dm.A_ERROR)
    b.read(dm.A_BLOCK_ID)
    b.read(dm.A_RESIDUAL)
    b.read(window(1, dm.W_DELAY))
    b.write(dm.A_ERROR, 0x4)
    b.read(dm.A_ERROR)

    # Rejected and accepted values
    rejected = [(dm.A_DWELL, dwell - taps), (dm.A_DWELL, 1024 + taps), (dm.A_DWELL, 0),
                (dm.A_TONE_STEP, 0), (dm.A_TONE_STEP, 0xFF000000), (dm.A_EST_CONTROL, 0x0217),
                (dm.A_MOMENT_LOG2, 3), (dm.A_MOMENT_LOG2, 17), (dm.A_MOMENT_LOG2, 0x1F)]
    if taps > 1:
        rejected.append((dm.A_DWELL, dwell + 1))
    for address, value in rejected:
        b.write(address, value)
        b.read(address)
        b.read(dm.A_ERROR)
        b.write(dm.A_ERROR, 0x8)
    for address, value in ((dm.A_MOMENT_LOG2, 4), (dm.A_MOMENT_LOG2, 16), (dm.A_TONE_CENTER, 0xFF123456),
                           (dm.A_SPECTRUM_SHIFT, 0xFFFFFFE7), (dm.A_SPECTRUM_SHIFT, 10),
                           (dm.A_MOMENT_LOG2, 12), (dm.A_TONE_CENTER, dm.TONE_CENTER_RESET)):
        b.write(address, value)
        b.read(address)
    b.write(dm.A_DELAY + 3, 0xFFFFFF80 | 77)
    b.write(dm.A_K + 1, 0x7FFFFE00)
    b.read(dm.A_DELAY + 3)
    b.read(dm.A_K + 1)
    b.read(window(3, dm.W_K))
    b.read(window(2, dm.W_K))
    b.read(dm.A_ERROR)

    # Response backpressure
    b.read(dm.A_BLOCK_ID, hold=p["hold"])
    b.read(dm.A_DELAY + 3, hold=p["hold"] // 3)
    b.read64(window(0, dm.W_MOMENT_OWN))

    # A LO read of a bin before a bank swap, a delay write at E_d that drops the pending
    # update, and the HI read after the swap.
    b.run_to_pending()
    b.read(dm.A_EST_STATUS)
    b.read(dm.A_UPDATE_COUNT)
    done = b.run_to_event("done", -160)
    b.read(window(2, dm.W_BIN + 2 * 20))
    b.at(done - 1)
    b.write(dm.A_DELAY + 1, p["firmware_delay"][0], exact=True)
    b.at(done + 17 + 12)
    b.read(window(2, dm.W_BIN + 2 * 20 + 1))
    b.read64(window(2, dm.W_BIN + 2 * 20))
    b.read(dm.A_DELAY + 1)
    b.read(dm.A_UPDATE_COUNT)
    b.read(dm.A_EST_STATUS)

    # A LO read of an average before an update, its HI read after it, and a delay write
    # just after E_d that stands over the automatic update.
    b.at(done + 400)
    b.read(dm.A_CROSS + 2 * (64 * 2 + 17))
    b.run_to_pending()
    b.read(dm.A_CROSS + 2 * (64 * 2 + 17) + 1)
    done = b.run_to_event("done", 0)
    b.write(dm.A_DELAY + 2, p["firmware_delay"][1], exact=True)
    b.at(done + 12)
    for t in (1, 2, 3):
        b.read(dm.A_DELAY + t)
    b.read(dm.A_UPDATE_COUNT)
    b.read(dm.A_EST_STATUS)
    b.read64(dm.A_CROSS + 2 * (64 * 2 + 17))
    return b.finish(cycles - 8)


def reset(p, taps):
    rng = np.random.default_rng(p["seed"])
    cycles = p["cycles"]
    first, length = p["first_reset"], p["reset_length"]
    base = first + length
    # The first sweep after the first reset ends at base + 3096 at continuous traffic and at
    # the shortest dwell, and its processing runs from base + 3113.
    second = base + 3113 + p["second_reset_into_processing"]
    resets = [(first, length), (second, length)]
    valid, data = _stimulus(cycles, signals.random_traffic(rng, cycles, -110, 110))
    for start, size in resets:
        valid[start - 1:start + size + 4] = 1
    b = Builder(valid, data, resets=resets, taps=taps)

    b.write(dm.A_DELAY + 1, 20)
    b.write(dm.A_K, 0x3FF & -77)
    b.at(first - 400)
    b.write(dm.A_DELAY + 2, 100)
    b.write(dm.A_K + 1, 150)

    # Minimum reset with a lost read header, then a write in the first accepted cycle.
    b.at(first + 1)
    b.raw(0x20000000 | dm.A_BLOCK_ID)
    b.at(base + 4)
    b.write(dm.A_DWELL, 48 * taps)
    b.write(dm.A_EST_CONTROL, control_word(settle=1))
    b.write(dm.A_K + 1, 99)
    b.read(dm.A_DWELL)
    b.read(dm.A_DELAY + 3)
    b.read(dm.A_DELAY + 2)
    b.read(dm.A_K)
    b.read(dm.A_ERROR)

    # Second reset while the first sweep is processed, in the middle of a write packet.
    b.at(second - 200)
    b.read(dm.A_K + 1)
    b.at(second - 1)
    b.raw(0x10000000 | dm.A_DELAY)
    base = second + length
    b.at(base + 4)
    b.read(dm.A_BLOCK_ID)
    b.read(dm.A_DELAY)
    b.read(dm.A_K + 1)
    b.read(dm.A_EST_STATUS)
    b.read(dm.A_DWELL)
    b.read64(dm.A_AUTO)
    b.read(window(1, dm.W_STATUS))
    b.read64(window(1, dm.W_MOMENT_OWN))
    return b.finish(cycles - 8)


def _loop_updates(b, dwell, tone_step, spectrum_shift, updates, more_reads, tone_phase=0):
    # Settings first, then the delays and residuals after every automatic update.
    b.write(dm.A_DWELL, dwell, gap=0)
    b.write(dm.A_TONE_STEP, tone_step)
    b.write(dm.A_EST_CONTROL, control_word(settle=1, tone_phase=tone_phase))
    b.write(dm.A_SPECTRUM_SHIFT, spectrum_shift)
    for _ in range(updates):
        b.run_to_update(60)
        for t in range(4):
            b.read(dm.A_DELAY + t)
        for pair in range(4):
            b.read(dm.A_RESIDUAL + pair)
        for address in more_reads:
            b.read(address)


def converge(p, taps):
    # The dwell keeps beats_per_bin where the register allows it, and the step is the finest on
    # its grid. SPECTRUM_SHIFT follows the dwell so that bin 32 stays inside sat16.
    dwell = min(1024, p["beats_per_bin"] * taps)
    tone_step = p["tone_step"] * p["beats_per_bin"] * taps // dwell
    spectrum_shift = p["spectrum_shift"] + (dwell // 512).bit_length() - 1
    cycles = p["cycles"]
    rng = np.random.default_rng(p["seed"])
    data = signals.tone_band_tributaries(rng, cycles, p["delays"], np.radians(p["rotations"]), p["mixing"],
                                          p["gains"], rms=p["rms"], noise=p["noise"],
                                          center=dm.TONE_CENTER_RESET / 2 ** 25, comb_step=tone_step / 2 ** 24)
    valid, data = _stimulus(cycles, data)
    b = Builder(valid, data, taps=taps)
    _loop_updates(b, dwell, tone_step, spectrum_shift, p["updates"], [dm.A_UPDATE_COUNT])
    b.finish()

    # Every update must bring the lagging XQ and the leading YI closer to their settings.
    target = [64 - 32 * delay for delay in p["delays"]]
    settings = [[dm.DELAY_RESET] * 4] + [entry[1] for entry in b.model.update_log]
    for before, after in zip(settings, settings[1:]):
        for t in (1, 2):
            if abs(after[t] - target[t]) >= abs(before[t] - target[t]):
                raise RuntimeError("update from %s to %s does not pull %s in towards %.1f"
                                   % (before, after, dm.TRIBUTARIES[t], target[t]))
    return b


def qam_loop(p, taps):
    # Two automatic updates on the dual-polarization 16-QAM signal at the firmware settings. Nothing is
    # asked of the updates here: the model's closed-loop runs judge them, and the bench holds the RTL to
    # the model on this signal.
    cycles = p["cycles"]
    rng = np.random.default_rng(p["seed"])
    data = signals.qam_tributaries(rng, cycles, p["delays"], p["mixing"], p["gains"], p["roll_off"],
                                   snr_db=p["snr_db"], rms=p["rms"])
    valid, data = _stimulus(cycles, data)
    b = Builder(valid, data, taps=taps)
    _loop_updates(b, p["dwell"], p["tone_step"], p["spectrum_shift"], p["updates"],
                  [dm.A_K_EST, dm.A_K_EST + 1, dm.A_IMBALANCE, dm.A_IMBALANCE + 1, dm.A_UPDATE_COUNT])
    return b.finish()


# ECO1: RESIDUAL FROM THE TONE'S PHASE

def _eco1(b):
    if b.model.revision != "eco1":
        raise RuntimeError("the case needs the model at revision eco1 (make_vectors.py --revision eco1)")


def _qam_signal(p, cycles):
    rng = np.random.default_rng(p["seed"])
    data = signals.qam_tributaries(rng, cycles, p["delays"], p["mixing"], p["gains"], p["roll_off"],
                                   snr_db=p["snr_db"], rms=p["rms"])
    return _stimulus(cycles, data)


def _pulled_in(b, target, tributaries, need=2):
    # Each update must bring every listed tributary closer to its setting, or leave it within the need.
    settings = [[dm.DELAY_RESET] * 4] + [entry[1] for entry in b.model.update_log]
    for before, after in zip(settings, settings[1:]):
        for t in tributaries:
            error = abs(after[t] - target[t])
            if error > need and error >= abs(before[t] - target[t]):
                raise RuntimeError("update from %s to %s does not pull %s in towards %.1f"
                                   % (before, after, dm.TRIBUTARIES[t], target[t]))


def tone_loop(p, taps):
    # qam_loop with TONE_PHASE set and every bin on the tone.
    valid, data = _qam_signal(p, p["cycles"])
    b = Builder(valid, data, taps=taps)
    _eco1(b)
    _loop_updates(b, p["dwell"], p["tone_step"], p["spectrum_shift"], p["updates"],
                  [dm.A_K_EST, dm.A_K_EST + 1, dm.A_IMBALANCE, dm.A_IMBALANCE + 1, dm.A_UPDATE_COUNT,
                   dm.A_EST_CONTROL], tone_phase=1)
    b.finish()
    _pulled_in(b, [64 - 32 * delay for delay in p["delays"]], (1, 2, 3))
    return b


def tone_capture(p, taps):
    # XQ starts more than half a symbol behind XI, so its tone phase points to the alignment one symbol
    # away, and every update must move XQ towards that one and YI and YQ towards their own settings.
    valid, data = _qam_signal(p, p["cycles"])
    b = Builder(valid, data, taps=taps)
    _eco1(b)
    _loop_updates(b, p["dwell"], p["tone_step"], p["spectrum_shift"], p["updates"],
                  [dm.A_K_EST, dm.A_UPDATE_COUNT], tone_phase=1)
    b.finish()
    symbol = 2 ** 24 / dm.TONE_CENTER_RESET
    target = [64 - 32 * delay for delay in p["delays"]]
    if p["delays"][1] <= symbol / 2:
        raise RuntimeError("XQ lags XI by %.2f samples, within half a symbol" % p["delays"][1])
    target[1] = 64 - 32 * (p["delays"][1] - symbol)
    _pulled_in(b, target, (1, 2, 3))
    return b


def _processing(b, offset=0):
    """Advance to offset cycles into the processing now running, or else the next one."""
    while True:
        b._prepare(b.cursor)
        if b.model.processing is not None:
            b.at(b.model.processing["start"] + offset)
            return b.model.processing
        b.wait(32)


def _processed(b, tone_phase):
    """Advance past the end of the processing now running, or the next one, and read its residuals.

    The processing must have taken the given TONE_PHASE, and the other residual of the same averages
    must differ, so that the reads tell which one it took."""
    process = _processing(b)
    if process["tone_phase"] != tone_phase:
        raise RuntimeError("processing from %d took TONE_PHASE %d" % (process["start"], process["tone_phase"]))
    b.run_to_processing_end()
    b._prepare(b.cursor)
    model = b.model
    config = {"tone_center": model.top_copy["tone_center"], "tone_step": model.top_copy["tone_step"]}
    tone = dm.tone_residuals(model.estimate.cross, config)
    slope = dm.slope_residuals(model.estimate.cross, config)
    if model.estimate.residual != (tone if tone_phase else slope) or tone == slope:
        raise RuntimeError("processing from %d: residuals %s, tone %s, slope %s"
                           % (process["start"], model.estimate.residual, tone, slope))
    for pair in range(4):
        b.read(dm.A_RESIDUAL + pair)
    b.read(dm.A_EST_STATUS)
    return process


def _swap_edge(b, offset, control, taken):
    """Write EST_CONTROL with its data word taken at offset from the next E_s, then read the residuals of the
    processing that this sweep_start begins, which must take the given TONE_PHASE."""
    start = b.run_to_event("start", offset - 1)
    if b.cursor != start + offset - 1:
        raise RuntimeError("write for E_s %+d cannot start at %d, E_s is %d" % (offset, b.cursor, start))
    edge = b.write(dm.A_EST_CONTROL, control, exact=True)
    process = _processed(b, taken)
    if edge != start + offset or process["start"] != start + 1 or b.model.control_write[0] != edge:
        raise RuntimeError("EST_CONTROL taken at %d, model write at %d, processing from %d, for E_s %d %+d"
                           % (edge, b.model.control_write[0], process["start"], start, offset))


def _tone_settings(b, dwell, tone_step):
    # Back to back, so that both reach the partitions before the first sweep_start.
    b.write(dm.A_DWELL, dwell, gap=0)
    b.write(dm.A_TONE_STEP, tone_step)


def _reset_at(b, start, length, check, what):
    """Hold the state that the reset at start must meet, and advance to the first accepted cycle after it."""
    if b.cursor > start - dm.READ_WINDOW_AFTER - 8:
        raise RuntimeError("schedule reaches cycle %d, too near the reset at %d" % (b.cursor, start))
    b.model.run_until(start + dm.RESET_STAGES - 1)
    if not check(b.model):
        raise RuntimeError("reset at %d does not come %s" % (start, what))
    b.at(start + length + 4)


def _clean_tone(p, cycles):
    position = np.arange(cycles * signals.LANES)
    frequency = dm.TONE_CENTER_RESET / 2 ** 25
    waves = np.array([amplitude * np.cos(2 * np.pi * frequency * (position - skew))
                      for amplitude, skew in zip(p["tone_amplitudes"], p["tone_skews"])])
    return signals.to_beats(np.round(waves).astype(np.int64))


def tone_control(p, taps):
    cycles = p["cycles"]
    valid, data = _qam_signal(p, cycles)
    data[p["tone_from"]:] = _clean_tone(p, cycles - p["tone_from"])
    length = p["reset_length"]
    resets = [(p["first_reset"], length), (p["second_reset"], length)]
    b = Builder(valid, data, resets=resets, taps=taps)
    _eco1(b)
    dwell = p["beats_per_bin"] * taps
    control = control_word(settle=2)
    tone = control_word(settle=2, tone_phase=1)
    _tone_settings(b, dwell, p["tone_step"])
    b.write(dm.A_SPECTRUM_SHIFT, p["spectrum_shift"])
    b.write(dm.A_EST_CONTROL, control)

    # Set during a processing, which keeps the slope. The next one takes the tone.
    _processing(b, p["into_processing"])
    b.write(dm.A_EST_CONTROL, tone)
    b.read(dm.A_EST_CONTROL)
    _processed(b, 0)
    _processed(b, 1)

    # Cleared with an update pending: the update of the tone's residuals is written at E_d + 1.
    pending = b.model.estimate.pending_delay
    if pending is None:
        raise RuntimeError("no update pending after the second processing")
    b.write(dm.A_EST_CONTROL, control)
    b.read(dm.A_EST_CONTROL)
    b.read(dm.A_EST_STATUS)
    b.run_to_event("done", 60)
    for t in (1, 2, 3):
        b.read(dm.A_DELAY + t)
    b.read(dm.A_UPDATE_COUNT)
    if b.model.update_log[-1][1] != pending:
        raise RuntimeError("update %s written in place of the pending %s" % (b.model.update_log[-1][1], pending))

    # The sweep after the update is stale, and the next processing takes the slope. Set again between
    # processings, with RUN_COUNT at 1: the next one averages on and takes the tone.
    _processed(b, 0)
    b.write(dm.A_EST_CONTROL, tone)
    b.read(dm.A_EST_STATUS)
    _processed(b, 1)

    # First reset with that update pending, second one in a processing that took the tone. After each
    # the field reads 0 and the first processing takes the slope.
    _reset_at(b, resets[0][0], length,
              lambda model: model.estimate.pending_delay is not None and model.control("tone_phase"),
              "with an update pending and TONE_PHASE set")
    _tone_settings(b, dwell, p["tone_step"])
    b.read(dm.A_EST_CONTROL)
    _processed(b, 0)
    b.write(dm.A_EST_CONTROL, control_word(tone_phase=1))
    _processing(b, p["into_processing"])
    _reset_at(b, resets[1][0], length,
              lambda model: model.processing is not None and model.processing["tone_phase"],
              "in a processing that took TONE_PHASE 1")
    _tone_settings(b, dwell, p["tone_step"])
    b.read(dm.A_EST_CONTROL)
    b.read(dm.A_EST_STATUS)
    _processed(b, 0)

    # Normalization of the tone sums. From tone_from on XI, XQ and YI carry one clean sine at half the symbol
    # rate, skewed so that the real part of the tone sum leads in pair 0 and the imaginary part in pair 2, and
    # YQ is silent, so that the sums of pairs 1 and 3 are 0 and their residuals must read 0. Each processing
    # takes another SPECTRUM_SHIFT, which moves the sums by two octaves, from near full scale down to a few units.
    b.write(dm.A_EST_CONTROL, control_word(auto_delay=0, auto_k=0, avg_shift=0, settle=1, tone_phase=1))
    b.run_through_processing()
    for shift in p["tone_spectrum_shifts"]:
        b.write(dm.A_SPECTRUM_SHIFT, shift)
        _processed(b, 1)
        zero = [b.model.estimate.cross[pair].sum(axis=0).tolist() == [0, 0] for pair in range(4)]
        if zero[0] or not zero[1] or not zero[3]:
            raise RuntimeError("tone sums at SPECTRUM_SHIFT %d: pairs %s are 0" % (shift, zero))

    # Edge of the swap. The field is toggled with its data word taken at E_s - 1, E_s and E_s + 1 of three
    # sweeps in a row. The first processing takes the new value, the other two keep the old one.
    b.write(dm.A_SPECTRUM_SHIFT, p["edge_spectrum_shift"])
    tone_phase = 1
    for offset, taken in ((-1, 0), (0, 0), (1, 1)):
        tone_phase ^= 1
        control = control_word(auto_delay=0, auto_k=0, avg_shift=0, settle=1, tone_phase=tone_phase)
        _swap_edge(b, offset, control, taken)
    return b.finish()


# ECO1: SEQUENCER, LINK AND TAPS

def _expect(checks, record, value, mask, what):
    """A read whose result vector generation must find checked and equal to the specification's value."""
    checks.append((record, value & dm.MASK32, mask, what))


def _check_reads(checks):
    for record, value, mask, what in checks:
        got, got_mask = record["result"]
        if got_mask & mask != mask:
            raise RuntimeError("%s is left unchecked in bits 0x%08x (mask 0x%08x)" % (what, mask & ~got_mask, got_mask))
        if (got ^ value) & mask:
            raise RuntimeError("%s reads 0x%08x, the specification gives 0x%08x in bits 0x%08x"
                               % (what, got, value & mask, mask))


def _cross_alone(bins, shift):
    """Cross-spectra of one sweep's bins, which a processing with replace set writes as the averages."""
    spectrum = np.clip(bins >> shift, -32768, 32767)
    cross = np.zeros((4, 64, 2), dtype=np.int64)
    for pair, (first, second) in enumerate(dm.PAIRS):
        ar, ai = spectrum[first, :, 0], spectrum[first, :, 1]
        br, bi = spectrum[second, :, 0], spectrum[second, :, 1]
        cross[pair, :, 0] = (ar * br + ai * bi) >> 1
        cross[pair, :, 1] = (ai * br - ar * bi) >> 1
    return cross


def _into_processing(b, into):
    """Advance to the edge before the one into cycles after the next bank swap that starts a processing."""
    if into < 10:
        raise RuntimeError("a write %d cycles into a processing comes before the model knows of it" % into)
    while True:
        start = b.run_to_event("start", into)
        b._prepare(b.cursor)
        process = b.model.processing
        if process is not None and process["start"] == start + 1:
            return process
        b.at(start + 64)


def _delay_write(b, checks, address, value, into=None, after_done=None):
    """A firmware delay write with its data word taken into cycles into the next processing, or after_done cycles
    after the next sweep_done and before its sweep_start. The processing of the sweep recorded before it ends
    without an update and without counting, and the delay stands over the next E_d + 1."""
    name = "DELAY_%s" % dm.TRIBUTARIES[address - dm.A_DELAY].upper()
    if into is not None:
        process = _into_processing(b, into)
        edge = b.write(address, value, exact=True)
        if edge != process["start"] + into:
            raise RuntimeError("%s taken at %d, not %d into the processing from %d" % (name, edge, into, process["start"]))
        end = process["end"]
        what = "%s written %d cycles into a processing" % (name, into)
    else:
        done = b.run_to_event("done", after_done - 1)
        edge = b.write(address, value, exact=True)
        if edge != done + after_done:
            raise RuntimeError("%s taken at %d, not E_d %d + %d" % (name, edge, done, after_done))
        end = done + dm.SWEEP_GAP + 1 + dm.PROCESSING_CYCLES
        what = "%s written at E_d + %d" % (name, after_done)
    updates = b.model.update_count
    processed = len(b.model.processing_log)

    while b.cursor < end - 480:
        b.read(dm.A_EST_STATUS, gap=480)
    b.at(end + dm.READ_WINDOW_BEFORE + 8)
    _expect(checks, b.read(dm.A_EST_STATUS), 0, 0xF4, "EST_STATUS after the processing, %s" % what)
    for pair in range(4):
        b.read(dm.A_RESIDUAL + pair)
    b.read(dm.A_K_EST)
    b.read(dm.A_K_EST + 1)

    # The sweep in flight at the write (or the next one) is stale, and no update is written at its E_d + 1.
    b.run_to_event("done", 12)
    _expect(checks, b.read(address), value, dm.MASK32, "%s after E_d + 1 of the stale sweep, %s" % (name, what))
    _expect(checks, b.read(dm.A_UPDATE_COUNT), updates, dm.MASK32, "UPDATE_COUNT, %s" % what)
    k_x = b.read(dm.A_K)
    if into is not None:
        # That processing's residuals and k stand.
        log = b.model.processing_log
        if len(log) != processed + 1 or log[-1][0] != end:
            raise RuntimeError("the processing that %s met did not end at %d" % (name, end))
        if not any(log[-1][1]):
            raise RuntimeError("the processing that %s met gives residuals of 0" % name)
        _expect(checks, k_x, log[-1][2][0], dm.MASK32, "K_X after E_d + 2, %s" % what)
    return edge


def _replaced(b, checks, edge, run_count, pending):
    """The first sweep recorded after the write at edge is processed with replace set."""
    process = _processing(b)
    sweep = process["sweep"]
    later = [other for other in b.model.sweeps if other.start > edge and not other.stale]
    if not later or sweep is not later[0]:
        raise RuntimeError("the first processing after the write at %d is of the sweep from %d" % (edge, sweep.start))
    shift = b.model.spectrum_shift
    # The estimator leaves the averages alone once the processing has ended, so the reads answer at once.
    b.run_to_processing_end()
    _expect(checks, b.read(dm.A_EST_STATUS, gap=TOP_READ_GAP), run_count << 4 | pending << 2, 0xF4,
            "EST_STATUS after the first processing of a sweep from after the write at %d" % edge)
    alone = _cross_alone(sweep.bins, shift)
    for pair, bin_ in ((0, 32), (3, 5)):
        address = dm.A_CROSS + 2 * (64 * pair + bin_)
        what = "CROSS[%d] after the first processing of a sweep from after the write at %d" % (64 * pair + bin_, edge)
        _expect(checks, b.read(address, gap=TOP_READ_GAP), int(alone[pair, bin_, 0]), dm.MASK32, what + ", LO")
        _expect(checks, b.read(address + 1, gap=TOP_READ_GAP), int(alone[pair, bin_, 1]), dm.MASK32, what + ", HI")


def delay_write_processing(p, taps):
    # Delay writes that meet the processing of a sweep recorded before them: XQ and YI during the processing,
    # YQ between sweep_done and sweep_start, at SETTLE 1 and 2, on the QAM signal with TONE_PHASE set.
    valid, data = _qam_signal(p, p["cycles"])
    b = Builder(valid, data, taps=taps)
    _eco1(b)
    checks = []
    settle_one = control_word(loop_shift=0, settle=1, tone_phase=1)
    settle_two = control_word(loop_shift=0, settle=2, tone_phase=1)
    _tone_settings(b, p["beats_per_bin"] * taps, p["tone_step"])
    b.write(dm.A_EST_CONTROL, settle_one)
    firmware = p["firmware_delays"]

    # Two sweeps complete and the first is processed, so the averages have been written once.
    b.run_through_processing()
    edge = _delay_write(b, checks, dm.A_DELAY + 1, firmware[0], into=p["into_processing"])
    _replaced(b, checks, edge, 0, 1)

    # The update of that processing is written, and the sweep in flight is stale.
    b.run_to_event("done", 30)
    edge = _delay_write(b, checks, dm.A_DELAY + 3, firmware[1], after_done=p["after_done"])
    b.write(dm.A_EST_CONTROL, settle_two)
    _replaced(b, checks, edge, 1, 0)

    # At SETTLE 2 the processing that the write meets would otherwise leave RUN_COUNT at 1 and replace clear.
    edge = _delay_write(b, checks, dm.A_DELAY + 2, firmware[2], into=p["into_processing"])
    _replaced(b, checks, edge, 1, 0)
    b.finish()
    _check_reads(checks)
    return b


def _watch(b):
    """Edge by edge, what the model holds that its reads leave unchecked: whether a processing runs, the previous
    bank's valid flag, an uncertain estimator and RUN_COUNT."""
    seen = {}
    step = b.model._step

    def watched():
        step()
        model = b.model
        seen[model.edge] = (model.processing is not None, model.previous_valid, model.uncertain,
                            model.estimate.run_count)

    b.model._step = watched
    return seen


def _quiet_status(polls, seen):
    """EST_STATUS.PROCESSING is 0, and RUN_COUNT (which the model leaves unchecked at AUTO_DELAY 0) holds the
    model's count, in a read whose window lies two edges or more from every processing."""
    for action, record in polls:
        states = [seen.get(edge) for edge in range(action[0] - dm.READ_WINDOW_BEFORE - 2, record["end"] + 3)]
        if None in states or any(state[0] or state[2] for state in states):
            continue
        counts = {state[3] for state in states}
        if len(counts) == 1:
            action[3] = (action[3] & ~0xF2) | counts.pop() << 4
            action[4] |= 0xF2


def _in_flight(b):
    while True:
        b._prepare(b.cursor)
        if b.model.in_flight is not None:
            return b.model.in_flight
        b.wait(32)


def _restart(b, checks, polls, control, start, disable, k_x):
    """ENABLE falls during the sweep in flight and rises again so that E_s comes start cycles from that sweep's
    E_d. The dropped sweep is not counted, the new one runs to its own end, and no invalid bank is processed."""
    dropped = _in_flight(b)
    b.at(dropped.start + disable)
    done = b.next_sweep_done()
    if done - b.cursor < 400 + 60:
        raise RuntimeError("ENABLE falls at %d, within 400 beats of E_d %d" % (b.cursor, done))
    _expect(checks, b.read(dm.A_K), k_x, dm.MASK32, "K_X before ENABLE falls ahead of E_d %d" % done)
    count = b.model.sweep_count
    processed = len(b.model.processing_log)
    b.write(dm.A_EST_CONTROL, control & ~1)
    b.at(done + start - dm.ENABLE_START - 1)
    edge = b.write(dm.A_EST_CONTROL, control, exact=True)
    if edge + dm.ENABLE_START != done + start:
        raise RuntimeError("ENABLE taken at %d for E_s %d, not E_d %d %+d" % (edge, edge + dm.ENABLE_START, done, start))

    # Polls every 80 cycles past the end of the new sweep.
    episode = []
    while b.cursor < done + 3150:
        status = b.read(dm.A_EST_STATUS, gap=24)
        b.read(window(0, dm.W_STATUS), gap=56)
        episode.append((status, b.reads[-2][0]))
    new = [sweep for sweep in b.model.sweeps if sweep.start == done + start]
    if len(new) != 1 or not new[0].completed or new[0].done_edge is None:
        raise RuntimeError("no sweep from E_s %d ran to its end" % (done + start))
    if len(b.model.processing_log) != processed:
        raise RuntimeError("a processing ended between ENABLE falling ahead of E_d %d and the next sweep" % done)
    for status, action in episode:
        header = action[0]
        if done + 8 < header - dm.READ_WINDOW_BEFORE and status["end"] < new[0].done_edge - 2:
            _expect(checks, status, count << 16, 0xFFFF0000,
                    "SWEEP_COUNT before the end of the sweep from E_s = E_d %+d" % start)
        elif header - dm.READ_WINDOW_BEFORE > new[0].done_edge + 2:
            _expect(checks, status, (count + 1) << 16, 0xFFFF0000,
                    "SWEEP_COUNT after the end of the sweep from E_s = E_d %+d" % start)
        polls.append((action, status))
    _expect(checks, b.read(dm.A_K), k_x, dm.MASK32, "K_X after the sweep from E_s = E_d %+d" % start)


def enable_restart(p, taps):
    # ENABLE falls more than 400 beats before a sweep's end and rises again with E_s from E_d - 5 to E_d, at the
    # shortest dwell with AUTO_K alone, polling EST_STATUS and window 0 STATUS every 80 cycles.
    rng = np.random.default_rng(p["seed"])
    cycles = p["cycles"]
    valid, data = _stimulus(cycles, signals.random_traffic(rng, cycles, -100, 100))
    b = Builder(valid, data, taps=taps)
    seen = _watch(b)
    checks = []
    polls = []
    control = control_word(auto_delay=0, loop_shift=0, avg_shift=0, settle=4)
    b.write(dm.A_DWELL, b.model.dwell_min)
    b.write(dm.A_EST_CONTROL, control)

    # The first sweep is processed and its k written at the next E_d + 2, then firmware sets K_X.
    b.run_through_processing()
    b.run_to_event("done", 12)
    b.write(dm.A_K, p["firmware_k"] & 0x3FF)
    k_x = dm.signed(p["firmware_k"], 10)
    for start in p["starts"]:
        _restart(b, checks, polls, control, start, p["disable_into_sweep"], k_x)

    # The last new sweep is processed, and its k is written at the next E_d + 2.
    process = _processing(b)
    b.run_to_processing_end()
    b.read(dm.A_EST_STATUS)
    b.run_to_event("done", 12)
    if b.model.processing_log[-1][0] != process["end"]:
        raise RuntimeError("the processing from %d did not end" % process["start"])
    _expect(checks, b.read(dm.A_K), b.model.processing_log[-1][2][0], dm.MASK32, "K_X after the last processing")
    b.finish()

    for edge, (running, valid_bank, _, _) in seen.items():
        if running and not valid_bank:
            raise RuntimeError("a processing runs at %d with the previous bank invalid" % edge)
    _quiet_status(polls, seen)
    _check_reads(checks)
    return b


def estimator_taps(p, taps):
    # Lane l of tributary t carries l + 1 + 3 t, so bin 32 at frequency 0 and the moments count the lanes that
    # the taps take. At setting 64 output lane i is input lane i - 3.
    cycles = p["cycles"]
    data = np.zeros((cycles, 4, signals.LANES), dtype=np.int64)
    for t in range(4):
        for lane in range(signals.LANES):
            data[:, t, lane] = lane + 1 + 3 * t
    valid, data = _stimulus(cycles, data)
    b = Builder(valid, data, taps=taps)
    checks = []
    dwell = p["dwell"]
    # ENABLE falls before the first E_s after reset.
    b.write(dm.A_EST_CONTROL, control_word(enable=0, auto_delay=0, auto_k=0), gap=0)
    b.write(dm.A_DWELL, dwell, gap=0)
    b.write(dm.A_TONE_CENTER, 0)
    b.write(dm.A_MOMENT_LOG2, p["moment_log2"])
    edge = b.write(dm.A_EST_CONTROL, control_word(auto_delay=0, auto_k=0))
    start = edge + dm.ENABLE_START
    _expect(checks, b.read(dm.A_BUILD), taps | 48 * taps << 4, dm.MASK32, "BUILD")

    b.at(start + p["status_after"])
    status = b.read(dm.A_EST_STATUS)
    sweep = b.model.sweeps[0]
    beats = 64 * dwell // taps
    if sweep.start != start or sweep.beats != beats or sweep.done_edge != start + beats + 5:
        raise RuntimeError("first sweep from %d, %d beats, E_d %s" % (sweep.start, sweep.beats, sweep.done_edge))
    _expect(checks, status, int(sweep.done_edge < status["header"] - dm.READ_WINDOW_BEFORE) << 16, 0xFFFF0000,
            "SWEEP_COUNT %d cycles after the first E_s" % p["status_after"])
    b.at(sweep.done_edge + dm.SWEEP_GAP + 8)
    bins = [b.read(window(t, dm.W_BIN + 64)) for t in range(4)]
    high = b.read(window(0, dm.W_BIN + 65))
    b.read64(window(0, dm.W_MOMENT_OWN))
    own = b.reads[-2][1]
    own_high = b.reads[-1][1]
    for t in range(4):
        b.read64(window(t, dm.W_MOMENT_CROSS))
    b.read(window(0, dm.W_STATUS))

    # Each partition holds the settings that the sweep took.
    copies = [(window(t, offset), value) for t, offset, value in
              ((1, dm.W_DWELL, dwell), (2, dm.W_TONE_CENTER, 0), (3, dm.W_MOMENT_LOG2, p["moment_log2"]),
               (0, dm.W_TONE_STEP, dm.TONE_STEP_RESET))]
    copies = [(b.read(address), value, address) for address, value in copies]
    b.finish()
    for record, value, address in copies:
        _expect(checks, record, value, dm.MASK32, "partition copy at 0x%04x" % address)

    lanes = [tap * signals.LANES // taps for tap in range(taps)]
    for t in range(4):
        power = sum(((lane - 3) % signals.LANES + 1 + 3 * t) ** 2 for lane in lanes)
        _expect(checks, bins[t], dwell // taps * power * 127, dm.MASK32, "BIN[32] LO of %s" % dm.TRIBUTARIES[t])
        if t == 0:
            figures = p["figures"].get(str(taps))
            moment = min(1 << p["moment_log2"], beats) * power
            if figures is not None and figures != [beats, dwell // taps * power * 127, moment]:
                raise RuntimeError("at %d taps: %d beats, bin 32 %d, moment %d, against %s"
                                   % (taps, beats, dwell // taps * power * 127, moment, figures))
            _expect(checks, own, moment, dm.MASK32, "MOMENT_OWN LO of XI")
    _expect(checks, high, 0, dm.MASK32, "BIN[32] HI of XI")
    _expect(checks, own_high, 0, dm.MASK32, "MOMENT_OWN HI of XI")
    _check_reads(checks)
    return b


def _reset_entry(b, start, length, lost, offered):
    """Words taken at the given edges after start, then one offered from start + 3 that the link must take at
    edge 4 of the reset's end. offered is (address, None) for a read or (address, value) for a write."""
    for offset, word in lost:
        b.at(start + offset)
        if b.cursor != start + offset:
            raise RuntimeError("word for edge %d of the reset at %d goes in at %d" % (offset, start, b.cursor))
        b.raw(word, gap=1)
    first = start + length + 4
    # The lost words get no response, so nothing holds the first read back.
    b.earliest_read = min(b.earliest_read, first)
    b.at(first)
    address, value = offered
    if value is None:
        b.read(address)
    else:
        b.write(address, value, exact=True)
    header = [action for action in b.actions if action[1] in (WRITE, READ)][-1][0]
    if header != first:
        raise RuntimeError("offered word of the reset at %d taken at %d, not %d" % (start, header, first))
    b.actions.append([start + 3, OFFER, 0, 0, first])


def reset_entry_ready(p, taps):
    # Each reset meets an idle link or words taken in the two cycles after rst_n is first sampled low, and a
    # word offered from the third, which the link takes only after the reset.
    rng = np.random.default_rng(p["seed"])
    cycles = p["cycles"]
    resets = [tuple(reset) for reset in p["resets"]]
    valid, data = _stimulus(cycles, signals.random_traffic(rng, cycles, -100, 100))
    b = Builder(valid, data, resets=resets, taps=taps)
    b.write(dm.A_DELAY + 2, 90)
    b.write(dm.A_SPECTRUM_SHIFT, 7)
    read_header = 0x20000000
    write_header = 0x10000000
    episodes = (
        ([], (dm.A_SPECTRUM_SHIFT, 12)),
        ([(1, write_header | (dm.A_DELAY + 2)), (2, 33)], (dm.A_DELAY + 2, None)),
        ([(0, read_header | dm.A_BLOCK_ID)], (dm.A_K, 0x3FF & -45)),
        ([(2, write_header | dm.A_DWELL)], (dm.A_EST_CONTROL, None)),
        ([(1, read_header | dm.A_DELAY)], (dm.A_BLOCK_ID, None)),
    )
    if len(episodes) != len(resets):
        raise RuntimeError("%d resets for %d episodes" % (len(resets), len(episodes)))
    for (start, length), (lost, offered) in zip(resets, episodes):
        b.at(start - 200)
        b.read(dm.A_DELAY + 2)
        b.read(dm.A_SPECTRUM_SHIFT)
        _reset_entry(b, start, length, lost, offered)
        b.read(dm.A_SPECTRUM_SHIFT)
        b.read(dm.A_DELAY + 2)
        b.read(dm.A_K)
        b.write(dm.A_DELAY + 2, 90)
        b.write(dm.A_SPECTRUM_SHIFT, 7)
    return b.finish()


SCENARIOS = {"workload": workload, "delay": delay, "gaps": gaps, "estimator": estimator,
             "phase180": phase180, "k_loop": k_loop, "link": link, "reset": reset,
             "converge": converge, "qam_loop": qam_loop, "tone_loop": tone_loop, "tone_control": tone_control,
             "tone_capture": tone_capture, "delay_write_processing": delay_write_processing,
             "enable_restart": enable_restart, "reset_entry_ready": reset_entry_ready,
             "estimator_taps": estimator_taps}
