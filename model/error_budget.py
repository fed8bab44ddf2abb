#!/usr/bin/env python3
import math
import sys

import numpy as np

import brc_model as model

CORE_RATE = 1.25e9
OUTPUT_RATE = 5.0e9
INPUT_RATE = {"a": 4.4e9, "b": 4.1e9}
CYCLES = 3000
SETTLE = 40


# FLOATING-POINT CHAIN

def exact_step(band):
    return (model.band_step(band) + band["mod_k"] / band["mod_m"]) / 2.0 ** 32


def output_positions(band, cycles, shift=0.0):
    n = np.arange(4 * cycles)
    start = band["start_int"] + band["start_frac"] / 2.0 ** 16 + shift
    return start + n / 4 * exact_step(band)


def float_resample(samples, band, cycles, mu_bits=None, shift=0.0):
    position = output_positions(band, cycles, shift)
    base = np.floor(position).astype(int)
    mu = position - base
    if mu_bits is not None:
        mu = np.floor(mu * 2 ** mu_bits) / 2 ** mu_bits

    padded = np.concatenate([[0.0], samples])
    a, b, c, d = (padded[base + k + 1] for k in (-1, 0, 1, 2))
    c3 = (-a + 3 * b - 3 * c + d) / 6
    c2 = (3 * a - 6 * b + 3 * c) / 6
    c1 = (-2 * a - 3 * b + 6 * c - d) / 6
    return ((c3 * mu + c2) * mu + c1) * mu + b


def float_mix(samples, cfg, table_bits=None):
    n = np.arange(samples.size)
    step = cfg["nco_step"] + cfg["nco_mod_k"] / cfg["nco_mod_m"]
    turns = (cfg["nco_phase"] * 2.0 ** 8 + n / 4 * step) / 2.0 ** 24
    if table_bits is not None:
        turns = (np.floor(np.mod(turns, 1.0) * 2 ** table_bits) + 0.5) / 2 ** table_bits
    return samples * cfg["gain"] / 2048 * np.cos(2 * np.pi * turns)


def float_crossover(low_band, high_band, h):
    taps = np.array(h, dtype=float) / 32768
    centre = (len(h) - 1) // 2
    low = np.convolve(low_band, taps)[:low_band.size]
    delayed = np.concatenate([np.zeros(centre), high_band[:high_band.size - centre]])
    high = delayed - np.convolve(high_band, taps)[:high_band.size]
    return low + high


def float_chain(samples_a, samples_b, cfg, cycles, mu_bits=None, table_bits=None, output_lsb=None, shift=0.0):
    zero = np.zeros(4 * cycles)
    band_a = zero if samples_a is None else float_resample(samples_a, cfg["a"], cycles, mu_bits, shift)
    band_b = zero if samples_b is None else float_mix(float_resample(samples_b, cfg["b"], cycles, mu_bits, shift),
                                                      cfg, table_bits)
    merged = float_crossover(band_a, band_b, model.H11)
    if output_lsb is not None:
        merged = np.floor(merged / output_lsb + 0.5) * output_lsb
    return merged


# FIXED-POINT CHAIN

def fixed_chain(samples_a, samples_b, cfg, cycles):
    to_list = (lambda x: None if x is None else [int(v) for v in x])
    out = model.run_from_release(cfg, cycles, to_list(samples_a), {0}, to_list(samples_b), {0})
    return np.array([v for word in out for v in word.data], dtype=float) / 4


# MEASUREMENT

def tone(frequency, rate, position, level):
    return 512 * 10 ** (level / 20) * np.sin(2 * np.pi * frequency / rate * position + 0.7)


def ideal_chain(tone_a, tone_b, cfg, cycles, shift=0.0):
    """The tones taken exactly at the output positions, then mixed and merged like the chain."""
    bands = []
    for name, settings in (("a", tone_a), ("b", tone_b)):
        if settings is None:
            bands.append(np.zeros(4 * cycles))
            continue
        position = output_positions(cfg[name], cycles, shift)
        bands.append(tone(settings[0], INPUT_RATE[name], position, settings[1]))
    return float_crossover(bands[0], float_mix(bands[1], cfg), model.H11)


def noise_power(reference, slope, measured):
    """Error power after the best-fit gain and delay are taken out.

    Truncating mu delays a band by half an LSB of mu on average, and the Farrow constant and the
    unity gain code are 0.05% off. Both are static and would otherwise swamp the noise.
    """
    keep = slice(4 * SETTLE, None)
    error = measured[keep] - reference[keep]
    basis = np.column_stack([reference[keep], slope[keep]])
    fit, *_ = np.linalg.lstsq(basis, error, rcond=None)
    return np.mean((error - basis @ fit) ** 2), fit[0]


def measure(tone_a, tone_b, cfg):
    index = np.arange(CYCLES * 4 + 64)
    exact = [None if t is None else tone(t[0], INPUT_RATE[band], index, t[1])
             for band, t in (("a", tone_a), ("b", tone_b))]
    quantized = [None if x is None else np.clip(np.round(x), -512, 511) for x in exact]

    reference = float_chain(*exact, cfg, CYCLES)
    slope = (float_chain(*exact, cfg, CYCLES, shift=1e-4) - reference) / 1e-4
    signal = np.mean(reference[4 * SETTLE:] ** 2)

    chains = {
        "ideal": float_chain(*quantized, cfg, CYCLES),
        "mu10": float_chain(*quantized, cfg, CYCLES, mu_bits=10),
        "mu12": float_chain(*quantized, cfg, CYCLES, mu_bits=12),
        "table": float_chain(*quantized, cfg, CYCLES, table_bits=12),
        "output": float_chain(*quantized, cfg, CYCLES, output_lsb=0.25),
        "rounded": float_chain(*quantized, cfg, CYCLES, mu_bits=10, table_bits=12, output_lsb=0.25),
        "fixed": fixed_chain(*quantized, cfg, CYCLES),
    }
    noise = {}
    gain = {}
    for name, measured in chains.items():
        noise[name], gain[name] = noise_power(reference, slope, measured)

    target = ideal_chain(tone_a, tone_b, cfg, CYCLES)
    target_slope = (ideal_chain(tone_a, tone_b, cfg, CYCLES, shift=1e-4) - target) / 1e-4
    interpolation, _ = noise_power(target, target_slope, reference)

    row = {name: 10 * math.log10(noise[name] / noise["ideal"]) for name in ("mu10", "mu12", "table", "output")}
    row["other"] = 10 * math.log10(noise["fixed"] / noise["rounded"])
    row["interp"] = 10 * math.log10(signal / interpolation)
    row["ideal"] = 10 * math.log10(signal / noise["ideal"])
    row["fixed"] = 10 * math.log10(signal / noise["fixed"])
    row["cost"] = row["ideal"] - row["fixed"]
    row["enob"] = (10 * math.log10(512 ** 2 / 2 / noise["fixed"]) - 1.76) / 6.02
    row["gain"] = 20 * math.log10(1 + gain["fixed"])
    return row


# CROSSOVER RESPONSE

def response(h, frequency):
    k = np.arange(len(h))
    return np.sum(np.array(h) / 32768 * np.exp(-2j * np.pi * frequency / OUTPUT_RATE * k))


def check_complement(h):
    centre = (len(h) - 1) // 2
    complement = [(32768 if k == centre else 0) - h[k] for k in range(len(h))]
    total = [h[k] + complement[k] for k in range(len(h))]
    return total == [32768 if k == centre else 0 for k in range(len(h))] and sum(complement) == 0


def crossover_table(h):
    print("Crossover, %d taps (gain in dB)" % len(h))
    print("%10s %10s %10s %12s" % ("f (GHz)", "low", "high", "|low+high|"))
    centre = (len(h) - 1) // 2
    for frequency in (0.0, 0.5, 1.0, 1.25, 1.5, 1.75, 2.0, 2.25, 2.5):
        low = response(h, frequency * 1e9)
        high = np.exp(-2j * np.pi * frequency * 1e9 / OUTPUT_RATE * centre) - low
        cell = (lambda x: "%10.2f" % (20 * math.log10(abs(x))) if abs(x) > 1e-9 else "%10s" % "-inf")
        print("%10.2f %s %s %12.6f" % (frequency, cell(low), cell(high), abs(low + high)))

    grid = np.linspace(0, 2.5e9, 2501)
    low = np.array([abs(response(h, f)) for f in grid])
    high = np.abs(np.exp(-2j * np.pi * grid / OUTPUT_RATE * centre) - np.array([response(h, f) for f in grid]))
    low_db = 20 * np.log10(np.maximum(low, 1e-12))
    high_db = 20 * np.log10(np.maximum(high, 1e-12))

    low_pass = grid[np.argmax(np.abs(low_db) > 0.1) - 1]
    low_stop = grid[np.nonzero(low_db > -40)[0].max() + 1]
    high_pass = grid[np.nonzero(np.abs(high_db) > 0.1)[0].max() + 1]
    high_stop = grid[np.argmax(high_db > -40) - 1]
    print("low-pass within 0.1 dB to %.2f GHz and 40 dB down from %.2f GHz" % (low_pass / 1e9, low_stop / 1e9))
    print("high-pass within 0.1 dB from %.2f GHz and 40 dB down to %.2f GHz" % (high_pass / 1e9, high_stop / 1e9))
    print("complement sums to a pure delay of %d samples: %s" % (centre, "yes" if check_complement(h) else "NO"))


def main():
    h = model.H11
    if not check_complement(h) or sum(h) != 32768:
        print("crossover taps are not complementary")
        return 1
    crossover_table(h)
    print()

    cases = [
        ((0.1031e9, -1), None, None),
        ((0.6017e9, -1), None, None),
        ((1.1043e9, -1), None, None),
        (None, (1.8523e9, -1), None),
        (None, (0.3017e9, -1), 1.2e9),
        (None, (0.6017e9, -1), 1.2e9),
        (None, (0.9011e9, -1), 1.1e9),
        ((0.6017e9, -7), (0.6017e9, -7), 1.2e9),
    ]
    print("SNR in dB against the unquantized floating-point chain after the best-fit gain and delay.")
    print("Source columns give the cost in dB of that source alone over the 10-bit input quantization,")
    print("mu12 the cost a 12-bit mu would have, and other the cost of the Farrow, y, w and z floors.")
    print("ENOB is taken from the noise floor against a full-scale sine. interp is the SNR of the")
    print("unquantized chain against the tones taken exactly at the output positions.")
    print()
    print("%-10s %-10s %4s %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s"
          % ("band A", "band B", "NCO", "ideal", "mu10", "table", "output", "other", "fixed", "cost", "ENOB",
             "mu12", "interp"))
    describe = (lambda t: "-" if t is None else "%.3f/%d" % (t[0] / 1e9, t[1]))
    worst = 0.0
    gain_error = 0.0
    for tone_a, tone_b, nco in cases:
        cfg = model.default_config()
        if nco is not None:
            turns = nco / CORE_RATE * 2 ** 24
            cfg["nco_step"] = int(turns)
            cfg["nco_mod_m"] = 25
            cfg["nco_mod_k"] = round((turns - int(turns)) * 25)
        row = measure(tone_a, tone_b, cfg)
        worst = max(worst, row["cost"])
        gain_error = max(gain_error, abs(row["gain"]))
        table = "%6.2f" % row["table"] if nco else "%6s" % "-"
        print("%-10s %-10s %4s %6.1f %6.2f %s %6.2f %6.2f %6.1f %6.2f %6.2f %6.2f %6.1f"
              % (describe(tone_a), describe(tone_b), "%.1f" % (nco / 1e9) if nco else "-", row["ideal"],
                 row["mu10"], table, row["output"], row["other"], row["fixed"], row["cost"], row["enob"],
                 row["mu12"], row["interp"]))
    print("tones in GHz/dBFS, NCO in GHz")
    print("static gain error of the fixed-point chain at most %.4f dB" % gain_error)
    print("worst cost of the word lengths %.2f dB" % worst)
    return 0


if __name__ == "__main__":
    sys.exit(main())
