import subprocess
import sys
import tempfile
from pathlib import Path

# Each block SPEF in the case folder opens with "// expect pass" or "// expect TEXT". A passing case must
# give top nets in the block's own units, and any other must stop the stitching with TEXT in its message.
UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")


def units(path):
    return [line.split() for line in Path(path).read_text().splitlines() if line.split()[:1] and line.split()[0] in UNITS]


def main():
    case_dir = Path(sys.argv[1])
    connections = case_dir / "pair.nets"
    cases = sorted(case_dir.glob("*.spef"))
    if not cases or not connections.exists():
        sys.exit(f"two_instance_spef_cases: no case or no pair.nets in {case_dir}")
    failures = 0
    with tempfile.TemporaryDirectory() as work:
        for case in cases:
            first = case.read_text().splitlines()[0]
            if not first.startswith("// expect "):
                sys.exit(f"two_instance_spef_cases: {case} does not open with its expectation")
            expect = first[len("// expect "):].strip()
            output = Path(work) / case.name
            run = subprocess.run([sys.executable, "scripts/two_instance_spef.py", str(case), str(connections), str(output)],
                                 capture_output=True, text=True)
            message = (run.stdout + run.stderr).strip()
            if expect == "pass":
                good = run.returncode == 0 and output.exists() and units(output) == units(case)
                verdict = "writes the block's units" if good else f"exit {run.returncode}, units {units(output) if output.exists() else 'none'}"
            else:
                good = run.returncode != 0 and expect in message
                verdict = f"stops: {message}" if good else f"exit {run.returncode}: {message}"
            print(f"{'pass' if good else 'FAIL'}: {case.stem}: {verdict}")
            failures += not good
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
