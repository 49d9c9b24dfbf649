# Garrya-OFE reference model checks

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from model import ofe_model as model  # noqa: E402

FFT_BOUND = 5.0
RESULTS = {"passed": 0, "failed": 0}
rng = np.random.default_rng(20240601)


def check(name, condition, detail=""):
    RESULTS["passed" if condition else "failed"] += 1
    print("%s  %s%s" % ("pass" if condition else "FAIL", name, "  (%s)" % detail if detail else ""))


def spectrum(outputs, N):
    values = np.zeros(N, dtype=complex)
    for index, i, q in outputs:
        values[index] = i + 1j * q
    return values


def max_component_error(got, expected):
    difference = got - expected
    return float(np.max(np.maximum(np.abs(difference.real), np.abs(difference.imag))))


# FFT against numpy
print("-- FFT")
for size_code in range(3):
    N = model.fft_points(size_code)
    L = 10 + size_code
    worst = 0.0
    for trial in range(4):
        x = rng.integers(-8192, 8193, size=(N, 2))
        outputs = model.fft([tuple(int(v) for v in row) for row in x], size_code)
        order_ok = [index for index, _, _ in outputs] == [model.bitrev(t, L) for t in range(N)]
        expected = np.fft.fft(x[:, 0] + 1j * x[:, 1]) / N
        worst = max(worst, max_component_error(spectrum(outputs, N), expected))
    check("fft %d random, bit-reversed order" % N, order_ok)
    check("fft %d random, max error %.2f LSB" % (N, worst), worst <= FFT_BOUND)

    # impulse at 0 gives a flat spectrum
    x = [(0, 0)] * N
    x[0] = (16384, -8192)
    outputs = model.fft(x, size_code)
    flat = all((i, q) == (16384 // N, -8192 // N) for _, i, q in outputs)
    check("fft %d impulse exact" % N, flat)

    # constant and alternating inputs land on one bin
    outputs = model.fft([(1000, -700)] * N, size_code)
    check("fft %d constant exact" % N,
          outputs[0] == (0, 1000, -700) and all((i, q) == (0, 0) for _, i, q in outputs[1:]))
    outputs = model.fft([(1000, -700) if n % 2 == 0 else (-1000, 700) for n in range(N)], size_code)
    check("fft %d alternating exact" % N,
          outputs[1] == (N // 2, 1000, -700)
          and all((i, q) == (0, 0) for t, (_, i, q) in enumerate(outputs) if t != 1))

    # tone on one bin
    tone_bin = int(rng.integers(1, N))
    angle = 2 * np.pi * tone_bin * np.arange(N) / N
    x = [(int(round(12000 * math.cos(a))), int(round(12000 * math.sin(a)))) for a in angle]
    values = spectrum(model.fft(x, size_code), N)
    expected = np.zeros(N, dtype=complex)
    expected[tone_bin] = 12000
    peak = int(np.argmax(np.abs(values)))
    error = max_component_error(values, expected)
    check("fft %d tone on bin %d, peak at %d, max error %.2f LSB" % (N, tone_bin, peak, error),
          peak == tone_bin and error <= FFT_BOUND)

# Saturate the full-scale butterfly difference
x = [(0, 0)] * 1024
x[0] = (32767, 0)
x[512] = (-32768, 0)
values = spectrum(model.fft(x, 0), 1024)
check("butterfly R(32767 - (-32768)) saturates, bin 1 holds %d" % values[1].real, values[1].real == 64)

# Rotator CORDIC against complex rotation
print("-- rotator")
for radius, bound in ((8192, 2.0), (32767, 4.0)):
    count = 60000
    i = rng.integers(-radius, radius + 1, count)
    q = rng.integers(-radius, radius + 1, count)
    inside = i * i + q * q <= radius * radius
    i = i[inside]
    q = q[inside]
    phi = rng.integers(0, 65536, len(i))
    rotated_i, rotated_q = model.cordic_rotate_array(i, q, phi)
    expected = (i + 1j * q) * np.exp(2j * np.pi * phi / 65536)
    error = max_component_error(rotated_i + 1j * rotated_q, expected)
    check("cordic |x| <= %d, %d samples, max error %.2f LSB" % (radius, len(i), error), error <= bound)

# Compare the scalar and array rotators
i = rng.integers(-32768, 32768, 3000)
q = rng.integers(-32768, 32768, 3000)
phi = rng.integers(0, 65536, 3000)
rotated_i, rotated_q = model.cordic_rotate_array(i, q, phi)
same = all(model.cordic_rotate(int(i[n]), int(q[n]), int(phi[n])) == (rotated_i[n], rotated_q[n])
           for n in range(3000))
check("cordic scalar and array forms agree, full scale", same)

check("rotator phase ramp",
      model.rotator_phase(0, 1, 2) == 65528 and model.rotator_phase(0, 1, 0) == 65504
      and model.rotator_phase(100, 4095, 2) == (100 - 32760) % 65536
      and model.rotator_phase(70000, 0, 1) == 70000 % 65536)

angles = [32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1]
check("rotator angles match the listed constants", model.ROTATOR_ANGLES == angles)

# Demodulate a tone at a half subcarrier offset
N = 1024
tone_bin = 37
phase = 5000
angle = 2 * np.pi * ((tone_bin + 0.5) * np.arange(N) / N - phase / 65536)
x = [(int(round(9000 * math.cos(a))), int(round(9000 * math.sin(a)))) for a in angle]
values = spectrum(model.demodulate_symbol(x, 0, phase), N)
expected = np.zeros(N, dtype=complex)
expected[tone_bin] = 9000
error = max_component_error(values, expected)
check("demodulate half-shifted tone, max error %.2f LSB" % error, error <= FFT_BOUND)

# Twiddle table against rounded cosine and sine
print("-- twiddle table")
Tc, Ts = model.twiddle_octant()
cosine_diff = [Tc[g] - round(32767 * math.cos(2 * math.pi * g / 4096)) for g in range(513)]
sine_diff = [Ts[g] - round(32767 * math.sin(2 * math.pi * g / 4096)) for g in range(513)]
differing = ["Tc[%d] %+d" % (g, cosine_diff[g]) for g in range(513) if cosine_diff[g]]
differing += ["Ts[%d] %+d" % (g, sine_diff[g]) for g in range(513) if sine_diff[g]]
largest = max(abs(d) for d in cosine_diff + sine_diff)
print("info  %d of 1026 values differ from the rounded ones, largest by %d LSB: %s"
      % (len(differing), largest, ", ".join(differing[:10])))
check("octant table within 1 LSB", len(Tc) == 513 and len(Ts) == 513 and largest <= 1)

worst = 0
for e in range(4096):
    C, S = model.twiddle(e)
    worst = max(worst, abs(C - 32767 * math.cos(2 * math.pi * e / 4096)),
                abs(S - 32767 * math.sin(2 * math.pi * e / 4096)))
check("full table by octant symmetry, max error %.2f LSB" % worst, worst <= 1.5)

# Phase queues
print("-- phase queues")
queues = model.PhaseQueues()
queues.write(0, 1, 5, 1234)
check("match", queues.lookup(0, 1, 5) == (1234, False) and not queues.queues[0] and queues.flags == 0)

queues = model.PhaseQueues()
queues.write(0, 1, 3, 111)
queues.write(0, 3, 9, 222)
queues.write(0, 0, 9, 333)
queues.write(0, 1, 5, 444)
check("stale entries removed ahead of a match",
      queues.lookup(0, 1, 5) == (444, False) and not queues.queues[0])

queues = model.PhaseQueues()
queues.write(1, 2, 7, 555)
queues.write(1, 3, 0, 666)
result_higher = queues.lookup(1, 2, 5)
queues.lookup(1, 2, 7)
result_next_frame = queues.lookup(1, 2, 8)
check("future entry stays, higher symbol and next frame",
      result_higher == (0, True) and result_next_frame == (0, True)
      and list(queues.queues[1]) == [(3, 0, 666)] and queues.flags == 1 << 3)

queues = model.PhaseQueues()
queues.write(0, 0, 2, 1)
check("future across the frame wrap", queues.lookup(0, 3, 100) == (0, True) and len(queues.queues[0]) == 1)

queues = model.PhaseQueues()
check("empty queue", queues.lookup(0, 0, 0) == (0, True) and queues.flags == 1 << 2)

queues = model.PhaseQueues()
written = [queues.write(0, 0, n, n) for n in range(17)]
check("full queue drops and sets flag 1", written == [True] * 16 + [False] and queues.flags == 1 << 1)

# Write symbol 1's entry after its search started
queues = model.PhaseQueues()
marked = []
queues.write(0, 0, 0, 100)
marked.append(queues.lookup(0, 0, 0))
queues.write(0, 0, 2, 300)
marked.append(queues.lookup(0, 0, 1))
queues.write(0, 0, 1, 200)
queues.write(0, 0, 3, 400)
marked.append(queues.lookup(0, 0, 2))
marked.append(queues.lookup(0, 0, 3))
check("one late entry affects one symbol",
      marked == [(100, False), (0, True), (300, False), (400, False)] and not queues.queues[0])

# Configuration words
print("-- configuration")


def phase_word(carrier, frame, symbol, phase):
    return (3 << 30) | (carrier << 29) | (frame << 27) | (symbol << 16) | phase


def numerology_word(carrier, size, cp_normal, cp_extra, half_symbols, reserved=0):
    return ((1 << 28) | (carrier << 27) | (size << 25) | (cp_normal << 16) | (cp_extra << 9)
            | (half_symbols << 3) | reserved)


def layout_word(enable, two_carriers, reserved=0):
    return (2 << 28) | (enable << 20) | (two_carriers << 19) | reserved


COMMIT = 3 << 28
CLEAR = 4 << 28

check("decode phase entry", model.decode_config(phase_word(1, 2, 2047, 0xBEEF)) ==
      {"kind": "phase", "carrier": 1, "frame": 2, "symbol": 2047, "phase": 0xBEEF})
check("decode numerology", model.decode_config(numerology_word(1, 0, 72, 127, 56)) ==
      {"kind": "numerology", "carrier": 1, "size": 0, "cp_normal": 72, "cp_extra": 127,
       "half_symbols": 56})
check("decode numerology range ends",
      model.decode_config(numerology_word(0, 2, 8, 0, 1))["kind"] == "numerology"
      and model.decode_config(numerology_word(0, 2, 511, 0, 63))["kind"] == "numerology")
check("decode layout", model.decode_config(layout_word(0xA5, 1)) ==
      {"kind": "layout", "enable": 0xA5, "two_carriers": True})
check("decode commit and clear",
      model.decode_config(COMMIT) == {"kind": "commit"} and model.decode_config(CLEAR) == {"kind": "clear"})

bad_words = {
    "code 0": 0x00000000,
    "code 5": 0x50000000,
    "code 11": 0xB0000000,
    "size code 3": numerology_word(0, 3, 288, 64, 14),
    "normal CP 7": numerology_word(0, 2, 7, 64, 14),
    "no symbols per half subframe": numerology_word(0, 2, 288, 64, 0),
    "numerology reserved bit": numerology_word(0, 2, 288, 64, 14, 4),
    "layout reserved bit": layout_word(0xFF, 0, 1),
    "commit reserved bit": COMMIT | (1 << 27),
    "clear reserved bit": CLEAR | 1,
}
for name, word in bad_words.items():
    check("bad word, %s" % name, model.decode_config(word)["kind"] == "bad")

config = model.Config()
check("reset settings", config.active == config.staged == {
    "two_carriers": False, "size": [2, 1], "cp_normal": [288, 144], "cp_extra": [64, 32],
    "half_symbols": [14, 14], "enable": 0xFF})

config.take(0x70000000)
check("ignored word sets flag 0", config.flags == 1)
config.take(CLEAR)
check("clear status", config.flags == 0)

# Reject two carriers with a 4,096-point carrier
config.take(layout_word(0x0F, 1))
config.take(COMMIT)
staged = dict(config.staged)
config.frame_start()
check("rejected commit keeps staged and active",
      config.flags == 1 << 6 and config.staged == staged and config.active["two_carriers"] is False
      and config.active["enable"] == 0xFF)

config.take(numerology_word(0, 1, 144, 32, 14))
config.take(COMMIT)
check("accepted commit waits for the frame start", config.active["size"] == [2, 1])
applied = config.frame_start()
check("accepted commit applies at the frame start",
      applied and config.active["two_carriers"] is True and config.active["enable"] == 0x0F
      and config.active["size"] == [1, 1] and config.active["cp_normal"] == [144, 144])

for n in range(17):
    config.take(phase_word(1, 0, n, n))
check("phase words fill the queue, overflow sets flag 1",
      len(config.queues.queues[1]) == 16 and config.flags & (1 << 1))

# Scheduler
print("-- scheduler")
settings = {"two_carriers": False, "size": [0, 0], "cp_normal": [72, 72], "cp_extra": [64, 64],
            "half_symbols": [2, 2]}
lengths = [(72 + 64, 1024), (72, 1024), (72 + 64, 1024)]
frame = []
expected = []
for j, (prefix, useful) in enumerate(lengths):
    frame += [(j, -n, 1) for n in range(prefix)]
    expected.append([(j, n) for n in range(useful)])
    frame += [(j, n, 1) for n in range(useful)]
frame += [(9, 9, 0)] * 500
symbols = model.schedule(frame, settings)
check("one carrier, long and normal prefixes, tag ignored, partial symbol dropped",
      [(s["carrier"], s["symbol"]) for s in symbols] == [(0, 0), (0, 1), (0, 2)]
      and [s["useful"] for s in symbols] == expected)

settings = {"two_carriers": True, "size": [0, 1], "cp_normal": [72, 144], "cp_extra": [32, 32],
            "half_symbols": [28, 14]}
carrier_streams = []
for carrier, size in ((0, 1024), (1, 2048)):
    prefix = settings["cp_normal"][carrier] + settings["cp_extra"][carrier]
    carrier_streams.append([(-1, -1)] * prefix + [(carrier, n) for n in range(size)])
frame = []
for n in range(max(len(stream) for stream in carrier_streams)):
    for carrier, stream in enumerate(carrier_streams):
        if n < len(stream):
            frame.append(stream[n] + (carrier,))
symbols = model.schedule(frame, settings)
check("two carriers by tag",
      [(s["carrier"], s["symbol"]) for s in symbols] == [(0, 0), (1, 0)]
      and symbols[0]["useful"] == [(0, n) for n in range(1024)]
      and symbols[1]["useful"] == [(1, n) for n in range(2048)])

# Deskew window
print("-- alignment window")
window = 10 * (model.DESKEW_DEPTH - 8) + 5
package = open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "ofe_pkg.sv")).read()
check("deskew depth %d as in ofe_pkg" % model.DESKEW_DEPTH,
      "DESKEW_DEPTH = %d;" % model.DESKEW_DEPTH in package)
check("all markers inside the window",
      model.release_window([100, 120, 130, 100 + window, 110, 140, 150, 160], 0xFF) == list(range(8)))
check("late marker left out",
      model.release_window([100, 120, 130, 101 + window, 110, 140, 150, 160], 0xFF) == [0, 1, 2, 4, 5, 6, 7])
check("disabled antenna neither opens the window nor takes part",
      model.release_window([0, 300, 310, None, 320, 330, 340, 350], 0xF6) == [1, 2, 4, 5, 6, 7])
check("depth 16 window", model.release_window({0: 0, 1: 85, 2: 86}, 0x07, deskew_depth=16) == [0, 1])

# Open only on aligned antennas while any is aligned
late = {0: 500, 1: 510, 2: 520, 3: 0}
check("early marker of an antenna that is not aligned waits for the aligned ones",
      model.window_bounds(late, 0x0F, aligned_mask=0x07) == (500, 520)
      and model.release_window(late, 0x0F, aligned_mask=0x07) == [0, 1, 2, 3])
check("no window while no aligned antenna holds",
      model.release_window({1: 0, 2: 10}, 0x07, aligned_mask=0x01) == []
      and model.window_bounds({1: 0, 2: 10}, 0x07, aligned_mask=0x01) is None)
check("aligned bit of a disabled antenna ignored",
      model.release_window({0: 0, 1: 10}, 0x0F, aligned_mask=0x80) == [0, 1])
check("late aligned antenna still left out",
      model.release_window({0: 100, 1: 101 + window, 2: 50}, 0x07, aligned_mask=0x03) == [0, 2])

# Close as soon as any holding antenna is deep
check("deep aligned antenna closes the window",
      model.window_bounds({0: 100, 1: 110, 2: 300}, 0x07, aligned_mask=0x03, deep_times_core_cycles={0: 250})
      == (100, 250)
      and model.release_window({0: 100, 1: 110, 2: 300}, 0x07, aligned_mask=0x03,
                               deep_times_core_cycles={0: 250}) == [0, 1])
check("marker in the deep cycle takes part",
      model.release_window({0: 100, 1: 110, 2: 250}, 0x07, aligned_mask=0x03,
                           deep_times_core_cycles=[250, None, None]) == [0, 1, 2])
check("deep antenna that is not aligned closes the window",
      model.window_bounds({0: 100, 1: 110, 2: 300, 3: 60}, 0x0F, aligned_mask=0x03,
                          deep_times_core_cycles={3: 200}) == (100, 200)
      and model.release_window({0: 100, 1: 110, 2: 300, 3: 60}, 0x0F, aligned_mask=0x03,
                               deep_times_core_cycles={3: 200}) == [0, 1, 3])
check("antenna deep before the window opens closes it in its opening cycle",
      model.window_bounds({0: 100, 1: 110, 2: 50}, 0x0F, aligned_mask=0x03, deep_times_core_cycles={2: 80})
      == (100, 100)
      and model.release_window({0: 100, 1: 110, 2: 50}, 0x0F, aligned_mask=0x03,
                               deep_times_core_cycles={2: 80}) == [0, 2])
check("deep earliest marker leaves out a marker one lane cycle beyond the tolerance",
      model.release_window({0: 0, 1: 400, 2: 410}, 0x07, deep_times_core_cycles={0: 400}) == [0, 1])
check("deep before its marker counts from the marker",
      model.window_bounds({0: 100, 1: 180, 2: 300}, 0x07, aligned_mask=0x03,
                          deep_times_core_cycles={1: 90}) == (100, 180))

# Stop waiting for a rejoining antenna once an aligned participant is full
rejoin = {0: 100, 1: 110, 2: 150}
check("rejoining antenna not ready when an aligned one is full is dropped",
      model.release_window(rejoin, 0x07, aligned_mask=0x03, deep_times_core_cycles={0: 160},
                           full_times_core_cycles={0: 190}, ready_times_core_cycles={2: 191}) == [0, 1])
check("rejoining antenna ready when an aligned one is full takes part",
      model.release_window(rejoin, 0x07, aligned_mask=0x03, deep_times_core_cycles={0: 160},
                           full_times_core_cycles={0: 190}, ready_times_core_cycles={2: 190}) == [0, 1, 2])
check("no aligned antenna full, no rejoining antenna dropped",
      model.release_window(rejoin, 0x07, aligned_mask=0x03, deep_times_core_cycles={0: 160},
                           ready_times_core_cycles={2: 400}) == [0, 1, 2])
check("full antenna that is not aligned drops nobody",
      model.release_window(rejoin, 0x07, aligned_mask=0x03, deep_times_core_cycles={0: 160},
                           full_times_core_cycles={2: 170}, ready_times_core_cycles={2: 400}) == [0, 1, 2])
check("full before the close: the cut is the close",
      model.rejoin_cut(160, [120]) == 160 and model.rejoin_cut(160, [200, 180]) == 180
      and model.rejoin_cut(160, []) is None)
check("deep antenna without a marker does not close",
      model.release_window({0: 100, 2: 300}, 0x07, aligned_mask=0x03,
                           deep_times_core_cycles={1: 120}) == [0, 2])

# Latency trim
print("-- latency trim")
one = {"two_carriers": False, "cp_normal": [72, 144], "cp_extra": [64, 32]}
two = {"two_carriers": True, "cp_normal": [72, 72], "cp_extra": [32, 31]}
check("trim budget, one carrier %d, two carriers %d" % (model.trim_budget(one), model.trim_budget(two)),
      model.trim_budget(one) == 72 + 64 - 8 and model.trim_budget(two) == 2 * (72 + 31) - 8)

periods = model.trim_periods([40] * 60, 128)
check("latest participant trimmed back to the release margin",
      periods == list(range(36)) and 40 - len(periods) == model.RELEASE_MARGIN)
check("no trim at the release margin",
      model.trim_periods([model.RELEASE_MARGIN] * 20, 128) == [] and model.trim_periods([None] * 20, 128) == [])
# The tenth extra read takes sample 19 of a budget of 20
check("trim stops at the budget", model.trim_periods([100] * 30, 20) == list(range(10)))
check("trim resumes after a late write",
      model.trim_periods([5, 5, 5, 6, 6, 6], 128) == [0, 3])

check("read ticks after two extra reads",
      [model.read_tick(1000, [0, 1], sample) for sample in range(6)] == [1000, 1005, 1010, 1015, 1020, 1030])
check("read ticks without extra reads",
      [model.read_tick(1000, [], sample) for sample in (0, 1, 500)] == [1000, 1010, 6000])

print("%d passed, %d failed" % (RESULTS["passed"], RESULTS["failed"]))
sys.exit(1 if RESULTS["failed"] else 0)
