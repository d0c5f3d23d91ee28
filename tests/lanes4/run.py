#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = Path("build/tests/lanes4")


def design_file():
    config = ROOT / "signoff" / "kano_grd.toml"
    if config.exists():
        with open(config, "rb") as handle:
            name = tomllib.load(handle).get("design", "design.json")
    else:
        name = "design.json"
    return ROOT / name


def verdict(output):
    # verilator closes with its own lines, each starting with "- "
    lines = [line.strip() for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    if not lines or lines[-1] != "BENCH PASS":
        return False
    for line in lines:
        if "BENCH FAIL" in line or line.startswith("%Error") or "$error" in line or "Assertion failed" in line:
            return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--plusargs", nargs="*", help="runs to make instead of the bench's own")
    arguments = parser.parse_args()
    os.chdir(ROOT)

    path = design_file()
    if not path.exists():
        print(f"FAIL: {path.relative_to(ROOT)} not found")
        return 1
    design = json.loads(path.read_text())
    bench = design.get("bench") or {}
    if not bench.get("top"):
        print("FAIL: the design has no bench")
        return 1

    build = BUILD / f"lanes{arguments.lanes}"
    build.mkdir(parents=True, exist_ok=True)

    # build
    command = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "8",
        "--top-module", bench["top"], "-Mdir", str(build / "obj"),
    ]
    if bench.get("timescale"):
        command += ["--timescale", bench["timescale"]]
    for folder in (design.get("inc") or []) + (bench.get("inc") or []):
        command.append(f"+incdir+{folder}")
    for source in (design.get("defines"), bench.get("defines")):
        if isinstance(source, dict):
            command += [f"-D{key}={value}" for key, value in source.items()]
        elif isinstance(source, list):
            command += [f"-D{value}" for value in source]
    for macro in design.get("macros") or []:
        if isinstance(macro, dict):
            command += macro.get("model", [])
    # the bench may not override the top's parameters, so the top is built from a copy with another default
    top = Path(f"rtl/{design['top']}.sv")
    copy = build / top.name
    text = top.read_text()
    default = "parameter int LANES = 8"
    if default not in text:
        print(f"FAIL: {top} has no '{default}'")
        return 1
    copy.write_text(text.replace(default, f"parameter int LANES = {arguments.lanes}", 1))
    sources = []
    for name in list(design["files"]) + list(bench["files"]):
        name = str(copy) if Path(name) == top else name
        if name not in sources:
            sources.append(name)
    for model in ("sim/fakeregfile_128x64.sv", "sim/fakeram_256x128.sv"):
        if model not in sources and Path(model).exists():
            sources.append(model)
    command += sources

    result = subprocess.run(command, capture_output=True, text=True)
    (build / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print("\n".join((result.stdout + result.stderr).splitlines()[-30:]))
        print(f"FAIL: verilator could not build {bench['top']} with LANES={arguments.lanes}")
        return 1

    # runs
    period = (design.get("clocks") or [{}])[0].get("period_ns")
    runs = arguments.plusargs if arguments.plusargs else bench.get("plusargs") or [""]
    failed = []
    for plusargs in runs:
        arguments_line = plusargs.split()
        if period is not None:
            arguments_line.append(f"+period_ns={period}")
        try:
            result = subprocess.run(
                [str(build / "obj" / f"V{bench['top']}")] + arguments_line,
                capture_output=True, text=True, timeout=600,
            )
            output = result.stdout + result.stderr
            passed = verdict(output) and result.returncode == 0
        except subprocess.TimeoutExpired as error:
            output = (error.stdout or b"").decode(errors="replace") + "\ntimed out after 600 s"
            passed = False
        name = plusargs or "(no plusargs)"
        log = build / ("run_" + "".join(c if c.isalnum() else "_" for c in name) + ".log")
        log.write_text(output)
        figures = [line.strip() for line in output.splitlines() if line.startswith("FIGURE")]
        print(f"{'pass' if passed else 'FAIL'}  {name}  {' '.join(figures)}")
        if not passed:
            failed.append(name)
            print("\n".join("    " + line for line in output.splitlines()[-15:] if not line.startswith("- ")))

    if failed:
        print(f"FAIL: {len(failed)} of {len(runs)} runs without BENCH PASS at LANES={arguments.lanes}")
        return 1
    print(f"PASS: {len(runs)} runs with BENCH PASS at LANES={arguments.lanes}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
