#!/usr/bin/env python3
"""Run the correlation and detection unit tests: models, lint and both unit testbenches."""

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "correlation")
VECTORS = os.path.join(BUILD, "vectors")
THREADS = "2"

sys.path.insert(0, HERE)
import detector_vectors  # noqa: E402
import test_models  # noqa: E402
import zc_vectors  # noqa: E402


def files(*names):
    return [os.path.join(ROOT, name) for name in names]


PACKAGE = files("rtl/prach_pkg.sv")
CLOCK_GATE = files("macros/ICGx1_ASAP7_75t_L.v", "rtl/prach_clock_gate.sv")
WAIVERS = files("tests/unit/clock_gate.vlt")
ZC = CLOCK_GATE + files("rtl/prach_zc_table.sv", "rtl/prach_zc_root.sv", "rtl/prach_zc.sv")
DETECTOR = CLOCK_GATE + files("macros/fakeram_256x128.v", "rtl/prach_sram_256x128.sv", "rtl/prach_detector_add.sv",
                 "rtl/prach_detector_integer.sv", "rtl/prach_detector_power.sv", "rtl/prach_detector_profile.sv",
                 "rtl/prach_detector_lane.sv", "rtl/prach_detector_scan.sv", "rtl/prach_detector_noise.sv",
                 "rtl/prach_detector_report.sv", "rtl/prach_detector.sv")

results = []


def record(name, ok, detail=""):
    results.append(ok)
    print("%s %s%s" % ("PASS" if ok else "FAIL", name, (": " + detail) if detail else ""), flush=True)


def run(command, timeout=900):
    try:
        done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return 1, "timed out"
    return done.returncode, done.stdout + done.stderr


def lint(top, sources):
    # The package's constants are shared by every unit, so unused ones are expected here
    code, output = run(["verilator", "--lint-only", "-Wall", "-Wno-UNUSEDPARAM", "--top-module", top]
                       + WAIVERS + sources)
    warnings = [line for line in output.splitlines() if line.startswith("%") and "fakeram" not in line]
    record("lint %s" % top, code == 0 and not warnings, "; ".join(warnings[:3]))


def build(top, sources, folder):
    code, output = run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-WIDTH", "-Wno-TIMESCALEMOD",
                        "-j", THREADS, "--top-module", top, "-Mdir", folder] + sources)
    ok = code == 0 and os.path.exists(os.path.join(folder, "V" + top))
    if not ok:
        record("build %s" % top, False, output[-400:])
    return ok


def simulate(name, binary, arguments):
    code, output = run([binary] + arguments, timeout=300)
    lines = output.splitlines()
    ok = code == 0 and "TEST PASS" in lines
    failures = [line for line in lines if "FAIL" in line]
    record(name, ok, "; ".join(failures[:3]))


def main():
    print("models", flush=True)
    passed, failed = test_models.run()
    results.extend([True] * passed + [False] * failed)

    print("vectors", flush=True)
    zc_vectors.write(VECTORS)
    detector_vectors.write(VECTORS)

    print("lint", flush=True)
    lint("prach_zc", PACKAGE + ZC)
    lint("prach_detector", PACKAGE + DETECTOR)

    print("prach_zc testbench", flush=True)
    folder = os.path.join(BUILD, "zc_obj")
    if build("zc_tb", PACKAGE + ZC + files("tests/unit/correlation/zc_tb.sv"), folder):
        simulate("zc_tb", os.path.join(folder, "Vzc_tb"), ["+vectors=" + VECTORS])

    print("prach_detector testbench", flush=True)
    folder = os.path.join(BUILD, "detector_obj")
    if build("detector_tb", PACKAGE + DETECTOR + files("tests/unit/correlation/detector_tb.sv"), folder):
        for scenario in detector_vectors.SCENARIOS:
            name = scenario[0]
            for stall, gaps in ((0, 0), (60, 1), (95, 0)):
                simulate("detector_tb %s stall %d%% gaps %d" % (name, stall, gaps),
                         os.path.join(folder, "Vdetector_tb"),
                         ["+vectors=" + os.path.join(VECTORS, name), "+stall=%d" % stall, "+gaps=%d" % gaps,
                          "+seed=%d" % (stall + 1)])

    passed = sum(results)
    failed = len(results) - passed
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
