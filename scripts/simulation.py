# Cell models and simulator runs for the project's own checks

import os
import re
import shlex
import signal
import subprocess
import threading
import time

from design_files import CheckError, progress
from liberty import LibertyError, black_box_model, cell_model


def write_models(tag, library, masters, path, black_boxes=()):
    """Write a model of each master that the library holds, and give the names it lacks."""
    missing = []
    texts = []
    for master in sorted(masters):
        if master not in library:
            missing.append(master)
            continue
        cell = library[master]
        try:
            texts.append(black_box_model(cell) if master in black_boxes else cell_model(cell))
        except LibertyError as error:
            raise CheckError(str(error))
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("// Cell models written from the Liberty functions\n\n")
        handle.write("\n".join(texts))
    progress(tag, f"wrote {len(texts)} cell models to {path}")
    return missing


def kit_cells(paths):
    """Names of the kit's standard cells that source files instantiate."""
    found = set()
    for path in paths:
        try:
            with open(path) as handle:
                found.update(re.findall(r"\b(sg13g2_\w+)\s+(?:#\s*\(|\\?\S+\s*\()", handle.read()))
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
    return found


def run(tag, command_template, top, files, work, log_path, time_limit):
    """Run the simulator on a file list and give its exit code and printed lines."""
    if "@TOP@" not in command_template or "@FILES@" not in command_template:
        raise CheckError("the simulator command lacks @TOP@ or @FILES@")
    list_path = os.path.join(work, "files.f")
    with open(list_path, "w") as handle:
        for path in files:
            if not os.path.isfile(path):
                raise CheckError(f"missing input {path}")
            handle.write(os.path.abspath(path) + "\n")
    command = [word.replace("@TOP@", top).replace("@FILES@", os.path.abspath(list_path))
               for word in shlex.split(command_template)]
    progress(tag, f"simulating {top} from {list_path}")
    lines = []
    started = time.monotonic()
    try:
        process = subprocess.Popen(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, errors="replace", start_new_session=True)
    except OSError as error:
        raise CheckError(f"cannot start the simulator ({command[0]}): {error.strerror}")

    # Stop a run that hangs, even one that prints nothing
    watchdog = threading.Timer(time_limit, lambda: os.killpg(process.pid, signal.SIGKILL))
    watchdog.start()
    with open(log_path, "w") as log:
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            print(line, end="", flush=True)
    code = process.wait()
    timed_out = not watchdog.is_alive() and time.monotonic() - started >= time_limit
    watchdog.cancel()
    if timed_out:
        raise CheckError(f"the simulation ran past {time_limit} s and was stopped")
    progress(tag, f"simulator exit code {code} after {time.monotonic() - started:.0f} s, log {log_path}")
    return code, lines
