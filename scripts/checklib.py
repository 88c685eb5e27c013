# Sign-off check helpers

import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = Path(os.environ.get("CHECK_BUILD", ROOT / "build" / "checks"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
CELL_MODELS = PLATFORM / "verilog" / "stdcell"
THREADS = os.environ.get("CHECK_THREADS", "3")


class CheckError(Exception):
    """A check that cannot run."""


class Check:
    def __init__(self, name):
        self.name = name
        self.work = BUILD / name
        self.work.mkdir(parents=True, exist_ok=True)
        self.figures = {}
        self.limits = {}
        self.misses = []
        self.inputs = {}
        self.started = time.time()

    def say(self, message):
        print(f"{self.name}: {message}", flush=True)

    def need(self, path, what):
        path = Path(path)
        if not path.is_file() or path.stat().st_size == 0:
            raise CheckError(f"{what} not found: {path}")
        self.inputs[what] = str(path)
        self.say(f"{what}: {path}")
        return path

    def figure(self, key, value, low=None, high=None, unit=""):
        """Record a figure and judge it against an optional band."""
        self.figures[key] = value
        if low is not None or high is not None:
            self.limits[key] = {"min": low, "max": high}
        text = f"{value:.1f}" if isinstance(value, float) else str(value)
        print(f"FIGURE {key} {text}", flush=True)
        if low is not None and value < low:
            self.misses.append(f"{key} {text}{unit} is below {low}{unit}")
        if high is not None and value > high:
            self.misses.append(f"{key} {text}{unit} is above {high}{unit}")

    def miss(self, message):
        self.misses.append(message)

    def finish(self, verdict=None, error=None):
        if verdict is None:
            verdict = "fail" if self.misses else "pass"
        record = {
            "check": self.name,
            "verdict": verdict,
            "figures": self.figures,
            "limits": self.limits,
            "misses": self.misses,
            "error": error,
            "inputs": self.inputs,
            "seconds": round(time.time() - self.started, 1),
        }
        (BUILD / f"{self.name}.json").write_text(json.dumps(record, indent=2) + "\n")
        for message in self.misses:
            self.say(f"miss: {message}")
        if error:
            self.say(f"error: {error}")
        print(f"CHECK {self.name} {verdict.upper()}", flush=True)
        return {"pass": 0, "fail": 1}.get(verdict, 2)


def run_check(name, body):
    """Run body(check) and exit with its verdict; any exception is an error, never a pass."""
    check = Check(name)
    try:
        body(check)
    except CheckError as error:
        sys.exit(check.finish("error", str(error)))
    except subprocess.TimeoutExpired as error:
        sys.exit(check.finish("error", f"timed out after {error.timeout} s: {error.cmd}"))
    except Exception as error:  # a crash of the script itself
        sys.exit(check.finish("error", f"{type(error).__name__}: {error}"))
    sys.exit(check.finish())


def tool_command(variable):
    """Return a tool's command line from the environment or from tools/tools.mk."""
    if os.environ.get(variable):
        return shlex.split(os.environ[variable])
    pattern = re.compile(rf"^{variable}\s*[:?]?=\s*(.+)$")
    for line in (ROOT / "tools" / "tools.mk").read_text().splitlines():
        match = pattern.match(line.strip())
        if match:
            return shlex.split(match.group(1))
    raise CheckError(f"{variable} is set neither in the environment nor in tools/tools.mk")


def run(check, command, log, timeout, cwd=None):
    """Run a command into a log, and fail on a time-out or a crash; return its exit code."""
    check.say(f"running {' '.join(str(word) for word in command[:3])} ... (log {log})")
    with open(log, "w") as out:
        try:
            result = subprocess.run([str(word) for word in command], stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=cwd or ROOT)
        except FileNotFoundError as error:
            raise CheckError(f"cannot start {command[0]}: {error}")
    if result.returncode < 0:
        raise CheckError(f"{command[0]} died on signal {-result.returncode}, see {log}")
    return result.returncode


def kit_cell_models(check):
    """Write run-time copies of the kit's cell models for the R, L and SL thresholds."""
    folder = check.work / "cells"
    folder.mkdir(exist_ok=True)
    sources = sorted(CELL_MODELS.glob("asap7sc7p5t_*.v"))
    if len(sources) < 5:
        raise CheckError(f"the kit's cell models are missing from {CELL_MODELS}")

    # Take the empty tap, filler and decap cells in every threshold too, since the final netlist holds them
    sources.append(CELL_MODELS / "empty.v")
    files = []
    for source in sources:
        text = source.read_text()
        for vt in ("R", "L", "SL"):
            target = folder / f"{source.stem}_{vt}.v"
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
            files.append(target)
    return files


def cell_outputs(files):
    """Map each cell module in the model files to its output pins."""
    outputs = {}
    for path in files:
        for module, body in re.findall(r"^module\s+(\w+)\s*(?:\(.*?\))?\s*;(.*?)^endmodule", Path(path).read_text(),
                                       re.S | re.M):
            pins = set()
            for names in re.findall(r"^\s*output\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[[^]]+\]\s*)?([^;]+);", body, re.M):
                pins.update(name.strip() for name in names.split(","))
            outputs[module] = pins
    return outputs


IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(rf"\.({IDENTIFIER})\s*\(\s*((?:[^()]|\([^()]*\))*?)\s*\)", re.S)


def net_name(text):
    """Bring a net reference to one spelling: escaped names lose their backslash."""
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


def parse_netlist(path, top):
    """Read a flat gate-level netlist: instances as (cell, name, {pin: net}) and port aliases."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise CheckError(f"module {top} not found in {path}")
    instances = []
    aliases = {}
    keywords = {"input", "output", "inout", "wire", "reg", "module", "supply0", "supply1", "tri"}
    # Split on semicolons outside escaped names, which end at white space
    for statement in re.findall(r"(?:\\\S+\s|[^;\\])+", match.group(1)):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first in keywords or first.startswith("("):
            continue
        if first == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            aliases[net_name(left)] = net_name(right)
            continue
        found = INSTANCE.match(statement)
        if not found:
            raise CheckError(f"unparsed netlist statement: {statement[:120]}")
        cell, name, body = found.groups()
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body)}
        instances.append((cell, net_name(name), pins))
    return instances, aliases


LIBERTY = PLATFORM / "lib" / "NLDM"
CORNER_CODES = {"slow": "SS", "fast": "FF"}


def corner_libraries(corner):
    """The Liberty files of one corner, every threshold, the SRAM's typical view last."""
    variable = f"{corner.upper()}_LIBS"
    if os.environ.get(variable):
        return os.environ[variable].split()
    code = CORNER_CODES[corner]
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        files += [LIBERTY / f"asap7sc7p5t_AO_{vt}_{code}_nldm_211120.lib.gz",
                  LIBERTY / f"asap7sc7p5t_INVBUF_{vt}_{code}_nldm_220122.lib.gz",
                  LIBERTY / f"asap7sc7p5t_OA_{vt}_{code}_nldm_211120.lib.gz",
                  LIBERTY / f"asap7sc7p5t_SIMPLE_{vt}_{code}_nldm_211120.lib.gz",
                  LIBERTY / f"asap7sc7p5t_SEQ_{vt}_{code}_nldm_220123.lib"]
    files.append(LIBERTY / "fakeram_256x64.lib")
    return [str(path) for path in files]


def port_timing(check, corner, def_file, spef, timeout=3600):
    """Run scripts/port_timing.tcl at one corner, or reuse its tables when no input has changed."""
    inputs = [ROOT / def_file, ROOT / "constraints" / "func.sdc", ROOT / "scripts" / "port_timing.tcl"]
    if spef != "estimate":
        inputs.append(ROOT / spef)
    for path in inputs:
        if not path.is_file():
            raise CheckError(f"{path} not found")
    libraries = corner_libraries(corner)
    for path in libraries:
        if not Path(path).is_file():
            raise CheckError(f"{path} not found")
    out = BUILD / "port_timing" / corner
    out.mkdir(parents=True, exist_ok=True)
    stamp = json.dumps([[str(path), path.stat().st_size, path.stat().st_mtime] for path in inputs] + [libraries, spef])
    stamp_file = out / "inputs.json"
    tables = [out / name for name in ("sinks.tsv", "rx_capture.tsv", "tx_launch.tsv")]
    if stamp_file.is_file() and stamp_file.read_text() == stamp and all(table.is_file() for table in tables):
        check.say(f"{corner}: arrivals are up to date in {out}")
        return out
    stamp_file.unlink(missing_ok=True)

    cell_lefs = [PLATFORM / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    environment = dict(os.environ,
                       CHECK_OUT=str(out), CHECK_CORNER=corner, CHECK_DEF=str(ROOT / def_file),
                       CHECK_SPEF=spef if spef == "estimate" else str(ROOT / spef),
                       CHECK_SDC=str(ROOT / "constraints" / "func.sdc"), CHECK_LIBS=" ".join(libraries),
                       PLATFORM=str(PLATFORM),
                       TECH_LEF=os.environ.get("TECH_LEF", str(PLATFORM / "lef" / "asap7_tech_1x_201209.lef")),
                       CELL_LEFS=os.environ.get("CELL_LEFS", " ".join(str(path) for path in cell_lefs)),
                       MACRO_LEF=os.environ.get("MACRO_LEF", str(PLATFORM / "lef" / "fakeram_256x64.lef")))
    timer = shlex.split(os.environ.get("OPENROAD_EXE", "openroad"))
    log = out / "timing.log"
    check.say(f"{corner}: timing the layout (log {log})")
    with open(log, "w") as handle:
        try:
            result = subprocess.run([*timer, "-exit", "-no_splash", "-threads", "1",
                                     str(ROOT / "scripts" / "port_timing.tcl")],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=ROOT,
                                    timeout=timeout)
        except FileNotFoundError as error:
            raise CheckError(f"cannot start {timer[0]}: {error}")
    text = log.read_text()
    if result.returncode != 0 or f"port timing: {corner} done" not in text:
        errors = [line for line in text.splitlines() if "Error" in line or "error" in line][:3]
        raise CheckError(f"{corner}: the timer failed (exit {result.returncode}): {' / '.join(errors)}")
    stamp_file.write_text(stamp)
    return out


def read_table(path):
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            raise CheckError(f"unparsed line in {path}: {line}")
        rows.append(dict(zip(header, fields)))
    return rows
