import copy
import math
from collections import namedtuple

import numpy as np

Word = namedtuple("Word", "valid marker data")
PhaseState = namedtuple("PhaseState", "position fraction residue carry advance offsets fractions")

INVALID = Word(0, 0, (0, 0, 0, 0))


# CONFIGURATION

BAND_A_RESET = {"step_int": 3, "step_frac": 0x851EB851, "mod_m": 25, "mod_k": 23,
                "start_int": 0, "start_frac": 0, "delay": 0}
BAND_B_RESET = {"step_int": 3, "step_frac": 0x47AE147A, "mod_m": 25, "mod_k": 22,
                "start_int": 0, "start_frac": 0, "delay": 0}
CFG_RESET = {"a": BAND_A_RESET, "b": BAND_B_RESET, "nco_step": 0, "nco_mod_m": 25, "nco_mod_k": 0,
             "nco_phase": 0, "gain": 2048, "tb_period": 100, "tb_release": 50}

# The block's band delays hold 64 words, the derivative's (loughrea_brc_d128) 128. The delay field is one bit
# wider than the depth needs, and a value above the depth is taken as the depth.
DEPTH = 64

H15 = (70, -207, 0, 1084, -1312, -2532, 9459, 19644, 9459, -2532, -1312, 1084, 0, -207, 70)
H11 = (0, 416, -813, -2090, 9045, 19652, 9045, -2090, -813, 416, 0)
TAPS = 11


def default_config():
    return copy.deepcopy(CFG_RESET)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


# PHASE ACCUMULATOR

def band_step(band):
    return (band["step_int"] << 32) + band["step_frac"]


def sample_offsets(step):
    return [(j * step) // 4 for j in range(4)]


def phase_accumulator(band, cycles):
    step = band_step(band)
    offsets = sample_offsets(step)
    modulus = band["mod_m"]
    count = band["mod_k"]

    position = band["start_int"]
    fraction = band["start_frac"] << 16
    residue = 0
    states = []
    for _ in range(cycles):
        carry = 1 if count > 0 and residue + count >= modulus else 0
        total = fraction + step + carry
        advance = total >> 32

        points = [fraction + offset for offset in offsets]
        integer_offsets = tuple(point >> 32 for point in points)
        mu = tuple((point >> 22) & 0x3FF for point in points)
        states.append(PhaseState(position, fraction, residue, carry, advance, integer_offsets, mu))

        residue = residue + count - carry * modulus
        fraction = total & 0xFFFFFFFF
        position = position + advance
    return states


# RESAMPLER

def farrow(a, b, c, d, u):
    c3 = -a + 3 * b - 3 * c + d
    c2 = 3 * a - 6 * b + 3 * c
    c1 = -2 * a - 3 * b + 6 * c - d
    c0 = 6 * b

    h2 = 4 * c2 + (c3 * u) // 256
    h1 = 4 * c1 + (h2 * u) // 1024
    h0 = 4 * c0 + (h1 * u) // 1024
    return (683 * h0 + 512) // 1024


def input_sample(samples, index):
    if index < 0:
        return 0
    if index >= len(samples):
        raise IndexError("input stream ends at sample %d, sample %d needed" % (len(samples), index))
    return samples[index]


def resample_band(samples, band, cycles, marks=()):
    marked_samples = sorted(8 * word for word in marks)
    words = []
    for state in phase_accumulator(band, cycles):
        outputs = []
        for j in range(4):
            m = state.position + state.offsets[j]
            window = [input_sample(samples, m + k) for k in (-1, 0, 1, 2)]
            outputs.append(farrow(*window, state.fractions[j]))

        first = state.position
        last = state.position + state.advance - 1
        marker = int(any(first <= index <= last for index in marked_samples))
        words.append(Word(1, marker, tuple(outputs)))
    return words


def band_stream(runs, band, cycles):
    """Place each start of a band on the core-cycle timeline.

    runs is a list of (start_cycle, stop_cycle, samples, marks). The samples of a run are
    indexed from sample 0 of its start word, and stop_cycle may be None for a band that keeps
    running.
    """
    stream = [INVALID] * cycles
    for start, stop, samples, marks in runs:
        stop = cycles if stop is None else min(stop, cycles)
        if stop <= start:
            continue
        words = resample_band(samples, band, stop - start, marks)
        for t in range(max(start, 0), stop):
            stream[t] = words[t - start]
    return stream


# ALIGNMENT DELAY

def delay_mask(depth=DEPTH):
    return 2 * depth - 1


def delay_cycles(value, depth=DEPTH):
    """Delay in core cycles for a value written to A_DELAY or B_DELAY."""
    return min(value & delay_mask(depth), depth)


def delay_stage(words, delay, reset_end=None, depth=DEPTH):
    """delay is one setting for every cycle or a list with the setting in force in each cycle."""
    delayed = []
    for t in range(len(words)):
        setting = delay[t] if isinstance(delay, (list, tuple)) else delay
        source = t - min(setting, depth)
        if source < 0 or (reset_end is not None and source < reset_end):
            delayed.append(INVALID)
        else:
            delayed.append(words[source])
    return delayed


# UPPER-BAND MIXER

COSINE_TABLE = tuple(round(2047 * math.cos(2 * math.pi * (i + 0.5) / 4096)) for i in range(1024))


def nco_cosine(theta):
    quadrant = (theta >> 22) & 3
    index = (theta >> 12) & 0x3FF
    if quadrant == 0:
        return COSINE_TABLE[index]
    if quadrant == 1:
        return -COSINE_TABLE[1023 - index]
    if quadrant == 2:
        return -COSINE_TABLE[index]
    return COSINE_TABLE[1023 - index]


def mixer(words, cfg):
    step = cfg["nco_step"]
    modulus = cfg["nco_mod_m"]
    count = cfg["nco_mod_k"]
    gain = cfg["gain"]
    start_phase = cfg["nco_phase"] << 8

    phase = start_phase
    residue = 0
    mixed = []
    for word in words:
        if not word.valid:
            phase = start_phase
            residue = 0
            mixed.append(INVALID)
            continue

        outputs = []
        for j in range(4):
            theta = (phase + (j * step) // 4) & 0xFFFFFF
            weight = (gain * nco_cosine(theta)) // 2048
            outputs.append((word.data[j] * weight) // 2048)
        mixed.append(Word(1, word.marker, tuple(outputs)))

        carry = 1 if residue + count >= modulus else 0
        residue = residue + count - carry * modulus
        phase = (phase + step + carry) & 0xFFFFFF
    return mixed


# A load's setting reaches the first three words of a run from L + MIX_SWAP on. Later words of a run that
# starts at L + MIX_FRESH or later take it as if the whole run had had it, and earlier runs switch at
# L + MIX_SWAP with the phase running on. A second load before the swap takes the place of the first.
MIX_SWAP = 15
MIX_FRESH = 3


def nco_setting(cfg):
    return (cfg["nco_step"], cfg["nco_mod_m"], cfg["nco_mod_k"], cfg["nco_phase"], cfg["gain"])


def nco_advance(setting, phase, residue):
    step, modulus, count = setting[:3]
    carry = 1 if residue + count >= modulus else 0
    return (phase + step + carry) & 0xFFFFFF, residue + count - carry * modulus


def nco_word(word, setting, phase):
    step, gain = setting[0], setting[4]
    outputs = []
    for j in range(4):
        theta = (phase + (j * step) // 4) & 0xFFFFFF
        outputs.append((word.data[j] * ((gain * nco_cosine(theta)) // 2048)) // 2048)
    return Word(1, word.marker, tuple(outputs))


def mixer_loads(words, cfg, loads=()):
    """Mixer over a stream with loads: `loads` holds (L, cfg) pairs, L being the word index at which a
    changed delay would first take effect."""
    load_cfg = dict(loads)
    active = nco_setting(cfg)
    pending, pending_load = None, None
    run_words = 0
    fresh = False
    mixed = []
    for t, word in enumerate(words):
        if pending_load is not None and t >= pending_load + MIX_SWAP:
            active, pending, pending_load = pending, None, None
        if t in load_cfg:
            pending, pending_load, fresh = nco_setting(load_cfg[t]), t, False
        if not word.valid:
            run_words = 0
            mixed.append(INVALID)
            continue

        if run_words == 0:
            first = active
            fresh = pending_load is not None and t >= pending_load + MIX_FRESH
            later = pending if fresh else active
            first_phase, first_residue = first[3] << 8, 0
            phase, residue = later[3] << 8, 0
        if run_words < 3:
            mixed.append(nco_word(word, first, first_phase))
            first_phase, first_residue = nco_advance(first, first_phase, first_residue)
            phase, residue = nco_advance(later, phase, residue)
        else:
            setting = pending if pending_load is not None and fresh else active
            mixed.append(nco_word(word, setting, phase))
            phase, residue = nco_advance(setting, phase, residue)
        run_words += 1
    return mixed


# CROSSOVER

def crossover_taps(taps=15):
    """Hamming-windowed sinc at 0.3 of the output rate, normalized to unity DC gain and rounded.

    The centre tap takes the rounding remainder, so that the taps sum to exactly 32768 and the
    complement has no DC gain.
    """
    if taps % 2 == 0 or not 11 <= taps <= 23:
        raise ValueError("crossover length must be odd, 11 to 23")
    centre = (taps - 1) // 2
    cutoff = 0.3
    ideal = []
    for k in range(taps):
        window = 0.54 - 0.46 * math.cos(2 * math.pi * k / (taps - 1))
        x = 2 * cutoff * (k - centre)
        sinc = 1.0 if x == 0 else math.sin(math.pi * x) / (math.pi * x)
        ideal.append(2 * cutoff * sinc * window)
    total = sum(ideal)
    h = [round(32768 * value / total) for value in ideal]
    h[centre] = 32768 - (sum(h) - h[centre])
    return tuple(h)


def sample_stream(words):
    return [value if word.valid else 0 for word in words for value in word.data]


def lowpass(samples, h):
    taps = len(h)
    return [sum(h[k] * samples[n - k] for k in range(taps) if n - k >= 0) for n in range(len(samples))]


def highpass(samples, h):
    centre = (len(h) - 1) // 2
    low = lowpass(samples, h)
    return [(32768 * samples[n - centre] if n >= centre else 0) - low[n] for n in range(len(samples))]


def crossover(words_a, words_b, h=H11):
    low = lowpass(sample_stream(words_a), h)
    high = highpass(sample_stream(words_b), h)
    return [low[n] + high[n] for n in range(len(low))]


# MERGE

def merge(sums, words_a, words_b):
    output = []
    snapshot = []
    for t, (word_a, word_b) in enumerate(zip(words_a, words_b)):
        if not (word_a.valid or word_b.valid):
            output.append(INVALID)
            snapshot.append((0, 0, 0, 0))
            continue
        block = sums[4 * t:4 * t + 4]
        samples = tuple(saturate((s + 65536) // 131072, 12) for s in block)
        output.append(Word(1, word_a.marker if word_a.valid else 0, samples))
        snapshot.append(tuple(saturate(s // 32768, 16) for s in block))
    return output, snapshot


def limited_words(sums, words_a, words_b):
    """1 for a valid word in which sat12 limits at least one sample."""
    limited = []
    for t, (word_a, word_b) in enumerate(zip(words_a, words_b)):
        block = sums[4 * t:4 * t + 4]
        beyond = any(not -2048 <= (s + 65536) // 131072 <= 2047 for s in block)
        limited.append(int(beyond and (word_a.valid or word_b.valid)))
    return limited


def out_clip_flag(limited, loads=(), resets=()):
    """STATUS.OUT_CLIP after each core cycle. A clip in a load's cycle sets the flag; a reset clears it."""
    flag = 0
    flags = []
    for t, clip in enumerate(limited):
        if t in resets:
            flag = 0
        elif clip:
            flag = 1
        elif t in loads:
            flag = 0
        flags.append(flag)
    return flags


# RING REGISTERS

CONTROL = 0x001


def register_words(cfg):
    """Values of the configuration fields 0x002 to 0x019 for a configuration."""
    words = {}
    for base, band in ((0x002, cfg["a"]), (0x00A, cfg["b"])):
        words[base] = band["step_int"]
        words[base + 1] = band["step_frac"] >> 16
        words[base + 2] = band["step_frac"] & 0xFFFF
        words[base + 3] = band["mod_m"]
        words[base + 4] = band["mod_k"]
        words[base + 5] = band["start_int"]
        words[base + 6] = band["start_frac"]
        words[base + 7] = band["delay"]
    words[0x012] = cfg["nco_step"] >> 16
    words[0x013] = cfg["nco_step"] & 0xFFFF
    words[0x014] = cfg["gain"]
    words[0x015] = cfg["tb_period"]
    words[0x016] = cfg["tb_release"]
    words[0x017] = cfg["nco_mod_m"]
    words[0x018] = cfg["nco_mod_k"]
    words[0x019] = cfg["nco_phase"]
    return words


def field_masks(depth=DEPTH):
    band = {"step_int": 0x7, "step_frac": 0xFFFFFFFF, "mod_m": 0xFF, "mod_k": 0xFF,
            "start_int": 0x7, "start_frac": 0xFFFF, "delay": delay_mask(depth)}
    return register_words({"a": band, "b": band, "nco_step": 0x3FFFFFF, "nco_mod_m": 0xFF, "nco_mod_k": 0xFF,
                           "nco_phase": 0xFFFF, "gain": 0xFFF, "tb_period": 0x3FF, "tb_release": 0x3FF})


FIELD_MASKS = field_masks()


def ring_registers(events, depth=DEPTH):
    """WRITE_DROPPED after each ring event, and CONTROL and the fields after the last.

    An event is one ring edge: ("write", address, data) for a write whose byte 3 arrives on it,
    ("ack", level) for APPLY_ACK as a STATUS read from that edge on returns it, ("ring_reset",) or
    ("core_reset",). A core reset changes nothing in the ring domain; the acknowledge that it drops
    is given by its own event.
    """
    masks = field_masks(depth)
    reset = register_words(CFG_RESET)
    reset[CONTROL] = 0
    registers = dict(reset)
    ack = 0
    dropped = 0
    flags = []
    for event in events:
        kind = event[0]
        if kind == "write":
            address, data = event[1], event[2]
            window = registers[CONTROL] & 1 and not ack
            if address == CONTROL:
                registers[CONTROL] = data & 3
                if data & 4:
                    dropped = 0
            elif address in masks:
                if window:
                    dropped = 1
                else:
                    registers[address] = data & masks[address]
        elif kind == "ack":
            ack = event[1]
        elif kind == "ring_reset":
            registers = dict(reset)
            dropped = 0
        elif kind != "core_reset":
            raise ValueError("unknown ring event %r" % (kind,))
        flags.append(dropped)
    return flags, registers


# TOP LEVEL

def run(cfg, cycles, runs_a, runs_b, reset_end=None, delay_a=None, delay_b=None, taps=TAPS, detail=False,
        depth=DEPTH):
    """Output words per core cycle, cycle 0 being the release.

    runs_a and runs_b are band_stream() run lists. The configured delays are register values. delay_a
    and delay_b override them in core cycles, for instance with a per-cycle list that models a change of
    setting. depth is the product's delay depth.
    """
    delay_a = delay_cycles(cfg["a"]["delay"], depth) if delay_a is None else delay_a
    delay_b = delay_cycles(cfg["b"]["delay"], depth) if delay_b is None else delay_b

    resampled_a = band_stream(runs_a, cfg["a"], cycles)
    resampled_b = band_stream(runs_b, cfg["b"], cycles)

    aligned_a = delay_stage(resampled_a, delay_a, reset_end, depth)
    aligned_b = delay_stage(resampled_b, delay_b, reset_end, depth)

    mixed_b = mixer(aligned_b, cfg)

    h = {15: H15, 11: H11}.get(taps) or crossover_taps(taps)
    sums = crossover(aligned_a, mixed_b, h)
    output, snapshot = merge(sums, aligned_a, mixed_b)
    if not detail:
        return output
    return {"output": output, "snap_a": aligned_a, "snap_b": mixed_b, "snap_merged": snapshot,
            "resampled_a": resampled_a, "resampled_b": resampled_b,
            "limited": limited_words(sums, aligned_a, mixed_b)}


def run_from_release(cfg, cycles, samples_a, marks_a, samples_b, marks_b, start_a=0, start_b=0, depth=DEPTH):
    runs_a = [(start_a, None, samples_a, marks_a)] if samples_a is not None else []
    runs_b = [(start_b, None, samples_b, marks_b)] if samples_b is not None else []
    return run(cfg, cycles, runs_a, runs_b, depth=depth)


def pack_output(word):
    data = 0
    for k, value in enumerate(word.data):
        data |= (value & 0xFFF) << (12 * k)
    return (word.valid << 49) | (word.marker << 48) | data


# SELF-TEST

def self_test():
    failures = []

    def check(name, condition, detail=""):
        print("%-44s %s %s" % (name, "pass" if condition else "FAIL", detail))
        if not condition:
            failures.append(name)

    # crossover taps
    check("crossover taps, 15", crossover_taps(15) == H15)
    check("crossover taps, 11", crossover_taps(11) == H11)
    sums_ok = all(sum(crossover_taps(n)) == 32768 for n in range(11, 24, 2))
    check("crossover taps sum to 32768, 11 to 23", sums_ok)

    # phase accumulator period
    for name in ("a", "b"):
        band = CFG_RESET[name]
        states = phase_accumulator(band, 101)
        consumed = states[100].position - states[0].position
        exact = all(states[t].fraction == 0 for t in (0, 25, 50, 75, 100))
        expected = 352 if name == "a" else 328
        check("band %s consumes %d per 100 cycles" % (name.upper(), expected),
              consumed == expected and exact, "(%d)" % consumed)
        advances = {s.advance for s in states}
        check("band %s advance within 2 to 4" % name.upper(), advances <= {2, 3, 4}, str(sorted(advances)))

    # farrow on constants and ramps
    constant_ok = all(farrow(x, x, x, x, u) == (683 * 24 * x + 512) // 1024
                      for x in (-512, -1, 0, 1, 100, 511) for u in (0, 1, 511, 1023))
    check("farrow holds a constant", constant_ok)
    ramp_error = max(abs(farrow(0, 64, 128, 192, u) - (64 + u * 64 / 1024) * 16 * 16392 / 16384)
                     for u in range(1024))
    check("farrow follows a ramp", ramp_error <= 1.0, "(max error %.2f)" % ramp_error)

    # DC through each band
    cycles = 300
    dc = [100] * 2000
    out = run_from_release(CFG_RESET, cycles, dc, {0, 44}, None, ())
    settled = {v for w in out[8:] for v in w.data}
    check("DC 100 on band A gives 400", settled == {400}, str(sorted(settled)))
    markers = [t for t, w in enumerate(out) if w.marker]
    check("band A marker every 100 cycles", markers == [0, 100], str(markers))
    out = run_from_release(CFG_RESET, cycles, None, (), dc, {0})
    settled = {v for w in out[8:] for v in w.data}
    check("DC 100 on band B is blocked", settled == {0}, str(sorted(settled)))
    check("band B alone keeps out_valid", all(w.valid for w in out) and not any(w.marker for w in out))

    # sine through band A
    frequency = 0.5e9
    amplitude = 400
    samples = [round(amplitude * math.sin(2 * math.pi * frequency * i / 4.4e9 + 0.3)) for i in range(4000)]
    out = run_from_release(CFG_RESET, 1000, samples, (), None, ())
    measured = np.array([v for w in out[20:] for v in w.data], dtype=float)
    phase = 2 * np.pi * frequency / 5.0e9 * np.arange(measured.size)
    basis = np.column_stack([np.sin(phase), np.cos(phase), np.ones(phase.size)])
    fit, *_ = np.linalg.lstsq(basis, measured, rcond=None)
    residual = measured - basis @ fit
    level = 20 * math.log10(math.hypot(fit[0], fit[1]) / (4 * amplitude))
    sinad = 10 * math.log10(math.hypot(fit[0], fit[1]) ** 2 / 2 / np.mean(residual ** 2))
    check("0.5 GHz sine on band A, SINAD above 50 dB", sinad > 50, "(%.1f dB)" % sinad)
    check("0.5 GHz sine on band A, level within 0.2 dB", abs(level) < 0.2, "(%+.3f dB)" % level)

    # delay and reset
    words = [Word(1, int(t % 7 == 0), (t, t, t, t)) for t in range(40)]
    delayed = delay_stage(words, 5, reset_end=10)
    check("delay 5 after a reset ending at cycle 10",
          all(not w.valid for w in delayed[:15]) and delayed[15].data[0] == 10 and delayed[19].marker == 1)
    check("delay above 64 taken as 64", delay_stage(words * 3, 100)[100].data[0] == 36 % 40)
    check("delay above 128 taken as 128 at depth 128", delay_stage(words * 5, 200, depth=128)[150].data[0] == 22)
    deep = delay_stage(words * 5, 128, reset_end=10, depth=128)
    check("delay 128 after a reset ending at cycle 10",
          not any(w.valid for w in deep[:138]) and deep[138].data[0] == 10)

    # delay fields of both depths
    written = [("write", 0x009, 0x0080), ("write", 0x011, 0x00FF)]
    expected = {64: (0x0000, 0x007F, 0, 64), 128: (0x0080, 0x00FF, 128, 128)}
    for depth, (read_a, read_b, cycles_a, cycles_b) in expected.items():
        flags, registers = ring_registers(written, depth)
        found = (registers[0x009], registers[0x011], delay_cycles(registers[0x009], depth),
                 delay_cycles(registers[0x011], depth))
        check("0x0080 and 0x00FF at depth %d" % depth, found == (read_a, read_b, cycles_a, cycles_b), str(found))
    middle = [delay_cycles(value, depth) for depth in (64, 128) for value in (64, 65, 127, 128, 129, 255)]
    check("65 to 127 taken as 64 at depth 64 only", middle == [64, 64, 64, 0, 1, 64, 64, 65, 127, 128, 128, 128],
          str(middle))

    # mixer
    check("cosine table ends", COSINE_TABLE[0] == 2047 and COSINE_TABLE[1023] == 2)
    quadrants = [nco_cosine(q << 22) for q in range(4)]
    check("cosine quadrants", quadrants == [2047, -2, -2047, 2], str(quadrants))
    cfg = default_config()
    cfg["nco_step"] = 1 << 23
    mixed = mixer([Word(1, 0, (2048, 2048, 2048, 2048))] * 2, cfg)
    expected = [(2047, 1446, -2, -1449), (-2047, -1446, 2, 1449)]
    check("NCO at half the core rate", [w.data for w in mixed] == expected, str([w.data for w in mixed]))

    # mixer with a load
    previous = default_config()
    previous.update(nco_step=0x51EB85, nco_mod_k=5, nco_phase=0x4000, gain=1500)
    new = default_config()
    new.update(nco_step=0x933C41, nco_mod_m=7, nco_mod_k=6, nco_phase=0x9A00, gain=3000)
    stream = [Word(1, 0, (900 - 37 * i, 311 * i % 997 - 500, -700 + 13 * i, 55 * i % 401)) for i in range(40)]
    gapped = [INVALID] * 30 + stream
    old_run, new_run = mixer(gapped, previous), mixer(gapped, new)
    check("no load is the plain mixer", mixer_loads(gapped, previous) == old_run)
    for offset in (30, 15, 14, 3, 2, 0, -5):
        mixed = mixer_loads(gapped, previous, [(30 - offset, new)])
        if offset >= MIX_SWAP:
            expected = new_run
        elif offset >= MIX_FRESH:
            expected = old_run[:33] + new_run[33:]
        else:
            switch = 30 - offset + MIX_SWAP
            expected = old_run[:switch] + mixer_loads(gapped, previous, [(30 - offset, new)])[switch:]
        check("load %d cycles before band B's first word" % offset, mixed == expected)
    check("carries within the first three words", mixer(gapped, new)[33] != mixer([INVALID] + stream[3:], new)[1])
    running = mixer_loads(stream, previous, [(10, new)])
    check("load while band B runs switches at L + 15", running[:25] == mixer(stream, previous)[:25] and
          running[25] != mixer(stream, previous)[25])
    phase, residue = previous["nco_phase"] << 8, 0
    for _ in range(25):
        phase, residue = nco_advance(nco_setting(previous), phase, residue)
    check("phase runs on across the switch", running[25] == nco_word(stream[25], nco_setting(new), phase))
    double = mixer_loads(gapped, previous, [(12, default_config()), (15, new)])
    check("two loads 3 apart switch once, at the second", double == mixer_loads(gapped, previous, [(15, new)]))

    # output clip flag
    ramp = [max(-512, -i) for i in range(2000)]
    for level, expected in ((-511, 0), (-512, 1)):
        samples = [max(level, value) for value in ramp]
        detail = run(CFG_RESET, 400, [(0, None, samples, ())], [], detail=True)
        check("band A ramped to %d, OUT_CLIP %d" % (level, expected),
              out_clip_flag(detail["limited"])[-1] == expected)
    words = [Word(1, 0, (-8180,) * 4)] * 20 + [INVALID] * 10
    sums = crossover(words, [INVALID] * 30)
    tail = any(not -2048 <= (s + 65536) // 131072 <= 2047 for s in sums[80:])
    check("a stop at -511 leaves a tail beyond the limits", tail)
    check("no flag from a cycle without a valid word", not any(limited_words(sums, words, [INVALID] * 30)[20:]))
    limited = [0, 1, 0, 0, 1, 0, 0, 0]
    check("clip wins over a load in its cycle", out_clip_flag(limited, loads={4}) == [0, 1, 1, 1, 1, 1, 1, 1])
    check("a load clears, a reset clears", out_clip_flag(limited, loads={2}, resets={6}) == [0, 1, 0, 0, 1, 1, 0, 0])

    # load window and WRITE_DROPPED
    gain = 0x014
    request = ("write", CONTROL, 1)
    check("register words of the defaults", register_words(CFG_RESET)[0x003] == 0x851E and
          register_words(CFG_RESET)[0x00C] == 0x147A and len(FIELD_MASKS) == 24)
    flags, registers = ring_registers([("write", gain, 1500)])
    check("field write with APPLY_REQ low is stored", flags == [0] and registers[gain] == 1500)
    flags, registers = ring_registers([request, ("write", gain, 1500)])
    check("field write in the window is dropped", flags == [0, 1] and registers[gain] == 2048)
    flags, registers = ring_registers([request, ("ack", 1), ("write", gain, 1500)])
    check("field write after APPLY_ACK is stored", flags == [0, 0, 0] and registers[gain] == 1500)
    events = [request, ("write", CONTROL, 3), ("write", CONTROL, 0), ("write", gain, 1500)]
    flags, registers = ring_registers(events)
    check("CONTROL in the window is stored", flags == [0] * 4 and registers[gain] == 1500 and
          registers[CONTROL] == 0)
    events = [request, ("write", 0x000, 0x1234), ("write", 0x01A, 0xFFFF), ("write", 0x020, 1)]
    flags, registers = ring_registers(events)
    check("other addresses in the window set nothing", flags == [0] * 4 and 0x01A not in registers)
    events = [request, ("write", 0x002, 5), ("write", CONTROL, 5), ("write", 0x019, 5), ("write", CONTROL, 4)]
    flags, registers = ring_registers(events)
    check("both ends of the fields, and the clear", flags == [0, 1, 0, 1, 0] and registers[0x002] == 3 and
          registers[0x019] == 0 and registers[CONTROL] == 0)
    flags, registers = ring_registers([("write", CONTROL, 7)])
    check("CONTROL bit 2 reads 0", registers[CONTROL] == 3)
    events = [request, ("write", gain, 1500), ("core_reset",), ("write", gain, 1600), ("ack", 1),
              ("write", gain, 1700)]
    flags, registers = ring_registers(events)
    check("a core reset leaves the flag", flags == [0, 1, 1, 1, 1, 1] and registers[gain] == 1700)
    events = [request, ("write", gain, 1500), ("ring_reset",), ("write", gain, 1600)]
    flags, registers = ring_registers(events)
    check("a ring reset clears the flag and the request", flags == [0, 1, 0, 0] and registers[gain] == 1600 and
          registers[CONTROL] == 0)

    return failures


if __name__ == "__main__":
    failed = self_test()
    print("self-test %s" % ("FAILED: " + ", ".join(failed) if failed else "passed"))
    raise SystemExit(1 if failed else 0)
