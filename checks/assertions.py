# ===========================================================================
# assertions.py : bound assertions on bench runs, mutants and directed benches
# ===========================================================================
import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

LEVELS = {"correlator_tile": "designs/correlator_tile.json", "promontory": "design.json"}
ASSERTION_DIR = pathlib.Path("checks/assertions")
SRAM_MODELS = {"fakeram_256x128": "tb/models/fakeram_256x128.sv"}
KIT_CELLS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
SEED = 1

WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
            "-Wno-ZERODLY"]

# Mutants that change no port, each as sed edits on copies of the RTL and the
# assertion that must fire. A derived file is a renamed copy added beside its
# source, so that the mutant sits in one instance only.
MUTANTS = {
    "row_clock": {
        "level": "correlator_tile",
        "text": "CLK of the row 5 gate of level 6's circular delay inverted",
        "edits": [("rtl/circular_delay.sv",
                   r"/clock_gate u_gate (/{n;s/(clk)/((ROWS == 8 \&\& row == 5) ? ~clk : clk)/}")],
        "derived": [],
        "fires": "row clock edge",
    },
    "row_load": {
        "level": "correlator_tile",
        "text": "load term of the row 15 gate enable of level 7's circular delay stuck at 1",
        "edits": [("rtl/circular_delay.sv",
                   r"s/(load \&\& pointer == POINTER_BITS'(row))/"
                   r"(((ROWS == 16 \&\& row == 15) ? 1'b1 : load) \&\& pointer == POINTER_BITS'(row))/")],
        "derived": [],
        "fires": "row clock enable",
    },
    "response_write": {
        "level": "promontory",
        "text": "valid term of response_control's write stuck at 1 in tile 1",
        "edits": [("rtl/promontory.sv", r"s/^  correlator_tile u_tile1 (/  correlator_tile_tile1 u_tile1 (/")],
        "derived": [
            ("rtl/response_control.sv", "rtl/response_control_tile1.sv",
             [r"s/^module response_control$/module response_control_tile1/",
              r"s/^  assign write      = group_valid \&\& /  assign write      = 1'b1 \&\& /"]),
            ("rtl/correlator_tile.sv", "rtl/correlator_tile_tile1.sv",
             [r"s/^module correlator_tile$/module correlator_tile_tile1/",
              r"s/^  response_control u_control (/  response_control_tile1 u_control (/"]),
            ("checks/assertions/response_control_assertions.sv",
             "checks/assertions/response_control_tile1_assertions.sv",
             [r"s/response_control_assertions/response_control_tile1_assertions/g",
              r"s/^bind response_control /bind response_control_tile1 /"]),
        ],
        "fires": "response write",
    },
    "field_join": {
        "level": "promontory",
        "text": "joins of field_control stuck at 1 on a start on a chain that has absorbed",
        "edits": [("rtl/field_control.sv",
                   r"/^        if (absorbed_now) begin$/{n;s/drops   = 1'b1;/drops   = 1'b1;\n          joins   = 1'b1;/}")],
        "derived": [],
        "fires": "field join",
    },
}

# Directed benches, on a unit or on the top
DIRECTED = {
    "flags": {
        "top": "register_file_flags_tb",
        "rtl": ["rtl/promontory_pkg.sv", "rtl/clock_gate.sv", "rtl/register_file.sv"],
        "bench": ["checks/benches/register_file_flags_tb.sv"],
        "covers": ["flag_set_with_clear"],
    },
    "resets": {
        "top": "reset_overlap_tb",
        "rtl": None,
        "bench": ["tb/golay_reference_pkg.sv", "tb/promontory_bench_pkg.sv", "tb/ahb_lite_master.sv",
                  "checks/benches/reset_overlap_tb.sv"],
        "covers": [],
    },
}

# Cover figures that the silent bench runs of a level must reach
LEVEL_COVERS = {"correlator_tile": [], "promontory": ["first_stores", "scan_reads", "absorbed_starts"]}

misses = []


class CheckError(Exception):
    pass


def figure(name, value):
    print(f"FIGURE {name:<36} {value}", flush=True)


def miss(text):
    misses.append(text)
    print(f"MISS   {text}", flush=True)


def note(text):
    print(f"NOTE   {text}", flush=True)


# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
def read_design(level):
    path = pathlib.Path(LEVELS[level])
    if not path.is_file():
        raise CheckError(f"missing design description {path}")
    design = json.loads(path.read_text())
    if design["top"] != level:
        raise CheckError(f"{path} describes {design['top']}")
    return design


def sed(path, expression):
    before = path.read_text()
    result = subprocess.run(["sed", "-i", "-e", expression, str(path)], capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"sed '{expression}' on {path}: {result.stderr.strip()}")
    if path.read_text() == before:
        raise CheckError(f"sed '{expression}' changed nothing in {path}")


class Sources:
    """Copies of every source in one folder, so that edits never touch the checkout."""

    def __init__(self, folder):
        self.folder = folder
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        self.files = []

    def add(self, name):
        source = pathlib.Path(name)
        if not source.is_file():
            raise CheckError(f"missing source {source}")
        copy = self.folder / source
        copy.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, copy)
        self.files.append(copy)
        return copy

    def copy_of(self, name):
        copy = self.folder / name
        if copy not in self.files:
            raise CheckError(f"{name} is not among the sources")
        return copy

    def edit(self, name, expression):
        sed(self.copy_of(name), expression)

    def derive(self, name, new_name, expressions):
        source = self.copy_of(name)
        copy = self.folder / new_name
        shutil.copyfile(source, copy)
        for expression in expressions:
            sed(copy, expression)
        self.files.insert(self.files.index(source) + 1, copy)

    def modules(self):
        names = set()
        for path in self.files:
            names.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
        return names

    def add_assertions(self):
        """Every bind file whose target module is among the sources."""
        defined = self.modules()
        bound = []
        for path in sorted(ASSERTION_DIR.glob("*.sv")):
            targets = re.findall(r"^bind\s+(\w+)", path.read_text(), re.M)
            if not targets:
                raise CheckError(f"{path} binds nothing")
            if all(target in defined for target in targets):
                bound.append(str(self.add(path).relative_to(self.folder)))
        return bound


def kit_cells():
    home = os.environ.get("FLOW_HOME", "")
    path = pathlib.Path(home) / KIT_CELLS
    if not home or not path.is_file():
        raise CheckError(f"missing cell models {path} (FLOW_HOME '{home}')")
    return path


def check_tools():
    if shutil.which("verilator") is None:
        raise CheckError("missing tool verilator")
    if shutil.which("sed") is None:
        raise CheckError("missing tool sed")
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
    note(f"simulator {version}")


# ---------------------------------------------------------------------------
# Build and runs
# ---------------------------------------------------------------------------
def build(sources, top, timescale, folder, arguments):
    includes = sorted({f"-I{path.parent}" for path in sources.files})
    command = ["verilator", "--binary", "--timing", "--assert", "--timescale", timescale, *WARNINGS,
               "--x-initial", "unique", "--x-assign", "unique", "-j", str(arguments.threads),
               "--Mdir", str(folder / "obj"), "--top-module", top, "-o", "bench", *includes,
               str(kit_cells()), *[str(path) for path in sources.files]]
    log = folder / "build.log"
    (folder / "build.log.cmd").write_text(" ".join(command) + "\n")
    start = time.time()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=arguments.build_limit)
    except subprocess.TimeoutExpired:
        raise CheckError(f"build of {top} ran past {arguments.build_limit} s, see {log}")
    if result.returncode != 0:
        errors = [line for line in log.read_text().splitlines() if "%Error" in line][:5]
        raise CheckError(f"build of {top} failed, see {log}: " + " | ".join(errors))
    note(f"built {top} in {time.time() - start:.0f} s")
    return folder / "obj" / "bench"


class Run:
    def __init__(self, name, status, seconds, text):
        self.name = name
        self.status = status
        self.seconds = seconds
        self.lines = text.splitlines()
        self.fired = [line.strip() for line in self.lines if "Assertion failed" in line]
        verdicts = [line for line in self.lines if line.startswith("BENCH ")]
        self.verdict = verdicts[-1] if verdicts else "no verdict"
        self.covers = [line.split()[1:] for line in self.lines if line.startswith("COVER ")]

    def passed(self):
        return self.status == 0 and self.verdict == "BENCH PASS" and not self.fired \
            and not any(line.startswith("BENCH FAIL") for line in self.lines)

    def summary(self):
        if self.status is None:
            return "ran past its time limit"
        text = f"{self.verdict}, exit status {self.status}, {self.seconds:.1f} s"
        if self.fired:
            text += f", {len(self.fired)} assertion(s) failed, first: {self.fired[0]}"
        return text


def simulate(binary, plusargs, period, folder, name, limit):
    command = [str(binary), f"+verilator+seed+{SEED}", *plusargs.split(), f"+period_ns={period}"]
    log = folder / f"run.{name}.log"
    (folder / f"run.{name}.log.cmd").write_text(" ".join(command) + "\n")
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=limit)
        status, text = result.returncode, result.stdout + result.stderr
    except subprocess.TimeoutExpired as error:
        status = None
        output = error.stdout or b""
        text = output.decode(errors="replace") if isinstance(output, bytes) else output
    log.write_text(text)
    return Run(name, status, time.time() - start, text)


def run_name(plusargs):
    return ",".join(part.lstrip("+") for part in plusargs.split())


def level_sources(level, design, folder):
    sources = Sources(folder / "src")
    for name in design["files"]:
        sources.add(name)
    for macro in design.get("macros", []):
        if macro in SRAM_MODELS:
            sources.add(SRAM_MODELS[macro])
    for name in design["bench"]["files"]:
        sources.add(name)
    return sources


def apply_patches(sources, patches):
    for name, expression in patches:
        sources.edit(name, expression)
        note(f"extra patch on {name}: {expression}")


def report_covers(runs, required, shown=None):
    totals = {}
    for run in runs:
        for kind, name, value in run.covers:
            value = int(value)
            if kind == "sum":
                totals[name] = totals.get(name, 0) + value
            elif value >= 0:
                totals[name] = value if totals.get(name, -1) < 0 else min(totals[name], value)
            else:
                totals.setdefault(name, -1)
    for name, value in sorted(totals.items()):
        if shown is None or name in shown:
            figure(name, value)
    for name in required:
        if totals.get(name, 0) <= 0:
            miss(f"cover {name} not reached, so its assertions were never tried")


# ---------------------------------------------------------------------------
# Jobs
# ---------------------------------------------------------------------------
def bench_job(level, arguments):
    """Every bench run of the level with the assertions bound: all must pass in silence."""
    design = read_design(level)
    folder = arguments.out / level
    sources = level_sources(level, design, folder)
    apply_patches(sources, arguments.patch)
    bound = sources.add_assertions()
    note(f"bound {', '.join(bound)}")
    binary = build(sources, design["bench"]["top"], design["bench"].get("timescale", "1ns/1ps"), folder, arguments)
    period = design["clocks"][0]["period_ns"]
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        run = simulate(binary, plusargs, period, folder, run_name(plusargs), arguments.run_limit)
        runs.append(run)
        if run.passed():
            note(f"run {run.name}: {run.summary()}")
        else:
            miss(f"run {run.name}: {run.summary()}")
    figure("runs", len(runs))
    figure("assertions_failed", sum(len(run.fired) for run in runs))
    figure("simulation_s", f"{sum(run.seconds for run in runs):.1f}")
    report_covers(runs, LEVEL_COVERS[level] if all(run.passed() for run in runs) else [])


def mutant_job(name, arguments):
    """One mutant on copies of the RTL: its assertion must fire in some bench run."""
    mutant = MUTANTS[name]
    level = mutant["level"]
    design = read_design(level)
    folder = arguments.out / f"mutant_{name}"
    sources = level_sources(level, design, folder)
    for source in ASSERTION_DIR.glob("*.sv"):
        sources.add(source)
    if arguments.without_mutant:
        note(f"mutant {name} left out, the RTL is unchanged")
    else:
        for derived_from, new_name, expressions in mutant["derived"]:
            sources.derive(derived_from, new_name, expressions)
        for edited, expression in mutant["edits"]:
            sources.edit(edited, expression)
    apply_patches(sources, arguments.patch)

    # The bind files were added whole above, so keep those whose target exists
    defined = sources.modules()
    for path in list(sources.files):
        targets = re.findall(r"^bind\s+(\w+)", path.read_text(), re.M)
        if targets and not all(target in defined for target in targets):
            sources.files.remove(path)

    binary = build(sources, design["bench"]["top"], design["bench"].get("timescale", "1ns/1ps"), folder, arguments)
    period = design["clocks"][0]["period_ns"]
    for plusargs in design["bench"]["plusargs"]:
        run = simulate(binary, plusargs, period, folder, run_name(plusargs), arguments.run_limit)
        caught = [line for line in run.fired if mutant["fires"] + ":" in line]
        if caught:
            note(f"mutant {name} ({mutant['text']}) caught in run {run.name}: {caught[0]}")
            return
        note(f"mutant {name}: run {run.name} did not fire '{mutant['fires']}' ({run.summary()})")
    miss(f"mutant {name} ({mutant['text']}) fired no '{mutant['fires']}' assertion in any run")


def directed_job(name, arguments):
    """A directed bench with the assertions bound: it must pass in silence and reach its covers."""
    directed = DIRECTED[name]
    folder = arguments.out / name
    sources = Sources(folder / "src")
    if directed["rtl"] is None:
        design = read_design("promontory")
        rtl = list(design["files"]) + [SRAM_MODELS[macro] for macro in design["macros"] if macro in SRAM_MODELS]
    else:
        rtl = directed["rtl"]
    for path in rtl + directed["bench"]:
        sources.add(path)
    apply_patches(sources, arguments.patch)
    bound = sources.add_assertions()
    note(f"bound {', '.join(bound) or 'nothing'}")
    binary = build(sources, directed["top"], "1ns/1ps", folder, arguments)
    run = simulate(binary, "", 0.888, folder, name, arguments.run_limit)
    for line in run.lines:
        if line.startswith("NOTE ") or line.startswith("ERROR "):
            print(line, flush=True)
    if run.passed():
        note(f"run {name}: {run.summary()}")
    else:
        miss(f"run {name}: {run.summary()}")
    report_covers([run], directed["covers"] if run.passed() else [], directed["covers"])


def main():
    parser = argparse.ArgumentParser(description="Bound assertions on bench runs, mutants and directed benches.")
    parser.add_argument("job", choices=list(LEVELS) + ["mutants"] + list(DIRECTED))
    parser.add_argument("--mutant", action="append", choices=list(MUTANTS),
                        help="mutant to run, all by default")
    parser.add_argument("--without-mutant", action="store_true",
                        help="leave the mutant out, which must make the mutant job fail")
    parser.add_argument("--patch", nargs=2, action="append", default=[], metavar=("FILE", "SED"),
                        help="extra sed edit on the copy of FILE, to try the check on a changed design")
    parser.add_argument("--out", type=pathlib.Path, help="output folder, build/checks/assertions by default")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--build-limit", type=int, default=1800)
    parser.add_argument("--run-limit", type=int, default=300)
    arguments = parser.parse_args()
    root = pathlib.Path(__file__).resolve().parent.parent
    arguments.out = arguments.out.resolve() if arguments.out else root / "build" / "checks" / "assertions"
    os.chdir(root)
    name = f"assertions {arguments.job}"
    try:
        check_tools()
        if arguments.job in LEVELS:
            bench_job(arguments.job, arguments)
        elif arguments.job == "mutants":
            for mutant in arguments.mutant or list(MUTANTS):
                try:
                    mutant_job(mutant, arguments)
                except CheckError as error:
                    miss(f"mutant {mutant}: {error}")
        else:
            directed_job(arguments.job, arguments)
    except CheckError as error:
        print(f"FAIL   {name}: {error}")
        return 2
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL   {name}: {type(error).__name__}: {error}")
        return 2
    if misses:
        print(f"FAIL   {name}: {len(misses)} misses")
        return 1
    print(f"PASS   {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
