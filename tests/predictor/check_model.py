"""Reference model checks for the concealment arithmetic."""

import cmath
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import concealment as model
import merger_model

# Allow 4 sample LSBs plus 6 LSBs of u (Q2.10) of the amplitude.
# Bins of 2048 and above must also keep amplitude and rotation within 6 LSBs of u.
SAMPLE_LSBS = 4
STEP_LSBS = 6
LARGE = 2048


def check_zero_product():
    # Round x[n-2] = (12000, 0) and x[n-1] = (2, -1) to a zero product
    shift, reduced, reduced2 = model.reduce_pair((2, -1), (12000, 0))
    product = model.conjugate_product(reduced, reduced2)
    step = model.phase_step((2, -1), (12000, 0), 1)
    ok = product == (0, 0) and step == (model.UNIT, 0)
    return ok, f"shift {shift}, a' {reduced}, b' {reduced2}, product {product}, u {step}"


def target_chirps(degrees, count, rng):
    # Give each of the 512 bins its own amplitude and start phase
    bins = model.SAMPLES_PER_CHIRP
    amplitudes = [256 * (30000 / 256) ** (i / (bins - 1)) for i in range(bins)]
    phases = [rng.uniform(0, 2 * math.pi) for _ in range(bins)]
    ideal = [
        [cmath.rect(amplitude, phase + math.radians(degrees) * chirp)
         for amplitude, phase in zip(amplitudes, phases)]
        for chirp in range(count)
    ]
    words = [[model.join_sample(round(v.real), round(v.imag)) for v in chirp] for chirp in ideal]
    return ideal, words


def rotating_error(degrees, lost, phase_ok, rng):
    """Rebuild a run of lost chirps in sequence and return the worst errors."""
    first = 3
    ideal, chirps = target_chirps(degrees, first + lost + 2, rng)
    worst_excess = -math.inf
    worst_amplitude = 0.0
    worst_rotation = 0.0
    for chirp in range(first, first + lost):
        next_ok = chirp == first + lost - 1
        chirps[chirp] = model.conceal_chirp(chirps[chirp - 1], chirps[chirp - 2],
                                            chirps[chirp + 1], 1, phase_ok, next_ok)
        for rebuilt, expected in zip(chirps[chirp], ideal[chirp]):
            value = complex(*model.split_sample(rebuilt))
            bound = SAMPLE_LSBS + STEP_LSBS * abs(expected) / 1024
            worst_excess = max(worst_excess, abs(value - expected) - bound)
            if abs(expected) >= LARGE:
                amplitude = abs(value) / abs(expected) - 1 if value else -1.0
                rotation = cmath.phase(value / expected) if value else math.pi
                worst_amplitude = max(worst_amplitude, abs(amplitude) * 1024)
                worst_rotation = max(worst_rotation, abs(rotation) * 1024)
    return worst_excess, worst_amplitude, worst_rotation


def check_rotating(degrees, lost, phase_ok=1):
    excess, amplitude, rotation = rotating_error(degrees, lost, phase_ok,
                                                 random.Random(degrees * 10 + lost))
    ok = excess <= 0 and amplitude <= STEP_LSBS and rotation <= STEP_LSBS
    detail = (f"{degrees} degrees, {lost} lost: margin {-excess:.2f} sample LSB to the bound, "
              f"amplitude {amplitude:.2f} and rotation {rotation:.2f} LSB of u")
    return ok, detail


def check_first_chirp():
    # Rebuild chirp 0 from chirp 1 alone, which must return chirp 1
    rng = random.Random(1)
    chirp1 = [rng.getrandbits(32) for _ in range(model.SAMPLES_PER_CHIRP)]
    others = [rng.getrandbits(32) for _ in range(model.SAMPLES_PER_CHIRP)]
    rebuilt = model.conceal_chirp(others, others, chirp1, 0, 0, 1)
    return rebuilt == chirp1, "chirp 0 from chirp 1 alone"


def check_after_empty_rebuild(old_rule=False):
    # Lose chirps 0 and 1 and send chirp 2 as 1000 + 0j in every sample.
    # Chirp 0 is rebuilt from neither neighbour, so chirp 1 must come from
    # chirp 2 alone. The old rule took chirp 0 as the earlier neighbour.
    good = model.join_sample(1000, 0)
    link = [merger_model.LinkChirp(merger_model.MISSING), merger_model.LinkChirp(merger_model.MISSING)]
    link += [merger_model.LinkChirp(merger_model.GOOD, [good] * merger_model.SAMPLES) for _ in range(2)]
    frame = merger_model.Frame(4, [link] * merger_model.LANES)
    if old_rule:
        zeros = [0] * merger_model.SAMPLES
        chirp1 = merger_model.rebuild_chirp(zeros, zeros, link[2].words, 1, 4, True, prev_holds=True)
    else:
        chirp1 = merger_model.merge([frame])[1].lanes[0]
    values = sorted(set(model.split_sample(word) for word in chirp1))
    return values == [(1000, 0)], f"chirp 1 rebuilt as {values}"


def checks():
    """Yield (name, passed, detail) for each model check."""
    yield ("zero product gives u = 1",) + check_zero_product()
    yield ("first chirp copies its neighbour",) + check_first_chirp()
    yield ("chirp after one rebuilt from neither",) + check_after_empty_rebuild()
    failed, detail = check_after_empty_rebuild(old_rule=True)
    yield ("empty rebuild check rejects the index-only prev_ok", not failed, detail)
    for degrees in (60, 90):
        for lost in (2, 3):
            yield (f"rotating target {degrees}/{lost}",) + check_rotating(degrees, lost)

    # Expect the rotating check to fail with u held at 1
    for degrees in (60, 90):
        failed, detail = check_rotating(degrees, 2, phase_ok=0)
        yield (f"rotating check rejects u = 1 at {degrees}", not failed, detail)


def main():
    failures = 0
    for name, passed, detail in checks():
        print(f"{'PASS' if passed else 'FAIL'}: model {name}: {detail}")
        failures += not passed
    return failures


if __name__ == "__main__":
    sys.exit(1 if main() else 0)
