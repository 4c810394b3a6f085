#!/usr/bin/env python3
# =============================================================================
# eco_mutants.py
# Mutation test of the release 1.1 window lock
# =============================================================================

import argparse
import concurrent.futures
import filecmp
import hashlib
import json
import os
import pathlib
import shlex
import shutil
import signal
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent

# The three runs that set LOCK. Every other run writes WIN_CTRL with bit 1
# clear, and BLOCK_ID is read in the bring-up of every run.
LOCK_RUNS = ("lock", "reset_core", "reset_cfg")

BUILD_TIMEOUT = 1800
HEADER = "deliberate test bug"

# -----------------------------------------------------------------------------
# Arguments
# -----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("patches", nargs="*", type=pathlib.Path,
                    help="mutant patches, by default tests/cases/lock_mutants/*.patch")
parser.add_argument("--jobs", type=int, default=2, help="mutants built and run at once")
parser.add_argument("--build-jobs", type=int, default=2, help="make jobs of each C++ build")
parser.add_argument("--source", default="build/eco/src", help="patched copy, relative to the project root")
parser.add_argument("--design", default="build/eco/design.json")
parser.add_argument("--work", default="build/eco/mutants")
parser.add_argument("--all-runs", action="store_true", help="every bench run of the design, not only the lock runs")
parser.add_argument("--full-build", action="store_true", help="compile every mutant without the baseline's objects")
args = parser.parse_args()

if args.jobs < 1 or args.build_jobs < 1:
    sys.exit("eco_mutants: FAIL --jobs and --build-jobs must be at least 1")

os.chdir(ROOT)
source = pathlib.Path(args.source)
work = pathlib.Path(args.work)
patches = args.patches or sorted(pathlib.Path("tests/cases/lock_mutants").glob("*.patch"))
if not patches:
    sys.exit("eco_mutants: FAIL no mutant patches found")

names = [patch.stem for patch in patches]
if len(set(names)) != len(names) or "baseline" in names:
    sys.exit("eco_mutants: FAIL mutant names must be unique and not baseline")

# -----------------------------------------------------------------------------
# Design and bench runs
# -----------------------------------------------------------------------------

try:
    design = json.load(open(args.design))
    bench = design["bench"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"eco_mutants: FAIL {args.design}: {error}")
if not source.is_dir():
    sys.exit(f"eco_mutants: FAIL {source} is missing, make eco-source first")

def test_names(plusargs):
    for word in plusargs.split():
        if word.startswith("+test="):
            return word[len("+test="):].split(",")
    return []

runs = [plusargs for plusargs in bench["plusargs"]
        if args.all_runs or set(test_names(plusargs)) & set(LOCK_RUNS)]
missing = set(LOCK_RUNS) - {name for plusargs in runs for name in test_names(plusargs)}
if missing:
    sys.exit(f"eco_mutants: FAIL {args.design} has no bench run for {', '.join(sorted(missing))}")
run_timeout = float(bench.get("seconds", 40))

for tool in ("verilator", "make", "patch", "prlimit"):
    if shutil.which(tool) is None:
        sys.exit(f"eco_mutants: FAIL {tool} not found")

# Compiler flags from the caller's environment would change the build, and
# MAKEFLAGS from an outer make would change its job count.
build_env = {key: value for key, value in os.environ.items()
             if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "CFLAGS", "CXXFLAGS", "CPPFLAGS", "LDFLAGS")}

# -----------------------------------------------------------------------------
# Models of the macros and the clock-gate cell
# -----------------------------------------------------------------------------

# The clock gate is the one that the sign-off bench writes into its models.sv.
ICG_MODEL = """\
bit so_cells_on = 0;
module ICGx1_ASAP7_75t_R(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic statet; always_latch if ((((1'b1 & ~CLK) & ~ENA) & ~SE)) statet = 1'b0; \
else if ((((1'b1 & ~CLK) & ~ENA) & SE)) statet = 1'b1; \
else if ((((1'b1 & ~CLK) & ENA) & ~SE)) statet = 1'b1; \
else if ((((1'b1 & ~CLK) & ENA) & SE)) statet = 1'b1; \
else if ((1'b1 & CLK)) ;
  assign GCLK = (CLK & statet);
endmodule
`default_nettype wire
`timescale 1ns/1ps
"""

def write_models(copy, path):
    lines = ["/* verilator coverage_off */ /* verilator tracing_off */"]
    for macro in design.get("macros", []):
        model = pathlib.Path("src") / "tb" / "sram" / f"{macro}.sv"
        if not (copy / "tb" / "sram" / f"{macro}.sv").is_file():
            raise RunnerError(f"no model {model} for macro {macro}")
        lines += ["`default_nettype wire", "`timescale 1ns/1ps", f'`include "{model}"']
    path.write_text("\n".join(lines) + "\n" + ICG_MODEL)

# -----------------------------------------------------------------------------
# One mutant
# -----------------------------------------------------------------------------

class RunnerError(Exception):
    pass

def moved(name):
    prefix = source.as_posix().rstrip("/") + "/"
    if not name.startswith(prefix):
        raise RunnerError(f"{name} in {args.design} is not under {source}")
    return "src/" + name[len(prefix):]

def run_logged(command, log, timeout, cwd=ROOT):
    """Run a command into log, killing its own process group on time-out."""
    log.with_name(log.name + ".cmd").write_text(f"cd {cwd} && {shlex.join(command)}\n")
    with open(log, "w") as output:
        process = subprocess.Popen(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT,
                                   env=build_env, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None

# Paths are given relative to the mutant folder, so that the generated C++
# is the same in every copy apart from the mutated logic. Verilator writes
# source paths into its messages, and with absolute paths every file would
# differ from the baseline's.
def build(folder, reuse):
    copy = folder / "src"
    write_models(copy, folder / "models.sv")
    packages = [name for name in design["files"] + bench["files"] if name.endswith("_pkg.sv")]
    others = [name for name in design["files"] + bench["files"] if not name.endswith("_pkg.sv")]
    files = [moved(name) for name in packages] + ["models.sv"] + [moved(name) for name in others]
    includes = []
    for name in bench["files"] + design["files"]:
        folder_name = str(pathlib.PurePosixPath(moved(name)).parent)
        if folder_name not in includes:
            includes.append(folder_name)
    includes += [moved(name) for name in design.get("inc", []) + bench.get("inc", [])]
    includes.append(str(ROOT))
    obj = folder / "obj"

    # Verilation on one thread, as the sign-off build log shows.
    verilate = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                "-DFUNCTIONAL", "-DUNIT_DELAY=", "--verilate-jobs", "1",
                "--Mdir", "obj", "--cc", "--main", "--exe", "--prefix", "Vbench",
                "--top-module", bench["top"], "-o", "bench",
                "--x-initial", "unique", "--x-assign", "unique",
                "--output-groups", "4", "--output-split-cfuncs", "1000"]
    verilate += [f"-I{name}" for name in includes] + files
    status = run_logged(verilate, folder / "build.log", BUILD_TIMEOUT, cwd=folder)
    if status != 0:
        raise RunnerError(f"verilator {'timed out' if status is None else f'exit {status}'}, see {folder}/build.log")

    for makefile in obj.glob("*.mk"):
        if "-march=native" in makefile.read_text():
            raise RunnerError(f"{makefile} asks for -march=native")
    if reuse is not None:
        (folder / "reused.txt").write_text("".join(f"{name}\n" for name in reuse_objects(obj, reuse)))
    build_jobs = args.build_jobs if reuse is not None or args.full_build else args.jobs * args.build_jobs
    compile_command = ["make", "-s", "-C", "obj", "-f", "Vbench.mk", "-j", str(build_jobs),
                       "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]
    status = run_logged(compile_command, folder / "compile.log", BUILD_TIMEOUT, cwd=folder)
    if status != 0 or not (obj / "bench").is_file():
        raise RunnerError(f"C++ build {'timed out' if status is None else f'exit {status}'}, see {folder}/compile.log")
    return obj / "bench"

# A baseline object is copied in only when every file of its own folder that
# its dependency list names is the same in the mutant, so a changed file
# pulled in by a vm_classes group file is compiled again too. Copied objects
# are dated after the sources and the precompiled headers, so make keeps
# them, and it compiles and links the rest with the flags above.
def dependencies(listing):
    text = listing.read_text().replace("\\\n", " ")
    return text.split(":", 1)[1].split() if ":" in text else None

def reuse_objects(obj, baseline):
    def same(name):
        return (obj / name).is_file() and filecmp.cmp(baseline / name, obj / name, shallow=False)

    kept = []
    for listing in sorted(baseline.glob("*.d")):
        header = listing.name.endswith((".h.fast.d", ".h.slow.d"))
        target = listing.name[:-2] + (".gch" if header else ".o")
        needs = dependencies(listing)
        if needs is not None and (baseline / target).is_file() and \
           all(same(name) for name in needs if not name.startswith("/")):
            kept.append((header, target, listing.name))

    # precompiled headers first, so no object is older than them
    for header, target, listing in sorted(kept, reverse=True):
        shutil.copyfile(baseline / listing, obj / listing)
        shutil.copyfile(baseline / target, obj / target)
    return [target for header, target, listing in kept]

def bench_verdict(log, status):
    """None for a pass, else the reason the run failed."""
    if status is None:
        return f"time-out after {run_timeout:.0f} s"
    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        if "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line or "$error" in line:
            errors = [text for text in lines if " ERROR " in text or "%Error" in text]
            return (errors[0] if errors else line).strip()
    if status != 0:
        return f"exit {status}" if status > 0 else f"signal {-status}"
    results = [line for line in lines if line.strip() and not line.startswith("- ")]
    if not results or results[-1].strip() != "BENCH PASS":
        return f"last line {results[-1].strip()!r}" if results else "no output"
    return None

def label(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())

# The baseline keeps its build while the copy and this script are unchanged.
def source_key():
    digest = hashlib.sha256(pathlib.Path(__file__).read_bytes())
    for path in sorted(source.rglob("*")):
        if path.is_file():
            digest.update(str(path.relative_to(source)).encode() + b"\0" + path.read_bytes())
    return digest.hexdigest()

def mutant(name, patch, reuse=None):
    start = time.monotonic()
    folder = work / name
    copy = folder / "src"
    key = source_key() if patch is None else None
    try:
        if patch is not None:
            first = patch.read_text().splitlines()[:1]
            if not first or not first[0].startswith(HEADER):
                raise RunnerError(f"{patch} does not start with '{HEADER}'")
        kept = key is not None and (folder / "obj" / "bench").is_file() and \
            (folder / "source.key").is_file() and (folder / "source.key").read_text().strip() == key
        if not kept:
            if folder.exists():
                shutil.rmtree(folder)
            folder.mkdir(parents=True)
            shutil.copytree(source, copy, symlinks=True)

        if patch is not None:
            status = run_logged(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                                 "-d", str(copy.absolute()), "-i", str(patch.absolute())], folder / "patch.log", 60)
            if status != 0:
                raise RunnerError(f"{patch} does not apply, see {folder}/patch.log")

        binary = folder / "obj" / "bench" if kept else build(folder, reuse)
        if key is not None:
            (folder / "source.key").write_text(key + "\n")

        # Each run as the sign-off runs it, +period_ns=1 last.
        failures = []
        for plusargs in runs:
            log = folder / f"run.{label(plusargs)}.log"
            command = ["prlimit", "--fsize=50000000", "--core=0", "--stack=1000000000", str(ROOT / binary),
                       "+verilator+seed+1"] + plusargs.split() + ["+period_ns=1"]
            reason = bench_verdict(log, run_logged(command, log, run_timeout))
            if reason is not None:
                failures.append(f"{label(plusargs)}: {reason}")
        if patch is None:
            verdict = "FAIL" if failures else "PASS"
        else:
            verdict = "KILLED" if failures else "SURVIVED"
        detail = "; ".join(failures) if failures else "every run ends with BENCH PASS"
    except (RunnerError, OSError, subprocess.SubprocessError) as error:
        verdict, detail = "ERROR", str(error)
    return name, verdict, time.monotonic() - start, detail

# -----------------------------------------------------------------------------
# Mutants in parallel
# -----------------------------------------------------------------------------

work.mkdir(parents=True, exist_ok=True)
print(f"eco_mutants: {len(patches)} mutants and the baseline, runs {', '.join(label(plusargs) for plusargs in runs)}, "
      f"{args.jobs} at once with make -j {args.build_jobs}", flush=True)

def report(name, verdict, seconds, detail):
    results[name] = (verdict, seconds, detail)
    print(f"{verdict:8} {name:28} {seconds:6.0f} s  {detail}", flush=True)

# The baseline is compiled alone on every job's share of the cores.
results = {}
report(*mutant("baseline", None))
reuse = None if args.full_build or results["baseline"][0] != "PASS" else work / "baseline" / "obj"
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    jobs = [pool.submit(mutant, name, patch, reuse) for name, patch in zip(names, patches)]
    for job in concurrent.futures.as_completed(jobs):
        report(*job.result())

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

# An unpatched copy that fails its runs would make every mutant look killed,
# so the baseline must survive for any verdict to count.
baseline = results["baseline"][0]
counts = {verdict: sum(1 for name in names if results[name][0] == verdict) for verdict in ("KILLED", "SURVIVED", "ERROR")}
lines = [f"{results[name][0]:8} {name:28} {results[name][1]:6.0f} s  {results[name][2]}" for name in names]
lines.append(f"{baseline:8} {'baseline':28} {results['baseline'][1]:6.0f} s  {results['baseline'][2]}")
lines.append(f"{len(names)} mutants: {counts['KILLED']} killed, {counts['SURVIVED']} survived, "
             f"{counts['ERROR']} could not run")
(work / "summary.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines[-2:]))

sys.exit(0 if baseline == "PASS" and counts["KILLED"] == len(names) else 1)
