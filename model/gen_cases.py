#!/usr/bin/env python3
"""Writes the Makassar-CE test cases to tests/cases/<case>/.

Usage: gen_cases.py [output directory] [case ...]
"""

import math
import os
import sys

# one thread for the linear algebra library
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

import mce_model as model  # noqa: E402

SUBCARRIER_SPACING = 30e3
SLOT_SECONDS = 0.5e-3
DMRS_SPACING = 9 / 14
SHORT_BEATS = 500
LONG_BEATS = 800
# 8,192 core cycles, well above the 2,212 that a site needs to deliver a
# symbol, so the time-out never fires while a match is still coming
ALIGN_TIMEOUT = 0x0200
# 512 core cycles, for the late case: above the skew of sites that deliver
# together, and well below the 2,212 cycles of a symbol, so a held-back
# symbol always times out
LATE_TIMEOUT = 0x0020
SATURATION_LIMIT = 0.005

CASE_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


class Symbol:
    """One symbol as a site sends it."""

    def __init__(self, timestamp, beats=model.SUBCARRIERS, cut=None, gap=False):
        self.timestamp = timestamp
        self.beats = beats
        self.cut = cut
        self.gap = gap


def slot_timestamps(first_slot, slots):
    return [(((first_slot + slot) & 0x7FFF) << 1) | index
            for slot in range(slots) for index in range(2)]


def phase_units(turns):
    return int(round(turns * (1 << model.PHASE_BITS))) & model.PHASE_MASK


# Channel and offsets

def smooth_channel(rng, rms, taps=4, delay_spread=0.6e-6):
    """Gain per PRB from a few multipath taps, evaluated at each PRB's centre."""
    delays = np.sort(rng.uniform(0, 2 * delay_spread, taps))
    powers = np.exp(-delays / delay_spread)
    gains = (rng.normal(size=taps) + 1j * rng.normal(size=taps)) * np.sqrt(powers / 2)
    centres = (model.PRB_SIZE * np.arange(model.PRBS) + 5.5) * SUBCARRIER_SPACING
    response = np.exp(-2j * np.pi * np.outer(centres, delays)) @ gains
    return response * rms / np.sqrt(np.mean(np.abs(response) ** 2))


class SiteChannel:
    def __init__(self, rng, pilot_seed, snr_db, sir_db, offsets=True):
        self.pilot_seed = pilot_seed
        self.rms = [float(rng.uniform(2500, 6000)) for _ in range(2)]
        self.gain = [smooth_channel(rng, rms) for rms in self.rms]
        self.interferer = [smooth_channel(rng, rms * 10 ** (-sir_db / 20)) for rms in self.rms]
        self.noise = [rms * 10 ** (-snr_db / 20) / math.sqrt(2) for rms in self.rms]
        self.phase_step = [0, 0]
        self.slot_step = [0, 0]
        self.sym_step = [0, 0]
        if offsets:
            delay = rng.uniform(-0.3e-6, 0.3e-6)
            frequency = rng.choice([-1, 1]) * rng.uniform(80, 400)
            for antenna in range(2):
                antenna_delay = delay + rng.uniform(-0.02e-6, 0.02e-6)
                antenna_frequency = frequency * (1 + rng.uniform(-0.05, 0.05))
                self.phase_step[antenna] = phase_units(-antenna_delay * SUBCARRIER_SPACING)
                self.slot_step[antenna] = phase_units(antenna_frequency * SLOT_SECONDS)
                self.sym_step[antenna] = phase_units(antenna_frequency * SLOT_SECONDS * DMRS_SPACING)

    def config(self, est_shift=8, res_shift=8):
        return model.SiteConfig(self.phase_step, self.slot_step, self.sym_step,
                                self.pilot_seed, est_shift, res_shift)


def received_symbol(rng, channel, timestamp, interference):
    """768 beats: channel times pilot, interference and noise, then the site's offsets."""
    signs = np.array(model.pilot_signs(channel.pilot_seed, timestamp))
    pilot = (signs[:, 0] + 1j * signs[:, 1]) / math.sqrt(2)
    prb = np.arange(model.SUBCARRIERS) // model.PRB_SIZE
    samples = []
    for antenna in range(2):
        signal = channel.gain[antenna][prb] * pilot + channel.interferer[antenna][prb] * interference
        sigma = channel.noise[antenna]
        signal = signal + sigma * (rng.normal(size=model.SUBCARRIERS) + 1j * rng.normal(size=model.SUBCARRIERS))
        start = model.nco_start_phase(timestamp, channel.slot_step[antenna], channel.sym_step[antenna])
        phases = np.array([model.nco_phase(start, k, channel.phase_step[antenna])
                           for k in range(model.SUBCARRIERS)])
        signal = signal * np.exp(2j * np.pi * phases / (1 << model.PHASE_BITS))
        samples.append(quantize(signal))
    return [model.pack_beat([samples[0][k], samples[1][k]]) for k in range(model.SUBCARRIERS)]


def quantize(signal):
    i = np.clip(np.round(signal.real), -32768, 32767).astype(np.int64)
    q = np.clip(np.round(signal.imag), -32768, 32767).astype(np.int64)
    return list(zip(i.tolist(), q.tolist()))


def interference_symbols(rng):
    """QPSK data of one interferer, the same at every antenna of every site."""
    bits = rng.integers(0, 2, size=(model.SUBCARRIERS, 2))
    return ((1 - 2 * bits[:, 0]) + 1j * (1 - 2 * bits[:, 1])) / math.sqrt(2)


# Scaling

def choose_shift(unscaled, floor=0):
    """Smallest shift at which at most SATURATION_LIMIT of the values saturate."""
    values = np.abs(np.asarray(unscaled, dtype=float))
    for shift in range(floor, 16):
        if np.mean(values / (1 << shift) > 127.5) <= SATURATION_LIMIT:
            return shift
    return 15


def choose_scale(channel, symbols, res_floor=0):
    estimates = []
    residuals = []
    config = channel.config()
    for timestamp, beats in symbols:
        stripped = np.array(model.site_stripped(beats, timestamp, config), dtype=float)
        sums = stripped.reshape(model.PRBS, model.PRB_SIZE, 2, 2).sum(axis=1)
        estimates.append(sums.ravel() * model.PRB_GAIN / (1 << 19))
        differences = 12 * stripped.reshape(model.PRBS, model.PRB_SIZE, 2, 2) - sums[:, None]
        residuals.append(differences.ravel() * model.PRB_GAIN / (1 << 19))
    return choose_shift(np.concatenate(estimates)), choose_shift(np.concatenate(residuals), res_floor)


# Streams

def site_lines(rng, plan, symbol_beats, junk_tuser):
    lines = []
    for symbol in plan:
        beats = list(symbol_beats[symbol.timestamp])
        surplus = symbol.beats - len(beats)
        if surplus > 0:
            extra = quantize(4000 * (rng.normal(size=2 * surplus) + 1j * rng.normal(size=2 * surplus)))
            beats += [model.pack_beat(extra[2 * n:2 * n + 2]) for n in range(surplus)]
        beats = beats[:symbol.beats]
        if symbol.cut is not None:
            beats = beats[:symbol.cut]
        for number, tdata in enumerate(beats):
            flags = 0
            if number == 0:
                tuser = symbol.timestamp
                if symbol.gap:
                    flags |= model.FLAG_IDLE_GAP
            else:
                tuser = int(rng.integers(0, 1 << 16)) if junk_tuser else 0
            if symbol.cut is not None and number == len(beats) - 1:
                flags |= model.FLAG_SITE_RESET
            elif symbol.cut is None and number == len(beats) - 1:
                flags |= model.FLAG_LAST
            lines.append((flags, tuser, tdata))
    return lines


def build_case(name, seed, plans, expected_started, snr_db=20.0, sir_db=10.0,
               offsets=True, junk_tuser=False, align_timeout=0, clean=False, shared_pilot=False):
    rng = np.random.default_rng(seed)
    # one UE seen by every site shares its pilot; distinct seeds catch a
    # partition that takes another partition's registers
    pilot_seeds = [int(value) for value in rng.integers(1, 1 << 31, size=model.SITES)]
    if shared_pilot:
        pilot_seeds = [pilot_seeds[0]] * model.SITES
    channels = [SiteChannel(rng, value, snr_db, sir_db, offsets) for value in pilot_seeds]
    timestamps = list(dict.fromkeys(symbol.timestamp for plan in plans for symbol in plan))
    interference = {t: interference_symbols(rng) for t in timestamps}
    if clean:
        for channel in channels:
            make_clean(rng, channel)

    writes = []
    site_beats = []
    for site, channel in enumerate(channels):
        symbol_beats = {}
        for t in timestamps:
            if clean:
                symbol_beats[t] = clean_symbol(channel, t)
            else:
                symbol_beats[t] = received_symbol(rng, channel, t, interference[t])
        good = [(symbol.timestamp, symbol_beats[symbol.timestamp]) for symbol in plans[site]
                if symbol.beats == model.SUBCARRIERS and symbol.cut is None]
        est_shift, res_shift = choose_scale(channel, good, res_floor=3 if clean else 0)
        config = channel.config(est_shift, res_shift)
        for index, value in config.registers():
            writes.append((model.site_register_address(site, index), value))
        site_beats.append(site_lines(rng, plans[site], symbol_beats, junk_tuser))
    if align_timeout:
        writes.append((model.ALIGN_TIMEOUT_ADDRESS, align_timeout))

    result = model.run_streams(writes, site_beats)
    if result["started"] != expected_started:
        raise model.ModelError(f"{name}: started {[hex(t) for t in result['started']]}, "
                               f"planned {[hex(t) for t in expected_started]}")
    if clean:
        check_clean(name, site_beats, writes, result)
    return writes, site_beats, result


# Noise-free case

def make_clean(rng, channel):
    """Integer gain per PRB, chosen so that no rotator product rounds on a tie."""
    sine, cosine = model.nco_lookup(0)
    for antenna in range(2):
        gains = []
        for value in channel.gain[antenna]:
            while True:
                gain = (int(round(value.real / 2)), int(round(value.imag / 2)))
                if not rounding_tie(gain, sine, cosine):
                    break
                value += complex(rng.choice([-1, 1]), rng.choice([-1, 1]))
            gains.append(gain)
        channel.gain[antenna] = gains


def rounding_tie(gain, sine, cosine):
    # a tie would round differently for x and for jx, and z would then differ
    # by one LSB between the pilot's four phases
    g_i, g_q = gain
    for a, b in ((1, 1), (1, -1), (-1, 1), (-1, -1)):
        x_i = g_i * a - g_q * b
        x_q = g_i * b + g_q * a
        for product in (x_i * cosine + x_q * sine, x_q * cosine - x_i * sine):
            if (product + (1 << 14)) % (1 << 15) == 0:
                return True
    return False


def clean_symbol(channel, timestamp):
    signs = model.pilot_signs(channel.pilot_seed, timestamp)
    beats = []
    for k in range(model.SUBCARRIERS):
        a, b = signs[k]
        samples = []
        for antenna in range(2):
            g_i, g_q = channel.gain[antenna][k // model.PRB_SIZE]
            samples.append((g_i * a - g_q * b, g_i * b + g_q * a))
        beats.append(model.pack_beat(samples))
    return beats


def check_clean(name, site_beats, writes, result):
    configs, _ = model.apply_writes(writes)
    for site in range(model.SITES):
        if configs[site].res_shift < 2:
            raise model.ModelError(f"{name}: RES_SHIFT below 2 at site {site}")
        symbols, _, _ = model.frame_symbols(site_beats[site])
        for timestamp, beats in symbols:
            residuals, estimates = model.site_symbol(beats, timestamp, configs[site])
            if any(value != (0, 0) for pair in residuals for value in pair):
                raise model.ModelError(f"{name}: non-zero residual at site {site}")
            if all(value == (0, 0) for pair in estimates for value in pair):
                raise model.ModelError(f"{name}: all estimates zero at site {site}")
    for record in result["records"]:
        if (record[0][0] >> 16) & 3 and any(tdata for _, tdata, _ in record):
            raise model.ModelError(f"{name}: non-zero covariance entry")


# Cases

def normal_plans(timestamps):
    return [[Symbol(t) for t in timestamps] for _ in range(model.SITES)]


def case_workload():
    timestamps = slot_timestamps(0x0100, 4)
    return dict(seed=101, plans=normal_plans(timestamps), expected_started=timestamps, shared_pilot=True)


def case_ppm():
    # three symbols keep the run under 50,000 core cycles at two lanes
    timestamps = slot_timestamps(0x2A31, 2)[:3]
    return dict(seed=202, plans=normal_plans(timestamps), expected_started=timestamps, shared_pilot=True, snr_db=24.0)


def case_stalls():
    timestamps = slot_timestamps(0x1357, 2)
    return dict(seed=303, plans=normal_plans(timestamps), expected_started=timestamps, shared_pilot=True, snr_db=16.0)


def case_framing():
    t = slot_timestamps(0x7FFC, 6)
    a, b, c, d, e, f, g, h, i, j, k, l = t
    plans = normal_plans(t)

    # site 0: E is short
    plans[0][4] = Symbol(e, beats=SHORT_BEATS)

    # site 1: D is long
    plans[1][3] = Symbol(d, beats=LONG_BEATS)

    # site 2: no H, so the aligner compares 0x0000 with 0xFFFF
    del plans[2][7]

    # site 3: a one-beat symbol before C, an idle gap before F
    plans[3].insert(2, Symbol(c, beats=1))
    plans[3][6] = Symbol(f, gap=True)

    # every site: idle gap before K
    for plan in plans:
        index = next(n for n, symbol in enumerate(plan) if symbol.timestamp == k)
        plan[index].gap = True

    return dict(seed=404, plans=plans, expected_started=[a, b, c, f, g, i, j, k, l], junk_tuser=True)


def case_clean():
    timestamps = slot_timestamps(0x0042, 1)
    return dict(seed=505, plans=normal_plans(timestamps), expected_started=timestamps,
                offsets=False, clean=True)


def case_reset_site():
    timestamps = slot_timestamps(0x0C00, 3)
    plans = normal_plans(timestamps)
    for site, cut in enumerate((300, 450, 600, 700)):
        plans[site][site + 1] = Symbol(timestamps[site + 1], cut=cut)
    return dict(seed=606, plans=plans, expected_started=[timestamps[0], timestamps[5]])


def case_timeout():
    timestamps = slot_timestamps(0x0D80, 3)
    plans = normal_plans(timestamps)
    plans[3] = plans[3][:2]
    return dict(seed=707, plans=plans, expected_started=timestamps[:2], align_timeout=ALIGN_TIMEOUT)


def case_late():
    # Slots 1 to 4 lack their first symbol. The bench sends it itself, held
    # back at one site, and the aligner's time-outs drop it everywhere.
    timestamps = slot_timestamps(0x0F00, 6)
    kept = [t for n, t in enumerate(timestamps) if n not in (2, 4, 6, 8)]
    return dict(seed=909, plans=normal_plans(kept), expected_started=kept, align_timeout=LATE_TIMEOUT)


# Corner case: exact PRB sums at small shifts

# With every phase step at zero the rotator multiplies by 32767 - 101j, close
# enough to one that an exact y is found a few steps from the wanted value.
CORNER_SHIFTS = [(0, 0), (1, 1), (2, 2), (3, 3)]
CORNER_SPREAD = 20


def estimate_edges(est_shift):
    """Smallest sums whose estimate is 127 and -128."""
    high = next(s for s in range(0, 1 << 20) if model.prb_estimate(s, est_shift) == 127)
    low = next(s for s in range(0, -(1 << 20), -1) if model.prb_estimate(s, est_shift) == -128)
    return high, low


def corner_sums(est_shift):
    """Sums on the carry and saturation edges of the estimate at one shift.

    The serial estimate starts with -2S, whose low half carries into the upper
    half exactly when S is a multiple of 2^11, so every such multiple in the
    unsaturated range is taken, one more on each side, and the saturation edges.
    """
    high, low = estimate_edges(est_shift)
    sums = {0, 1, -1}
    for value in (high, low):
        sums.update((value - 1, value, value + 1))
    for multiple in range(low // 2048 - 1, high // 2048 + 2):
        sums.add(2048 * multiple)
    if len(sums) > model.PRBS // 2:
        raise model.ModelError(f"{len(sums)} corner sums at shift {est_shift}, more than half a symbol's PRBs")
    return sorted(sums)


def spread_values(rng, total):
    """Twelve values that add up to total, a few LSBs apart."""
    offsets = rng.integers(-CORNER_SPREAD, CORNER_SPREAD + 1, size=model.PRB_SIZE)
    offsets[-1] -= int(offsets.sum())
    base = total // model.PRB_SIZE
    values = [base + int(offset) for offset in offsets]
    values[0] += total - sum(values)
    return values


def unrotate(y_i, y_q, sine, cosine):
    """An x that the rotator maps to y exactly."""
    for d_i in range(-4, 5):
        for d_q in range(-4, 5):
            x = (y_i + d_i, y_q + d_q)
            if model.rotate(x[0], x[1], sine, cosine) == (y_i, y_q):
                return x
    raise model.ModelError(f"no rotator input gives ({y_i}, {y_q})")


def corner_prb(rng, sum_i, sum_q, signs):
    """Samples of one antenna over one PRB whose stripped sums are exact."""
    z_i = spread_values(rng, sum_i)
    z_q = spread_values(rng, sum_q)
    # y = z (a + jb) / 2 needs zI + zQ even at every subcarrier
    odd = [k for k in range(model.PRB_SIZE) if (z_i[k] + z_q[k]) % 2]
    for first, second in zip(odd[0::2], odd[1::2]):
        z_i[first] += 1
        z_i[second] -= 1
    sine, cosine = model.nco_lookup(0)
    samples = []
    for k in range(model.PRB_SIZE):
        a, b = signs[k]
        y_i = (a * z_i[k] - b * z_q[k]) // 2
        y_q = (b * z_i[k] + a * z_q[k]) // 2
        samples.append(unrotate(y_i, y_q, sine, cosine))
    return samples


def build_corners(name, seed, expected_started):
    rng = np.random.default_rng(seed)
    writes = []
    site_beats = []
    for site, (est_shift, res_shift) in enumerate(CORNER_SHIFTS):
        pilot_seed = int(rng.integers(1, 1 << 31))
        config = model.SiteConfig(pilot_seed=pilot_seed, est_shift=est_shift, res_shift=res_shift)
        for index, value in config.registers():
            writes.append((model.site_register_address(site, index), value))
        sums = corner_sums(est_shift)
        lines = []
        for symbol, timestamp in enumerate(expected_started):
            signs = model.pilot_signs(pilot_seed, timestamp)
            antennas = []
            for antenna in range(2):
                samples = []
                for prb in range(model.PRBS):
                    # I takes every sum exactly over the even PRBs and Q over the odd
                    # ones. The other component moves by one where the parity needs it.
                    slot = prb // 2 + 5 * antenna + 3 * symbol
                    exact = sums[slot % len(sums)]
                    other = sums[(slot + len(sums) // 2) % len(sums)]
                    if (exact + other) % 2:
                        other += 1
                    sum_i, sum_q = (exact, other) if prb % 2 == 0 else (other, exact)
                    first = model.PRB_SIZE * prb
                    samples += corner_prb(rng, sum_i, sum_q, signs[first:first + model.PRB_SIZE])
                antennas.append(samples)
            for k in range(model.SUBCARRIERS):
                flags = model.FLAG_LAST if k == model.SUBCARRIERS - 1 else 0
                tuser = timestamp if k == 0 else 0
                lines.append((flags, tuser, model.pack_beat([antennas[0][k], antennas[1][k]])))
        site_beats.append(lines)

    result = model.run_streams(writes, site_beats)
    if result["started"] != expected_started:
        raise model.ModelError(f"{name}: started {[hex(t) for t in result['started']]}")
    check_corners(name, site_beats, writes)
    return writes, site_beats, result


def check_corners(name, site_beats, writes):
    configs, _ = model.apply_writes(writes)
    for site in range(model.SITES):
        wanted = set(corner_sums(configs[site].est_shift))
        symbols, _, _ = model.frame_symbols(site_beats[site])
        for antenna in range(2):
            for component in range(2):
                seen = set()
                for timestamp, beats in symbols:
                    stripped = model.site_stripped(beats, timestamp, configs[site])
                    for prb in range(model.PRBS):
                        first = model.PRB_SIZE * prb
                        seen.add(sum(stripped[k][antenna][component] for k in range(first, first + model.PRB_SIZE)))
                missing = wanted - seen
                if missing:
                    raise model.ModelError(f"{name}: site {site} antenna {antenna} component {component} "
                                           f"misses the sums {sorted(missing)[:4]}")


def case_corners():
    return dict(builder=build_corners, seed=808, expected_started=slot_timestamps(0x0E00, 1))


CASES = {
    "workload": case_workload,
    "ppm": case_ppm,
    "stalls": case_stalls,
    "framing": case_framing,
    "clean": case_clean,
    "reset_site": case_reset_site,
    "timeout": case_timeout,
    "corners": case_corners,
    "late": case_late,
}


def write_case(directory, writes, site_beats, result):
    os.makedirs(directory, exist_ok=True)
    model.write_mem(os.path.join(directory, "cfg.mem"),
                    [(address << 32) | data for address, data in writes], 12)
    for site in range(model.SITES):
        model.write_mem(os.path.join(directory, f"site{site}.mem"),
                        [model.beat_line(*beat) for beat in site_beats[site]], 21)
    expect = model.expect_lines(result["records"])
    model.write_mem(os.path.join(directory, "expect.mem"), expect, 39)
    counts = [len(beats) for beats in site_beats] + [len(expect), len(writes)]
    model.write_mem(os.path.join(directory, "count.mem"), counts, 8)


def main(arguments):
    output = arguments[0] if arguments else CASE_DIRECTORY
    names = arguments[1:] or list(CASES)
    failures = 0
    for name in names:
        settings = CASES[name]()
        builder = settings.pop("builder", build_case)
        writes, site_beats, result = builder(name, **settings)
        directory = os.path.join(output, name)
        write_case(directory, writes, site_beats, result)
        failures += model.check_case(directory)
        records = result["records"]
        beats = sum(len(record) for record in records)
        print(f"{name}: {len(result['started'])} symbols started, {len(records)} records, "
              f"{beats} beats out, {'/'.join(str(len(b)) for b in site_beats)} beats in, "
              f"good {'/'.join(map(str, result['good']))}, "
              f"length errors {'/'.join(map(str, result['length_errors']))}, "
              f"reset drops {'/'.join(map(str, result['reset_drops']))}, "
              f"aligner drops {'/'.join(map(str, result['drops']))}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
