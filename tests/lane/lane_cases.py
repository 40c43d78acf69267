"""Lane partition test cases: link encoding, scenarios and expected results."""

import math
import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import concealment  # noqa: E402

# Link timing in rx_clk cycles (6.4 ns against 888.9 ps is 7.2 core cycles)
RX_PER_CHIRP = 312.5
LEAD_IN = 60
FRAME_START_LEAD = 4

# Link cycles of a chirp packed as tightly as the link allows: Line Start, idle,
# long packet, idle, and for the fate other a short packet of another type, idle
TIGHT_CHIRP = 260
TYPE_OTHER = 0x12

# Link cycles from a Line Start's idle cycle to an rx reset, enough for the
# Line Start to reach the tracker before the reset empties rx_fifo
RESET_LEAD = 12

# Link cycles from a Line Start's header to its long packet's header at most,
# which the fate gap uses in full
LONG_GAP = 8

# Register values used by every case, the timeout unless the case gives its own
CHIRP_INTERVAL = 2250
TIMEOUT = 2500

# Core cycles per rx_clk cycle in the bench, 6.4 ns against 888 ps
CORE_PER_RX = 6400 / 888

# Core cycles that an N or F command adds to its delay, so that an other
# link's announcement or relayed Frame Start reaches the lane when the own
# link's would from a header word at the same link cycle. In the case
# default_timeout_lag the own link's announcements then come 600 cycles
# after the other links'.
ANNOUNCE_DELAY = 52
FRAME_START_DELAY = 49

# Link cycles from an N or F command to the header word that it precedes
OTHER_LEAD = 100

# Packet data types
TYPE_FRAME_START = 0x00
TYPE_LINE_START = 0x02
TYPE_CHIRP = 0x30

ECC_COLUMNS = [
    0x07, 0x0B, 0x0D, 0x0E, 0x13, 0x15, 0x16, 0x19,
    0x1A, 0x1C, 0x23, 0x25, 0x26, 0x29, 0x2A, 0x2C,
    0x31, 0x32, 0x34, 0x38, 0x1F, 0x2F, 0x37, 0x3B,
]


def ecc(header):
    # Compute the six parity bits of a 24-bit header
    parity = 0
    for bit in range(24):
        if (header >> bit) & 1:
            parity ^= ECC_COLUMNS[bit]
    return parity


def header_bytes(data_type, field, flip_bits=(), ecc_high=0):
    # Build the four header bytes, with data bits flipped after the ECC and
    # ECC bits 7:6 set from ecc_high. One flip is corrected, and bits 3 and 4
    # together, or either ECC bit 7 or 6, are uncorrectable.
    header = (data_type & 0x3F) | ((field & 0xFFFF) << 8)
    parity = ecc(header) | (ecc_high << 6)
    for bit in flip_bits:
        header ^= 1 << bit
    return bytes([header & 0xFF, (header >> 8) & 0xFF, (header >> 16) & 0xFF, parity])


def crc16(data):
    # CRC-16 with x^16 + x^12 + x^5 + 1, bit 0 first, from 0xFFFF, no final inversion
    value = 0xFFFF
    for byte in data:
        value ^= byte
        for _ in range(8):
            value = (value >> 1) ^ (0x8408 if value & 1 else 0)
    return value


def to_words(data):
    # Pack bytes into 64-bit link words, byte 0 in bits 7:0
    padded = data + bytes((-len(data)) % 8)
    return [int.from_bytes(padded[i:i + 8], "little") for i in range(0, len(padded), 8)]


def chirp_samples(seed, frame, chirp):
    # Give each (bin, receiver) a target that rotates from chirp to chirp
    samples = {}
    for b in range(128):
        for r in range(4):
            amplitude = 2000 + ((b * 37 + r * 11 + seed * 5) % 23) * 700
            step = 0.2 + 0.05 * ((b + r + seed) % 9)
            phase = 0.3 * b + 0.7 * r + step * (chirp + 16 * frame)
            real = int(round(amplitude * math.cos(phase))) + ((b * 13 + chirp * 7 + r) % 5) - 2
            imag = int(round(amplitude * math.sin(phase))) + ((b * 3 + chirp * 5 + r) % 7) - 3
            samples[(b, r)] = concealment.join_sample(real, imag)
    return samples


def payload_bytes(samples):
    # Place sample (bin b, receiver r) at byte 16b + 4r
    data = bytearray(2048)
    for (b, r), value in samples.items():
        data[16 * b + 4 * r:16 * b + 4 * r + 4] = value.to_bytes(4, "little")
    return bytes(data)


def slot_words(samples):
    # Word 4k + r holds bin 2k in bits 31:0 and bin 2k + 1 in bits 63:32
    words = []
    for k in range(64):
        for r in range(4):
            words.append(samples[(2 * k, r)] | (samples[(2 * k + 1, r)] << 32))
    return words


def conceal(prev, prev2, following, prev_ok, phase_ok, next_ok):
    # Rebuild a chirp of slot words with the reference model, both halves of each word
    words = []
    for i in range(256):
        halves = []
        for shift in (0, 32):
            halves.append(concealment.predict(
                (prev[i] >> shift) & 0xFFFFFFFF if prev_ok else 0,
                (prev2[i] >> shift) & 0xFFFFFFFF if phase_ok else 0,
                (following[i] >> shift) & 0xFFFFFFFF if next_ok else 0,
                prev_ok, phase_ok, next_ok))
        words.append(halves[0] | (halves[1] << 32))
    return words


# Each case: frames of (number, chirps), a fate for some (frame, chirp), extra link events.
# Fates: good, crc (CRC-bad payload), missing (nothing on the link), cut (rx reset in the
# long packet), header (corrected single-bit error in the Line Start header), silent
# (nothing on the link from this chirp to the end), line_error (uncorrectable Line Start
# header), packet_error (uncorrectable long packet header), packet_absent (Line Start
# without a long packet), corrected (corrected headers on the Line Start and the long
# packet), other (as corrected, then a short packet of another type with a corrected header),
# short (long packet ended early after 121 words, then a short packet of another type with a
# corrected header), short_error (a short packet of another type with an uncorrectable header
# between the Line Start and the long packet), reset_wait (rx reset between the Line Start and
# the long packet, the Line Start already read by the tracker), gap (a short packet of another
# type with a corrected header between the Line Start and the long packet, which starts LONG_GAP
# link cycles after the Line Start), late (as good, with the long packet LONG_GAP link cycles after
# the Line Start and idle cycles between), split_cut (as cut, with the rx reset split at the tracker).
#
# Case keys beyond the frames and fates: lost_frame_starts gives frames whose Frame Start header
# on the own link is uncorrectable, by two data bits (data) or by ECC bit 7 (ecc), or is lost to an rx
# reset right after it (reset). other_frame_starts
# gives frames whose Frame Start the other links relay, other_lines that the other links announce
# every chirp. Both come lag core cycles (a number, or a function of the frame) ahead of the own link.
UNCORRECTABLE = (3, 4)
CASES = {
    "clean": {
        "about": "two clean frames, one corrected Line Start header",
        "frames": [(1, 6), (2, 6)],
        "fates": {(0, 4): "header"},
    },
    "crc_bad": {
        "about": "a CRC-bad chirp whose n + 2 arrives during its rebuild",
        "frames": [(5, 6)],
        "fates": {(0, 2): "crc"},
        "n2_writes": 1,
    },
    "missing": {
        "about": "a chirp absent from the link, settled by the next Line Start",
        "frames": [(7, 6)],
        "fates": {(0, 3): "missing"},
    },
    "consecutive": {
        "about": "three chirps lost in a row, settled by deadlines",
        "frames": [(9, 8)],
        "fates": {(0, 2): "crc", (0, 3): "missing", (0, 4): "missing"},
    },
    "last_lost": {
        "about": "the last chirp of a frame lost, next frame back to back",
        "frames": [(11, 6), (12, 6)],
        "fates": {(0, 5): "missing"},
    },
    "rx_reset": {
        "about": "an rx reset in the middle of a long packet",
        "frames": [(13, 6)],
        "fates": {(0, 3): "cut"},
    },
    "n2_drop": {
        "about": "n + 2 dropped while the rebuild of n waits for its quarter",
        "frames": [(15, 7)],
        "fates": {(0, 2): "crc"},
        "space_hold": (2, 1, 7600),
        "dropped": {(0, 4)},
    },
    "empty_rebuild": {
        "about": "chirps 0 and 1 lost, so chirp 1 is rebuilt from chirp 2 alone",
        "frames": [(19, 6)],
        "fates": {(0, 0): "missing", (0, 1): "missing"},
    },
    "line_lost": {
        "about": "a CRC-bad chirp whose next chirp loses its Line Start",
        "frames": [(21, 7)],
        "fates": {(0, 2): "crc", (0, 3): "line_error"},
        "merge_check": (0, 2),
    },
    "packet_lost": {
        "about": "a CRC-bad chirp whose next chirp loses its long packet header",
        "frames": [(23, 7)],
        "fates": {(0, 2): "crc", (0, 3): "packet_error"},
        "start_check": (0, 2),
    },
    "packet_absent": {
        "about": "a CRC-bad chirp whose next chirp sends no long packet",
        "frames": [(25, 7)],
        "fates": {(0, 2): "crc", (0, 3): "packet_absent"},
        "start_check": (0, 2),
    },
    "relay_late": {
        "about": "the next frame's chirp 0 queued behind its Line Start while the relay is late",
        "frames": [(27, 6), (28, 6)],
        "fates": {(0, 4): "crc", (0, 5): "packet_error"},
        "relay_delay": (1, 95),
    },
    "corrected_run": {
        "about": "eight chirps back to back, each with two corrected headers",
        "frames": [(31, 8)],
        "fates": {(0, c): "corrected" for c in range(8)},
        "tight": TIGHT_CHIRP,
    },
    "corrected_other": {
        "about": "eight chirps back to back, each followed by a packet of another type, all headers corrected",
        "frames": [(33, 8)],
        "fates": {(0, c): "other" for c in range(8)},
        "tight": TIGHT_CHIRP + 2,
    },
    "short_other": {
        "about": "a long packet ended early, with a corrected packet of another type one idle cycle later",
        "frames": [(35, 6)],
        "fates": {(0, 2): "short"},
    },
    "packet_error_merge": {
        "about": "a CRC-bad chirp whose next chirp loses its long packet header, timed to the merge",
        "frames": [(37, 7)],
        "fates": {(0, 2): "crc", (0, 3): "packet_error"},
        "merge_check": (0, 2),
    },
    "short_error": {
        "about": "a short packet with an uncorrectable header between a Line Start and its long packet",
        "frames": [(39, 6)],
        "fates": {(0, 2): "short_error"},
    },
    "reset_wait": {
        "about": "a CRC-bad chirp whose next chirp has an rx reset between its Line Start and long packet",
        "frames": [(41, 7)],
        "fates": {(0, 2): "crc", (0, 3): "reset_wait"},
        "merge_check": (0, 2),
    },
    "absent_line_lost": {
        "about": "a chirp without its long packet, whose next chirp loses its Line Start",
        "frames": [(43, 7)],
        "fates": {(0, 2): "packet_absent", (0, 3): "line_error"},
        "merge_check": (0, 2),
        "timeout": 4800,
    },
    "packet_gap": {
        "about": "long packets at the longest gap after their Line Starts, a short packet between",
        "frames": [(45, 6)],
        "fates": {(0, c): "gap" for c in range(6)},
        "gap_check": True,
    },
    "deadline": {
        "about": "a silent link after chirp 3, settled by deadlines alone",
        "frames": [(17, 6)],
        "fates": {(0, 4): "silent", (0, 5): "silent"},
        "deadline_check": (3, 4),
    },
    "frame_start_lost": {
        "about": "frame 1's Frame Start lost on the own link by two flipped data bits, relayed from the other links",
        "frames": [(61, 4), (62, 4), (63, 4), (64, 4)],
        "fates": {},
        "lost_frame_starts": {1: "data"},
        "other_frame_starts": {1},
    },
    "frame_start_ecc_lost": {
        "about": "frame 1's Frame Start lost on the own link by ECC bit 7, relayed from the other links",
        "frames": [(65, 4), (66, 4), (67, 4), (68, 4)],
        "fates": {},
        "lost_frame_starts": {1: "ecc"},
        "other_frame_starts": {1},
    },
    "frame_start_reset_lost": {
        "about": "frame 1's Frame Start lost to an rx reset right after it on the own link, relayed from the other links",
        "frames": [(73, 4), (74, 4), (75, 4), (76, 4)],
        "fates": {},
        "lost_frame_starts": {1: "reset"},
        "other_frame_starts": {1},
    },
    "frame_start_lost_everywhere": {
        "about": "frame 1's Frame Start lost on every link, only the Line Start indices starting again",
        "frames": [(69, 4), (70, 4), (71, 4), (72, 4)],
        "fates": {},
        "lost_frame_starts": {1: "data"},
    },
    "default_timeout_lag": {
        "about": "the own link 600 cycles behind the others and long packets 8 link cycles late, at the default timeout",
        "frames": [(73, 6), (74, 6), (75, 6)],
        "fates": {(f, c): "late" for f in range(3) for c in range(6)},
        "timeout": None,
        "interval": None,
        "lead_in": 160,
        "lag": 600,
        "other_frame_starts": {0, 1, 2},
        "other_lines": True,
    },
    "deadline_at_long_end": {
        "about": "deadlines drifting across the LONG_END, the own link 564 to 575 cycles behind and its rx_clk 150 ppm slow",
        "frames": [(80 + f, 4) for f in range(36)],
        "fates": {(f, c): "late" for f in range(36) for c in range(4)},
        "lead_in": 160,
        "lag": lambda f: 564 + 0.3 * f,
        "other_frame_starts": set(range(36)),
        "other_lines": True,
        "rx_slow_ppm": 150,
        "settle_once": True,
    },
    "relay_deadlines": {
        "about": "a silent link, a frame of 8 chirps opened by the relay alone, every chirp counted missing at its deadline",
        "frames": [(121, 8)],
        "fates": {(0, c): "silent" for c in range(8)},
        "other_frame_starts": {0},
        "interval": 2100,
        "timeout": 2700,
        "missing_offset": True,
    },
    "relay_deadlines_short": {
        "about": "as relay_deadlines, at the shortest interval and timeout",
        "frames": [(123, 8)],
        "fates": {(0, c): "silent" for c in range(8)},
        "other_frame_starts": {0},
        "interval": 1900,
        "timeout": 2000,
        "missing_offset": True,
    },
    "rebuild_rate": {
        "about": "a CRC-bad chirp rebuilt while the next chirp but one arrives, chirps 264 link cycles apart",
        "frames": [(125, 6)],
        "fates": {(0, 2): "crc"},
        "tight": 264,
        "rate_check": 2,
    },
    "reset_split": {
        "about": "an rx reset in a long packet, split at the tracker so that its count output takes it a cycle late",
        "frames": [(127, 6)],
        "fates": {(0, 3): "split_cut"},
    },
}


def case_lag(case, f):
    """Return the core cycles by which the other links lead the own link in frame f."""
    lag = case.get("lag", 0)
    return lag(f) if callable(lag) else lag


def stimulus(name):
    """Return the stimulus lines of a case, one command per line."""
    return schedule(name)[0]


def long_packets(name):
    """Return the (frame, chirp) of each long packet sent, in order."""
    return schedule(name)[1]


def schedule(name):
    # Write the stimulus lines and note the long packets sent
    case = CASES[name]
    packets = []
    lines = [f"# Generated by tests/lane/make_cases.py: {case['about']}."]
    lines.append("# W word: one valid word. I n: n idle rx cycles. R n: rx reset for n rx cycles.")
    lines.append("# S q c n: hold mrg_space bit q low for n core cycles from Line Start c.")
    lines.append("# Q n: hold the next relayed Frame Start for n core cycles.")
    if case.get("other_frame_starts") or case.get("other_lines"):
        lines.append("# F d n: relay the other links' Frame Start n after d core cycles.")
        lines.append("# N d c f: announce the other links' chirp c of frame f after d core cycles.")
    if "split_cut" in case["fates"].values():
        lines.append("# X n: rx reset for n rx cycles, split at the tracker.")
    cycle = 0
    commands = []
    others = []
    stretch = CORE_PER_RX * (1 + case.get("rx_slow_ppm", 0) * 1e-6)

    def other(start, delay, line):
        # Place an other link's command OTHER_LEAD link cycles ahead of the header at start
        core = OTHER_LEAD * stretch + delay - case_lag(case, f)
        others.append((start - OTHER_LEAD, line.format(int(round(core)))))

    # Schedule the chirps on a fixed grid
    chirp_number = 0
    for f, (number, chirps) in enumerate(case["frames"]):
        for c in range(chirps):
            spacing = case.get("tight", RX_PER_CHIRP)
            start = case.get("lead_in", LEAD_IN) + int(round(spacing * chirp_number))
            chirp_number += 1
            fate = case["fates"].get((f, c), "good")
            if c == 0:
                commands.append((start - FRAME_START_LEAD, "frame", number, f, c, fate))
                if f in case.get("other_frame_starts", ()):
                    other(start - FRAME_START_LEAD, FRAME_START_DELAY, f"F {{}} {number}")
            commands.append((start, "chirp", number, f, c, fate))
            if case.get("other_lines"):
                other(start, ANNOUNCE_DELAY, f"N {{}} {c} {number}")

    silent = False
    for start, kind, number, f, c, fate in commands:
        if fate == "silent":
            silent = True
        if silent:
            continue
        if start > cycle:
            lines.append(f"I {start - cycle}")
            cycle = start
        if kind == "frame":
            delay = case.get("relay_delay")
            if delay and delay[0] == f:
                lines.append(f"Q {delay[1]}")
            lost = case.get("lost_frame_starts", {}).get(f)
            flip = UNCORRECTABLE if lost == "data" else ()
            word = int.from_bytes(header_bytes(TYPE_FRAME_START, number, flip, 2 if lost == "ecc" else 0), "little")
            lines.append(f"W {word:016x}")
            cycle += 1
            if lost == "reset":
                lines.append("R 4")
                lines.append("I 3")
                cycle += 8
            continue
        if fate == "missing":
            continue

        # Announce the chirp
        flip = {"header": (3,), "corrected": (3,), "other": (3,), "line_error": UNCORRECTABLE}.get(fate, ())
        word = int.from_bytes(header_bytes(TYPE_LINE_START, c, flip), "little")
        lines.append(f"W {word:016x}")
        lines.append("I 1")
        cycle += 2
        hold = case.get("space_hold")
        if hold and hold[1] == c and f == 0:
            lines.append(f"S {hold[0]} {c} {hold[2]}")

        if fate == "packet_absent":
            continue

        # Put a short packet with an uncorrectable header, or an rx reset, before the long packet
        if fate == "short_error":
            word = int.from_bytes(header_bytes(TYPE_OTHER, c, UNCORRECTABLE), "little")
            lines.append(f"W {word:016x}")
            lines.append("I 1")
            cycle += 2
        if fate == "late":
            lines.append(f"I {LONG_GAP - 2}")
            cycle += LONG_GAP - 2
        if fate == "gap":
            word = int.from_bytes(header_bytes(TYPE_OTHER, c, (7,)), "little")
            lines.append(f"W {word:016x}")
            lines.append(f"I {LONG_GAP - 3}")
            cycle += LONG_GAP - 2
        if fate == "reset_wait":
            lines.append(f"I {RESET_LEAD}")
            lines.append("R 4")
            lines.append("I 3")
            cycle += RESET_LEAD + 8

        # Send the long packet
        packets.append((f, c))
        payload = payload_bytes(chirp_samples(len(name), f, c))
        crc = crc16(payload)
        if fate == "crc":
            payload = bytearray(payload)
            payload[100] ^= 0x10
            payload = bytes(payload)
        flip = {"packet_error": UNCORRECTABLE, "corrected": (5,), "other": (5,)}.get(fate, ())
        packet = header_bytes(TYPE_CHIRP, 2048, flip) + payload + crc.to_bytes(2, "little")
        words = to_words(packet)
        if fate == "short":
            for word in words[:121]:
                lines.append(f"W {word:016x}")
            word = int.from_bytes(header_bytes(TYPE_OTHER, c, (7,)), "little")
            lines.append("I 1")
            lines.append(f"W {word:016x}")
            cycle += 123
            continue
        if fate in ("cut", "split_cut"):
            for word in words[:120]:
                lines.append(f"W {word:016x}")
            lines.append("R 4" if fate == "cut" else "X 4")
            cycle += 124
            continue
        for word in words:
            lines.append(f"W {word:016x}")
        cycle += len(words)

        # Follow with a short packet of another type
        if fate == "other":
            word = int.from_bytes(header_bytes(TYPE_OTHER, c, (7,)), "little")
            lines.append("I 1")
            lines.append(f"W {word:016x}")
            cycle += 2

    lines.append("I 400")
    lines.append("E")
    return place(lines, others), packets


def place(lines, others):
    # Insert the other links' commands at their link cycles, splitting idle runs
    others = sorted(others, key=lambda item: item[0])
    placed = []
    cycle = 0
    for line in lines:
        kind = line.split()[0]
        length = {"W": 1, "I": int(line.split()[-1]) if kind == "I" else 0, "R": 1 + int(line.split()[-1]) if kind == "R" else 0}.get(kind, 0)
        if kind == "X":
            length = 2 + int(line.split()[-1])
        while others and others[0][0] < cycle + length and kind == "I":
            step = max(others[0][0] - cycle, 0)
            if step:
                placed.append(f"I {step}")
            cycle += step
            length -= step
            placed.append(others.pop(0)[1])
        while others and others[0][0] <= cycle:
            placed.append(others.pop(0)[1])
        if kind == "I" and length == 0:
            continue
        placed.append(f"I {length}" if kind == "I" else line)
        cycle += length
    if others:
        raise ValueError("a command of the other links falls after the stimulus ends")
    return placed


def expected(name):
    """Return the chirps that the lane must send, in order, and its counters."""
    case = CASES[name]
    received = {}
    for f, (number, chirps) in enumerate(case["frames"]):
        for c in range(chirps):
            received[(f, c)] = slot_words(chirp_samples(len(name), f, c))

    # Chirps without a good stored packet are rebuilt
    def flagged(f, c):
        fate = case["fates"].get((f, c), "good")
        lost = ("crc", "short", "missing", "cut", "split_cut", "silent", "line_error", "packet_error", "packet_absent", "reset_wait")
        return fate in lost or (f, c) in case.get("dropped", set())

    chirps_out = []
    counters = {"crc": 0, "corrected": 0, "uncorrectable": 0, "missing": 0, "rebuilt": 0, "dropped": 0}
    for f, (number, chirps) in enumerate(case["frames"]):
        delivered = []
        holds = []
        for c in range(chirps):
            fate = case["fates"].get((f, c), "good")
            if fate == "header":
                counters["corrected"] += 1
            if fate == "corrected":
                counters["corrected"] += 2
            if fate == "other":
                counters["corrected"] += 3
            if fate in ("short", "gap"):
                counters["corrected"] += 1
            if fate in ("line_error", "packet_error", "short_error"):
                counters["uncorrectable"] += 1
            if c == 0 and case.get("lost_frame_starts", {}).get(f) in ("data", "ecc"):
                counters["uncorrectable"] += 1
            if fate in ("line_error", "reset_wait"):
                counters["dropped"] += 1
            if not flagged(f, c):
                delivered.append(received[(f, c)])
                holds.append(True)
                chirps_out.append({"frame": f, "chirp": c, "rebuilt": False, "words": received[(f, c)]})
                continue
            # Use n - 1 only when it holds a chirp, received or rebuilt from a neighbour
            prev_ok = c >= 1 and holds[c - 1]
            phase_ok = c >= 2
            next_ok = c + 1 < chirps and not flagged(f, c + 1)
            words = conceal(
                delivered[c - 1] if prev_ok else None,
                delivered[c - 2] if phase_ok else None,
                received[(f, c + 1)] if next_ok else None,
                prev_ok, phase_ok, next_ok)
            delivered.append(words)
            holds.append(prev_ok or next_ok)
            chirps_out.append({"frame": f, "chirp": c, "rebuilt": True, "words": words})
            counters["rebuilt"] += 1
            if fate in ("crc", "short"):
                counters["crc"] += 1
            else:
                counters["missing"] += 1
            if (f, c) in case.get("dropped", set()):
                counters["dropped"] += 1
    return chirps_out, counters
