# =============================================================================
# conftest.py
# Import path for the reference model tests
# =============================================================================

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))
