# Text edits for the mutant writers

import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def read_rtl(name):
    with open(os.path.join(ROOT, "rtl", name)) as handle:
        return handle.read()


def replace_once(text, pattern, replacement, what):
    result, count = re.subn(pattern, replacement, text, flags=re.MULTILINE)
    if count != 1:
        sys.exit(f"FAIL {what}: found {count} times, expected once")
    return result
