#!/usr/bin/env python3
"""Lane partition unit tests.

Builds chirp_lane with its testbench in Verilator, runs every case in
tests/cases/lane/ and checks the chirps sent on the partition link, their
tags and data against the concealment model, the counters, and for the
deadline case the time of the first rebuilt chirp. Cases with their own
checks take each chirp as settled once, time every MISSING count from the
relayed Frame Start, or time a rebuilt chirp's 256 words at LANES = 2.
Exits non-zero when a case file is stale, the build fails, an assertion
fires or a check fails.
"""

import argparse
import os
import subprocess
import sys
import time

from lane_cases import CASES, CHIRP_INTERVAL, ROOT, TIMEOUT, chirp_samples, expected, long_packets, slot_words, stimulus

BUILD = os.path.join(ROOT, "build", "lane")
CASE_FOLDER = os.path.join(ROOT, "tests", "cases", "lane")
THREADS = 3

# Cycles that the deadline case allows after the exact deadline: the expiry
# and the settling are registered
DEADLINE_SLACK = 2

# Cycles allowed from the end of n + 1's long packet to the last word of a
# rebuilt n on the partition link: the 600 of the merge budget less the top's
# two link slices, bank write issue, last bank read, beats and output slice
LANE_MERGE_BOUND = 600 - 2 - 1 - 7

# Shortest long packet on the link in words, cut packets included
LONG_PACKET_WORDS = 100

# Cycles without an entry after which a Line Start stops waiting for its
# long packet, as in rtl/chirp_tracker.sv
LONG_WAIT = 115

SOURCES = [
    "rtl/chirp_pkg.sv",
    "rtl/chirp_lane.sv",
    "rtl/chirp_tracker.sv",
    "rtl/chirp_sender.sv",
    "rtl/slot_arbiter.sv",
    "rtl/deadline_timer.sv",
    "rtl/age_counter.sv",
    "rtl/lane_out.sv",
    "rtl/lane_counters.sv",
    "rtl/csi_rx.sv",
    "rtl/rx_fifo.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/sram_256x64.sv",
    "rtl/predictor.sv",
    "tb/fakeram_256x64.sv",
    "tests/lane/lane_tb.sv",
]


def check_cases():
    # Compare each committed stimulus with its generator
    stale = []
    for name in CASES:
        path = os.path.join(CASE_FOLDER, f"{name}.stim")
        if not os.path.exists(path):
            stale.append(name)
            continue
        with open(path) as handle:
            if handle.read() != "\n".join(stimulus(name)) + "\n":
                stale.append(name)
    return stale


def build(lanes):
    # Compile the testbench once for each predictor width
    folder = os.path.join(BUILD, f"sim_lanes{lanes}")
    os.makedirs(folder, exist_ok=True)
    sources = [os.path.join(ROOT, path) for path in SOURCES]
    missing = [path for path in sources if not os.path.exists(path)]
    if missing:
        print(f"  missing files: {' '.join(missing)}")
        return None
    command = [
        "verilator", "--binary", "--timing", "--assert",
        "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-j", str(THREADS),
        "--top-module", "lane_tb",
        f"-GLANES={lanes}",
        "-Mdir", os.path.join(folder, "obj"),
    ] + sources
    log_path = os.path.join(folder, "build.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"  build failed, see {log_path}")
        return None
    return os.path.join(folder, "obj", "Vlane_tb")


def parse_log(path):
    # Split the log into chirps, announcements and counters
    chirps = []
    announcements = []
    counters = None
    writes = None
    settles = []
    events = {"K": [], "L": [], "T": [], "O": [], "G": [], "F": [], "U": [], "X": []}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "B":
                chirps.append({"cycle": int(fields[1]), "chirp": int(fields[2]), "rebuilt": fields[3] == "1", "words": []})
            elif fields[0] == "L" and chirps:
                chirps[-1]["last"] = int(fields[1])
                events["L"].append([int(value) for value in fields[1:]])
            elif fields[0] == "D":
                chirps[-1]["words"].append((int(fields[1]), fields[2] == "1", fields[3] == "1", int(fields[4], 16)))
            elif fields[0] == "A":
                announcements.append((int(fields[1]), int(fields[2]), int(fields[3])))
            elif fields[0] == "C":
                counters = [int(value) for value in fields[1:]]
            elif fields[0] == "P":
                writes = [int(value) for value in fields[1:]]
            elif fields[0] == "M":
                settles.append((int(fields[1]), int(fields[2])))
            elif fields[0] in events:
                events[fields[0]].append([int(value) for value in fields[1:]])
    return chirps, announcements, counters, writes, settles, events


def check_timing(name, chirps, events):
    # Time the merge of a rebuilt n from the end of n + 1's long packet, and
    # the rebuild start of n against the LONG_START of n + 2
    errors = []
    case = CASES[name]
    packets = long_packets(name)
    rebuilt = [c["chirp"] for c in chirps if c["rebuilt"]]
    if "merge_check" in case:
        frame, chirp = case["merge_check"]
        ends = [cycle for cycle, words in events["K"] if words >= LONG_PACKET_WORDS]
        lasts = [cycle for cycle, index in events["L"] if index == chirp]
        if len(ends) != len(packets) or (frame, chirp + 1) not in packets or not lasts:
            return [f"merge check: {len(ends)} long packet ends against {len(packets)} sent, or chirp {chirp} not sent"]
        merge = lasts[0] - ends[packets.index((frame, chirp + 1))]
        print(f"    last word of chirp {chirp} left {merge} cycles after chirp {chirp + 1}'s long packet ended, allowed {LANE_MERGE_BOUND}")
        if merge > LANE_MERGE_BOUND:
            errors.append(f"merge check: chirp {chirp} took {merge} cycles, allowed {LANE_MERGE_BOUND}")
    if case.get("gap_check"):
        waits = [count for cycle, count in events["G"]]
        if len(waits) != len(packets):
            return errors + [f"gap check: {len(waits)} long packets taken after a waiting Line Start, {len(packets)} sent"]
        print(f"    longest wait for a long packet: {max(waits)} of {LONG_WAIT} cycles")
        if max(waits) >= LONG_WAIT:
            errors.append(f"gap check: a Line Start waited {max(waits)} cycles, limit {LONG_WAIT}")
    if "start_check" in case:
        frame, chirp = case["start_check"]
        taken = [p for p in packets if case["fates"].get(p) != "packet_error"]
        starts = [cycle for (cycle,) in events["T"]]
        reads = [cycle for (cycle,) in events["O"]]
        if chirp not in rebuilt or (frame, chirp + 2) not in taken or len(reads) != len(taken) or len(starts) != len(rebuilt):
            return ["start check: rebuild starts or LONG_START reads do not match the case"]
        lead = reads[taken.index((frame, chirp + 2))] - starts[rebuilt.index(chirp)]
        print(f"    rebuild of chirp {chirp} started {lead} cycles before the LONG_START of chirp {chirp + 2} was taken")
        if lead <= 0:
            errors.append(f"start check: rebuild of chirp {chirp} started {-lead} cycles after the LONG_START of chirp {chirp + 2}")
    return errors


def check_settle_once(name, chirps, counters):
    # Require each chirp sent good with its received data, or rebuilt and
    # counted once in MISSING, REBUILT and DROPPED, since its long packet came
    errors = []
    case = CASES[name]
    order = [(f, c) for f, (number, count) in enumerate(case["frames"]) for c in range(count)]
    if len(chirps) != len(order):
        errors.append(f"sent {len(chirps)} chirps, expected {len(order)}")
    rebuilt = 0
    for got, (f, c) in zip(chirps, order):
        label = f"frame {f} chirp {c}"
        if len(got["words"]) != 256 or any(word[0] != c for word in got["words"]):
            errors.append(f"{label}: {len(got['words'])} words tagged {got['chirp']}")
            continue
        if got["rebuilt"]:
            rebuilt += 1
        elif [word[3] for word in got["words"]] != slot_words(chirp_samples(len(name), f, c)):
            errors.append(f"{label}: sent good with data other than received")
    if counters is None:
        return errors + ["no counters in the log"]
    crc, corrected, uncorrectable, missing, rebuilt_count, dropped = counters
    print(f"    chirps sent rebuilt {rebuilt} of {len(order)}, MISSING {missing}, REBUILT {rebuilt_count}, DROPPED {dropped}")
    if not (missing == rebuilt_count == dropped == rebuilt):
        errors.append(f"MISSING {missing}, REBUILT {rebuilt_count} and DROPPED {dropped} against {rebuilt} chirps sent rebuilt")
    if crc or corrected or uncorrectable:
        errors.append(f"CRC {crc}, corrected {corrected}, uncorrectable {uncorrectable}, expected none")
    return errors


def check_missing_offset(name, events):
    # Time each MISSING count from the relayed Frame Start, the interval and
    # the timeout, and require the same offset for every chirp
    case = CASES[name]
    starts = [cycle for cycle, number in events["F"]]
    counts = [cycle for cycle, value in events["U"]]
    if len(starts) != 1 or len(counts) != case["frames"][0][1]:
        return [f"missing offset: {len(starts)} relayed Frame Starts and {len(counts)} MISSING counts"]
    offsets = [cycle - (starts[0] + r * case["interval"] + case["timeout"]) for r, cycle in enumerate(counts)]
    print(f"    MISSING counts from each chirp's deadline: {' '.join(str(offset) for offset in offsets)}")
    if len(set(offsets)) != 1:
        return [f"missing offset: chirps {', '.join(str(r) for r in range(len(offsets)) if offsets[r] != offsets[0])} counted at offsets other than chirp 0's {offsets[0]}"]
    return []


def check_rate(name, lanes, chirps):
    # Require each rebuilt chirp's 256 words in 256 consecutive cycles
    errors = []
    for got in chirps:
        if not got["rebuilt"]:
            continue
        cycles = got["last"] - got["cycle"] + 1
        print(f"    rebuilt chirp {got['chirp']} left in {cycles} cycles")
        if cycles != 256:
            errors.append(f"rate check: rebuilt chirp {got['chirp']} took {cycles} cycles for 256 words at LANES = {lanes}")
    return errors


def check_split(events):
    # Say whether the tracker's count output had taken the reset at the split edge
    if len(events["X"]) != 1:
        return ["split check: no split rx reset in the log"]
    cycle, held, taken = events["X"][0]
    if taken != held:
        print(f"    split at cycle {cycle}: the count output took {taken} at the reset's first edge and was held at {held}")
    else:
        print(f"    split at cycle {cycle}: the count output had not taken the reset at its first edge, nothing to split")
    return []


def check_case(name, lanes, chirps, announcements, counters, writes, settles, events):
    # Compare the link output with the expected chirps and counters
    case = CASES[name]
    if case.get("settle_once"):
        return check_settle_once(name, chirps, counters)
    errors = []
    if case.get("missing_offset"):
        errors += check_missing_offset(name, events)
    if case.get("rate_check") == lanes:
        errors += check_rate(name, lanes, chirps)
    if "split_cut" in case["fates"].values():
        errors += check_split(events)
    want_chirps, want_counters = expected(name)
    if len(chirps) != len(want_chirps):
        errors.append(f"sent {len(chirps)} chirps, expected {len(want_chirps)}")
    for got, want in zip(chirps, want_chirps):
        label = f"frame {want['frame']} chirp {want['chirp']}"
        if len(got["words"]) != 256:
            errors.append(f"{label}: {len(got['words'])} words")
            continue
        if any(word[0] != want["chirp"] for word in got["words"]):
            errors.append(f"{label}: chirp tag {got['chirp']}")
        if any(word[1] != want["rebuilt"] for word in got["words"]):
            errors.append(f"{label}: rebuilt tag {got['rebuilt']}, expected {want['rebuilt']}")
        if [word[2] for word in got["words"]] != [False] * 255 + [True]:
            errors.append(f"{label}: last flag not on word 255 alone")
        wrong = [i for i in range(256) if got["words"][i][3] != want["words"][i]]
        if wrong:
            i = wrong[0]
            errors.append(f"{label}: {len(wrong)} words differ, first word {i} {got['words'][i][3]:016x} against {want['words'][i]:016x}")
    names = ["crc", "corrected", "uncorrectable", "missing", "rebuilt", "dropped"]
    if counters is None:
        errors.append("no counters in the log")
    else:
        for key, value in zip(names, counters):
            if value != want_counters[key]:
                errors.append(f"counter {key} is {value}, expected {want_counters[key]}")

    # Require n + 2 words written into the slot of n - 2 during the rebuild of n,
    # which at LANES = 2 ends before n + 2 arrives
    if CASES[name].get("n2_writes") == lanes:
        if writes is None:
            errors.append("no n + 2 write count in the log")
        else:
            print(f"    n + 2 words written during the rebuild: {writes[0]}, cycles waiting for the read address: {writes[1]}")
            if writes[0] == 0:
                errors.append("no n + 2 word was written during the rebuild")

    # Time each silent chirp's settling from the earliest deadline given to it.
    # A chirp enters the window when the chirp three before it has been sent,
    # and takes deadlines from the reference then and from every later one.
    if CASES[name].get("deadline_check"):
        silent = [c for (f, c), fate in CASES[name]["fates"].items() if fate == "silent"]
        for chirp in silent:
            sent = [c["cycle"] for c in chirps if c["chirp"] == chirp - 3]
            slot_settles = [cycle for cycle, mask in settles if mask & (1 << (chirp % 4))]
            if not sent or not slot_settles:
                errors.append(f"deadline case: no entry or no settling found for chirp {chirp}")
                continue
            entry = sent[0] + 258
            before = [a for a in announcements if a[0] <= entry]
            references = ([before[-1]] if before else []) + [a for a in announcements if a[0] > entry]
            deadlines = [cycle + (chirp - index) * CHIRP_INTERVAL + TIMEOUT for cycle, index, _ in references if chirp - index <= 15]
            settled = [cycle for cycle in slot_settles if cycle > entry]
            if not deadlines or not settled:
                errors.append(f"deadline case: no deadline or settling for chirp {chirp}")
                continue
            late = settled[0] - min(deadlines)
            print(f"    chirp {chirp} settled {late} cycles after its deadline")
            if late < 0 or late > DEADLINE_SLACK:
                errors.append(f"deadline case: chirp {chirp} settled {late} cycles from its deadline, allowed 0 to {DEADLINE_SLACK}")
    return errors + check_timing(name, chirps, events)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("cases", nargs="*", help="cases to run, all by default")
    parser.add_argument("--stimulus-folder", default=CASE_FOLDER, help="folder of the stimulus files")
    parser.add_argument("--lanes", type=int, action="append", help="predictor lanes, 1 and 2 by default")
    arguments = parser.parse_args()
    names = arguments.cases or list(CASES)

    print("checking the case files")
    stale = check_cases()
    if stale and arguments.stimulus_folder == CASE_FOLDER:
        print(f"  stale case files: {' '.join(stale)} (run tests/lane/make_cases.py)")
        print(f"0 passed, {len(names)} failed")
        return 1

    passed = 0
    failed = 0
    for lanes in arguments.lanes or [1, 2]:
        print(f"building chirp_lane with its testbench at LANES = {lanes}")
        start = time.time()
        binary = build(lanes)
        if binary is None:
            failed += len(names)
            continue
        print(f"  built in {time.time() - start:.0f} s")

        for name in names:
            print(f"case {name} at LANES = {lanes}: {CASES[name]['about']}")
            folder = os.path.join(BUILD, "runs", f"{name}_lanes{lanes}")
            os.makedirs(folder, exist_ok=True)
            log_path = os.path.join(folder, "lane.log")
            run_path = os.path.join(folder, "run.log")
            chirps = CASES[name]["frames"][0][1]
            command = [
                binary,
                f"+stimulus={os.path.join(os.path.abspath(arguments.stimulus_folder), name + '.stim')}",
                f"+log={log_path}",
                f"+chirps={chirps}",
            ]
            # Leave a register at its default when the case gives None
            for key, default in (("interval", CHIRP_INTERVAL), ("timeout", TIMEOUT)):
                if CASES[name].get(key, default) is not None:
                    command.append(f"+{key}={CASES[name].get(key, default)}")
            if "rx_slow_ppm" in CASES[name]:
                command.append(f"+rx_slow_ppm={CASES[name]['rx_slow_ppm']}")
            start = time.time()
            with open(run_path, "w") as log:
                result = subprocess.run(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT, timeout=600)
            with open(run_path) as log:
                output = log.read()
            errors = []
            if result.returncode != 0 or "LANE TEST DONE" not in output:
                errors.append(f"simulation failed (exit {result.returncode}), see {run_path}")
                errors += [line for line in output.splitlines() if "Assertion" in line or "Error" in line][:5]
            else:
                errors = check_case(name, lanes, *parse_log(log_path))
            if errors:
                failed += 1
                print(f"  FAIL in {time.time() - start:.1f} s")
                # Give the counters first, then the first chirps that differ
                errors = [e for e in errors if e.startswith("counter")] + [e for e in errors if not e.startswith("counter")]
                for error in errors[:12]:
                    print(f"    {error}")
                if len(errors) > 12:
                    print(f"    and {len(errors) - 12} more")
            else:
                passed += 1
                print(f"  pass in {time.time() - start:.1f} s")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
