"""Review cases of the sum-to-one arithmetic, run as a test."""

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def test_review_sum_faults():
    script = os.path.join(HERE, "review", "sum_faults.py")
    result = subprocess.run([sys.executable, script], capture_output=True, text=True, timeout=600)
    assert result.returncode == 0, result.stdout + result.stderr
