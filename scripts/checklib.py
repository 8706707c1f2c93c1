import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPTS = os.path.join(ROOT, "scripts")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
DEFAULT_RESULTS = os.path.join(ROOT, "build", "flow", "results", "asap7", "qsmp", "base")
DEFAULT_WORK = os.path.join(ROOT, "build", "own_signoff")
CORNERS = {"ss": "SLOW_LIB_FILES", "ff": "FAST_LIB_FILES"}
THREADS = 4


class CheckError(Exception):
    pass


class Check:
    def __init__(self, name):
        self.name = name
        self.began = time.time()

    def note(self, text):
        print(f"{self.name}: note: {text}")

    def read(self, text):
        print(f"{self.name}: read {text}")

    def unread(self, text):
        print(f"{self.name}: did not read {text}")

    def figure(self, name, value):
        print(f"FIGURE {name} {value}")

    def finish(self, misses):
        seconds = time.time() - self.began
        if misses:
            for miss in misses:
                print(f"{self.name}: FAIL: {miss}")
            print(f"{self.name}: FAIL ({len(misses)} misses, {seconds:.0f} s)")
            sys.exit(1)
        print(f"{self.name}: PASS ({seconds:.0f} s)")
        sys.exit(0)

    def run(self, main):
        try:
            misses = main(self)
        except CheckError as error:
            print(f"{self.name}: FAIL: {error}")
            sys.exit(1)
        self.finish(misses)


def results_folder(path):
    folder = os.path.abspath(path or DEFAULT_RESULTS)
    if not os.path.isdir(folder):
        raise CheckError(f"results folder {folder} does not exist")
    return folder


def work_folder(path, name):
    folder = os.path.abspath(os.path.join(path or DEFAULT_WORK, name))
    os.makedirs(folder, exist_ok=True)
    return folder


def pick_database(results, stages, explicit=None):
    if explicit:
        if not os.path.isfile(explicit):
            raise CheckError(f"database {explicit} does not exist")
        return os.path.abspath(explicit)
    for stage in stages:
        path = os.path.join(results, stage)
        if os.path.isfile(path):
            return path
    raise CheckError(f"none of {', '.join(stages)} in {results}")


def flow_variable(name):
    # The flow's own make prints its variables, so the libraries follow flow/config.mk.
    command = ["make", "--no-print-directory", "-f", os.path.join(FLOW_HOME, "Makefile"),
               f"DESIGN_CONFIG={os.path.join(ROOT, 'flow', 'config.mk')}",
               f"WORK_HOME={os.path.join(DEFAULT_WORK, 'make')}", f"FLOW_HOME={FLOW_HOME}",
               f"print-{name}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=120, cwd=ROOT)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"make print-{name} did not run: {error}")
    for line in result.stdout.splitlines():
        if line.startswith(f"{name}: "):
            return line[len(name) + 2:].split()
    raise CheckError(f"make print-{name} gave no value (exit {result.returncode}): {result.stderr.strip()[-300:]}")


def library_files(corner):
    files = flow_variable(CORNERS[corner])
    missing = [path for path in files if not os.path.isfile(path)]
    if not files or missing:
        raise CheckError(f"{corner} libraries missing: {' '.join(missing) or 'none listed'}")
    return files


def tail(text, lines=12):
    kept = [line for line in text.splitlines() if "STA-1212" not in line and "STA-1111" not in line]
    return "\n".join(kept[-lines:])


def run_openroad(script, log, environment, timeout=1800, threads=1):
    env = dict(os.environ)
    env.update(environment)
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(min(threads, THREADS)), "-exit", script]
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    env=env, timeout=timeout, cwd=ROOT)
    except FileNotFoundError:
        raise CheckError("openroad is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"openroad ran past {timeout} s on {os.path.basename(script)} (log {log})")
    with open(log) as output:
        text = output.read()
    if result.returncode != 0:
        raise CheckError(f"openroad stopped with exit {result.returncode} (log {log}):\n{tail(text)}")
    return text


def start_openroad(script, log, environment, threads=1):
    env = dict(os.environ)
    env.update(environment)
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(min(threads, THREADS)), "-exit", script]
    output = open(log, "w")
    try:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, env=env, cwd=ROOT)
    except FileNotFoundError:
        raise CheckError("openroad is not installed")
    return process, output


def finish_openroad(process, output, log, timeout):
    try:
        code = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        raise CheckError(f"openroad ran past {timeout} s (log {log})")
    finally:
        output.close()
    with open(log) as handle:
        text = handle.read()
    if code != 0:
        raise CheckError(f"openroad stopped with exit {code} (log {log}):\n{tail(text)}")
    return text


def tool_records(text, log):
    # Every session prints its own records as '@@ KIND FIELDS' and ends with '@@ end'.
    records = []
    ended = False
    for line in text.splitlines():
        if not line.startswith("@@ "):
            continue
        fields = line[3:].split()
        if not fields:
            raise CheckError(f"empty record in {log}")
        if fields[0] == "end":
            ended = True
            continue
        records.append(fields)
    if not ended:
        raise CheckError(f"the session did not reach its end record (log {log})")
    errors = [line for line in text.splitlines() if re.match(r"\[ERROR ", line)]
    if errors:
        raise CheckError(f"the session reported errors (log {log}): {errors[0]}")
    return records


def spef_for(results, database, corner, explicit=None):
    # Only the final database is routed. It needs extracted parasitics of its own corner.
    if not database.endswith("6_final.odb"):
        return None
    if explicit:
        if not os.path.isfile(explicit):
            raise CheckError(f"SPEF {explicit} does not exist")
        return os.path.abspath(explicit)
    names = [f"6_final_{corner}.spef", f"6_final.{corner}.spef", "6_final.spef"]
    for name in names:
        path = os.path.join(results, name)
        if os.path.isfile(path):
            return path
    raise CheckError(f"6_final.odb has no SPEF for corner {corner} (looked for {', '.join(names)})")
