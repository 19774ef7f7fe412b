#!/usr/bin/env python3
"""Transform engine unit test: the model against numpy, then the RTL against the model."""

import argparse
import os
import subprocess
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(ROOT, "model"))

import transform  # noqa: E402
import vectors  # noqa: E402

RTL = [
    "rtl/prach_pkg.sv",
    "rtl/prach_clock_gate.sv",
    "rtl/prach_sram_256x64.sv",
    "rtl/prach_sram_128x64.sv",
    "rtl/prach_sram_64x64.sv",
    "rtl/prach_transform_twiddle_table.sv",
    "rtl/prach_transform_delay_memory.sv",
    "rtl/prach_transform_butterfly.sv",
    "rtl/prach_transform_twiddle.sv",
    "rtl/prach_transform.sv",
]
MACROS = [
    "macros/ICGx1_ASAP7_75t_L.v",
    "macros/fakeram_256x64.v",
    "macros/fakeram7_128x64.v",
    "macros/fakeregfile_64x64.v",
]
BENCH = "tests/unit/transform/transform_tb.sv"

# Error of the model against the ideal transform, in output steps, for Gaussian
# input of 2,000 steps rms in each part
TOLERANCE = {False: {"rms": 3.5, "peak": 36.0}, True: {"rms": 1.0, "peak": 6.0}}

# Frames of each size in the headroom check, a quarter of them allocation noise
HEADROOM_FRAMES = 48


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def record(self, name, ok, detail=""):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print("%-34s %s %s" % (name, "pass" if ok else "FAIL", detail), flush=True)


def check_model(results):
    rng = np.random.default_rng(7)
    for size in (1024, 256):
        for inverse in (False, True):
            errors = []
            for _ in range(20):
                data = vectors.gaussian(rng, size, 2000)
                errors.append(transform.transform(data, size, inverse)
                              - transform.reference(data, size, inverse))
            errors = np.concatenate(errors)
            parts = np.concatenate([errors.real, errors.imag])
            rms = float(np.sqrt(np.mean(parts ** 2)))
            peak = float(np.max(np.abs(parts)))
            limit = TOLERANCE[inverse]
            name = "model %s %d" % ("inverse" if inverse else "forward", size)
            results.record(name, rms <= limit["rms"] and peak <= limit["peak"],
                           "rms error %.2f, peak error %.1f" % (rms, peak))

    for size in (1024, 256):
        order = transform.output_order(size)
        ok = sorted(order.tolist()) == list(range(size)) and order[1] == size // 2
        results.record("model output order %d" % size, ok)


def saturates(data, size):
    """Whether any stage or twiddle multiplier saturates on this forward frame."""
    ranges = []
    transform.transform_positions(np.real(data), np.imag(data), size, False, ranges)
    return any(low < transform.POINT_MIN or high > transform.POINT_MAX for _label, low, high in ranges)


def safe_scale(data, size):
    """Largest fraction of this frame's own scale, to 1/1,024, at which no stage saturates."""
    low, high = 0.0, 1.0
    if not saturates(data, size):
        return high
    for _ in range(10):
        middle = (low + high) / 2
        if saturates(np.round(data * middle), size):
            high = middle
        else:
            low = middle
    return low


def check_headroom(results):
    """Full-scale preambles and allocation noise: no stage saturates, and the error stays in bounds."""
    rng = np.random.default_rng(11)
    limit = TOLERANCE[False]
    for size in (1024, 256):
        saturated = []
        highest = (0, "")
        errors = []
        safe = (1.0, 0.0)
        unhalved = {"preambles": (0, ""), "noise": (0, "")}
        for frame in range(HEADROOM_FRAMES):
            kind = "preambles" if frame % 4 else "noise"
            data = vectors.preamble(rng, size) if frame % 4 else vectors.allocation_noise(rng, size)
            fraction = safe_scale(data, size)
            rms = float(np.sqrt(np.mean(np.abs(data) ** 2 / 2))) * fraction
            safe = min(safe, (fraction, rms))
            ranges = []
            transform.transform_positions(np.real(data), np.imag(data), size, False, ranges)
            for label, low, high in ranges:
                if low < transform.POINT_MIN or high > transform.POINT_MAX:
                    saturated.append("frame %d %s %d to %d" % (frame, label, low, high))
                highest = max(highest, (max(-low, high), label))
                if not (label.startswith("stage ") and transform.halves(int(label[6:]), size, False)):
                    unhalved[kind] = max(unhalved[kind], (max(-low, high), label))
            errors.append(transform.transform(data, size, False) - transform.reference(data, size, False))
        errors = np.concatenate(errors)
        parts = np.concatenate([errors.real, errors.imag])
        rms = float(np.sqrt(np.mean(parts ** 2)))
        peak = float(np.max(np.abs(parts)))
        ok = not saturated and rms <= limit["rms"] and peak <= limit["peak"]
        results.record("model headroom %d" % size, ok,
                       "%d frames, largest part %d (%s), %d saturated, rms error %.2f, peak error %.1f"
                       % (HEADROOM_FRAMES, highest[0], highest[1], len(saturated), rms, peak))
        for line in saturated[:5]:
            print("  saturated: " + line)
        print("  largest part of an unhalved stage or twiddle: preambles %d (%s), noise %d (%s)"
              % (unhalved["preambles"] + unhalved["noise"]))
        if safe[0] < 1.0:
            print("  no stage saturates below %.1f%% of full scale in any frame (%.0f rms a part)"
                  % (100 * safe[0], safe[1]))
        else:
            print("  no stage saturates at full scale in any frame")


def print_ranges(count):
    """Largest part that an unhalved stage, a twiddle multiplier or the output forms, by input kind."""
    rng = np.random.default_rng(13)
    kinds = [("preambles on the subcarrier grid", lambda size: vectors.preamble(rng, size, on_grid=True)),
             ("preambles off the grid", lambda size: vectors.preamble(rng, size)),
             ("noise on the allocated bins", lambda size: vectors.allocation_noise(rng, size))]
    for size in (1024, 256):
        for name, make in kinds:
            highest = (0, "")
            for _ in range(count):
                data = make(size)
                ranges = []
                transform.transform_positions(np.real(data), np.imag(data), size, False, ranges)
                for label, low, high in ranges:
                    if not (label.startswith("stage ") and transform.halves(int(label[6:]), size, False)):
                        highest = max(highest, (max(-low, high), label))
            print("ranges %d, %s: largest part %d (%s), %.1f%% under full scale"
                  % (size, name, highest[0], highest[1], 100 * (1 - highest[0] / transform.POINT_MAX)), flush=True)


def lint(results):
    command = ["verilator", "--lint-only", "-Wall", "-Wno-UNUSEDPARAM",
               "--top-module", "prach_transform", "tests/unit/clock_gate.vlt"] + RTL + MACROS
    try:
        run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    except OSError as error:
        results.record("lint", False, str(error))
        return
    warnings = [line for line in run.stderr.splitlines() if line.startswith("%")]
    results.record("lint", run.returncode == 0 and not warnings,
                   "%d warnings" % len(warnings))
    for line in warnings[:10]:
        print("  " + line)


def build(build_folder, threads):
    print("building the testbench", flush=True)
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "--top-module", "transform_tb",
               "-Mdir", os.path.join(build_folder, "obj"), "-o", "transform_tb"]
    command += RTL + MACROS + [BENCH]
    try:
        run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    except OSError as error:
        print(error)
        return None
    if run.returncode != 0:
        print(run.stdout[-3000:] + run.stderr[-3000:])
        return None
    return [os.path.join(build_folder, "obj", "transform_tb")]


def listed(build_folder, template):
    """A simulator command from a template that names the file list as {files}."""
    listing = os.path.join(build_folder, "files.f")
    with open(listing, "w") as handle:
        for name in RTL + MACROS + [BENCH]:
            handle.write(os.path.join(ROOT, name) + "\n")
    return template.replace("{files}", listing).split()


def simulate(results, command, build_folder, seed):
    for name, _, should_pass in vectors.CASES:
        folder = os.path.join(build_folder, "vectors", name)
        frames, cycles = vectors.generate(name, folder, seed)
        print("case %s: %d frames, %d cycles" % (name, frames, cycles), flush=True)
        try:
            run = subprocess.run(command + ["+vectors=" + folder], cwd=ROOT,
                                 capture_output=True, text=True, timeout=600)
            lines = run.stdout.splitlines()
        except (OSError, subprocess.TimeoutExpired) as error:
            lines = [str(error)]
        summary = next((line for line in lines if line.endswith(" errors")), "no summary")
        passed = "TRANSFORM PASS" in lines
        failed = "TRANSFORM FAIL" in lines
        latencies = [line.split() for line in lines if line.startswith("latency ")]
        wrong = [entry for entry in latencies
                 if int(entry[2]) != vectors.LATENCY[int(entry[1])]]
        if should_pass:
            ok = passed and not failed and not wrong and len(latencies) >= frames
            if not ok:
                print("\n".join(lines[-15:]))
        else:
            ok = failed and not passed
        results.record("rtl " + name, ok, summary + ("" if should_pass else ", failure expected"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", metavar="COMMAND",
                        help="simulate with this command, in which {files} names a file list "
                             "and the top is transform_tb, in place of Verilator")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--ranges", type=int, metavar="COUNT",
                        help="print the largest unhalved part over COUNT full-scale frames of each kind and size, and stop")
    options = parser.parse_args()

    # Print the forward ranges alone
    if options.ranges:
        print_ranges(options.ranges)
        return 0

    build_folder = os.path.join(ROOT, "build", "transform", "unit",
                                "listed" if options.simulator else "verilator")
    os.makedirs(build_folder, exist_ok=True)
    results = Results()

    check_model(results)
    check_headroom(results)
    lint(results)

    if options.simulator:
        command = listed(build_folder, options.simulator)
    else:
        command = build(build_folder, options.threads)
    if command is None:
        results.record("build", False)
    else:
        simulate(results, command, build_folder, options.seed)

    print("%d passed, %d failed" % (results.passed, results.failed))
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
