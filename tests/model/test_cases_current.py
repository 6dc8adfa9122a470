# Committed vectors against the generator

import filecmp
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"

# The layout cases are written by their own scripts, not by the generator
OTHERS = {"layout"}


def test_cases_match_generator(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "tests" / "gen_cases.py"), "--out", str(tmp_path)],
                   check=True, stdout=subprocess.DEVNULL)
    fresh = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*") if path.is_file())
    committed = sorted(path.relative_to(CASES) for path in CASES.rglob("*")
                       if path.is_file() and path.relative_to(CASES).parts[0] not in OTHERS)
    assert fresh == committed
    stale = [str(name) for name in fresh
             if not filecmp.cmp(tmp_path / name, CASES / name, shallow=False)]
    assert not stale, f"regenerate tests/cases: {stale}"
    print(f"{len(fresh)} files in tests/cases match the generator")
