import json
import pathlib
import shutil
import subprocess
import sys

# Exit codes of the simulation checks: 0 pass, 1 a miss, 2 the check could not run.
PASS = 0
MISS = 1
BROKEN = 2

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Icarus warns on every constant select in an always_comb. The warning is about
# sensitivity only, and every other line of its output stops the check.
KNOWN_WARNINGS = ("sorry: constant selects in always_* processes are not fully supported",)


def broken(message):
    print(f"BROKEN {message}")
    sys.exit(BROKEN)


def design_files(design):
    path = ROOT / design
    if not path.is_file():
        broken(f"no design description {design}")
    files = json.loads(path.read_text())["files"]
    for name in files:
        if not (ROOT / name).is_file():
            broken(f"{design} names {name}, which does not exist")
    return files


def mutate(files, build, mutant):
    """Copy the mutant's file into the build folder with one edit, and use the copy."""
    source, original, replacement = mutant
    text = (ROOT / source).read_text()
    if text.count(original) != 1:
        broken(f"the mutant's text is found {text.count(original)} times in {source}, not once")
    copy = build / "mutant" / pathlib.Path(source).name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text.replace(original, replacement))
    print(f"mutant: {source} edited into {copy}")
    return [str(copy) if name == source else name for name in files]


def compile_and_run(top, sources, build, timeout):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            broken(f"{tool} is not on PATH")
    build.mkdir(parents=True, exist_ok=True)
    image = build / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-s", top, "-o", str(image)] + [str(ROOT / name) for name in sources]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    (build / "compile.log").write_text(result.stdout + result.stderr)
    unexpected = [line for line in (result.stdout + result.stderr).splitlines()
                  if line.strip() and not any(warning in line for warning in KNOWN_WARNINGS)]
    if result.returncode != 0 or unexpected:
        print("\n".join(unexpected[:20]))
        broken(f"iverilog failed (exit {result.returncode}), see {build / 'compile.log'}")

    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, cwd=ROOT,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        broken(f"vvp ran past {timeout} s")
    (build / "run.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        broken(f"vvp exited {result.returncode}, see {build / 'run.log'}")
    return (result.stdout + result.stderr).splitlines()
