#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))

import gen_cases
import pi_cases

ENGINES = {"e3": 3, "e5": 5, "pi": 3}
RATE_SEED = 130
RUN_SECONDS = 600
RATE_LINE = re.compile(r"rate with the segment buffer full: (\d+) beats in (\d+) cycles, ([\d.]+) per 1000, "
                       r"worst (-?\d+) in")


def connections(text):
    chosen = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        chosen += range(int(first), int(last or first) + 1)
    return chosen


def read_sets(path):
    sets = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        design, conns, data, minimum = line.split()
        if design not in ENGINES or data not in ("placed", "unplaced") or (design == "pi" and data != "placed"):
            raise SystemExit(f"{path}:{number}: cannot read '{line}'")
        sets.append({"design": design, "text": conns, "conns": connections(conns), "placed": data == "placed",
                     "minimum": int(minimum), "folder": f"set{len(sets) + 1:02d}"})
    return sets


def generate(item, out):
    case = gen_cases.Case("rate", RATE_SEED)
    if item["design"] == "pi":
        pi_cases.rate_traffic(case, item["conns"])
    else:
        gen_cases.rate_traffic(case, item["conns"], item["placed"])
    _, outputs, problems = gen_cases.build(case, item["design"] == "pi", 2 * ENGINES[item["design"]])
    if problems:
        raise SystemExit(f"{item['folder']}: " + "; ".join(problems))
    gen_cases.write_case(out / item["folder"] / "rate", case, outputs)


def run(item, out, benches):
    folder = out / item["folder"]
    command = [str(benches[item["design"]]), "+test=rate", f"+cases={folder}", f"+rate_min={item['minimum']}",
               "+seed=1"]
    with open(folder / "run.log", "w") as log:
        try:
            subprocess.run(command, cwd=REPOSITORY, stdout=log, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            print(f"ERROR the run was stopped after {RUN_SECONDS} s", file=log)
    text = (folder / "run.log").read_text()
    lines = [line for line in text.splitlines() if line.strip()]
    found = RATE_LINE.search(text)
    errors = [line for line in lines if line.startswith("ERROR")]
    return {"passed": "BENCH PASS" in lines and not errors, "beats": int(found[1]) if found else None,
            "window": int(found[2]) if found else None, "rate": found[3] if found else "-",
            "worst": found[4] if found else "-", "error": errors[0] if errors else ""}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sets")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--bench", nargs=3, type=Path, required=True, metavar=("E3", "E5", "PI"))
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    sets = read_sets(arguments.sets)
    out = arguments.out.resolve()
    benches = dict(zip(("e3", "e5", "pi"), (bench.resolve() for bench in arguments.bench)))
    for item in sets:
        generate(item, out)
    with ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda item: run(item, out, benches), sets))

    width = max(len(item["text"]) for item in sets)
    print(f"{'set':6s} {'design':6s} {'connections':{width}s} {'data':8s} {'rate':>7s} {'worst':>5s} "
          f"{'minimum':>7s}  result")
    failed = 0
    for item, result in zip(sets, results):
        low = result["beats"] is None or result["beats"] * 1000 < item["minimum"] * result["window"]
        verdict = "PASS" if result["passed"] and not low else "FAIL"
        failed += verdict == "FAIL"
        print(f"{item['folder']:6s} {item['design']:6s} {item['text']:{width}s} "
              f"{'placed' if item['placed'] else 'unplaced':8s} {result['rate']:>7s} {result['worst']:>5s} "
              f"{item['minimum']:>7d}  {verdict}")
        if verdict == "FAIL" and result["error"] and " rate: " not in result["error"]:
            print(f"       {result['error']}")
    print(f"rates: {len(sets) - failed} of {len(sets)} sets at their minimum")
    print("RATES PASS" if failed == 0 else "RATES FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
