import importlib.util
import sys
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]

if str(HERE) not in sys.path:
    sys.path.insert(0, str(HERE))

# A model named on PYTHONPATH is tested in place of this checkout's own.
if importlib.util.find_spec("ipd") is None:
    sys.path.insert(0, str(ROOT / "model"))

pytest.register_assert_rewrite("support")
