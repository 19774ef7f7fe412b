"""Chain model of the PRACH detector: report packets and occasion timeline.

lte_job() and nr_job() give the report packets of one captured occasion bit
for bit, by composing the unit models (frontend, memory, transform, zc and
detector). timeline() applies the occasion, capture and overrun rules to a
scenario of register writes, strobes and beats, and gives the header fields
of every root that the block will report.

Beats are numpy arrays of shape (count, 8, 2): beat, stream, and I (index 0)
or Q (index 1) as 16-bit integers. A configuration is a dict with the field
names of tech_config_t in the RTL package: nco_step, ratio, start, period,
repetitions, occasions, root_count, roots (a list), window, shifts and
threshold. Missing fields take the register reset values.

The model is plain numpy, so that /usr/bin/python3 runs it.
"""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import detector  # noqa: E402
import frontend  # noqa: E402
import memory  # noqa: E402
import transform  # noqa: E402
import zc  # noqa: E402

LTE = 0
NR = 1
STREAMS = 8
POINTS = {LTE: 1024, NR: 256}
MAX_ROOTS = {LTE: 16, NR: 8}
LTE_SEQUENCE_BEATS = 24576
NR_REPETITION_BEATS = 2048
SWITCH_GAP_CYCLES = 800

# Timing of the control path, in clk cycles
INGRESS_CYCLES = 1
COMMIT_CYCLES = (2, 8)
CAPTURE_CYCLES = (2, 20)
READ_DONE_CYCLES = 3
PREPARE_CYCLES = {LTE: (0, 842), NR: (0, 142)}

DEFAULTS = {
    "enable": 0, "nco_step": 0, "ratio": 0x40000000, "subframes": 0, "even_frames": 0,
    "start": 0, "period": 0, "repetitions": 0, "occasions": 0, "root_count": 0,
    "roots": [0] * 16, "window": 0, "shifts": 0, "threshold": 0,
}


def _tech(tech):
    if isinstance(tech, str):
        return {"lte": LTE, "nr": NR}[tech.lower()]
    return int(tech)


def _field(config, name):
    value = config.get(name, DEFAULTS[name]) if isinstance(config, dict) else getattr(config, name)
    return list(value) if name == "roots" else int(value)


def root_list(tech, config):
    """Roots that a job runs: the count wraps as the scheduler wraps it, 0 being the full list."""
    tech = _tech(tech)
    count = _field(config, "root_count") % MAX_ROOTS[tech]
    count = count if count else MAX_ROOTS[tech]
    roots = _field(config, "roots")
    mask = 0x3FF if tech == LTE else 0xFF
    return [int(roots[r]) & mask for r in range(count)]


def _header_overruns(header, root_index):
    overruns = header.get("overruns", 0)
    if isinstance(overruns, (list, tuple)):
        return int(overruns[root_index]) if root_index < len(overruns) else 0
    return int(overruns) if root_index == 0 else 0


def _packets(tech, time_samples, config, header, occasion):
    """Forward transform of each stream, then one packet for each root."""
    points = POINTS[tech]
    spectra = []
    for stream in range(STREAMS):
        spectrum = transform.transform_parts(time_samples[:, stream, 0], time_samples[:, stream, 1], points, False)
        spectra.append((np.asarray(spectrum[0], dtype=np.int64), np.asarray(spectrum[1], dtype=np.int64)))

    roots = root_list(tech, config)
    window = _field(config, "window")
    shifts = _field(config, "shifts")
    threshold = _field(config, "threshold")
    packets = []
    for index, u in enumerate(roots):
        outputs = []
        for stream in range(STREAMS):
            product_i, product_q = zc.correlate(spectra[stream], u, points)
            delay_i, delay_q = transform.transform_parts(product_i, product_q, points, True)
            outputs.append((np.asarray(delay_i, dtype=np.int64), np.asarray(delay_q, dtype=np.int64)))
        codes = detector.profile(outputs)
        detections = detector.scan(codes, points, window, shifts, threshold)
        fields = {
            "tech": tech,
            "last_root": int(index == len(roots) - 1),
            "overruns": _header_overruns(header, index),
            "frame": int(header.get("frame", 0)),
            "subframe": int(header.get("subframe", 0)),
            "occasion": occasion,
            "root_index": index,
            "root": u,
        }
        packets.append(detector.packet(fields, detections, shifts))
    return packets


def lte_job(beats, config, header, decim_multipliers=6):
    """Report packets of the LTE occasion of one subframe.

    beats starts at beat 0 of the subframe and must reach past the
    occasion's last sample beat by the filters' look-ahead. header gives
    frame, subframe and overruns (an int for the first root, or a list with
    one count for each root). The result lists one packet for each root, in
    root order, each a list of (tdata, tlast) with detections sorted by
    window.
    """
    start = _field(config, "start")
    samples = frontend.frontend(beats, LTE, config, [start], POINTS[LTE], decim_multipliers)[0]
    return _packets(LTE, samples, config, header, 0)


def nr_job(beats, config, header, occasion, decim_multipliers=6):
    """Report packets of NR occasion k = occasion of one slot.

    beats starts at beat 0 of the slot. The occasion starts at beat
    start + occasion x period and has R = repetitions repetitions, which the
    accumulator sums. Arguments and result are as for lte_job().
    """
    repetitions = _field(config, "repetitions")
    repetitions = repetitions if repetitions else 16
    align = _field(config, "start") + occasion * _field(config, "period")
    samples = frontend.frontend(beats, NR, config, [align], POINTS[NR] * repetitions, decim_multipliers)[0]
    summed = memory.accumulate(samples, repetitions)
    return _packets(NR, summed, config, header, occasion)


# ---------------------------------------------------------------------------
# Timeline
# ---------------------------------------------------------------------------

REGISTER_FIELDS = {
    0x100: [(LTE, "enable", 0, 1)],
    0x104: [(LTE, "nco_step", 0, 32)],
    0x108: [(LTE, "ratio", 0, 32)],
    0x10C: [(LTE, "subframes", 0, 10), (LTE, "even_frames", 16, 1)],
    0x110: [(LTE, "start", 0, 16)],
    0x114: [(LTE, "root_count", 0, 5)],
    0x118: [(LTE, "window", 0, 18), (LTE, "shifts", 24, 7)],
    0x11C: [(LTE, "threshold", 0, 16)],
    0x200: [(NR, "enable", 0, 1)],
    0x204: [(NR, "nco_step", 0, 32)],
    0x208: [(NR, "ratio", 0, 32)],
    0x20C: [(NR, "subframes", 0, 10)],
    0x210: [(NR, "start", 0, 16)],
    0x214: [(NR, "repetitions", 0, 4), (NR, "occasions", 16, 3)],
    0x218: [(NR, "period", 0, 16)],
    0x21C: [(NR, "root_count", 0, 4)],
    0x220: [(NR, "window", 0, 18), (NR, "shifts", 24, 7)],
    0x224: [(NR, "threshold", 0, 16)],
}


def _empty_set():
    settings = {tech: dict(DEFAULTS, roots=[0] * 16) for tech in (LTE, NR)}
    settings["frame"] = 0
    settings["subframe"] = 0
    return settings


def _copy_set(settings):
    copy = {tech: dict(settings[tech], roots=list(settings[tech]["roots"])) for tech in (LTE, NR)}
    copy["frame"] = settings["frame"]
    copy["subframe"] = settings["subframe"]
    return copy


def _write(settings, address, data):
    address &= 0xFFFC
    if address == 0x00C:
        settings["frame"] = data & 0x3FF
        settings["subframe"] = (data >> 10) & 0xF
    elif address in REGISTER_FIELDS:
        for tech, name, low, width in REGISTER_FIELDS[address]:
            settings[tech][name] = (data >> low) & ((1 << width) - 1)
    elif 0x140 <= address < 0x180:
        settings[LTE]["roots"][(address - 0x140) // 4] = data & 0x3FF
    elif 0x240 <= address < 0x260:
        settings[NR]["roots"][(address - 0x240) // 4] = data & 0xFF


def _commits(writes):
    """Commits as (earliest arrival, latest arrival, committed set, frame load)."""
    shadow = _empty_set()
    commits = []
    for cycle, address, data in sorted(writes, key=lambda write: write[0]):
        if (address & 0xFFFC) == 0x004:
            if data & 1:
                commits.append((cycle + COMMIT_CYCLES[0], cycle + COMMIT_CYCLES[1], _copy_set(shadow), bool(data & 2)))
        else:
            _write(shadow, address, data)
    return commits


def _marks(beat_cycles, strobes):
    """Beat index marked by each strobe: the first beat taken in or after its cycle."""
    marks = set()
    for strobe in strobes:
        index = int(np.searchsorted(beat_cycles, strobe, side="left"))
        if index < len(beat_cycles):
            marks.add(index)
    return marks


def _capture_end(occasion, beat_cycles):
    """Cycles of the fe_valid of an occasion's last sample, idle and behind the other technology."""
    tech = occasion["tech"]
    config = occasion["config"]
    repetitions = config["repetitions"] if config["repetitions"] else 16
    count = POINTS[LTE] if tech == LTE else POINTS[NR] * repetitions
    span = LTE_SEQUENCE_BEATS if tech == LTE else NR_REPETITION_BEATS * repetitions
    last = occasion["align_beat"] + span - 1
    if last >= len(beat_cycles):
        return None
    align = occasion["align_beat"] - occasion["arm_beat"]
    end = int(beat_cycles[last]) + frontend.lookahead_cycles(tech, align, config["ratio"], count)
    return end, end + frontend.INTERPOLATION_CYCLES


def _refusal(running, cycle, beat_cycles, margin):
    """Whether an arm at a beat 0 taken in cycle finds its technology's capture running.

    running is the technology's last aligned occasion. The result is
    (refused, edge). An occasion that was not captured has no capture to
    run. Within margin cycles of the capture end, or with the other
    technology's interpolation in between, the outcome is taken from the
    idle look-ahead and marked edge.
    """
    if running is None:
        return False, False
    ends = _capture_end(running, beat_cycles)
    if ends is None:
        inside = True
        edge = False
    else:
        fast, slow = ends
        inside = cycle <= fast
        edge = fast - margin < cycle <= slow + margin
    if not inside and not edge:
        return False, False
    return inside and bool(running["captured"]), edge or bool(running["edge"])


def _occasions(scenario, capture, margin):
    """Every occasion that the scheduler aligns, with its copy of the configuration.

    capture(occasion) decides at each align, in time order, whether the
    occasion is captured. An arm whose technology's capture still runs at
    its beat 0 is refused, and each occasion that it would have held is
    listed as refused at that beat 0.
    """
    beat_cycles = np.asarray(sorted(scenario["beat_cycles"]), dtype=np.int64)
    sub_marks = _marks(beat_cycles, scenario.get("subframe_strobes", []))
    slot_marks = _marks(beat_cycles, scenario.get("slot_strobes", []))
    commits = _commits(scenario.get("writes", []))

    timing_valid = False
    load_pending = False
    upcoming = (0, 0)
    current = (0, 0)
    settings = None
    applied = 0
    found = []
    armed = {LTE: None, NR: None}
    running = {LTE: None, NR: None}

    def arm(tech, index, cycle, decision, number, config, near_commit):
        refused, edge = _refusal(running[tech], int(cycle), beat_cycles, margin)
        if edge and running[tech] is not None:
            running[tech]["edge"] = True
        if not refused:
            armed[tech] = {"beat": index, "number": number, "config": dict(config), "edge": near_commit or edge}
            return
        if tech == LTE:
            count = 1
        else:
            count = config["occasions"]
        for k in range(count):
            found.append({
                "tech": tech, "frame": number[0], "subframe": number[1], "occasion": k,
                "arm_beat": index, "align_beat": index, "align_cycle": decision, "config": dict(config),
                "edge": near_commit or edge, "refused": True, "captured": False, "headers": None,
            })

    for index, cycle in enumerate(beat_cycles):
        decision = int(cycle) + INGRESS_CYCLES
        near_commit = False
        while applied < len(commits) and commits[applied][1] < decision:
            settings = commits[applied][2]
            if commits[applied][3]:
                upcoming = (settings["frame"], settings["subframe"])
                load_pending = True
            applied += 1
        if applied < len(commits) and commits[applied][0] <= decision:
            near_commit = True

        opened_valid = timing_valid or load_pending
        if index in sub_marks:
            number = upcoming
            lte = settings[LTE] if settings else DEFAULTS
            if (opened_valid and lte["enable"] and number[1] <= 9 and (lte["subframes"] >> number[1]) & 1
                    and not (lte["even_frames"] and number[0] & 1)):
                arm(LTE, index, cycle, decision, number, lte, near_commit)
        if index in slot_marks:
            number = upcoming if index in sub_marks else current
            valid = opened_valid if index in sub_marks else timing_valid
            nr = settings[NR] if settings else DEFAULTS
            if valid and nr["enable"] and number[1] <= 9 and (nr["subframes"] >> number[1]) & 1:
                arm(NR, index, cycle, decision, number, nr, near_commit)
        if index in sub_marks:
            current = upcoming
            frame, subframe = upcoming
            upcoming = ((frame + 1) % 1024, 0) if subframe >= 9 else (frame, subframe + 1)
            timing_valid = opened_valid
            load_pending = False

        # Aligns of the armed subframe and slot
        for tech in (LTE, NR):
            armed_now = armed[tech]
            if armed_now is None:
                continue
            offset = index - armed_now["beat"]
            config = armed_now["config"]
            if tech == LTE:
                occasion = 0 if offset == config["start"] else None
            else:
                occasion = None
                if config["period"] == 0:
                    if offset == config["start"] and config["occasions"]:
                        occasion = 0
                else:
                    k, rest = divmod(offset - config["start"], config["period"])
                    if offset >= config["start"] and rest == 0 and k < config["occasions"]:
                        occasion = k
            if occasion is not None:
                aligned = {
                    "tech": tech, "frame": armed_now["number"][0], "subframe": armed_now["number"][1],
                    "occasion": occasion, "arm_beat": armed_now["beat"], "align_beat": index,
                    "align_cycle": decision, "config": config, "edge": armed_now["edge"],
                    "refused": False, "captured": None, "headers": None,
                }
                found.append(aligned)
                capture(aligned, beat_cycles)

                # Only a captured occasion holds the capture that refuses an arm
                if aligned["captured"] or aligned["edge"]:
                    running[tech] = aligned
    return found, beat_cycles


def _ready_cycle(occasion, beat_cycles, slow, decim_multipliers):
    ends = _capture_end(occasion, beat_cycles)
    if ends is None:
        return None
    if slow:
        end = ends[1] + CAPTURE_CYCLES[1]
    else:
        end = ends[0] + CAPTURE_CYCLES[0]
    return end + INGRESS_CYCLES + 1


def _engine(jobs, slow):
    """Pass-level schedule of captured jobs: root hand-over cycles and release cycle of each.

    jobs lists dicts with tech, ready (first cycle the job can start) and
    roots. Report back-pressure is taken as absent.
    """
    prepare = {tech: PREPARE_CYCLES[tech][1 if slow else 0] for tech in (LTE, NR)}
    state = {"store_free": 0, "last_size": NR, "last_done": -10 ** 9, "now": 0}
    results = {id(job): {"roots": [], "release": None} for job in jobs}

    def run_pass(tech, earliest):
        accept = max(earliest, state["store_free"])
        if tech == NR and state["last_size"] == LTE:
            accept = max(accept, state["last_done"] + SWITCH_GAP_CYCLES + 1)
        state["store_free"] = accept + POINTS[tech]
        state["last_done"] = accept + POINTS[tech] - 1 + READ_DONE_CYCLES
        state["last_size"] = tech
        state["now"] = accept + 1
        return accept

    def run_forward(job):
        for _ in range(STREAMS):
            run_pass(job["tech"], state["now"])

    def run_root(job, index):
        setup = state["now"]
        results[id(job)]["roots"].append(setup)
        earliest = setup + 2 + prepare[job["tech"]]
        for stream in range(STREAMS):
            run_pass(job["tech"], earliest if stream == 0 else state["now"])
        if index == job["roots"] - 1:
            results[id(job)]["release"] = state["last_done"] + 1

    waiting = sorted(jobs, key=lambda job: job["ready"])
    lte_job_running = None
    lte_root = 0
    while waiting or lte_job_running:
        now = state["now"]
        nr = next((job for job in waiting if job["tech"] == NR and job["ready"] <= now), None)
        lte = next((job for job in waiting if job["tech"] == LTE and job["ready"] <= now), None)
        if nr:
            waiting.remove(nr)
            run_forward(nr)
            for index in range(nr["roots"]):
                run_root(nr, index)
        elif lte_job_running:
            run_root(lte_job_running, lte_root)
            lte_root += 1
            if lte_root == lte_job_running["roots"]:
                lte_job_running = None
        elif lte:
            waiting.remove(lte)
            lte_job_running = lte
            lte_root = 0
            run_forward(lte)
        else:
            state["now"] = min(job["ready"] for job in waiting)
    return results


def timeline(scenario, decim_multipliers=6, margin=64):
    """Occasions of a scenario: captured or overrun, with the header of each root.

    scenario is a dict with these keys, all times in clk cycles:

    - writes: (cycle, byte address, data) of each register write, at the
      cycle in which the write completes. The model assumes that every
      COMMIT is written with COMMIT_BUSY clear, and that the configuration
      reaches the clk domain 2 to 8 cycles later. A commit's configuration
      and frame load take effect together, from the first beat 0 after it
      arrives.
    - subframe_strobes, slot_strobes: strobe cycles.
    - beat_cycles: cycles in which the sample port takes a beat.

    No reset may fall inside the scenario. The result lists every occasion
    whose first beat comes, in time order, as a dict with tech (0 LTE, 1 NR),
    frame, subframe, occasion, arm_beat and align_beat (indexes into the
    beats), captured (True or False), config (the copy taken at arm), and
    edge. For a captured occasion whose job ends within the beats, headers
    lists the header fields of each root's packet, as lte_job() and nr_job()
    take them.

    An arm whose technology's capture still runs at its beat 0 is refused,
    and the running occasion goes on as if the arm had not come. Each
    occasion that the refused subframe or slot would have held is listed
    with refused True and captured False, and its align_beat and
    align_cycle are those of the beat 0, where it counts as an overrun.
    Every other occasion has refused False.

    Where a capture depends on when the engine releases the memory, the
    model runs the engine twice: once with every root prepared at once and
    the front end at its shortest delay, and once with the longest root
    preparation and front-end delay. An occasion is captured if the slow
    run has released the memory margin cycles before its first beat, and
    overruns if the fast run still holds it margin cycles after. Between the
    two it is marked edge, and so is an occasion whose arm or header count
    falls within a commit's arrival window or between the two runs. Tests
    should keep away from every edge.
    """
    jobs = []

    def capture(occasion, beat_cycles):
        tech = occasion["tech"]
        own = [job for job in jobs if job["tech"] == tech]
        if not own:
            occasion["captured"] = True
        else:
            previous = own[-1]
            runs = {}
            for slow in (False, True):
                timed = [dict(job, ready=job["ready_bounds"][slow]) for job in jobs]
                result = _engine(timed, slow)
                runs[slow] = result[id(timed[jobs.index(previous)])]["release"]
            cycle = occasion["align_cycle"]
            if runs[True] is not None and runs[True] + margin < cycle:
                occasion["captured"] = True
            elif runs[False] is None or runs[False] - margin >= cycle:
                occasion["captured"] = False
            else:
                occasion["captured"] = False
                occasion["edge"] = True
        if occasion["captured"]:
            fast = _ready_cycle(occasion, beat_cycles, False, decim_multipliers)
            slow = _ready_cycle(occasion, beat_cycles, True, decim_multipliers)
            jobs.append({
                "tech": tech, "roots": len(root_list(tech, occasion["config"])),
                "ready_bounds": {False: fast if fast is not None else 10 ** 12, True: slow if slow is not None else 10 ** 12},
                "occasion": occasion,
            })

    occasions, beat_cycles = _occasions(scenario, capture, margin)

    # Header of each root, with the overruns counted up to its hand-over
    runs = {}
    for slow in (False, True):
        timed = [dict(job, ready=job["ready_bounds"][slow]) for job in jobs]
        result = _engine(timed, slow)
        runs[slow] = [result[id(job)] for job in timed]
    overruns = {tech: [o["align_cycle"] for o in occasions if o["tech"] == tech and not o["captured"]] for tech in (LTE, NR)}
    handed = {LTE: [], NR: []}
    for position, job in enumerate(jobs):
        fast = runs[False][position]["roots"]
        slow = runs[True][position]["roots"]
        if job["ready_bounds"][True] >= 10 ** 12 or len(slow) < job["roots"]:
            continue
        for index in range(job["roots"]):
            handed[job["tech"]].append((fast[index], slow[index], position, index))
    for tech in (LTE, NR):
        previous = -10 ** 9
        for fast, slow, position, index in sorted(handed[tech]):
            occasion = jobs[position]["occasion"]
            count = sum(1 for cycle in overruns[tech] if previous < cycle <= slow)
            if any(fast - margin <= cycle <= slow + margin for cycle in overruns[tech]):
                occasion["edge"] = True
            previous = slow
            if occasion["headers"] is None:
                occasion["headers"] = []
            roots = root_list(tech, occasion["config"])
            occasion["headers"].append({
                "tech": tech, "last_root": int(index == len(roots) - 1), "overruns": min(count, 15),
                "frame": occasion["frame"], "subframe": occasion["subframe"],
                "occasion": occasion["occasion"], "root_index": index, "root": roots[index],
            })
    return occasions


def main():
    """Print the timelines of two small scenarios, as a smoke test of the model."""
    beats = [100 + 36 * n for n in range(30720 + 4000)]
    writes = [
        (10, 0x00C, 5 | (0 << 10)), (12, 0x200, 1), (14, 0x20C, 0x3FF), (16, 0x210, 100),
        (18, 0x214, 2 | (4 << 16)), (20, 0x218, 3000), (22, 0x21C, 2), (24, 0x240, 7), (26, 0x244, 9),
        (30, 0x004, 3),
    ]
    scenario = {"writes": writes, "subframe_strobes": [90], "slot_strobes": [90], "beat_cycles": beats}
    show(scenario, len(writes))

    # Run slot 0's occasion of 12 repetitions into slot 1, whose arm is refused
    beats = [100 + 36 * n for n in range(2 * 30720 + 1000)]
    writes = [
        (10, 0x00C, 5 | (0 << 10)), (12, 0x200, 1), (14, 0x20C, 0x003), (16, 0x210, 10000),
        (18, 0x214, 12 | (1 << 16)), (22, 0x21C, 1), (24, 0x240, 7), (30, 0x004, 3),
    ]
    strobes = [beats[100], beats[100 + 30720]]
    scenario = {"writes": writes, "subframe_strobes": strobes, "slot_strobes": strobes, "beat_cycles": beats}
    show(scenario, len(writes))


def show(scenario, writes):
    print("timeline: %d beats, %d writes" % (len(scenario["beat_cycles"]), writes))
    for occasion in timeline(scenario):
        print("tech %d frame %d.%d occasion %d beat %d captured %s refused %s edge %s headers %s" % (
            occasion["tech"], occasion["frame"], occasion["subframe"], occasion["occasion"],
            occasion["align_beat"], occasion["captured"], occasion["refused"], occasion["edge"],
            [(h["root_index"], h["overruns"]) for h in occasion["headers"] or []]))


if __name__ == "__main__":
    main()
