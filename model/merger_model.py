# Chirp merger block model

import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

try:
    from concealment import rebuild_sample as shared_rebuild_sample
except ImportError:
    shared_rebuild_sample = None

SAMPLES = 512
BEATS = 256
LANES = 4
UNIT = 1024

GOOD = "good"
CRC_BAD = "crc_bad"
MISSING = "missing"


@dataclass
class LinkChirp:
    """One chirp as sent on one link: its status and, when sent, its 512 words."""

    status: str
    words: list = field(default_factory=list)


@dataclass
class Frame:
    """One frame: chirps_per_frame and, for each of the four links, its chirps in order."""

    chirps_per_frame: int
    links: list


@dataclass
class OutputChirp:
    """One chirp on the cube output: index, tuser and the 512 words of each lane."""

    index: int
    user: int
    lanes: list


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def split(word):
    # Unpack I from bits 15:0 and Q from bits 31:16
    return to_signed(word, 16), to_signed(word >> 16, 16)


def join(sample):
    return ((sample[1] & 0xFFFF) << 16) | (sample[0] & 0xFFFF)


def clamp(value, low, high):
    return max(low, min(high, value))


def reciprocal_root(k):
    # Round 65536 / sqrt(k + 0.5) half up; floor(2x) is isqrt(2^35 / (2k + 1))
    target = (1 << 35) // (2 * k + 1)
    root = 0
    for bit in range(20, -1, -1):
        trial = root | (1 << bit)
        if trial * trial <= target:
            root = trial
    return (root + 1) >> 1


def own_rebuild_sample(prev, prev2, next_sample, prev_ok, phase_ok, next_ok):
    """Rebuild one (i, q) sample from x[n-1], x[n-2] and x[n+1]."""
    # Find the shared shift of the earlier pair
    components = list(prev) + list(prev2)
    shift = next(s for s in range(5) if all(-(1 << (11 + s)) <= v < (1 << (11 + s)) for v in components))
    rounding = (1 << (shift - 1)) if shift else 0
    a = [clamp((v + rounding) >> shift, -2048, 2047) for v in prev]
    b = [clamp((v + rounding) >> shift, -2048, 2047) for v in prev2]

    # Form the phase product and normalize it
    p = (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])
    if not phase_ok or p == (0, 0):
        u = (UNIT, 0)
    else:
        length = max(abs(p[0]), abs(p[1])).bit_length()
        if length > 11:
            n = (p[0] >> (length - 11), p[1] >> (length - 11))
        else:
            n = (p[0] << (11 - length), p[1] << (11 - length))
        scale = reciprocal_root((n[0] * n[0] + n[1] * n[1]) >> 14)
        u = tuple(clamp((v * scale + 4096) >> 13, -UNIT, UNIT) for v in n)

    # Rotate both neighbours and average what is available
    forward = (prev[0] * u[0] - prev[1] * u[1], prev[0] * u[1] + prev[1] * u[0])
    backward = (next_sample[0] * u[0] + next_sample[1] * u[1], next_sample[1] * u[0] - next_sample[0] * u[1])
    if prev_ok and next_ok:
        estimate = ((forward[0] + backward[0] + 1024) >> 11, (forward[1] + backward[1] + 1024) >> 11)
    elif prev_ok:
        estimate = ((forward[0] + 512) >> 10, (forward[1] + 512) >> 10)
    elif next_ok:
        estimate = ((backward[0] + 512) >> 10, (backward[1] + 512) >> 10)
    else:
        estimate = (0, 0)
    return tuple(clamp(v, -32768, 32767) for v in estimate)


def rebuild_sample(prev, prev2, next_sample, prev_ok, phase_ok, next_ok):
    # Prefer the concealment model's function when it provides one
    if shared_rebuild_sample is not None:
        return tuple(shared_rebuild_sample(prev, prev2, next_sample, prev_ok, phase_ok, next_ok))
    return own_rebuild_sample(prev, prev2, next_sample, prev_ok, phase_ok, next_ok)


def flags(index, chirps_per_frame, prev_holds, next_good):
    """Return prev_ok, phase_ok and next_ok for rebuilding chirp `index`.

    prev_holds tells whether chirp index - 1 holds a chirp, that is, whether it
    was received good or rebuilt from at least one neighbour. A chirp rebuilt
    from neither holds zeros, which give u = 1, so phase_ok needs no such test.
    """
    prev_ok = index != 0 and prev_holds
    phase_ok = index >= 2
    next_ok = index + 1 < chirps_per_frame and next_good
    return prev_ok, phase_ok, next_ok


def rebuild_chirp(prev, prev2, next_words, index, chirps_per_frame, next_good, prev_holds=True):
    """Rebuild chirp `index` of a frame from the lane's slots and its next neighbour."""
    prev_ok, phase_ok, next_ok = flags(index, chirps_per_frame, prev_holds, next_good)
    words = []
    for s in range(SAMPLES):
        following = split(next_words[s]) if next_ok else (0, 0)
        words.append(join(rebuild_sample(split(prev[s]), split(prev2[s]), following, prev_ok, phase_ok, next_ok)))
    return words


def merge(frames):
    """Return the output chirps of a run of frames, in order, as an ideal merger sends them."""
    output = []
    slots = [[[0] * SAMPLES, [0] * SAMPLES] for _ in range(LANES)]
    holds = [False] * LANES
    for frame in frames:
        cpf = frame.chirps_per_frame
        for index in range(cpf):
            lanes = []
            rebuilt = 0
            for lane in range(LANES):
                chirp = frame.links[lane][index]
                if chirp.status == GOOD:
                    words = list(chirp.words)
                    chirp_holds = True
                else:
                    rebuilt |= 1 << lane
                    following = frame.links[lane][index + 1] if index + 1 < cpf else None
                    next_good = following is not None and following.status == GOOD
                    next_words = following.words if next_good else None
                    words = rebuild_chirp(slots[lane][0], slots[lane][1], next_words, index, cpf, next_good, holds[lane])
                    prev_ok, _, next_ok = flags(index, cpf, holds[lane], next_good)
                    chirp_holds = prev_ok or next_ok

                # Keep the words as the lane's slot history
                slots[lane] = [words, slots[lane][0]]
                holds[lane] = chirp_holds
                lanes.append(words)
            user = index | (rebuilt << 16) | ((1 << 20) if index == 0 else 0)
            output.append(OutputChirp(index, user, lanes))
    return output


def beats(chirp):
    """Return the 256 AXI beats of an output chirp as integers of 256 bits."""
    result = []
    for beat in range(BEATS):
        value = 0
        for position in range(8):
            channel = (beat % 2) * 8 + position
            lane, receiver = divmod(channel, 4)
            value |= chirp.lanes[lane][4 * (beat // 2) + receiver] << (32 * position)
        result.append(value)
    return result
