#!/usr/bin/env python3
"""Writes a design description and a sign-off configuration that run the base testbench on the
patched rtl of pta_pi, optionally with some runs reading another case folder."""
import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="folder of the patched rtl")
    parser.add_argument("--out", required=True, help="folder for the written files")
    parser.add_argument("--name", required=True, help="name of the configuration")
    parser.add_argument("--tests", nargs="+", help="runs to keep, by test name")
    parser.add_argument("--case-root", nargs="+", default=[], metavar="TEST=FOLDER",
                        help="case folder that a run reads instead of tests/cases")
    arguments = parser.parse_args()

    rtl = pathlib.Path(arguments.rtl)
    out = pathlib.Path(arguments.out)
    design = json.loads(pathlib.Path("designs/pta.json").read_text())

    files = sorted(rtl.glob("*.sv"))
    if not files:
        print(f"error: no rtl in {rtl}", file=sys.stderr)
        return 1
    package = rtl / "pta_pkg.sv"
    design["files"] = [str(package)] + [str(path) for path in files if path != package]

    runs = design["bench"]["plusargs"]
    if arguments.tests:
        wanted = [f"+test={test}" for test in arguments.tests]
        missing = sorted(set(wanted) - set(runs))
        if missing:
            print(f"error: the bench has no run {missing}", file=sys.stderr)
            return 1
        runs = wanted

    roots = {}
    for entry in arguments.case_root:
        test, _, folder = entry.partition("=")
        if f"+test={test}" not in runs or not folder:
            print(f"error: {entry} names no run of this configuration", file=sys.stderr)
            return 1
        roots[test] = folder
    runs = [f"{run} +cases={roots[run[6:]]}" if run[6:] in roots else run for run in runs]
    design["bench"]["plusargs"] = runs
    design["bench"]["data"] = sorted(set(design["bench"]["data"]) | set(roots.values()))

    out.mkdir(parents=True, exist_ok=True)
    design_path = out / f"{arguments.name}.json"
    design_path.write_text(json.dumps(design, indent=2) + "\n")

    config = pathlib.Path("signoff/pta.toml").read_text()
    if 'design = "designs/pta.json"' not in config:
        print("error: signoff/pta.toml does not name designs/pta.json", file=sys.stderr)
        return 1
    config = config.replace('design = "designs/pta.json"', f'design = "{design_path}"')
    (out / f"{arguments.name}.toml").write_text(config)
    print(f"wrote {design_path} and {out / arguments.name}.toml with runs {', '.join(runs)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
