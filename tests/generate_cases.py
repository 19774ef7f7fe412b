#!/usr/bin/env python3
"""Testbench case generator."""

import copy
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(ROOT, "model"))

import cases_script as cs  # noqa: E402
import cases_signals as sig  # noqa: E402

try:
    import prach_model  # noqa: E402
except ImportError:
    prach_model = None

GENERATOR = "tests/generate_cases.py"
OUTPUT = os.path.join(HERE, "cases")

LTE = 0
NR = 1

# Allocation centres: subcarrier (N-1)/2 of each allocation
LTE_CENTRE_HZ = -7740000.0
NR_CENTRE_HZ = 3000000.0
NR_OTHER_CENTRE_HZ = 4500000.0

# Allocation centres and stream gains of the headroom run
HEADROOM_LTE_HZ = 4248750.0
HEADROOM_NR_HZ = -1575000.0
HEADROOM_LTE_AMPLITUDE = 0.59
HEADROOM_NR_AMPLITUDE = 0.867

# Beats of stream after an occasion's last sample that the model needs
LOOKAHEAD_BEATS = 600

# Words of info.hex ahead of the bursts
INFO_HEADER = 32

# Beats after an occasion's last sample by which its job normally ends (the
# latency bounds), and by which the bench gives up on its packets
JOB_BEATS = {0: 4200, 1: 700}
DEADLINE_BEATS = {0: 5500, 1: 1200}


def fp16(value):
    """Code of the 16-bit floating-point format nearest to value."""
    if value <= 0:
        return 0
    exponent = int(np.floor(np.log2(value)))
    fraction = int(round((value / 2.0 ** exponent - 1) * 1024))
    if fraction == 1024:
        exponent += 1
        fraction = 0
    return ((exponent + 15) << 10) | fraction


def window_code(points):
    """Window spacing with 8 fraction bits."""
    return int(round(points * 256))


def lte_config(**changes):
    config = {
        "enable": True, "nco_step": sig.nco_step(LTE_CENTRE_HZ), "ratio": cs.RATIO_ONE,
        "subframes": 0x001, "even_frames": False, "start": sig.LTE_CP,
        "repetitions": 1, "occasions": 1, "period": 0,
        "roots": [129, 2, 838, 420, 22, 700, 1, 417, 5, 300, 64, 555, 811, 33, 100, 419],
        "window": window_code(26 * 1024 / 839), "shifts": 32, "threshold": fp16(10.0),
    }
    config.update(changes)
    return config


def nr_config(**changes):
    config = {
        "enable": True, "nco_step": sig.nco_step(NR_CENTRE_HZ), "ratio": cs.RATIO_ONE,
        "slots": 0x001, "start": 400, "repetitions": 2, "occasions": 1, "period": 0,
        "roots": [37, 2, 137, 70, 5, 100, 64, 138],
        "window": window_code(13 * 256 / 139), "shifts": 10, "threshold": fp16(8.0),
        "cp": sig.NR_CP["A1"],
    }
    config.update(changes)
    return config


def off(config):
    result = copy.deepcopy(config)
    result["enable"] = False
    return result


class Case:
    """One testbench run: its stream, script, occasions and expected packets."""

    def __init__(self, name, seed, noise_shift=6, first_strobe=None, slot_offset=0):
        self.name = name
        self.seed = seed
        self.slot_offset = slot_offset
        self.stream = sig.Stream(noise_shift, seed)
        self.script = cs.Script()
        self.first_strobe = first_strobe
        self.frame = None
        self.occasions = []
        self.counts = None
        self.extra_beats = 0
        self.ue_seed = seed * 1000
        self.commits = []

    # Timeline

    def strobe(self, index):
        return self.first_strobe + sig.SUBFRAME_BEATS * index

    def slot(self, index):
        """Beat 0 of the slot that follows subframe strobe index."""
        return self.strobe(index) + self.slot_offset

    def numbers(self, index):
        """Frame and subframe of strobe index, counted from the loaded number."""
        frame, subframe = self.frame
        total = subframe + index
        return (frame + total // 10) % 1024, total % 10

    def prologue(self, config, frame, reset_values=True, readback=True):
        """Reset values, configuration and the first strobe after it."""
        if reset_values:
            self.script.check_reset_values()
        self.script.configure(config, frame=frame, readback=readback)
        self.frame = frame
        if self.first_strobe is None:
            self.first_strobe = (self.script.beat + 40 + 99) // 100 * 100
        self.script.deadline(self.first_strobe - 20)
        self.commits.append((self.first_strobe - 20, config, frame))

    def commit(self, config, at_beat, frame=None, before=None):
        """Commit a configuration, starting at a beat and done before another."""
        self.script.wait_beat(at_beat)
        self.script.configure(config, frame=frame)
        if before is not None:
            self.script.deadline(before)
        self.commits.append((self.script.beat if before is None else before, config, frame))

    # Occasions

    def occasion(self, tech, strobe_index, config, k=0, epoch=0, overruns=0, measure=False, overrun_beat=None,
                 exact=False):
        """A captured occasion whose packets the bench must see.

        overrun_beat is the start of an occasion of the same technology that
        overruns while this job runs. Its headers then carry that overrun
        between them, in any header sent after that beat. With exact set,
        the model's detections must match those of the exact chain.
        """
        strobe = self.strobe(strobe_index) if tech == LTE else self.slot(strobe_index)
        if tech == LTE:
            start = strobe + config["start"]
            length = 1024 * 24
        else:
            start = strobe + config["start"] + k * config["period"]
            length = config["repetitions"] * 2048
        frame, subframe = self.numbers(strobe_index)
        occasion = {
            "tech": tech, "strobe": strobe, "config": copy.deepcopy(config), "k": k,
            "start": start, "last": start + length - 1, "epoch": epoch, "overruns": overruns,
            "measure": measure, "frame": frame, "subframe": subframe, "overrun_beat": overrun_beat,
            "exact": exact,
        }
        self.occasions.append(occasion)
        return occasion

    # Users

    def lte_user(self, strobe_index, u, shift, delay, amplitude, centre=LTE_CENTRE_HZ):
        values = sig.preamble_table(u, shift, sig.LTE_LENGTH, sig.LTE_PERIOD, centre, sig.LTE_SPACING)
        self.ue_seed += 1
        start = self.strobe(strobe_index) + delay
        self.stream.burst("lte_%d_%d_%d" % (u, shift, int(centre)), values, start,
                          sig.LTE_CP + sig.LTE_PERIOD, -sig.LTE_CP, sig.gains(amplitude, self.ue_seed))

    def nr_user(self, strobe_index, config, k, u, shift, delay, amplitude, centre=NR_CENTRE_HZ):
        values = sig.preamble_table(u, shift, sig.NR_LENGTH, sig.NR_PERIOD, centre, sig.NR_SPACING)
        self.ue_seed += 1
        cp = config["cp"]
        start = self.slot(strobe_index) + config["start"] + k * config["period"] - cp + delay
        self.stream.burst("nr_%d_%d_%d" % (u, shift, int(centre)), values, start,
                          cp + config["repetitions"] * sig.NR_PERIOD, -cp, sig.gains(amplitude, self.ue_seed))

    def tone(self, frequency, start, length, amplitude):
        values = sig.tone_table(frequency, sig.NR_PERIOD)
        self.ue_seed += 1
        self.stream.burst("tone_%d" % int(frequency), values, start, length, 0,
                          sig.gains(amplitude, self.ue_seed, spread_db=1.0))

    # Closing checks

    def done_beats(self):
        """Beats by which every job normally ends, and the deadline for them."""
        typical = max(o["last"] + JOB_BEATS[o["tech"]] for o in self.occasions)
        deadline = max(o["last"] + DEADLINE_BEATS[o["tech"]] for o in self.occasions)
        return typical, deadline + self.extra_beats

    def finish(self, counts=None):
        """Wait for every packet, then check status and counters."""
        if self.occasions:
            self.script.expect_done(*self.done_beats())
        self.script.wait_reg(150)
        if counts is not None:
            lte_occasions, nr_occasions, reports, lte_overruns, nr_overruns = counts
            self.script.read("LTE_OCCASIONS", lte_occasions)
            self.script.read("NR_OCCASIONS", nr_occasions)
            self.script.read("REPORTS", reports)
            self.script.read("LTE_OVERRUNS", lte_overruns)
            self.script.read("NR_OVERRUNS", nr_overruns)
        self.script.end()
        if counts is not None and prach_model is not None:
            self.check_timeline(counts)

    # Model timeline

    def check_timeline(self, counts):
        """Hold the occasions, header overruns and counters of the case to the model's timeline.

        The bench takes a beat every 36 cycles, and each commit is taken to
        arrive at its deadline beat. Every occasion must keep away from the
        model's edges.
        """
        beat_cycles = [100 + 36 * n for n in range(self.stream_beats())]
        subframes = range(self.first_strobe, len(beat_cycles), sig.SUBFRAME_BEATS)
        slots = range(self.first_strobe + self.slot_offset, len(beat_cycles), sig.SUBFRAME_BEATS)
        writes = []
        for beat, config, frame in self.commits:
            cycle = beat_cycles[beat] - 40
            for address, value in cs.register_values(config, frame):
                writes.append((cycle - 20, address, value))
            writes.append((cycle, cs.ADDRESS["CONTROL"], 3 if frame is not None else 1))
        scenario = {"writes": writes, "beat_cycles": beat_cycles,
                    "subframe_strobes": [beat_cycles[b] for b in subframes],
                    "slot_strobes": [beat_cycles[b] for b in slots]}
        timeline = prach_model.timeline(scenario)

        # Compare every captured occasion and its headers
        declared = {(o["tech"], o["frame"], o["subframe"], o["k"]): o for o in self.occasions}
        for entry in timeline:
            key = (entry["tech"], entry["frame"], entry["subframe"], entry["occasion"])
            name = "%s %d.%d occasion %d" % ("NR" if entry["tech"] else "LTE", key[1], key[2], key[3])
            if entry["edge"]:
                raise ValueError("%s: %s is at an edge of the model's timeline" % (self.name, name))
            if not entry["captured"]:
                continue
            if key not in declared:
                raise ValueError("%s: the model captures %s, which the case does not expect" % (self.name, name))
            occasion = declared.pop(key)
            if occasion["overrun_beat"] is None:
                wanted = [occasion["overruns"]] + [0] * (len(occasion["config"]["roots"]) - 1)
                got = [header["overruns"] for header in entry["headers"] or []]
                if got != wanted:
                    raise ValueError("%s: %s headers count overruns %s, the case expects %s"
                                     % (self.name, name, got, wanted))
        if declared:
            raise ValueError("%s: the model does not capture %s" % (self.name, sorted(declared)))

        # Compare the counters
        captured = [sum(1 for e in timeline if e["tech"] == tech and e["captured"]) for tech in (LTE, NR)]
        missed = [sum(1 for e in timeline if e["tech"] == tech and not e["captured"]) for tech in (LTE, NR)]
        refused = sum(1 for e in timeline if e["refused"])
        model_counts = (captured[LTE], captured[NR], counts[2], missed[LTE], missed[NR])
        if tuple(counts) != model_counts:
            raise ValueError("%s: counters %s, the model gives %s" % (self.name, tuple(counts), model_counts))
        print("%s: model timeline agrees, %d captured, %d overruns, %d of them refused at a beat 0"
              % (self.name, sum(captured), sum(missed), refused))

    # Output

    def stream_beats(self):
        last = max([o["last"] for o in self.occasions] + [self.script.beat])
        return last + LOOKAHEAD_BEATS

    def expected_packets(self, samples):
        """Expected packets of every occasion, in order of capture within each technology.

        The chain model gives each root's packet. Its header must equal the
        one built here from the interface specification, field by field.
        """
        packets = []
        for occasion in sorted(self.occasions, key=lambda o: (o["tech"], o["last"])):
            config = occasion["config"]
            roots = config["roots"]
            beats = samples[occasion["strobe"]:occasion["last"] + LOOKAHEAD_BEATS]
            settings = dict(config, root_count=len(roots), roots=list(roots) + [0] * (16 - len(roots)))
            header = {"frame": occasion["frame"], "subframe": occasion["subframe"],
                      "overruns": occasion["overruns"]}
            if occasion["tech"] == LTE:
                result = prach_model.lte_job(beats, settings, header)
            else:
                result = prach_model.nr_job(beats, settings, header, occasion["k"])
            if len(result) != len(roots):
                raise ValueError("model gives %d packets for %d roots" % (len(result), len(roots)))
            if occasion["exact"]:
                compare_exact(self.name, occasion, beats, settings, result)
            for r, u in enumerate(roots):
                beats_list = [int(data) for data, _last in result[r]]
                header_beat_here = header_beat(occasion, r, u, len(roots))
                if beats_list[0] != header_beat_here:
                    raise ValueError("model header %016x differs from %016x" % (beats_list[0], header_beat_here))
                packets.append((occasion, r == len(roots) - 1, header_beat_here, beats_list[1:]))
        return packets

    def write(self):
        folder = os.path.join(OUTPUT, self.name)
        os.makedirs(folder, exist_ok=True)
        beats = self.stream_beats()
        samples = self.stream.render(beats)
        packets = self.expected_packets(samples) if prach_model is not None else []
        expect_lines = []
        for occasion, last_root, header, beats_list in packets:
            measure = 0
            if last_root and occasion["measure"]:
                measure = 1 if occasion["tech"] == LTE else 2
            tag = (1 << 60) | (occasion["epoch"] << 52) | (len(beats_list) << 44) | (measure << 42) \
                | (occasion["last"] if measure else 0)
            if occasion["overrun_beat"] is not None:
                if measure:
                    raise ValueError("a measured job cannot also carry an overrun")
                tag |= (1 << 41) | occasion["overrun_beat"]
            expect_lines.append("%016x%016x" % (tag, header))
            for beat in beats_list:
                expect_lines.append("%016x%016x" % (2 << 60, beat))
        info = [0] * INFO_HEADER
        info[0] = cs.ID_VALUE
        info[1] = self.first_strobe
        checked = max([o["last"] for o in self.occasions] + [self.first_strobe]) + 100
        info[2] = checked
        info[3] = sig.checksum(samples[:checked])
        info[4] = int((beats + self.extra_beats + 6000) * 36)
        info[5] = self.stream.noise_shift
        info[6] = len(self.stream.bursts)
        info[7] = len(expect_lines)
        info[8:16] = self.stream.seeds
        info[16] = self.slot_offset
        for b in self.stream.bursts:
            words = [b["start"], b["length"], b["base"], b["period"], b["offset"]]
            words += [((int(q) & 0xFFFF) << 16) | (int(i) & 0xFFFF) for i, q in b["gain"]]
            info += words + [0] * (16 - len(words))
        table = np.concatenate(self.stream.tables) if self.stream.tables else np.zeros((0, 2), dtype=np.int64)
        table_lines = ["%08x" % (((int(q) & 0xFFFF) << 16) | (int(i) & 0xFFFF)) for i, q in table]
        heading = "// Generated by %s for case %s; do not edit" % (GENERATOR, self.name)
        write_lines(os.path.join(folder, "info.hex"), heading, ["%08x" % (w & 0xFFFFFFFF) for w in info])
        write_lines(os.path.join(folder, "tables.hex"), heading, table_lines)
        write_lines(os.path.join(folder, "script.hex"), heading, self.script.encode())
        write_lines(os.path.join(folder, "expect.hex"), heading, expect_lines)
        detections = sum(len(p[3]) for p in packets)
        print("%s: %d beats, %d bursts, %d table words, %d script steps, %d packets with %d detections%s"
              % (self.name, beats, len(self.stream.bursts), len(table), len(self.script.entries),
                 len(packets), detections, "" if prach_model is not None else " (no model: reports left out)"))
        for occasion, _last, header, beats_list in packets:
            if beats_list:
                print("  %s frame %d subframe %d occasion %d root %d: windows %s"
                      % ("NR" if occasion["tech"] else "LTE", occasion["frame"], occasion["subframe"],
                         occasion["k"], (header >> 35) & 0xF, [(b >> 50) & 0x3F for b in beats_list]))


def write_lines(path, heading, lines):
    with open(path, "w") as handle:
        handle.write(heading + "\n")
        for line in lines:
            handle.write(line + "\n")


def header_beat(occasion, r, u, count):
    """Header beat of root r, field by field as the interface gives it."""
    beat = 0b01 << 62
    beat |= occasion["tech"] << 61
    beat |= int(r == count - 1) << 60
    beat |= (min(occasion["overruns"], 15) if r == 0 else 0) << 56
    beat |= (occasion["frame"] & 0x3FF) << 46
    beat |= (occasion["subframe"] & 0xF) << 42
    beat |= (occasion["k"] & 0x7) << 39
    beat |= (r & 0xF) << 35
    beat |= (u & 0x3FF) << 25
    return beat


# Exact chain

# Largest difference between a PEAK of the model and that of the exact chain
PEAK_TOLERANCE_DB = 0.1


def exact_detections(tech, beats, settings, k):
    """Detections of each root from the model's transform inputs, in floating point.

    The transforms, the correlation with the root spectrum, the power and
    the profile are exact, with the gains of the model's ideal transform.
    The window rule and the threshold are the detector's.
    """
    frontend = prach_model.frontend
    transform = prach_model.transform
    points = prach_model.POINTS[tech]
    if tech == LTE:
        samples = frontend.frontend(beats, LTE, settings, [settings["start"]], points)[0]
    else:
        repetitions = settings["repetitions"]
        align = settings["start"] + k * settings["period"]
        samples = frontend.frontend(beats, NR, settings, [align], points * repetitions)[0]
        samples = prach_model.memory.accumulate(samples, repetitions)
    spectra = [transform.reference(samples[:, s, 0] + 1j * samples[:, s, 1], points, False)
               for s in range(prach_model.STREAMS)]

    length = prach_model.zc.sequence_length(points)
    threshold = prach_model.detector.fp16_decode(settings["threshold"])
    result = []
    for u in prach_model.root_list(tech, settings):
        phases = prach_model.zc.root_phase(u, points)
        allocated = np.array([phi is not None for phi in phases])
        phase = np.array([phi if phi is not None else 0 for phi in phases], dtype=np.float64)
        root = np.where(allocated, np.exp(-2j * np.pi * phase / length), 0)
        profile = np.zeros(points)
        for spectrum in spectra:
            profile += np.abs(transform.reference(spectrum * root, points, True)) ** 2
        detections = []
        for v in range(settings["shifts"]):
            start, count = prach_model.detector.window_span(v, points, settings["window"])
            values = profile[start:start + count]
            peak = float(values.max())
            noise = (float(values.sum()) - peak) / (count - 1)
            if peak >= threshold * noise:
                detections.append((v, int(values.argmax()), peak, noise))
        result.append(detections)
    return result


def compare_exact(name, occasion, beats, settings, packets):
    """Stop unless every root's detections are those of the exact chain.

    The same windows must be detected with equal delays, and each PEAK
    must be within PEAK_TOLERANCE_DB of the exact peak.
    """
    decode = prach_model.detector.fp16_decode
    label = "%s %s occasion %d" % (name, "NR" if occasion["tech"] else "LTE", occasion["k"])
    exact = exact_detections(occasion["tech"], beats, settings, occasion["k"])
    for r, (packet, wanted) in enumerate(zip(packets, exact)):
        got = [((int(b) >> 50) & 0x3F, (int(b) >> 40) & 0x3FF, decode((int(b) >> 24) & 0xFFFF),
                decode((int(b) >> 8) & 0xFFFF)) for b, _last in packet[1:]]
        shown = [["window %d delay %d peak %.4g noise %.4g" % detection for detection in side]
                 for side in (got, wanted)]
        print("%s root %d: model %s, exact %s" % (label, r, shown[0] or "none", shown[1] or "none"))

        # Compare windows and delays, then peaks
        places = [[(v, delay) for v, delay, _peak, _noise in side] for side in (got, wanted)]
        if places[0] != places[1]:
            raise ValueError("%s root %d: the model detects (window, delay) %s, the exact chain %s"
                             % (label, r, places[0], places[1]))
        for (v, _d, peak, _n), (_v, _e, exact_peak, _m) in zip(got, wanted):
            difference = 10 * np.log10(peak / exact_peak)
            if abs(difference) > PEAK_TOLERANCE_DB:
                raise ValueError("%s root %d window %d: PEAK %.4g is %.2f dB from the exact %.4g"
                                 % (label, r, v, peak, difference, exact_peak))


# Runs

def case_workload():
    """LTE with 16 roots and NR with 8, each on an otherwise idle engine."""
    case = Case("workload", 1)
    lte = lte_config(even_frames=True)
    nr = nr_config()
    case.prologue({"lte": lte, "nr": nr}, (100, 0))
    s0 = case.strobe(0)
    nr_occasion = case.occasion(NR, 0, nr, measure=True)
    lte_occasion = case.occasion(LTE, 0, lte, measure=True)
    case.lte_user(0, 129, 78, 120, 0.25)
    case.lte_user(0, 129, 78, 1650, 0.12)
    case.lte_user(0, 2, 130, 30, 0.18)
    case.lte_user(0, 838, 0, 400, 0.30)
    case.nr_user(0, nr, 0, 37, 26, 40, 0.30)
    case.nr_user(0, nr, 0, 137, 91, 16, 0.20)
    case.nr_user(0, nr, 0, 2, 0, 100, 0.15)
    case.script.wait_beat(s0 + 60)
    case.script.poll("STATUS", 0x6, 0x7)
    case.script.wait_beat(nr_occasion["last"] + 250)
    case.script.read("STATUS", cs.STATUS_ENGINE_BUSY, cs.STATUS_ENGINE_BUSY)
    case.script.wait_beat(lte_occasion["last"] + 1000)
    case.script.read("STATUS", cs.STATUS_ENGINE_BUSY, cs.STATUS_ENGINE_BUSY)
    case.script.expect_done(*case.done_beats())
    case.script.wait_reg(150)
    case.script.read("STATUS", 0x6, 0xF)
    case.finish((1, 1, 24, 0, 0))
    return case


def case_preempt():
    """Commits during capture and processing, NR capture and preemption during an LTE job."""
    case = Case("preempt", 2)
    # Subframe 9 of frame 1,023 is followed by subframe 0 of frame 0
    lte_a = lte_config(window=512, shifts=64, threshold=fp16(12.0), subframes=0x200)
    nr_a = nr_config(slots=0x200, repetitions=1, occasions=2, start=300, period=27900,
                     roots=[11, 120, 3, 77], cp=sig.NR_CP["A1"])
    case.prologue({"lte": lte_a, "nr": nr_a}, (1023, 9))
    s0 = case.strobe(0)
    lte_occasion = case.occasion(LTE, 0, lte_a, overrun_beat=case.strobe(1))
    case.occasion(NR, 0, nr_a, k=0)
    case.occasion(NR, 0, nr_a, k=1)
    case.lte_user(0, 420, 0, 24, 0.25)
    case.lte_user(0, 1, 2, 60, 0.2)
    case.nr_user(0, nr_a, 0, 11, 0, 8, 0.3)
    case.nr_user(0, nr_a, 1, 120, 13, 24, 0.3)
    case.nr_user(0, nr_a, 1, 3, 40, 0, 0.2)

    # Commit B during the LTE capture changes every setting of both technologies
    lte_b = lte_config(roots=[5, 6, 7], threshold=fp16(3.0), nco_step=sig.nco_step(LTE_CENTRE_HZ + 15000),
                       ratio=cs.RATIO_ONE + 0x10000, window=window_code(15 * 1024 / 839), shifts=55)
    nr_b = nr_config(slots=0x201, repetitions=4, occasions=1, start=500, roots=[9],
                     nco_step=sig.nco_step(NR_OTHER_CENTRE_HZ), ratio=cs.RATIO_ONE - 0x10000,
                     threshold=fp16(2.0), window=512, shifts=64)
    case.commit({"lte": lte_b, "nr": nr_b}, s0 + 10000)

    # Commit C during the LTE job applies from subframe 0 of frame 0. Its LTE
    # occasion starts at beat 0 and overruns, because the subframe 9 job
    # needs at least 139,264 engine cycles after its last sample and still
    # holds the store. Its NR occasion also starts at beat 0.
    lte_c = lte_config(roots=[3], subframes=0x001, start=0)
    nr_c = nr_config(slots=0x001, repetitions=2, occasions=1, start=0, roots=[66, 67, 1],
                     nco_step=sig.nco_step(NR_OTHER_CENTRE_HZ), threshold=fp16(6.0),
                     window=window_code(23 * 256 / 139), shifts=6)
    case.commit({"lte": lte_c, "nr": nr_c}, lte_occasion["last"] + 1300, before=case.strobe(1) - 100)
    case.script.read("STATUS", cs.STATUS_ENGINE_BUSY, cs.STATUS_ENGINE_BUSY)
    case.occasion(NR, 1, nr_c)
    case.nr_user(1, nr_c, 0, 66, 23, 40, 0.3, centre=NR_OTHER_CENTRE_HZ)
    case.nr_user(1, nr_c, 0, 1, 46, 8, 0.3, centre=NR_OTHER_CENTRE_HZ)
    case.script.expect_done(*case.done_beats())
    case.script.overrun_sum(LTE, 1)
    case.finish((1, 3, 16 + 4 + 4 + 3, 1, 0))
    return case


def case_fullscale():
    """Full-scale LTE beside a strong tone, and NR at 12 repetitions, back to back."""
    case = Case("fullscale", 3)
    lte = lte_config(roots=[838, 129], window=0x3FFFF, shifts=1, threshold=fp16(8.0), subframes=0x200)

    # Start NR 3 beats off its decimated grid and clip it hard, so that the
    # interpolator overshoots the 16-bit limits between clipped samples
    nr = nr_config(slots=0x200, repetitions=12, start=1139, cp=sig.NR_CP["B4"], window=512, shifts=64,
                   threshold=fp16(16.0), roots=[138, 1, 69, 70, 2, 137, 25, 114])
    case.prologue({"lte": lte, "nr": nr}, (1023, 9))
    s0 = case.strobe(0)
    case.occasion(NR, 0, nr)
    case.occasion(LTE, 0, lte)
    case.lte_user(0, 838, 10, 0, 1.0)
    case.nr_user(0, nr, 0, 138, 5, 16, 2.0)
    case.tone(LTE_CENTRE_HZ + 855000, s0, sig.LTE_CP + sig.LTE_PERIOD + 600, 0.5)
    case.finish((1, 1, 10, 0, 0))
    return case


def case_overrun():
    """Three NR occasions with no gap: the second finds the accumulator held."""
    case = Case("overrun", 4)
    nr = nr_config(slots=0x010, repetitions=1, occasions=3, start=300, period=2048, window=0xFFFF, shifts=1,
                   cp=sig.NR_CP["A1"], roots=[100, 12, 7, 99, 50, 51, 52, 53])

    # LTE is enabled for even frames only, and frame 77 is odd
    lte = lte_config(even_frames=True, subframes=0x010)
    case.prologue({"lte": lte, "nr": nr}, (77, 4))
    case.occasion(NR, 0, nr, k=0, overruns=1)
    last = case.occasion(NR, 0, nr, k=2)
    case.nr_user(0, nr, 0, 100, 0, 40, 0.3)
    case.nr_user(0, nr, 1, 12, 0, 40, 0.3)
    case.nr_user(0, nr, 2, 99, 0, 80, 0.3)

    # Hold report_tready low through the last job. Roots 0 to 2 send a
    # header alone and root 3 a header and one detection, five beats that
    # fill the port register and the report queue, so that the header of
    # root 4 has to wait for room.
    case.script.wait_beat(last["last"])
    case.script.ready(cs.READY_LOW)
    case.script.wait_beat(last["last"] + 600)
    case.script.ready(cs.READY_HIGH)
    case.extra_beats = 600
    case.finish((0, 2, 16, 0, 1))
    return case


def case_spacing():
    """NR occasions exactly the minimum spacing apart, with a resampling ratio off 1."""
    case = Case("spacing", 5, slot_offset=1517)
    nr = nr_config(repetitions=1, occasions=3, start=300, period=2048 + 700, cp=sig.NR_CP["A1"],
                   ratio=cs.RATIO_ONE + 0x10000, slots=0x3FF)
    case.prologue({"lte": off(lte_config()), "nr": nr}, (200, 7))
    for k in range(3):
        case.occasion(NR, 0, nr, k=k)
        case.nr_user(0, nr, k, nr["roots"][k], 13 * k, 8 * k, 0.25)
    case.finish((0, 3, 24, 0, 0))
    return case


def case_backpressure():
    """Report backpressure held and toggling, with many detections a packet."""
    case = Case("backpressure", 6)
    nr = nr_config(slots=0x004, repetitions=1, occasions=2, start=300, period=6000, window=512, shifts=64,
                   threshold=fp16(4.0), cp=sig.NR_CP["A1"])
    case.prologue({"lte": off(lte_config()), "nr": nr}, (5, 2))
    first = case.occasion(NR, 0, nr, k=0)
    second = case.occasion(NR, 0, nr, k=1)
    for k in range(2):
        case.nr_user(0, nr, k, 37, 0, 0, 0.3)
        case.nr_user(0, nr, k, 37, 20, 8, 0.2)
        case.nr_user(0, nr, k, 2, 50, 16, 0.25)
    case.script.wait_beat(first["last"])
    case.script.ready(cs.READY_LOW)
    case.script.wait_beat(first["last"] + 1500)
    case.script.ready(cs.READY_TOGGLE)
    case.script.wait_packets(NR, 8, first["last"] + 2500, first["last"] + 4000)
    case.script.ready(cs.READY_HIGH)
    case.script.wait_beat(second["last"] - 100)
    case.script.ready(cs.READY_BURSTS, 3)
    case.extra_beats = 3000
    case.finish((0, 2, 16, 0, 0))
    return case


def case_resets():
    """Each reset alone and both together, in mid-traffic and in every phase of a transfer."""
    case = Case("resets", 7)
    nr = nr_config(slots=0x008, repetitions=1, occasions=3, start=300, period=4000, window=512,
                   shifts=64, threshold=fp16(4.0), cp=sig.NR_CP["A1"], roots=[37, 2, 90, 91])
    lte = off(lte_config())
    config = {"lte": lte, "nr": nr}
    case.prologue(config, (600, 3))
    s0 = case.strobe(0)
    first = case.occasion(NR, 0, nr, k=0)
    second = case.occasion(NR, 0, nr, k=1)
    case.nr_user(0, nr, 0, 37, 0, 0, 0.3)
    case.nr_user(0, nr, 1, 2, 10, 8, 0.3)

    # The third occasion comes after rst_n and must not be captured
    case.nr_user(0, nr, 2, 90, 0, 8, 0.3)

    # reg_rst_n alone during capture and during the job: the clk side goes on
    case.script.wait_beat(first["start"] + 800)
    case.script.reset(cs.RESET_REG)
    for name, _address, access, _mask, reset in cs.REGISTERS:
        if access == "RW":
            case.script.read(name, reset)
    case.script.wait_beat(first["last"] + 150)
    case.script.reset(cs.RESET_REG)
    case.script.wait_packets(NR, 4, first["last"] + JOB_BEATS[NR], first["last"] + DEADLINE_BEATS[NR])

    # The clk side counted through both register resets
    case.script.poll("NR_OCCASIONS", 1, 0xFFFF)
    case.script.poll("REPORTS", 4, 0xFFFF)
    case.script.configure(config)

    # rst_n alone cuts a packet of the second occasion
    case.script.ready(cs.READY_CUT)
    case.script.wait_cut(second["last"] + 300, second["last"] + DEADLINE_BEATS[NR])
    case.script.reset(cs.RESET_CLK)
    case.script.ready(cs.READY_HIGH)
    case.script.poll("STATUS", cs.STATUS_CONFIG_VALID, 0x6)
    epoch = 1

    # rst_n in each cycle of the configuration replay
    for delay in range(0, 96, 3):
        case.script.reset(cs.RESET_CLK, delay=delay, flags=cs.NO_ACCESS)
        epoch += 1
    case.script.poll("STATUS", cs.STATUS_CONFIG_VALID, 0x7)

    # rst_n at each phase of a sample beat
    for delay in range(0, 6):
        case.script.reset(cs.RESET_CLK, delay=delay, flags=cs.FROM_BEAT)
        epoch += 1

    # rst_n in each cycle of a commit
    for offset in range(0, 100, 4):
        case.script.reset_in(cs.RESET_CLK, True, "CONTROL", 1, offset)
        case.script.poll("STATUS", cs.STATUS_CONFIG_VALID, 0x3)
        epoch += 1

    # reg_rst_n at each phase of a read and of a write
    for offset in range(0, 7):
        case.script.reset_in(cs.RESET_REG, False, "ID", 0, offset)
    for offset in range(0, 7):
        case.script.reset_in(cs.RESET_REG, True, "NR_START", 0x1234, offset)
        case.script.read("NR_START", 0)

    # reg_rst_n in each cycle of a commit, each followed by a commit that must complete
    for offset in range(0, 10):
        case.script.write("NR_ENABLE", 1)
        case.script.reset_in(cs.RESET_REG, True, "CONTROL", 1, offset)
        case.script.poll("STATUS", 0, cs.STATUS_COMMIT_BUSY)
        case.script.write("CONTROL", 1)
        case.script.poll("STATUS", cs.STATUS_CONFIG_VALID, 0x3)

    # Both together, then no occasion may start before the frame number is loaded again
    case.script.reset(cs.RESET_BOTH)
    epoch += 1
    case.script.wait_reg(100)
    case.script.read("STATUS", 0, cs.STATUS_TIMING_VALID)

    # Load the frame number again for slot 1, whose first occasion reports normally
    final = nr_config(slots=0x030, repetitions=1, occasions=2, start=300, period=4000, window=512, shifts=64,
                      threshold=fp16(4.0), cp=sig.NR_CP["A1"], roots=[37, 2, 90, 91])
    reload_beat = max(case.script.beat + 50, s0 + 8300 + 2048 + 600)
    case.commit({"lte": lte, "nr": final}, reload_beat, frame=(600, 4), before=case.strobe(1) - 100)
    case.frame = (600, 3)
    reported = case.occasion(NR, 1, final, epoch=epoch)
    case.nr_user(1, final, 0, 90, 0, 24, 0.3)
    case.script.wait_packets(NR, 12, reported["last"] + JOB_BEATS[NR], reported["last"] + DEADLINE_BEATS[NR])

    # Reset the clk domain alone halfway through the second occasion's
    # capture, which must leave nothing behind
    case.nr_user(1, final, 1, 37, 20, 8, 0.3)
    case.script.wait_beat(case.slot(1) + final["start"] + final["period"] + 1024)
    case.script.reset(cs.RESET_CLK)
    epoch += 1

    # Load the frame number once more, so that the next slot's occasion reports
    last = nr_config(slots=0x020, repetitions=1, occasions=1, start=300, window=512, shifts=64,
                     threshold=fp16(4.0), cp=sig.NR_CP["A1"], roots=[37, 2, 90, 91])
    case.commit({"lte": lte, "nr": last}, case.script.beat + 50, frame=(600, 5), before=case.strobe(2) - 100)
    case.occasion(NR, 2, last, epoch=epoch)
    case.nr_user(2, last, 0, 2, 30, 16, 0.3)
    case.finish(None)
    return case


def case_registers():
    """Register port: reset values, readback, aliases, chained transfers and status."""
    case = Case("registers", 8)
    script = case.script
    script.check_reset_values()
    for pattern in (0xFFFFFFFF, 0xA5A5A5A5, 0x5A5A5A5A, 0x00000000):
        script.check_readback(pattern)
    for name, address, access, _mask, reset in cs.REGISTERS:
        if access == "RW":
            script.write(address, reset)
    for name, address, access, _mask, reset in cs.REGISTERS:
        if access == "RO":
            script.write(address, 0xFFFFFFFF)
    for address in cs.UNMAPPED:
        script.write(address, 0xFFFFFFFF)
    script.check_reset_values()
    for offset in (1, 2, 3):
        script.read(offset, cs.ID_VALUE)
    script.write(0x10E, 0x155)
    script.read(0x10F, 0x155)
    script.read("LTE_SUBFRAMES", 0x155)
    script.chain(True)
    for r in range(16):
        script.write("LTE_ROOT%d" % r, 1 + 52 * r)
        script.read("LTE_ROOT%d" % r, 1 + 52 * r)
    for r in range(8):
        script.read("NR_ROOT%d" % r, 0)
        script.write("NR_ROOT%d" % r, 130 - r)
    for r in range(8):
        script.read("NR_ROOT%d" % r, 130 - r)
    script.read("ID", cs.ID_VALUE)
    script.chain(False)
    script.wait_reg(100)
    script.read("STATUS", 0, 0xD)
    config = {"lte": off(lte_config()), "nr": off(nr_config())}
    case.prologue(config, (0, 0), reset_values=False)
    case.script.wait_beat(case.strobe(0) + 60)
    case.script.poll("STATUS", 0x6, 0xF)
    case.finish((0, 0, 0, 0, 0))
    return case


def case_refused_nr():
    """An NR occasion that runs into the next armed slot, whose arm is refused."""
    case = Case("refused_nr", 9)
    lte = off(lte_config())
    nr = nr_config(slots=0x003, repetitions=12, start=10000, cp=sig.NR_CP["B4"], roots=[37, 90],
                   threshold=fp16(16.0))
    case.prologue({"lte": lte, "nr": nr}, (300, 0), reset_values=False, readback=False)
    case.occasion(NR, 0, nr, overruns=3)
    case.nr_user(0, nr, 0, 37, 26, 16, 0.3)
    case.nr_user(0, nr, 0, 90, 0, 40, 0.2)

    # Commit three occasions for slot 1 during the capture. The running
    # occasion keeps its own copy, and the refused slot counts all three.
    refused = nr_config(slots=0x002, repetitions=1, occasions=3, start=300, period=2048, roots=[5],
                        threshold=fp16(2.0))
    case.commit({"lte": lte, "nr": refused}, case.slot(0) + 12000, before=case.slot(1) - 100)

    # Read the counter during the capture, before any header is formed
    case.script.wait_beat(case.slot(1) + 60)
    case.script.read("NR_OVERRUNS", 3)
    case.finish((0, 1, 2, 0, 3))
    return case


def case_refused_lte():
    """An LTE occasion that runs into the next armed subframe, whose arm is refused."""
    case = Case("refused_lte", 10)

    # The occasion ends 24 beats into subframe 1. Slot 1 arms NR at the
    # same beat 0 as the refused subframe.
    lte = lte_config(subframes=0x003, start=sig.SUBFRAME_BEATS - sig.LTE_PERIOD + 24, roots=[129, 838])
    nr = nr_config(slots=0x002, repetitions=1, start=0, roots=[37, 2])
    case.prologue({"lte": lte, "nr": nr}, (301, 0), reset_values=False, readback=False)
    case.occasion(LTE, 0, lte, overruns=1)
    case.occasion(NR, 1, nr)
    user_delay = lte["start"] - sig.LTE_CP
    case.lte_user(0, 129, 78, user_delay + 120, 0.25)
    case.lte_user(0, 838, 0, user_delay + 400, 0.3)
    case.nr_user(1, nr, 0, 37, 26, 40, 0.3)

    # Read the counter before the job's first header is formed
    case.script.wait_beat(case.strobe(1) + 40)
    case.script.read("LTE_OVERRUNS", 1)
    case.finish((1, 1, 4, 1, 0))
    return case


def edge_case(name, seed, tech, start, refused):
    """An occasion that ends one beat before or at the next armed beat 0.

    At a ratio of 1.0 the interface specification gives exact thresholds:
    LTE_START 6,120, and an NR start of 30,712 - 2,048 R. One root keeps
    the job short, and the counter is read just after the next beat 0.
    """
    case = Case(name, seed)
    if tech == LTE:
        config = lte_config(subframes=0x003, start=start, roots=[129])
        settings = {"lte": config, "nr": off(nr_config())}
    else:
        config = nr_config(slots=0x003, repetitions=12, start=start, cp=sig.NR_CP["B4"], roots=[37],
                           threshold=fp16(16.0))
        settings = {"lte": off(lte_config()), "nr": config}
    case.prologue(settings, (302, 0), reset_values=False, readback=False)
    case.occasion(tech, 0, config, overruns=int(refused))
    if tech == LTE:
        case.lte_user(0, 129, 78, start - sig.LTE_CP + 120, 0.25)
        counter = "LTE_OVERRUNS"
    else:
        case.nr_user(0, config, 0, 37, 26, 16, 0.3)
        counter = "NR_OVERRUNS"
    case.script.wait_beat(case.strobe(1) + 40)
    case.script.read(counter, int(refused))
    overruns = (int(refused), 0) if tech == LTE else (0, int(refused))
    case.finish((int(tech == LTE), int(tech == NR), 1) + overruns)
    return case


def case_refused_lte_edge():
    """LTE_START at the refusal threshold: subframe 1's arm is refused."""
    return edge_case("refused_lte_edge", 12, LTE, 6120, True)


def case_taken_lte_edge():
    """LTE_START one beat below the threshold: subframe 1's arm is taken."""
    return edge_case("taken_lte_edge", 13, LTE, 6119, False)


def case_refused_nr_edge():
    """NR start at the threshold for 12 repetitions: slot 1's arm is refused."""
    return edge_case("refused_nr_edge", 14, NR, 30712 - 2048 * 12, True)


def case_taken_nr_edge():
    """NR start one beat below the threshold: slot 1's arm is taken."""
    return edge_case("taken_nr_edge", 15, NR, 30712 - 2048 * 12 - 1, False)


def case_refused_after_overrun():
    """A refused slot arm just after a later occasion of the running slot overran.

    Occasion 0 of slot 0 holds the accumulator, so occasion 1 overruns at
    its start 8 beats before slot 1's beat 0. Occasion 0's capture still
    runs there, so slot 1's arm is refused and both of its occasions count.
    """
    case = Case("refused_after_overrun", 16)
    nr = nr_config(slots=0x003, repetitions=1, occasions=2, period=2048, start=30712 - 2048,
                   roots=[37], threshold=fp16(16.0))
    case.prologue({"lte": off(lte_config()), "nr": nr}, (303, 0), reset_values=False, readback=False)
    case.occasion(NR, 0, nr, overruns=3)
    case.nr_user(0, nr, 0, 37, 26, 16, 0.3)
    case.script.wait_beat(case.slot(1) + 40)
    case.script.read("NR_OVERRUNS", 3)
    case.finish((0, 1, 1, 0, 3))
    return case


def case_zero_input():
    """An NR occasion of zero samples at 8 repetitions: every root sends its header alone.

    The chain rounds zero input to an all-zero profile, so every window has
    PEAK 0 and NOISE 0 and must not be detected at a threshold above 0.
    """
    case = Case("zero_input", 17, noise_shift=0)
    nr = nr_config(repetitions=8, start=320, threshold=fp16(10.0))
    case.prologue({"lte": off(lte_config()), "nr": nr}, (400, 0), reset_values=False, readback=False)
    case.occasion(NR, 0, nr)
    case.finish((0, 1, 8, 0, 0))
    return case


def case_headroom():
    """Strong wideband preambles of both technologies through the forward transform.

    Every stream carries the same NR preamble with samples up to about
    28,000, then the same LTE preamble at about 12,000 rms. The bursts do
    not overlap, so no sample clips. The model's detections must match
    those of the exact chain.
    """
    case = Case("headroom", 17)
    lte = lte_config(nco_step=sig.nco_step(HEADROOM_LTE_HZ), start=2640, roots=[74, 449],
                     window=window_code(209 * 1024 / 839), shifts=4, threshold=fp16(10 ** 1.3))
    nr = nr_config(nco_step=sig.nco_step(HEADROOM_NR_HZ), slots=0x001, start=320, repetitions=1, roots=[11, 70],
                   window=window_code(34 * 256 / 139), shifts=4, threshold=fp16(10 ** 1.3))
    case.prologue({"lte": lte, "nr": nr}, (400, 0), reset_values=False, readback=False)
    case.occasion(NR, 0, nr, exact=True)
    case.occasion(LTE, 0, lte, exact=True)

    # Start the NR sequence 28 beats after NR_START, behind its prefix
    values = sig.preamble_table(11, 102, sig.NR_LENGTH, sig.NR_PERIOD, HEADROOM_NR_HZ, sig.NR_SPACING)
    case.stream.burst("nr_11_102", values, case.slot(0) + nr["start"] + 28 - nr["cp"], nr["cp"] + sig.NR_PERIOD,
                      -nr["cp"], sig.gains(HEADROOM_NR_AMPLITUDE, case.ue_seed, spread_db=0.0))

    # Start the LTE sequence 240 beats after LTE_START, behind the last 480
    # beats of its prefix, once the NR burst has ended
    values = sig.preamble_table(74, 209, sig.LTE_LENGTH, sig.LTE_PERIOD, HEADROOM_LTE_HZ, sig.LTE_SPACING)
    case.stream.burst("lte_74_209", values, case.strobe(0) + lte["start"] - 240, 480 + sig.LTE_PERIOD, -480,
                      sig.gains(HEADROOM_LTE_AMPLITUDE, case.ue_seed + 1, spread_db=0.0))
    case.finish((1, 1, 4, 0, 0))
    return case


CASES = [case_workload, case_preempt, case_fullscale, case_overrun, case_spacing,
         case_backpressure, case_resets, case_registers, case_refused_nr, case_refused_lte,
         case_refused_lte_edge, case_taken_lte_edge, case_refused_nr_edge, case_taken_nr_edge,
         case_refused_after_overrun, case_zero_input, case_headroom]


def main(names):
    if prach_model is None:
        print("model/prach_model.py not found: writing stimulus and scripts without expected reports")
    for builder in CASES:
        name = builder.__name__[len("case_"):]
        if names and name not in names:
            continue
        print("case %s ..." % name, flush=True)
        builder().write()


if __name__ == "__main__":
    main(sys.argv[1:])
