#!/usr/bin/env python3
"""Expected taps and SINGULAR_BINS of the bench's built solver cases.

The bench's run solver builds four capture streams from a rule (compact/tb.patch, build_case) and checks the
update's taps and SINGULAR_BINS against the words that this script prints from the reference model, with
TAP_CENTER 1, CAPTURE_DELAY 0 and no samples before the capture.
"""
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import orx_model as model  # noqa: E402


def streams(stimulus, seed=0, count=2048):
    """Reference and observation streams of one built case."""
    x = np.zeros((2, count), dtype=np.int64)
    y = np.zeros((2, count), dtype=np.int64)
    state = seed
    for n in range(count):
        if stimulus == "full_scale_dc":
            x[:, n] = y[:, n] = 32767
        elif stimulus == "quarter_image":
            x[:, n] = [(20000, 0), (0, 20000), (-20000, 0), (0, -20000)][n % 4]
            y[:, n] = (x[0, n] * 11 // 10, x[1, n] * 9 // 10)
        elif stimulus == "noise":
            for part in (0, 1):
                state = (state * 1664525 + 1013904223) & 0xFFFFFFFF
                x[part, n] = ((state >> 16) - 32768) >> 1
            y[:, n] = ((17 * x[0, n]) >> 6, (17 * x[1, n] + 3 * x[0, n]) >> 6)
    return x, y


CASES = (
    ("lambda_136", "zero", 0, 136),
    ("full_scale_dc", "full_scale_dc", 0, 0xFFFFFF),
    ("quarter_image", "quarter_image", 0, 256),
    ("noise_5046", "noise", 5046, 256),
)

for name, stimulus, seed, lam in CASES:
    x, y = streams(stimulus, seed)
    result = model.estimate(x[0], x[1], y[0], y[1], 0, 0, 0, lam, 3, 1)
    print(name, f"SINGULAR_BINS {result.solution.singular_register:08x}",
          " ".join(f"{word:08x}" for word in result.taps.words()))
