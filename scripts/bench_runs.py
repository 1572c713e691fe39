"""Builds of the locked bench on a chosen RTL, and its runs judged as sign-off judges them."""

import json
import os
import re
import shlex
import subprocess
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class BenchError(Exception):
    pass


def read_design(tree):
    path = os.path.join(tree, "design.json")
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise BenchError(f"cannot read {path}: {error}")


def design_files(tree):
    """The RTL files that a tree's design.json lists, as absolute paths."""
    design = read_design(tree)
    files = [os.path.join(os.path.abspath(tree), name) for name in design["files"]]
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        raise BenchError(f"files of {tree}/design.json missing: {' '.join(missing)}")
    return files


def macro_models():
    folder = os.path.join(ROOT, "models")
    models = sorted(os.path.join(folder, name) for name in os.listdir(folder) if name.endswith(".sv"))
    if not models:
        raise BenchError(f"no memory models in {folder}")
    return models


def bench():
    """The locked bench of the working tree: top, files, timescale, runs and the first clock's period."""
    design = read_design(ROOT)
    entry = design["bench"]
    files = [os.path.join(ROOT, name) for name in entry["files"]]
    period = design["clocks"][0]["period_ns"]
    return {
        "top": entry["top"],
        "files": files,
        "timescale": entry.get("timescale") or "1ns/1ps",
        "runs": list(entry["plusargs"]),
        "period_ns": period,
        "seconds": entry.get("seconds") or 10,
    }


def extra_benches(config):
    """The [[extra_bench]] entries of a sign-off configuration: top, files and runs of each."""
    try:
        with open(config, "rb") as handle:
            entries = tomllib.load(handle).get("extra_bench", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise BenchError(f"cannot read {config}: {error}")
    benches = []
    for entry in entries:
        if not entry.get("top") or not entry.get("files") or not entry.get("plusargs"):
            raise BenchError(f"an [[extra_bench]] entry of {config} lacks its top, files or plusargs")
        benches.append({"top": entry["top"], "files": [os.path.join(ROOT, name) for name in entry["files"]],
                        "runs": list(entry["plusargs"])})
    return benches


def run_name(plusargs):
    """A run's name as sign-off gives it: its plusargs without the plus signs, joined by commas."""
    return ",".join(word[1:] if word.startswith("+") else word for word in plusargs.split())


def file_stem(name):
    return re.sub(r"[^A-Za-z0-9=._-]+", "_", name)


def build(command, folder, top, files, timescale, log):
    """Build one executable from a file list with a command template.

    The template takes {top}, {dir}, {files} (a file with one source a line)
    and {timescale}, and its executable is {dir}/exe unless it says otherwise.
    """
    os.makedirs(folder, exist_ok=True)
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")
    text = command.format(top=top, dir=folder, files=file_list, timescale=timescale)
    with open(log, "w") as handle:
        handle.write(f"# {text}\n")
        handle.flush()
        status = subprocess.run(text, shell=True, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise BenchError(f"build in {folder} failed (exit {status}), log in {log}")


def run(executable, plusargs, extra, log, timeout):
    """Run one plusargs entry from the project's root and judge it: (passed, reason)."""
    words = [executable] + shlex.split(plusargs) + extra
    try:
        with open(log, "w") as handle:
            handle.write("# " + " ".join(shlex.quote(word) for word in words) + "\n")
            handle.flush()
            status = subprocess.run(words, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return False, f"no end after {timeout} s"
    except OSError as error:
        return False, f"did not start ({error.strerror})"
    return judge(log, status)


def judge(log, status):
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()[1:]
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    if status != 0:
        return False, f"exit {status}"
    if any(line == "BENCH FAIL" for line in verdicts):
        return False, "BENCH FAIL"
    if not verdicts or verdicts[-1] != "BENCH PASS":
        return False, "no BENCH PASS"
    for line in lines:
        if re.search(r"%Error|\$error|Assertion failed|assertion failed|%Fatal", line):
            return False, f"error printed: {line.strip()[:100]}"
    return True, "BENCH PASS"


def output_ports(tree, top):
    """Names and widths of the top's outputs, read from its module header in a tree's RTL."""
    for name in design_files(tree):
        with open(name) as handle:
            text = handle.read()
        match = re.search(rf"\bmodule\s+{top}\b.*?\)\s*;", text, re.S)
        if not match:
            continue
        ports = {}
        for declared in re.finditer(r"\boutput\s+(?:logic|wire|reg)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)",
                                    match.group(0)):
            width = abs(int(declared.group(2)) - int(declared.group(3))) + 1 if declared.group(1) else 1
            ports[declared.group(4)] = width
        if not ports or len(ports) != len(re.findall(r"\boutput\b", match.group(0))):
            raise BenchError(f"outputs of {top} in {name} not understood")
        return ports
    raise BenchError(f"module {top} not found in the RTL of {tree}")
