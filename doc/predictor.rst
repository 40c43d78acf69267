.. Concealment arithmetic

The predictor rebuilds a lost sample x[n] of one range bin and receiver from
its neighbours x[n-1], x[n-2] and x[n+1]. It turns the phase step between
x[n-2] and x[n-1] into a unit phasor u, rotates x[n-1] forward and x[n+1] back
by u, and averages the two. The arithmetic is exact, and the Python model
``model/concealment.py`` gives the same result as the RTL on every input.

Ports
~~~~~

``rtl/predictor.sv`` takes ``LANES`` samples a cycle, with ``LANES`` = 1 or 2.
Each lane has its own datapath, and the lanes share the valid bit and the
flags. Sample i of a bus is in bits 32i + 31 to 32i.

.. list-table:: Predictor ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Use
   * - clk
     - in
     - 1
     - clk_core
   * - reset_n
     - in
     - 1
     - Synchronous reset, active low, of the valid pipeline
   * - in_valid
     - in
     - 1
     - The inputs hold one sample for each lane
   * - in_prev
     - in
     - 32 x LANES
     - x[n-1]
   * - in_prev2
     - in
     - 32 x LANES
     - x[n-2]
   * - in_next
     - in
     - 32 x LANES
     - x[n+1]
   * - in_prev_ok
     - in
     - 1
     - x[n-1] lies in the frame and holds a chirp
   * - in_phase_ok
     - in
     - 1
     - x[n-1] and x[n-2] both lie in the frame
   * - in_next_ok
     - in
     - 1
     - x[n+1] was received good and lies in the frame
   * - out_valid
     - out
     - 1
     - out_sample holds rebuilt samples
   * - out_sample
     - out
     - 32 x LANES
     - The rebuilt samples

Timing
~~~~~~

The predictor is fully pipelined and never stalls. You may raise ``in_valid``
in every cycle, and ``out_valid`` follows it 11 cycles later with the samples
in the same order. At ``LANES`` = 1 the second sample of a slot word leaves one
cycle after the first, so a word takes 12 cycles against the budget of 16. Only
the valid pipeline is reset. The data registers load only with their stage's
valid bit, so synthesis can gate their clocks.

The stages are as follows.

.. list-table:: Predictor pipeline
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - Find the reduction shift s and weight the neighbours for the estimate
   * - 2
     - Reduce a and b to 12 bits
   * - 3 and 4
     - Form p = a' x conj(b') and the larger magnitude of its components
   * - 5
     - Normalize p
   * - 6 and 7
     - Form q and look up R[k]
   * - 8 and 9
     - Scale, round and clamp u
   * - 10 and 11
     - Form, round and saturate the estimate

Arithmetic
~~~~~~~~~~

A sample is 32 bits, with I in bits 15:0 and Q in bits 31:16, both two's
complement. Let a = x[n-1], b = x[n-2] and c = x[n+1]. In the steps below,
the operator >>> is an arithmetic shift right, which rounds toward minus
infinity.

1. Reduce the operands. The shift s is the smallest value from 0 to 4 for
   which all four components v of a and b satisfy
   -2^(11+s) <= v < 2^(11+s). Each component becomes
   sat12((v + r) >>> s), where r = 2^(s-1) for s > 0 and r = 0 for s = 0, and
   sat12 clamps to -2048 to 2047. The results are a' and b', each 12-bit
   signed.

2. Form the product p = a' x conj(b') exactly, as a 25-bit signed value.

   pI = a'I x b'I + a'Q x b'Q

   pQ = a'Q x b'I - a'I x b'Q

3. Take u = (1024, 0), the unit phasor 1.0 in Q2.10, when ``phase_ok`` is 0
   or when pI = pQ = 0, and skip steps 4 to 6.

4. Normalize p. Let m = max(\|pI\|, \|pQ\|) and L be its bit length,
   floor(log2 m) + 1. For L > 11, pn = p >>> (L - 11). For L < 11,
   pn = p << (11 - L). For L = 11, pn = p. The larger magnitude of pn then
   lies from 1024 to 2048, and each component fits 12-bit signed.

5. Square the magnitude. q = pnI^2 + pnQ^2, from 2^20 to 2^23, and
   k = q >> 14, from 64 to 512.

6. Scale to a unit phasor. uI = (pnI x R[k] + 4096) >>> 13 and
   uQ = (pnQ x R[k] + 4096) >>> 13, each clamped to -1024 to 1024. u is
   12-bit signed in Q2.10.

7. Estimate. A = a x u and C = c x conj(u), exactly.

   AI = aI x uI - aQ x uQ, AQ = aI x uQ + aQ x uI

   CI = cI x uI + cQ x uQ, CQ = cQ x uI - cI x uQ

   The flags choose the estimate as in the table below. Each component is then
   saturated to -32768 to 32767, and the output is {estQ, estI}.

.. list-table:: Estimate by neighbour
   :header-rows: 1

   * - prev_ok
     - next_ok
     - est
   * - 1
     - 1
     - (A + C + 1024) >>> 11
   * - 1
     - 0
     - (A + 512) >>> 10
   * - 0
     - 1
     - (C + 512) >>> 10
   * - 0
     - 0
     - 0

The table
~~~~~~~~~

R[k] = round(65536 / sqrt(k + 0.5)) for k = 64 to 512, rounding half up. The
449 entries are 13-bit, from 8160 at k = 64 to 2895 at k = 512. The model
computes each entry with integers only, as (isqrt(2^35 div (2k + 1)) + 1) div 2.
``model/generate_predictor_cases.py`` writes the table into the case statement
of ``rtl/predictor.sv``, so rerun it after any change to the model.

Special cases
~~~~~~~~~~~~~

When ``phase_ok`` is 0, ``in_prev2`` is ignored and u = 1. Since u = (1024, 0)
returns a x u exactly as a, a chirp 0 rebuilt from chirp 1 alone equals chirp 1.

``prev_ok`` is 0 when x[n-1] was rebuilt from neither neighbour, so the chirp
after it is rebuilt from x[n+1] alone. With chirps 0 and 1 of a frame lost and
chirp 2 at 1000 + 0j in every sample, chirp 1 is rebuilt as 1000 + 0j.

Small samples can round to a zero product. For example, x[n-2] = (12000, 0)
gives s = 3, which reduces x[n-1] = (2, -1) to (0, 0), so u = 1.

The product is taken from x[n-1] and x[n-2] whether they were received or
rebuilt. When several chirps in a row are lost, each rebuilt chirp is the
earlier neighbour of the next, so u carries the phase step of the last two good
chirps forward. For a target rotating by 60 or 90 degrees a chirp, with two or
three chirps lost in a row, every rebuilt sample of the model stays within 4
LSBs plus 6/1024 of the amplitude of the true sample, over amplitudes from 256
to 30,000.

Checking the predictor
~~~~~~~~~~~~~~~~~~~~~~

Run ``python3 tests/predictor/run.py``. It checks the model on the cases above,
checks the table in the RTL against the model, holds every case file in
``tests/cases/predictor`` to the model, lints the RTL, and streams each case
file through the predictor in Verilator at ``LANES`` = 1 and 2 with random
gaps. It ends with PASS or FAIL and exits non-zero on a failure.
