"""Points a copy's design.json at the copied files, as paths from the project root."""

import argparse
import json
from pathlib import Path


def relocate(value, copy):
    if isinstance(value, list):
        return [relocate(entry, copy) for entry in value]
    if isinstance(value, str) and (copy / value).exists():
        return f"{copy.as_posix()}/{value}"
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("copy", type=Path, help="the copy, as a path from the project root")
    copy = parser.parse_args().copy
    path = copy / "design.json"
    design = json.loads(path.read_text())

    for key in ("files", "inc", "spec", "model"):
        design[key] = relocate(design[key], copy)
    design["flow"]["config"] = relocate(design["flow"]["config"], copy)
    design["flow"]["sdc"] = relocate(design["flow"]["sdc"], copy)
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = relocate(bench[key], copy)

    # The bench runs from the project root, where its default case folder is the base's
    cases = f"+cases={copy.as_posix()}/tests/cases"
    bench["plusargs"] = [f"{run} {cases}" for run in bench["plusargs"]]

    missing = [name for name in design["files"] + bench["files"] if not Path(name).is_file()]
    if missing:
        raise SystemExit(f"relocate_design.py: no such file from the project root: {', '.join(missing)}")
    path.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
