import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gen_cases import FIRST_LINES, NOTHING, Case, Return, check_cases, write_cases  # noqa: E402

SMALL = Case(name="small", frames=1, shots=50, tail=4, window=0, binexp=2, separation=8, rates=[500] * 8,
             first=Return(40, 2, 500), second=NOTHING, background=Return(0, 100), weights=[1, 0, 0, 0], bins=1024)


def test_check_passes_on_fresh_files(tmp_path):
    write_cases(tmp_path, [SMALL])
    assert check_cases(tmp_path, [SMALL], FIRST_LINES[1024]) == ([], 1)
    assert (tmp_path / "small.hex").read_text().startswith(FIRST_LINES[1024] + "\n")


def test_check_fails_on_a_changed_word(tmp_path):
    write_cases(tmp_path, [SMALL])
    path = tmp_path / "small.hex"
    lines = path.read_text().splitlines()
    lines[-1] = f"{int(lines[-1], 16) ^ 1 << 47:016x}"
    path.write_text("\n".join(lines) + "\n")
    failures, _ = check_cases(tmp_path, [SMALL], FIRST_LINES[1024])
    assert failures == [f"{path} differs from the generator"]


def test_check_fails_on_missing_and_stale_files(tmp_path):
    write_cases(tmp_path, [SMALL])
    (tmp_path / "small.hex").rename(tmp_path / "old.hex")
    failures, _ = check_cases(tmp_path, [SMALL], FIRST_LINES[1024])
    assert failures == [f"{tmp_path / 'small.hex'} is missing", f"{tmp_path / 'old.hex'} is no longer generated"]
