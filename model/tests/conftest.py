# ------------------------------------------------------------------
# conftest.py - import paths for the model tests
# ------------------------------------------------------------------
import sys
from pathlib import Path

TESTS = Path(__file__).resolve().parent
ROOT = TESTS.parents[1]

for path in (ROOT, TESTS):
    if str(path) not in sys.path:
        sys.path.insert(0, str(path))
