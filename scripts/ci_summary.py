"""Prints each continuous-integration check with its verdict and the closing count."""

import pathlib
import sys


def main(folder, checks):
    passed = 0
    failed = 0
    for check in checks:
        result = pathlib.Path(folder, f"{check}.result")
        verdict = result.read_text().strip() if result.exists() else "FAIL (no verdict)"
        log = pathlib.Path(folder, f"{check}.log")
        print(f"{check}: {verdict}")
        if verdict == "PASS":
            passed += 1
            continue
        failed += 1
        if log.exists():
            print("\n".join(log.read_text(errors="replace").splitlines()[-40:]))
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2:]))
