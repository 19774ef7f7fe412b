#!/usr/bin/env python3
# Front-end unit tests: filter bands, model cases and the RTL against the model

import os
import subprocess
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import filters  # noqa: E402
import filters_coefficients as tables  # noqa: E402
import frontend  # noqa: E402

BUILD = os.path.join(ROOT, "build", "frontend", "unit")
RTL = ["prach_pkg.sv", "prach_filter_coefficients.sv", "prach_decimator_multiplier.sv",
       "prach_decimator_lane.sv", "prach_ingress.sv", "prach_mixer.sv", "prach_decimator.sv",
       "prach_farrow.sv"]
ONE = 1 << 30
RATE = 30.72e6

results = {"passed": 0, "failed": 0}


def report(name, ok, detail=""):
    results["passed" if ok else "failed"] += 1
    print("%s %s%s" % ("PASS" if ok else "FAIL", name, ("  " + detail) if detail else ""), flush=True)


def step_for(offset_hz):
    return int(round(offset_hz / RATE * 2 ** 32)) & 0xFFFFFFFF


def tone(count, offset_hz, amplitude, phase=0.0):
    n = np.arange(count)
    return amplitude * np.exp(1j * (2 * np.pi * offset_hz / RATE * n + phase))


def to_beats(signal):
    """Complex (beats, 8) to integer (beats, 8, 2) with rounding and clipping."""
    out = np.empty(signal.shape + (2,), dtype=np.int64)
    out[..., 0] = np.clip(np.round(signal.real), -32768, 32767)
    out[..., 1] = np.clip(np.round(signal.imag), -32768, 32767)
    return out


def rejection_db(samples, amplitude):
    """Power in the 839 LTE PRACH bins relative to a tone of this amplitude."""
    spectrum = np.fft.fft(samples[:, :, 0] + 1j * samples[:, :, 1], axis=0)
    bins = np.r_[0:420, 1024 - 419:1024]
    leaked = np.sum(np.abs(spectrum[bins]) ** 2, axis=0)
    return 10 * np.log10(leaked.max() / (1024.0 ** 2 * amplitude ** 2))


# Filter and model checks

def check_bands():
    for lanes in filters.LANE_SETTINGS:
        first = np.array(tables.STAGE1[lanes])
        second = np.array(tables.STAGE2[lanes])
        ripple1, stop1 = filters.band_figures(first, filters.STAGE1_SCALE, 30.72,
                                              filters.STAGE1_PASS_MHZ, filters.STAGE1_STOP_MHZ)
        ripple2, stop2 = filters.band_figures(second, filters.STAGE2_SCALE, 3.84,
                                              filters.STAGE2_PASS_MHZ, filters.STAGE2_STOP_MHZ)
        ok = (len(first) == 8 * lanes and len(second) == 6 * lanes
              and first.sum() == filters.STAGE1_SCALE and second.sum() == filters.STAGE2_SCALE
              and ripple1 <= 0.2 and stop1 <= -54 and ripple2 <= 1.0 and stop2 <= -54)
        report("bands lanes=%d" % lanes, ok,
               "stage 1 %d taps %.3f dB ripple %.1f dB stop, stage 2 %d taps %.3f dB ripple %.1f dB stop"
               % (len(first), ripple1, stop1, len(second), ripple2, stop2))
        # Worst-case accumulator magnitude, in output LSBs, against the 18 integer bits
        bound1 = 46341 * np.abs(first).sum() / filters.STAGE1_SCALE
        bound2 = 32768 * np.abs(second).sum() / filters.STAGE2_SCALE
        report("accumulator range lanes=%d" % lanes, max(bound1, bound2) < 2 ** 17 - 64,
               "stage 1 %.0f, stage 2 %.0f of %d" % (bound1, bound2, 2 ** 17))


def check_model_tones():
    rng = np.random.default_rng(7)
    centre = 1.5e6
    for lanes in filters.LANE_SETTINGS:
        amplitude = 30000.0
        beats = 24 * 1030 + 3181
        signal = np.stack([tone(beats, centre + 0.85e6, amplitude, rng.uniform(0, 6.3)) for _ in range(8)], axis=1)
        config = {"nco_step": step_for(centre), "ratio": ONE}
        out = frontend.frontend(to_beats(signal), "lte", config, [3181], 1024, lanes)[0]
        rejection = -rejection_db(out, amplitude)
        report("model R2 tone +0.85 MHz lanes=%d" % lanes, rejection >= 50, "rejection %.1f dB" % rejection)
    for lanes in (6, 8, 12):
        for offset, name in ((0.3e6, "LTE passband"), (-0.45e6, "LTE passband edge")):
            signal = np.stack([tone(24 * 300, centre + offset, 20000.0)] * 8, axis=1)
            out = frontend.frontend(to_beats(signal), "lte", {"nco_step": step_for(centre), "ratio": ONE},
                                    [0], 256, lanes)[0]
            gain = np.abs(out[100:, 0, 0] + 1j * out[100:, 0, 1]).mean() / 20000.0
            report("model %s gain lanes=%d" % (name, lanes), abs(20 * np.log10(gain)) < 0.6,
                   "%.3f dB" % (20 * np.log10(gain)))
        signal = np.stack([tone(8 * 600, centre + 2.9e6, 30000.0)] * 8, axis=1)
        out = frontend.frontend(to_beats(signal), "nr", {"nco_step": step_for(centre), "ratio": ONE},
                                [0], 512, lanes)[0]
        level = 20 * np.log10(np.abs(out[100:, :, 0] + 1j * out[100:, :, 1]).max() / 30000.0 + 1e-12)
        report("model NR tone +2.9 MHz lanes=%d" % lanes, level <= -50, "%.1f dB" % level)


def check_full_scale_model():
    # Square waves in quadrature put the most energy into one tone
    beats = 24 * 300
    n = np.arange(beats)
    period = 40
    real = np.where((n % period) < period // 2, 32767, -32768)
    imag = np.where(((n - period // 4) % period) < period // 2, 32767, -32768)
    signal = np.stack([real + 1j * imag] * 8, axis=1)
    centre = RATE / period
    for lanes in (6, 8, 12):
        for tech, count in (("lte", 256), ("nr", 768)):
            out = frontend.frontend(to_beats(signal), tech, {"nco_step": step_for(centre), "ratio": ONE + 5000},
                                    [0], count, lanes)[0]
            magnitude = np.abs(out[count // 2:, 0, 0] + 1j * out[count // 2:, 0, 1])
            # The fundamental is 4 / pi x full scale, so I and Q saturate but never wrap
            smooth = np.abs(np.diff(out[count // 2:, 0, 0])).max()
            report("model full scale %s lanes=%d" % (tech, lanes), magnitude.min() > 30000 and smooth < 4000,
                   "magnitude %.0f to %.0f" % (magnitude.min(), magnitude.max()))


# RTL against the model

def build(lanes):
    folder = os.path.join(BUILD, "lanes%d" % lanes)
    binary = os.path.join(folder, "Vfrontend_tb")
    sources = [os.path.join(ROOT, "rtl", name) for name in RTL]
    sources.append(os.path.join(ROOT, "tests", "unit", "frontend", "frontend_tb.sv"))
    if os.path.exists(binary) and all(os.path.getmtime(s) < os.path.getmtime(binary) for s in sources):
        return binary
    print("building the testbench with %d lanes" % lanes, flush=True)
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "frontend_tb", "-GDECIM_MULTIPLIERS=%d" % lanes, "-Mdir", folder,
               "-o", "Vfrontend_tb"] + sources
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return binary


def write_stimulus(path, beats, flags, gaps):
    with open(path, "w") as handle:
        for b in range(beats.shape[0]):
            word = int(gaps[b]) << 265 | int(flags[b]) << 256
            for s in range(8):
                word |= (int(beats[b, s, 0]) & 0xFFFF) << (32 * s)
                word |= (int(beats[b, s, 1]) & 0xFFFF) << (32 * s + 16)
            handle.write("%068x\n" % word)


def run_case(name, lanes, beats, plan, jitter, seed):
    """plan[t] = list of arms: (arm beat, config, late, [(align beat, count)])."""
    rng = np.random.default_rng(seed)
    count = beats.shape[0]
    flags = np.zeros(count, dtype=np.int64)
    for t in (0, 1):
        for arm_beat, config, late, occasions in plan[t]:
            flags[arm_beat] |= 1 << t
            if late:
                flags[arm_beat] |= 1 << 8
            for align_beat, _ in occasions:
                flags[align_beat] |= 1 << (2 + t)
    # Strobes mark the LTE arms (subframe) and NR arms (slot)
    flags |= ((flags & 1) << 4) | ((flags & 2) << 4)
    if jitter:
        grid = 36 * np.arange(count + 1) + rng.integers(-17, 18, count + 1)
        gaps = np.maximum(np.diff(grid), 2)
    else:
        gaps = np.full(count, 36)
    os.makedirs(BUILD, exist_ok=True)
    stimulus = os.path.join(BUILD, name + ".hex")
    result = os.path.join(BUILD, name + ".txt")
    write_stimulus(stimulus, beats, flags, gaps)
    arguments = ["+stimulus=" + stimulus, "+result=" + result, "+beats=%d" % count]
    first = {0: plan[0][0][1], 1: plan[1][0][1]}
    late = {0: [p[1] for p in plan[0] if p[2]], 1: [p[1] for p in plan[1] if p[2]]}
    arguments += ["+lte_step=%x" % first[0]["nco_step"], "+lte_ratio=%x" % first[0]["ratio"],
                  "+nr_step=%x" % first[1]["nco_step"], "+nr_ratio=%x" % first[1]["ratio"]]
    if late[0]:
        arguments.append("+lte_step_late=%x" % late[0][0]["nco_step"])
    if late[1]:
        arguments.append("+nr_ratio_late=%x" % late[1][0]["ratio"])
    repetitions = [max(c for _, c in p[3]) // 256 for p in plan[1]]
    arguments.append("+nr_repetitions=%d" % repetitions[0])
    late_repetitions = [r for r, p in zip(repetitions, plan[1]) if p[2]]
    if late_repetitions:
        arguments.append("+nr_repetitions_late=%d" % late_repetitions[0])
    print("running %s (%d beats, %d lanes)" % (name, count, lanes), flush=True)
    completed = subprocess.run([build(lanes)] + arguments, capture_output=True, text=True)
    if completed.returncode != 0 or "0 mark errors" not in completed.stdout:
        report(name + " simulation", False, completed.stdout[-500:] + completed.stderr[-500:])
        return None
    report(name + " simulation and beat marks", True)
    taken = {}
    outputs = {0: [], 1: []}
    with open(result) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "B":
                taken[int(words[1])] = int(words[2])
            else:
                outputs[int(words[1])].append([int(w) for w in words[2:]])
    measured = {}
    for t in (0, 1):
        rows = np.array(outputs[t], dtype=np.int64).reshape(-1, 5)
        starts = np.flatnonzero((rows[:, 1] == 0) & (rows[:, 0] == 0))
        segments = [rows[s:e] for s, e in zip(starts, list(starts[1:]) + [len(rows)])]
        expected_occasions = [(a, c, o) for a, c, _, occ in plan[t] for o in occ]
        if len(segments) != len(expected_occasions):
            report("%s %s occasions" % (name, "NR" if t else "LTE"), False,
                   "%d output grids for %d occasions" % (len(segments), len(expected_occasions)))
            continue
        for number, ((arm_beat, config, (align_beat, samples)), segment) in enumerate(zip(expected_occasions, segments)):
            model = frontend.frontend(beats[arm_beat:], t, config, [align_beat - arm_beat], samples, lanes)[0]
            got = segment[:samples * 8]
            order_ok = (len(got) == samples * 8
                        and np.array_equal(got[:, 1], np.repeat(np.arange(samples), 8))
                        and np.array_equal(got[:, 0], np.tile(np.arange(8), samples)))
            label = "%s %s occasion %d" % (name, "NR" if t else "LTE", number)
            if not order_ok:
                report(label + " bit exact", False, "order or count wrong")
                continue
            rtl = got[:, 2:4].reshape(samples, 8, 2)
            mismatches = int(np.sum(np.any(rtl != model, axis=2)))
            report(label + " bit exact", mismatches == 0, "%d samples, %d mismatches" % (samples * 8, mismatches))
            last_beat = align_beat + frontend.BEATS_PER_SAMPLE[t] * samples - 1
            lookahead = int(got[-1, 4] - taken[last_beat])
            predicted = frontend.lookahead_cycles(t, align_beat - arm_beat, config["ratio"], samples)
            measured[(t, number)] = (lookahead, predicted, rtl)
    return measured


def nco_config(offset_hz, ratio=ONE):
    return {"nco_step": step_for(offset_hz), "ratio": ratio}


def rtl_cases(lanes):
    rng = np.random.default_rng(lanes)

    # Random samples, both technologies, LTE unaligned start, NR at two ratios
    count = 24 * 1024 + 400
    beats = rng.integers(-32768, 32768, (count, 8, 2))
    plan = {
        0: [(0, nco_config(2.1e6), False, [(37, 1024)])],
        1: [(5, nco_config(-3.3e6, ONE + 377), False, [(5 + 19, 512), (5 + 19 + 4096, 512)]),
            (5 + 11000, nco_config(-3.3e6, ONE - 811), True, [(5 + 11000 + 8, 1024)])],
    }
    plan[1][1] = (plan[1][1][0], {"nco_step": plan[1][0][1]["nco_step"], "ratio": ONE - 811}, True, plan[1][1][3])
    measured = run_case("random lanes=%d" % lanes, lanes, beats, plan, jitter=True, seed=lanes) or {}

    # NR occasions of one arm with gaps between them, so that each align comes
    # after the grid has run past the previous occasion's length
    count = 8 * 256 * 3 + 2 * 700 + 600
    beats = rng.integers(-32768, 32768, (count, 8, 2))
    spaced = [(5 + 300 + k * (2048 + 700), 256) for k in range(3)]
    plan = {0: [(0, nco_config(1.5e6), False, [(48, 256)])],
            1: [(5, nco_config(-2.5e6, ONE + 0x10000), False, spaced)]}
    run_case("spaced lanes=%d" % lanes, lanes, beats, plan, jitter=True, seed=lanes + 400)

    # Exact 36-cycle beats, aligned starts: the look-ahead against the model
    count = 24 * 1024 + 300
    beats = rng.integers(-32768, 32768, (count, 8, 2))
    plan = {0: [(0, nco_config(1.0e6), False, [(24, 1024)])],
            1: [(2000, nco_config(-1.0e6), False, [(2000 + 16, 2048)])]}
    timing = run_case("aligned lanes=%d" % lanes, lanes, beats, plan, jitter=False, seed=lanes + 100) or {}
    for (t, number), (lookahead, predicted, _) in timing.items():
        budget = 4000 if t == 0 else 2000
        ok = predicted <= lookahead <= predicted + frontend.INTERPOLATION_CYCLES and lookahead <= budget
        report("look-ahead %s lanes=%d" % ("NR" if t else "LTE", lanes), ok,
               "%d cycles (model %d, budget %d)" % (lookahead, predicted, budget))

    # Full-scale square waves and extreme values, with a ratio other than 1
    count = 24 * 300
    n = np.arange(count)
    period = 40
    real = np.where((n % period) < period // 2, 32767, -32768)
    imag = np.where(((n - period // 4) % period) < period // 2, 32767, -32768)
    beats = np.stack([np.stack([real, imag], axis=1)] * 8, axis=1)
    beats[::7, ::2, :] = -32768
    plan = {0: [(3, nco_config(RATE / period, ONE + 20000), False, [(3 + 50, 256)])],
            1: [(3, nco_config(RATE / period, ONE - 20000), False, [(3 + 9, 768)])]}
    run_case("full scale lanes=%d" % lanes, lanes, beats, plan, jitter=True, seed=lanes + 200)

    # R2: a strong tone 0.85 MHz above the LTE allocation, captured after the
    # filters have settled as behind a format 0 cyclic prefix
    count = 24 * 1024 + 3181 + 300
    amplitude = 30000.0
    centre = 1.5e6
    signal = np.stack([tone(count, centre + 0.85e6, amplitude, rng.uniform(0, 6.3)) for _ in range(8)], axis=1)
    plan = {0: [(0, nco_config(centre), False, [(3181, 1024)])],
            1: [(0, nco_config(-2.0e6), False, [(0, 256)])]}
    tone_measured = run_case("tone lanes=%d" % lanes, lanes, to_beats(signal), plan, jitter=False, seed=lanes + 300) or {}
    if (0, 0) in tone_measured:
        rejection = -rejection_db(tone_measured[(0, 0)][2], amplitude)
        report("RTL R2 tone +0.85 MHz lanes=%d" % lanes, rejection >= 50, "rejection %.1f dB" % rejection)
    else:
        report("RTL R2 tone +0.85 MHz lanes=%d" % lanes, False, "no LTE output")
    return measured


def check_lint():
    completed = subprocess.run([os.path.join(ROOT, "tests", "unit", "frontend", "lint.sh")],
                               capture_output=True, text=True)
    for line in completed.stdout.splitlines():
        if line.startswith("lint "):
            report(line.split(":")[0], line.endswith("clean"))
        else:
            print(line)


def main():
    lanes_list = [int(x) for x in (sys.argv[1:] or ["8", "6"])]
    print("linting", flush=True)
    check_lint()
    print("checking filter bands", flush=True)
    check_bands()
    print("checking model tones", flush=True)
    check_model_tones()
    check_full_scale_model()
    for lanes in lanes_list:
        rtl_cases(lanes)
    print("%d passed, %d failed" % (results["passed"], results["failed"]))
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
