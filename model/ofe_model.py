# Garrya-OFE reference model

import copy
import math
from collections import deque

import numpy as np

FFT_STAGES = 12
QUEUE_DEPTH = 16
TICK_PERIOD = 10

ROTATOR_ANGLES = [round(math.atan(2.0 ** -i) * 2 ** 18 / (2 * math.pi)) for i in range(16)]
ROTATOR_GAIN = 19898

TWIDDLE_ANGLES = [round(math.atan(2.0 ** -i) * 2 ** 32 / (2 * math.pi)) for i in range(24)]
TWIDDLE_START = 652032874

RESET_SETTINGS = {
    "two_carriers": False,
    "size": [2, 1],
    "cp_normal": [288, 144],
    "cp_extra": [64, 32],
    "half_symbols": [14, 14],
    "enable": 0xFF,
}

FLAG_BAD_WORD = 0
FLAG_QUEUE_FULL = 1
FLAG_NO_PHASE_C0 = 2
FLAG_REJECTED = 6


# Integer helpers

def sat16(value):
    return max(-32768, min(32767, value))


def fft_points(size_code):
    return 1 << (10 + size_code)


def bitrev(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# Rotator

def rotator_phase(P, k, size_code):
    L = 10 + size_code
    return (P - k * (1 << (15 - L))) % 65536


def cordic_rotate(i, q, phi):
    phi &= 0xFFFF

    # fold into -90 to +90 degrees
    if (phi >> 14) in (1, 2):
        x, y, z = -i, -q, phi - 32768
    else:
        x, y, z = i, q, phi - 65536 if phi >= 32768 else phi

    x <<= 2
    y <<= 2
    z <<= 2

    for step, angle in enumerate(ROTATOR_ANGLES):
        if z >= 0:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
        else:
            x, y, z = x + (y >> step), y - (x >> step), z + angle

    return (sat16((x * ROTATOR_GAIN + 2 ** 16) >> 17),
            sat16((y * ROTATOR_GAIN + 2 ** 16) >> 17))


def cordic_rotate_array(i, q, phi):
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    phi = np.asarray(phi, dtype=np.int64) & 0xFFFF

    # fold into -90 to +90 degrees
    folded = ((phi >> 14) == 1) | ((phi >> 14) == 2)
    x = np.where(folded, -i, i) << 2
    y = np.where(folded, -q, q) << 2
    z = np.where(folded, phi - 32768, np.where(phi >= 32768, phi - 65536, phi)) << 2

    for step, angle in enumerate(ROTATOR_ANGLES):
        up = z >= 0
        x, y, z = (np.where(up, x - (y >> step), x + (y >> step)),
                   np.where(up, y + (x >> step), y - (x >> step)),
                   np.where(up, z - angle, z + angle))

    return (np.clip((x * ROTATOR_GAIN + 2 ** 16) >> 17, -32768, 32767),
            np.clip((y * ROTATOR_GAIN + 2 ** 16) >> 17, -32768, 32767))


# Twiddle table

def twiddle_octant():
    cosines = []
    sines = []
    for g in range(513):
        x, y, z = TWIDDLE_START, 0, g << 20
        for step, angle in enumerate(TWIDDLE_ANGLES):
            if z >= 0:
                x, y, z = x - (y >> step), y + (x >> step), z - angle
            else:
                x, y, z = x + (y >> step), y - (x >> step), z + angle
        cosines.append((x * 32767 + 2 ** 29) >> 30)
        sines.append((y * 32767 + 2 ** 29) >> 30)
    return cosines, sines


_octant_cache = []


def _octant():
    if not _octant_cache:
        _octant_cache.append(twiddle_octant())
    return _octant_cache[0]


def twiddle(e):
    Tc, Ts = _octant()
    o, g = divmod(e % 4096, 512)
    h = 512 - g
    return [
        (Tc[g], Ts[g]),
        (Ts[h], Tc[h]),
        (-Ts[g], Tc[g]),
        (-Tc[h], Ts[h]),
        (-Tc[g], -Ts[g]),
        (-Ts[h], -Tc[h]),
        (Ts[g], -Tc[g]),
        (Tc[h], -Ts[h]),
    ][o]


_twiddle_arrays_cache = []


def _twiddle_arrays():
    if not _twiddle_arrays_cache:
        pairs = [twiddle(e) for e in range(4096)]
        _twiddle_arrays_cache.append((np.array([c for c, _ in pairs], dtype=np.int64),
                                      np.array([s for _, s in pairs], dtype=np.int64)))
    return _twiddle_arrays_cache[0]


# FFT

_exponent_cache = {}


def _stage_exponents(stage, N):
    key = (stage, N)
    if key not in _exponent_cache:
        D = 1 << (FFT_STAGES - stage)

        # radix-2 start of a 2,048-point symbol
        if 4 * D > N:
            offset = np.arange(2 * D)
            block = np.where(offset >= D, (offset - D) * (4096 // (2 * D)), 0)
        else:
            offset = np.arange(4 * D)
            block = (offset % D) * np.array([0, 2, 1, 3])[offset // D] * (4096 // (4 * D))

        _exponent_cache[key] = np.tile(block, N // len(block))
    return _exponent_cache[key]


def fft(samples, size_code):
    L = 10 + size_code
    N = 1 << L
    if len(samples) != N:
        raise ValueError("expected %d samples, got %d" % (N, len(samples)))
    values = np.array(samples, dtype=np.int64).reshape(N, 2)
    re = values[:, 0].copy()
    im = values[:, 1].copy()
    cosines, sines = _twiddle_arrays()

    for stage in range(1, FFT_STAGES + 1):
        D = 1 << (FFT_STAGES - stage)
        if 2 * D > N:
            continue

        # Halve the sums and differences. A difference of 32767 and -32768
        # rounds to 32768 and saturates to 32767.
        pairs_re = re.reshape(-1, 2, D)
        pairs_im = im.reshape(-1, 2, D)
        re = np.stack([(pairs_re[:, 0] + pairs_re[:, 1] + 1) >> 1,
                       (pairs_re[:, 0] - pairs_re[:, 1] + 1) >> 1], axis=1).reshape(N)
        im = np.stack([(pairs_im[:, 0] + pairs_im[:, 1] + 1) >> 1,
                       (pairs_im[:, 0] - pairs_im[:, 1] + 1) >> 1], axis=1).reshape(N)
        re = np.minimum(re, 32767)
        im = np.minimum(im, 32767)

        # multiply the last quarter of each block by -j
        if stage % 2 == 1:
            blocks_re = re.reshape(-1, 2 * D)
            blocks_im = im.reshape(-1, 2 * D)
            quarter = slice(3 * D // 2, 2 * D)
            turned_re = blocks_im[:, quarter].copy()
            blocks_im[:, quarter] = np.minimum(-blocks_re[:, quarter], 32767)
            blocks_re[:, quarter] = turned_re

        # multiply by the stored twiddles
        elif stage < FFT_STAGES:
            e = _stage_exponents(stage, N)
            C = cosines[e]
            S = sines[e]
            rotated_re = np.clip((re * C + im * S + 2 ** 14) >> 15, -32768, 32767)
            rotated_im = np.clip((im * C - re * S + 2 ** 14) >> 15, -32768, 32767)
            re = np.where(e == 0, re, rotated_re)
            im = np.where(e == 0, im, rotated_im)

    return [(bitrev(t, L), int(re[t]), int(im[t])) for t in range(N)]


def demodulate_symbol(symbol_useful, size_code, phase):
    N = fft_points(size_code)
    useful = np.array(symbol_useful, dtype=np.int64).reshape(N, 2)
    phi = rotator_phase(phase, np.arange(N, dtype=np.int64), size_code)
    i, q = cordic_rotate_array(useful[:, 0], useful[:, 1], phi)
    return fft(np.stack([i, q], axis=1), size_code)


# Scheduler

def schedule(frame_samples, settings):
    two_carriers = bool(settings["two_carriers"])
    counters = [{"symbol": 0, "position": 0, "useful": []} for _ in range(2)]
    symbols = []

    for i, q, tag in frame_samples:
        carrier = (tag & 1) if two_carriers else 0
        counter = counters[carrier]
        j = counter["symbol"]

        # prefix length of this symbol
        prefix = settings["cp_normal"][carrier]
        if j % settings["half_symbols"][carrier] == 0:
            prefix += settings["cp_extra"][carrier]

        if counter["position"] >= prefix:
            counter["useful"].append((i, q))
        counter["position"] += 1

        # close a complete symbol
        if counter["position"] == prefix + fft_points(settings["size"][carrier]):
            symbols.append({"carrier": carrier, "symbol": j, "useful": counter["useful"]})
            counter["symbol"] = j + 1
            counter["position"] = 0
            counter["useful"] = []

    return symbols


# Phase queues

class PhaseQueues:

    def __init__(self):
        self.queues = [deque(), deque()]
        self.flags = 0

    def write(self, carrier, frame, symbol, phase):
        queue = self.queues[carrier & 1]
        if len(queue) >= QUEUE_DEPTH:
            self.flags |= 1 << FLAG_QUEUE_FULL
            return False
        queue.append((frame & 3, symbol & 0x7FF, phase & 0xFFFF))
        return True

    def lookup(self, carrier, frame, symbol):
        queue = self.queues[carrier & 1]
        while queue:
            entry_frame, entry_symbol, phase = queue[0]
            d = (entry_frame - frame) % 4

            # match
            if d == 0 and entry_symbol == symbol:
                queue.popleft()
                return phase, False

            # stale
            if (d == 0 and entry_symbol < symbol) or d >= 2:
                queue.popleft()
                continue

            # future
            break

        self.flags |= 1 << (FLAG_NO_PHASE_C0 + (carrier & 1))
        return 0, True


# Configuration

def decode_config(word):
    word &= 0xFFFFFFFF

    if word >> 30 == 3:
        return {"kind": "phase",
                "carrier": (word >> 29) & 1,
                "frame": (word >> 27) & 3,
                "symbol": (word >> 16) & 0x7FF,
                "phase": word & 0xFFFF}

    code = word >> 28

    if code == 1:
        packet = {"kind": "numerology",
                  "carrier": (word >> 27) & 1,
                  "size": (word >> 25) & 3,
                  "cp_normal": (word >> 16) & 0x1FF,
                  "cp_extra": (word >> 9) & 0x7F,
                  "half_symbols": (word >> 3) & 0x3F}
        if packet["size"] == 3:
            return {"kind": "bad", "reason": "size code 3"}
        if packet["cp_normal"] < 8:
            return {"kind": "bad", "reason": "normal CP below 8"}
        if packet["half_symbols"] == 0:
            return {"kind": "bad", "reason": "no symbols per half subframe"}
        if word & 0x7:
            return {"kind": "bad", "reason": "reserved bits set"}
        return packet

    if code == 2:
        if word & 0x7FFFF:
            return {"kind": "bad", "reason": "reserved bits set"}
        return {"kind": "layout",
                "enable": (word >> 20) & 0xFF,
                "two_carriers": bool((word >> 19) & 1)}

    if code in (3, 4):
        if word & 0x0FFFFFFF:
            return {"kind": "bad", "reason": "reserved bits set"}
        return {"kind": "commit" if code == 3 else "clear"}

    return {"kind": "bad", "reason": "unknown code %d" % code}


# The trim after a frame start reads prefix samples of symbol 0 only, two of
# them for each extra read, and must be able to bring a participant from
# DESKEW_DEPTH - 2 entries down to the release margin. A shorter prefix of
# symbol 0 is rejected at the commit.
def settings_consistent(settings):
    prefix = symbol_zero_prefix(settings)
    if settings["two_carriers"]:
        short = min(prefix) < DESKEW_DEPTH - 2
    else:
        short = prefix[0] < 2 * (DESKEW_DEPTH - 6) + TRIM_KEEP
    return (not (settings["two_carriers"] and 2 in settings["size"]) and not short
            and settings["enable"] != 0)


class Config:

    def __init__(self):
        self.staged = copy.deepcopy(RESET_SETTINGS)
        self.active = copy.deepcopy(RESET_SETTINGS)
        self.pending = None
        self.queues = PhaseQueues()
        self.own_flags = 0

    @property
    def flags(self):
        return self.own_flags | self.queues.flags

    def take(self, word):
        packet = decode_config(word)
        kind = packet["kind"]

        if kind == "bad":
            self.own_flags |= 1 << FLAG_BAD_WORD

        elif kind == "phase":
            self.queues.write(packet["carrier"], packet["frame"], packet["symbol"], packet["phase"])

        elif kind == "numerology":
            carrier = packet["carrier"]
            for field in ("size", "cp_normal", "cp_extra", "half_symbols"):
                self.staged[field][carrier] = packet[field]

        elif kind == "layout":
            self.staged["enable"] = packet["enable"]
            self.staged["two_carriers"] = packet["two_carriers"]

        # A commit takes a copy of the staged settings, so staged writes
        # after it wait for the next commit. A rejected commit leaves an
        # earlier accepted one pending.
        elif kind == "commit":
            if settings_consistent(self.staged):
                self.pending = copy.deepcopy(self.staged)
            else:
                self.own_flags |= 1 << FLAG_REJECTED

        elif kind == "clear":
            self.own_flags = 0
            self.queues.flags = 0

        return packet

    def frame_start(self):
        if self.pending is None:
            return False
        self.active = self.pending
        self.pending = None
        return True


# Alignment

ANTENNAS = 8
DESKEW_DEPTH = 48
RELEASE_MARGIN = 4
TRIM_KEEP = 8


def _times_by_antenna(times):
    if times is None:
        return {}
    pairs = times.items() if hasattr(times, "items") else enumerate(times)
    return {antenna: time for antenna, time in pairs if time is not None}


# A deep time is the core cycle at which an antenna's buffer comes to hold
# DESKEW_DEPTH - 7 entries. The bounds are None while no window can open.
def window_bounds(marker_times_core_cycles, enabled_mask, deskew_depth=DESKEW_DEPTH,
                  aligned_mask=0, deep_times_core_cycles=None):
    window = TICK_PERIOD * (deskew_depth - 8) + 5
    enabled = {antenna for antenna in range(ANTENNAS) if (enabled_mask >> antenna) & 1}
    holding = {antenna: time for antenna, time in _times_by_antenna(marker_times_core_cycles).items()
               if antenna in enabled}
    aligned = {antenna for antenna in enabled if (aligned_mask >> antenna) & 1}

    # While any enabled antenna is aligned, only an aligned one opens the
    # window, even if none of them holds a marker.
    openers = [time for antenna, time in holding.items() if antenna in aligned or not aligned]
    if not openers:
        return None
    opened = min(openers)

    # close on time-out, when every enabled antenna holds, or on any deep holding antenna
    # An antenna that is already deep when the window opens closes it at once.
    closes = [opened + window]
    if enabled <= holding.keys():
        closes.append(max(holding.values()))
    for antenna, time in _times_by_antenna(deep_times_core_cycles).items():
        if antenna in holding:
            closes.append(max(opened, holding[antenna], time))
    return opened, min(closes)


# A full time is the core cycle at which an aligned antenna's buffer comes to
# hold DESKEW_DEPTH - 4 entries, and a ready time the one at which a holding
# antenna has RELEASE_MARGIN entries.
def release_window(marker_times_core_cycles, enabled_mask, deskew_depth=DESKEW_DEPTH,
                   aligned_mask=0, deep_times_core_cycles=None,
                   full_times_core_cycles=None, ready_times_core_cycles=None):
    bounds = window_bounds(marker_times_core_cycles, enabled_mask, deskew_depth,
                           aligned_mask, deep_times_core_cycles)
    if bounds is None:
        return []

    # An antenna whose marker arrives in the closing cycle takes part.
    closed = bounds[1]
    holding = _times_by_antenna(marker_times_core_cycles)
    taken = {antenna for antenna, time in holding.items()
             if (enabled_mask >> antenna) & 1 and time <= closed}

    # drop late rejoining antennas
    full = {antenna: max(holding[antenna], time)
            for antenna, time in _times_by_antenna(full_times_core_cycles).items()
            if antenna in holding and (aligned_mask >> antenna) & 1}
    ready = _times_by_antenna(ready_times_core_cycles)
    taken -= rejoin_dropped(closed, full.values(), {antenna: ready.get(antenna, float("inf"))
                                                    for antenna in taken if not (aligned_mask >> antenna) & 1})
    return sorted(taken)


# Once an aligned antenna that holds is full, the frame start no longer waits
# for antennas that are not aligned. Those not ready by then, or by the close
# if that is later, are dropped. The cut is None while no aligned antenna is
# full.
def rejoin_cut(closed, full_times):
    full_times = list(full_times)
    return max(closed, min(full_times)) if full_times else None


def rejoin_dropped(closed, full_times, ready_times):
    cut = rejoin_cut(closed, full_times)
    if cut is None:
        return set()
    return {antenna for antenna, time in ready_times.items() if time > cut}


# Latency trim

def symbol_zero_prefix(settings):
    return [settings["cp_normal"][carrier] + settings["cp_extra"][carrier] for carrier in (0, 1)]


def trim_budget(settings):
    prefix = symbol_zero_prefix(settings)
    if settings["two_carriers"]:
        return 2 * min(prefix) - TRIM_KEEP
    return prefix[0] - TRIM_KEEP


# The fewest entries are those of the emptiest participant that is still
# aligned, just after its normal read of the tick period, and None when no
# participant is left. The samples read include the marker.
def trim_allowed(fewest, samples_read, budget):
    return fewest is not None and fewest >= RELEASE_MARGIN + 1 and samples_read < budget


# Give the tick periods, counted from the frame start's own, that end with
# an extra read. fewest_by_period holds the fewest entries of each period as
# they would be without any extra read.
def trim_periods(fewest_by_period, budget):
    periods = []
    for period, fewest in enumerate(fewest_by_period):
        spare = None if fewest is None else fewest - len(periods)
        if trim_allowed(spare, period + 1 + len(periods), budget):
            periods.append(period)
    return periods


# Give the core cycle of the tick that reads each sample of a frame, the
# marker being sample 0, after the extra reads of the given periods.
def read_tick(start, periods, sample):
    extra = sorted(periods)
    order = []
    for period in range(extra[-1] + 1 if extra else 0):
        order.append(start + TICK_PERIOD * period)
        if period in extra:
            order.append(start + TICK_PERIOD * period + TICK_PERIOD // 2)
    if sample < len(order):
        return order[sample]
    return start + TICK_PERIOD * (sample - len(extra))
